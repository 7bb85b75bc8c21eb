Run final-3: both levels from the repaired RTL
==============================================

Final-3 lays out both levels once from the RTL with five repairs and the
constraint and flow changes that came with them: the modulator's 33-bit
product and the wider group sum, the underflow bit taken at the load slot's
sum, the ALIGN_DELAY write applied with its fill restart, the AXI4-Lite
access carried out only at its handshake edge, the BIST result held under
the TAP's done (and a start read as busy until its handshake ends, design
review R35), ``scan_en`` timed in ``shift``, the SRAM check arcs derated by
10%, and the supplies connected and checked before the placed database that
CI reads.

It ran in a clone of this repository with ``build`` linked to an empty
folder, at eight threads for every OpenROAD stage: ``make abstract-antenna``
at e8dd4e8, the partition's whole sign-off at 7ac9d71, and ``make
abstract-top`` at 7fefc5e. The clone moved between those commits only
through files that no stage of the partition reads, so each stage was found
up to date by content. The top's synthesis first started at 0b99480 and was
stopped 7 minutes in, when R35 changed the TAP.

The partition
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Notes
   * - tree
     - +16.49
     - +14.41
     - -10.75 and -47.61 before repair
   * - global route
     - +9.56
     - +15.81
     - -80.85 and -6.49 before repair
   * - detailed routing
     - not timed
     - not timed
     - 0 markers
   * - ECO
     - +25.15
     - +9.09
     - ``eco: nothing to mend``
   * - final
     - +25.15
     - +9.09
     - core_clk skew 45.4 ps at SS, port registers within 14.9 ps of the
       mean; 20.3% SLVT

The floorplan gave the partition one row more than final-1, 194.94 by
97.47 um::

  floorplan: cells 6562.2 um2, macros 3170.1 um2, die 194.940 x 97.470 um, 353 rows

The floorplan script sized the die from the synthesized area at every run,
and the wider modulator sum raised that area past the 352 rows set at the
RTL freeze.

Its whole sign-off (``signoff run --record signoff/rbf_antenna.toml -j 6``)
failed three checks::

  FAIL  electrical   16 of 19 items passed, 246 s
        fail slew/func/SS: 2 pins over; worst u_group_store/_5561_/A 0.3348 ns (at most 0.32), u_group_store/_6537_/A1 0.3347 ns (at most 0.32)
  FAIL  clocks       12 of 15 items passed, 706 s
        fail slew/func/TT: 74.236 ps (at most 60), u_group_store/store_data[1][32]$_DFF_P_/CLK; 6 of 5766 pins over
  FAIL  goals        1 of 2 items passed, 0 s
        fail die_area_um2: 19001 (at most 18900)
  SIGNOFF FAIL rbf_antenna (not signed off): 25 passed; failed: clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks passed with these figures: setup +25.1 ps and hold
+9.1 ps at FF, setup in ``shift`` +3.51 ns with ``scan_en`` now timed, clock
skew 45.4 ps and port registers within 27.2 ps of the mean, IR drop 0.453%
(2.86 mV), power 52.53 mW, 0 router markers, DRC deck and LVS pass, 100% of
lines and 99.6% of branches covered, mutants 100% and control mutants 95%,
15 of 15 bench runs.

Causes:

* The two slew misses are the loads of ``u_group_store/net4143``, which a
  BUFx3 (``place4143``) drives over a long wire. The ECO's slew repair found
  both (``Found 2 slew violations``) and counted both nets repaired with no
  cell added or resized. It judges slew at the driver and estimates the
  nets that it visits from placement, so the extracted slew at the far loads
  stayed.
* The clock slew is on ``clknet_leaf_77_clk_regs``, a BUFx8 leaf with 16
  group-store registers over 27 by 9 um. The partition's ECO has its clock
  slew step switched off (``ECO_CLOCK_SLEW`` unset).
* The die area: the floorplan's row count follows the synthesized area.

Fixes, committed after final-3 and not yet run at full length: the partition
keeps the 352 rows of the RTL freeze (``CORE_ROWS``), and its ECO splits a
wire whose load slew on the extracted wires exceeds 256 ps with a repeater
halfway along, and splits a clock net with a sink over 55 ps at the typical
corner.

The top
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (ps)
     - Hold (ps)
     - Notes
   * - tree
     - -21.77, -669.1
     - +14.03
     - -79.08 before repair; all worst endpoints ``m_duc_tready`` to the
       128 output registers of the alignment buffer; core_clk skew 49.2 ps
       at SS, port registers within 21.3 ps of the mean
   * - global route
     - -111.19, -5,086.4
     - +6.78
     - -240.19 before repair; worst path ``u_reset_tree/control_rst_n`` to
       ``u_config_forwarder/cfg_wdata[*]`` through repeaters that
       legalizing moved off their wire (``wire5275`` alone 194.5 ps,
       design review R34); skew 84.7 ps
   * - detailed routing
     - not timed
     - not timed
     - 2 markers (below)
   * - ECO, before its repair (extracted)
     - -144.40, -4,210.2
     - -21.17
     - 121 repeaters on long wires, 6 taken out again after legalizing;
       the output registers clocked two buffers later for ``m_duc_tready``
   * - ECO, its estimate after repair
     - +10.00, 0
     - +12.05
     - port registers within 40.0 ps of the mean at SS
   * - ECO routing and marker step
     - not timed
     - not timed
     - 2 markers after the ECO's routing and 2 after the marker step
   * - final
     - +10.71, 0
     - +3.23
     - core_clk skew 101.4 ps at SS, port registers within 58.1 ps of the
       mean (``u_output_align/m_duc_tdata[63]``); 16.0% SLVT

The same two markers stood after every routing pass::

  violation type: Short
    srcs: inst:u_antenna3 net:clknet_partition_u_antenna3
    bbox = (327.4560, 121.7220) - (327.4800, 121.8350) on Layer M5
  violation type: Short
    srcs: obstruction:  net:clknet_partition_u_antenna3
    bbox = (327.4450, 121.7920) - (327.5510, 121.8240) on Layer M6

They lie at the clock pin of ``u_antenna3`` (M5, at x = 97.44 um in the
partition, its middle at the wider die), where the top's clock wire reaches
the pin through the M6 blockage over the north-row partition. ``u_antenna1``
has the same pin in the same orientation and routed clean, so the cause was
not settled. Final-1 routed the pin of the 194.4 um partition without a
marker. The marker step ends the ECO stage with an error when markers
remain, so the final stage, GDS and views were run by hand from the ECO's
database with the same commands as the Makefile
(``make run-openroad LEVEL=rbf_tx SCRIPT=final``, ``make run-gds
LEVEL=rbf_tx``, and ``abstract.tcl`` at each corner) to measure the rest of
the top.

The top's whole sign-off (``signoff run --record signoff/rbf_tx.toml -j 6``
at 32592bb)::

  FAIL  slack        72 of 73 items passed, 306 s
        fail pending/*: nothing fails under the pending row rbf_tx:slack: remove the row
  OPEN  electrical   16 of 19 items passed, 306 s
        fail slew/func/SS: 3 pins over; worst hold8026/A 0.3888 ns (at most 0.32), u_deframer/hold6428/A 0.3745 ns (at most 0.32)
  OPEN  clocks       27 of 33 items passed, 495 s
        fail port_skew/func/SS/core_clk: 0.058142 ns (at most 0.045211), u_output_align/m_duc_tdata[63]$_SDFFE_PN0P_/CLK at 0.5324, mean 0.4743; 29 of 350 port registers over
  FAIL  routing      5 of 7 items passed, 590 s
        fail rules/Short/M5: 1 in .../routing/violations.txt: clknet_partition_u_antenna3 and inst:u_antenna3 at 327.468 121.778 um
        fail rules/Short/M6: 1 in .../routing/violations.txt: clknet_partition_u_antenna3 and obstruction: at 327.498 121.808 um
  OPEN  drc          3 of 4 items passed, 2102 s
        fail rule/M4.W.3: 888 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
  FAIL  levels       0 of 1 items passed, 0 s
        fail rbf_antenna: build/signoff/rbf_antenna/report.json says FAIL
  FAIL  goals        2 of 3 items passed, 0 s
        fail die_area_um2: 98736 (at most 98400)
  SIGNOFF FAIL rbf_tx (not signed off): 23 passed; failed: routing, slack, levels, goals; open: drc, clocks, electrical; not applicable: frozen, antenna, rebuilt, record

The electrical and clocks misses were judged open against final-1's
pending rows, which this record's rows replace. The other checks passed:
setup +11.8 ps at SS (+0.677 ns in ``shift``) and hold +3.2 ps at FF in
every mode, clock slew 44.8 ps at TT, IR drop 1.461% (9.20 mV) against the
top's 1.6% share, power 234.9 mW, 17 of 17 bench runs, 24 of 24 gate-level
runs, 99.3% of lines and 97.8% of branches covered, mutants 96.7% and
control mutants 80% (survivors 1, 90, 95, 97 and 99), crossings 13 of 13
with the new done mirror, LVS (traced). The 888 M4.W.3 markers all lie on
kit SRAM pin shapes (``make check-macro-pins``: pass).

Setup and hold now meet at every mode and corner at the top: the ``slack``
check failed only because the pending row of final-1's setup miss matched
nothing, and that row is removed.

Own checks
----------

They ran beside the top's sign-off in a work folder of their own, from the
clone at 32592bb on final-3's databases (``make <check>
CHECK_WORK=...``), not through ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-slvt``
     - pass, 20.3% and 16.0%
   * - ``check-scan``
     - pass, all 8 partition chains and all 9 top chains
   * - ``check-skew``
     - **fail**: 108.3 ps across the hierarchy (func, SS) against 100 ps,
       from ``u_antenna3/u_sincos_table/sincos_data[29]`` at 462.5 ps to
       ``u_output_align/m_duc_tdata[63]`` at 570.8 ps; 53.9 ps in the
       partition alone and 53.1 ps in place (80 ps) pass
   * - ``check-flat-timing``
     - **fail**: hold -4.2 ps at FF in every mode, from
       ``u_antenna2/u_output_sum/out_data[9]`` to the alignment SRAM's
       ``wd_in[73]``, whose hold time is 55 ps with the 10% check derate;
       hold -6.1 ps in ``shift`` at SS, ``scan_in[6]`` to the scan input of
       ``u_deframer/lower_beat[30]``; setup +13.9 ps at SS
   * - ``check-reset-x``
     - pass on the RTL
   * - ``check-skid-equivalence``
     - pass
   * - ``check-drc-antenna``
     - pass: 2,376 M4.W.3 markers around the partition's kit SRAMs, all on
       their pin shapes
   * - ``check-macro-pins``
     - pass: all 888 M4.W.3 markers of the top's DRC run lie on kit SRAM
       pin shapes
   * - ``check-ir-in-place``
     - pass: worst cell 1.07% (VDD, a top cell), clock cell 0.98%; the top's
       share to the partition pins 0.86% VDD and 0.88% VSS (1.6%); a
       partition's own drop 0.27% VDD and 0.29% VSS (0.8%), its clock cells
       0.20% and 0.25% (0.4%)

The top's own sign-off met hold on the partition's timing view, while the
flat netlists miss it by 4.2 ps at the alignment SRAM, whose derated hold
time (55 ps, 50 ps before the derate) the path must now cover. Why the view
and the flat netlist differ by more than the top's 12 ps hold margin on
this path was not looked into. IR maps were not drawn again for final-3.

Checks of the repairs
---------------------

CI's placed database: ``place.tcl`` now connects the supplies and runs
``check_supplies`` before it writes ``3_1_global.odb``. With that
``global_connect`` taken out of a scratch copy, ``make ci-place`` on
final-3's power grid stopped as it should::

  Error: place.tcl, 60 15860 supply pins are not connected

The top's mutation run left survivor 1 (``load_token[18]`` of antenna 0's
sequencer stuck at 0, so antenna 0 never reports an underflow), because only
antenna 2's underflow bit was checked. From a2f93bf ``disable_load``
compares every antenna's underflow bit with the model, and ``signoff run
signoff/rbf_tx.toml --only mutants`` at a2f93bf then caught it, leaving
survivors 90, 95, 97 and 99, whose reasons are in the Verification chapter.

The bench's five new tests fail on the RTL of 8308b54 and pass on this RTL
at 4 and 8 groups (commit 7ac9d71 gives their lines). ``check-groups`` at
8 groups passes ``vectors``, ``workload`` and ``traffic`` on the partition's
RTL of e8dd4e8.

Known weaknesses
----------------

* At 8 groups, ``+test=resets +seed=3`` fails with output mismatches on
  antennas 1 to 3 from slot 66 to 75. It fails the same way on the RTL and
  bench of 8308b54, so no repair here caused it. It was not looked into; the
  design is built at 4 groups, where the run passes, and ``check-groups``
  does not include it.
* In ``shift`` the timer takes the registers behind clock gates as idle,
  because ``test_mode`` at 1 disables the gates' rising arc, so ``scan_en``
  is timed into the scan enables of the free-running registers only.
* The partition's timing views are written in ``func``, where ``scan_en`` is
  held, so the top's ``shift`` timing carries no check at the partitions'
  ``scan_en`` pins. The partition's own ``shift`` mode and the flat timing
  check time it.
