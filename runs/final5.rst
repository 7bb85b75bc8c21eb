Run final-5: shift timing behind the clock gates, and final-3's regressions
===========================================================================

Final-5 lays out both levels from an empty build folder with the committed
flow, after three changes:

* ``shift`` no longer holds ``test_mode`` by case analysis (4249a08), so the
  timer propagates the clock through every clock gate;
* the top's ECO keeps port registers 19 ps inside the port skew bound
  instead of 6 ps (8911084);
* the top's side-strip clock taps are fed through a repeater beside the
  partitions (8126f44).

The partition flow committed after final-3 (352 rows, the ECO's repeaters by
load slew and its splits of clock leaves over 55 ps) ran here at full length
for the first time.

How it ran
----------

Every OpenROAD stage ran at eight threads. ``make abstract-antenna`` started
from an empty folder at 4249a08, and the partition's whole sign-off
(``signoff run --record``) ran on that build at 8911084. Commit 8126f44
changed ``cts.tcl``, which the partition's tree stage also reads, so ``make
abstract-antenna`` rebuilt the partition from its tree stage at 024080c.
The new lines act only where ``CTS_TAP_FEEDS`` is set, which the partition's
configuration does not do, and the rebuilt partition's DEF, netlist, LEF and
Liberty views are identical to the first build's (``md5sum``).

The top was built in a second folder at 024080c with ``make abstract-top -o
abstract-antenna``, from a copy of the first partition build, so that it did
not wait for that rebuild. Its stages hash the partition views by content,
and those views are the same files as the rebuild's.

An earlier run, final-4, started ``make signoff`` from an empty folder at
90d7872. Its partition matched final-5's stage for stage (identical
``1_synth.v``, ``5_route.odb`` and ``final.def``). Its top was stopped in
global route, which had spent more than 90 minutes in hold repair, and its
databases are not used here.

Shift timing
------------

With ``test_mode`` held at 1, OpenSTA disables the ``CLK`` to ``GCLK`` arc of
every ``ICGx1_ASAP7_75t_R``::

  g CLK GCLK constant SE=1

and the 13,808 registers behind ``rbf_clock_gate`` (group lanes, dispatch
words, wideband ingress lanes) had no clock in ``shift``. ``test_mode`` drives
only the gates' test enables, so ``shift`` now holds no port, and ``func`` and
``mbist`` keep ``test_mode`` and ``scan_en`` at 0.

The flat timing check now fails on a register that sees no active clock
edge instead of excusing it. On final-3's databases (make check-flat-timing,
``shift`` at SS and FF) the old SDC gives::

  flat shift slow: FAIL, 13808 registers see no active clock edge, first u_antenna0/lane[0].u_lane/accumulator_i[0]$_DFF_P_

and the new SDC clocks every register (hold -4.0 ps at SS and -4.2 ps at FF,
the listed flat misses). ``make check-flat-timing-fault`` adds a ``shift`` SDC
with ``test_mode`` held high, and passed on final-3's databases.

In the partition's sign-off the worst ``shift`` setup path now ends at a
gated lane register (``scan_en`` to
``lane[0].u_lane/u_modulator_second/partial_sum[8]``, +3.71 ns at SS), where
final-3's ended at an ungated broadcast register.

The partition
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - final-3
     - final-5
   * - die
     - 194.94 x 97.47 um, 19,000.8 um2, 353 rows
     - 194.40 x 97.20 um, 18,895.7 um2, 352 rows
   * - clock slew at TT
     - 74.2 ps (6 pins)
     - 51.7 ps
   * - worst slew at SS
     - 334.8 ps (2 pins over 320)
     - 252.0 ps
   * - setup at SS, hold at FF
     - +25.1 ps, +9.1 ps
     - +11.8 ps, +8.1 ps
   * - ``shift`` setup at SS
     - +3.51 ns
     - +3.71 ns, gated registers included
   * - IR drop, VDD and VSS
     - 0.453% and 0.446%
     - 0.452% and 0.441%
   * - power
     - 52.5 mW
     - 52.8 mW

Its ECO split three clock leaves (the worst clock pin at 144.5 ps at TT
before the splits) and put 22 repeaters on long wires::

  eco: 5776 clock pins, worst slew 144.48 ps at the typical corner, 3 nets over 55 ps
  eco after timing repair: setup WNS 0.30 ps TNS 0.0 ps, hold WNS 0.20 ps TNS 0.0 ps
  eco: 0 markers after detailed routing

Every check of the partition's first sign-off (at 8911084) passed except
``clocks``, ``electrical`` and ``goals``, which failed only because their
pending rows matched nothing::

  fail pending/*: nothing fails under the pending row rbf_antenna:clocks: remove the row

The rows were removed (024080c), and the sign-off at 024080c, on the same
partition files in the second folder, passed every check::

  SIGNOFF PASS rbf_antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are the ones in the table above and in runs/signoff.csv: 15 of
15 bench runs, 24 of 24 gate-level runs, 100% of lines and 99.6% of
branches, mutants 100% and control mutants 95% (survivor 97, the sum queue's
full test, as before).

The top
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Notes
   * - tree
     - +10.54
     - +14.52
     - the four side-strip taps fed through their repeaters
   * - global route, before repair
     - -292.17
     - -31.34
     - final-4 (without the feed repeaters): -158.48 and -99.15
   * - global route, after repair
     - -143.71
     - +2.81
     - no overflow
   * - detailed routing
     - not timed
     - not timed
     - 1 marker, an M6 short of ``cfg_wdata[46]`` with the blockage over
       ``u_antenna1``
   * - ECO, before its repair (extracted)
     - -100.32
     - -17.77
     - taps balanced again, 168 repeaters on long wires
   * - ECO, its estimate after repair
     - +17.12
     - +12.01
     - 615 cells added, 41 registers clocked later; port registers within
       41.9 ps of the mean
   * - ECO, detailed routing
     - not timed
     - not timed
     - 0 markers, so the marker step did not run
   * - final
     - **-59.27** (TNS -116.9)
     - +0.30
     - port registers within 43.4 ps of the mean at SS; core_clk skew
       73.5 ps; 15.4% SLVT

The die is 447.066 by 219.78 um (98,256 um2), as in final-1::

  floorplan: die 447.066 x 219.780 um, partitions 194.400 x 97.200 um

The feed repeaters took the west_north tap's feed from 330 um round the
south strip to a direct route over the staging SRAM: the wire capacitance
of ``clknet_top_trunk_0`` fell from 68.9 fF to 40.0 fF on the same
placement, and global route started 31 ps short of hold instead of 99 ps.
Its repair then ended in minutes, where final-4's ran for more than 90.

The final stage's worst setup path ends at the staging SRAM::

  u_deframer/upper_half$_SDFFE_PP0P_/QN     122.81
  u_deframer/place4566/Y (BUFx2)             79.34
  u_deframer/load_slew7461/Y (BUFx12f)       44.94
  eco_repeater_117/Y (BUFx12f)               19.25
  u_deframer/place4561/Y (BUFx2)             72.70
  u_deframer/_4024_/Y (NAND2x1)             218.49   27.90 fF, slew 446.74 ps
  u_deframer/hold7573/Y (BUFx2)             159.90
  u_deframer/u_staging_buffer/_303_/Y        72.44
  macro.u_macro/wd_in[31]                    -59.27 slack

A NAND2x1 drives a 27.9 fF wire to a hold buffer that stands far from it,
so the hold buffer's input slews 446.7 ps, over the 320 ps limit as well.
The ECO estimated the nets it changed from placement and saw +17.1 ps. The
cell was not resized and the hold buffer was not moved in this run, and the
miss stands in ``signoff/pending`` (rows ``rbf_tx:slack`` and
``rbf_tx:electrical``).

The top's sign-off ran at 52ca50d (``signoff run --record``) in the second
folder, whose partition sign-off had passed. The pending rows it was held to
were then given the sign-off's own figures (the rows' keys did not change).
::

  OPEN  electrical   10 of 19 items passed, 88 s
        fail slew/func/SS: 6 pins over; worst input5205/A 0.4898 ns (at most 0.32), eco_repeater_3/A 0.4766 ns (at most 0.32)
  OPEN  slack        70 of 72 items passed, 90 s
        fail setup/func/SS: -0.059271 ns (at least 0), u_deframer/upper_half$_SDFFE_PP0P_/QN to u_deframer/u_staging_buffer/macro.u_macro/wd_in[31]; 4 of 6801 endpoints miss, by 0.1141 ns in all
  PASS  clocks       33 of 33 items passed, 339 s
  PASS  routing      6 of 6 items passed, 374 s
  OPEN  drc          3 of 4 items passed, 1566 s
        fail rule/M4.W.3: 1120 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF OPEN rbf_tx (not signed off): 27 passed; open: drc, slack, electrical; not applicable: frozen, antenna, rebuilt, record

Against final-3, the top's routing (no short at ``u_antenna3``'s clock pin),
its port skew, its die area (98,256 um2) and the partition's verdict
(``levels``) now pass. Setup, met in final-3 at +11.8 ps, misses by 59.3 ps,
and worse than final-1's -21.5 ps; slew misses at 6 pins (final-3: 3, worst
388.8 ps; final-1: 34, worst 744 ps). Hold is met by 0.14 ps at FF. The
other figures: IR drop 1.37% (8.64 mV) against the top's 1.6% share, power
236.1 mW, 17 of 17 bench runs, 24 of 24 gate-level runs, mutants with
survivors 90, 95, 97 and 99 (survivor 1 of final-3 is caught), crossings
and LVS (traced) pass. The DRC deck's 1,120 M4.W.3 markers stand on their
``tool:`` row, tried again by this run.

Own checks
----------

They ran in the second folder at 52ca50d on final-5's databases (``make
<check> CHECK_WORK=...``), beside the top's sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-slvt``
     - pass, 20.4% and 15.4%
   * - ``check-scan``
     - pass, all 8 partition chains and all 9 top chains
   * - ``check-skew``
     - pass: 86.8 ps across the hierarchy (func, SS, flat netlist) against
       100 ps (final-3: 108.3 ps); 69.5 ps inside a partition (80 ps)
   * - ``check-flat-timing``
     - **fail**: setup -59.3 ps at SS in func and mbist, the top's path to
       the staging SRAM above; hold -10.8 ps at SS and -3.1 ps at FF from
       ``s_grp_tdata[46]`` to ``u_deframer/beat_data[46]``; every register
       sees its clock edge in every mode, ``shift`` included; paths inside a
       partition +15.7 ps setup and +8.1 ps hold
   * - ``check-reset-x``
     - pass on the RTL
   * - ``check-skid-equivalence``
     - pass
   * - ``check-drc-antenna``
     - pass: 2,320 M4.W.3 markers around the partition's kit SRAMs, all on
       their pin shapes
   * - ``check-macro-pins``
     - pass: all 1,120 M4.W.3 markers of the top's DRC run lie on kit SRAM
       pin shapes
   * - ``check-ir-in-place``
     - pass: worst cell 1.09% and clock cell 1.09% (VDD, the top's
       ``clkbuf_regs_1_``); the top's share to the partition pins 0.83% VDD
       and 0.88% VSS (1.6%); a partition's own drop up to 0.25% (0.8%), its
       clock cells up to 0.24% (0.4%)

The flat hold misses are on group input ports. In the flat netlists the
port delays count from a register at the mean clock arrival over both
levels' registers (282.2 ps at FF), where the top's own sign-off counts from the mean over the
top's registers, and the top's sign-off meets hold on these paths. Which
reference an integrator's flat run would use was not settled here.

What is left
------------

The top misses setup by 59.3 ps and slew at 6 pins, which final-3 met or
missed by less, so not every miss that final-1 listed ends at or below its
final-1 figure (setup, final-1 -21.5 ps; flat timing, final-1 setup
-15.9 ps and hold +1.5 ps). The cause found is one weak NAND2x1 on a long
wire to a hold buffer, and weak drivers of five other long wires, which the
ECO estimated from placement. A sizing pass on the extracted wires was tried
on a copy of the final database and OpenROAD's ``repair_timing`` stopped
with a segmentation fault, so no repair was run.

A probe on that copy with the sign-off's SPEF (``replace_cell`` alone, no
routing) gave the next step. With NAND2x2 in place of ``u_deframer/_4024_``
the staging SRAM path leaves the worst list and hold is unchanged, and the
worst setup path becomes ``s_wb_tdata[91]`` to
``u_wideband_ingress/wb_data[91]`` at -47.5 ps (then ``wb_data[99]`` at
-10.8 ps and ``u_deframer/u_dispatch/sample_lane[1]`` at -10.6 ps). Those
lanes' port buffers (``input5205``, ``input5211`` to ``input5213``,
BUFx12f) stand among their loads at the far end of the port's wire, and
their inputs are four of the six slew misses. The buffer of such a port
belongs near the port, with a repeater on the wire to its loads where the
wire is long. IR maps were not drawn
again for final-5, and ``make handoff`` did not run.
