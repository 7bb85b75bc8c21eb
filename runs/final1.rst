Run of record final-1
=====================

``make signoff`` from an empty build folder, at eight threads for every
OpenROAD stage, in a clone of this repository with ``build`` linked to a
folder of its own. The trials that led to its flow are in *Closure trials:
IR hot spots, the top's M7 pairs and the port references*, which also gives
the partition's part of this run up to its first whole sign-off.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Commit
     - What ran
   * - 476a4fc
     - started from an empty folder; stopped in the partition's detailed
       routing when the global route script was found wrong
   * - 2d77866
     - the partition from global routing (synthesis to tree up to date by
       content); the clone moved to 9143697 (top power grid script only)
       before the top's grid was built
   * - 842cfef
     - the partition's ECO with slew repair on extracted wires, after its
       first whole sign-off failed ``electrical`` (7 pins up to 338 ps)
   * - adde773
     - the partition's GDS again (only the listed LEFs read), its views and
       its whole sign-off: SIGNOFF PASS; the top's synthesis, floorplan,
       power grid, placement and the start of its tree
   * - b5ea7b2
     - ``make abstract-top``: the top's tree, global route, detailed
       routing and ECO; the ECO's routing ended on 3 markers and the stage
       failed. Beside it, the partition's whole sign-off again with
       ``--record`` and then with ``--release``, both SIGNOFF PASS
   * - 85b2f7f
     - ``make signoff`` writes the record from here on (the clone moved
       here during the top's ECO)
   * - eae6195
     - ``make abstract-top`` and then ``make signoff``: the top's ECO again
       (it had failed, so it has no result up to date), now followed by the
       marker step. The machine stopped during the marker step, and the
       same command was started again: the ECO, the marker step, the final
       stage, GDS and views, then the whole sign-off of both levels and the
       own checks

The partition
-------------

The partition's results are those of *Closure trials* (section *Run of
record*). Its whole sign-off ran twice more on the same database at commit
b5ea7b2, each in its own output folder:

::

  signoff run signoff/rbf_antenna.toml --record -j 6
  SIGNOFF PASS rbf_antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff run signoff/rbf_antenna.toml --release -j 6
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rbf_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run applies the release bars and compares every figure with the
record that the first run wrote to ``runs/signoff.csv``. Its figures: setup
+22.864 ps, hold +9.490 ps, clock skew 63.3 ps, port registers within
21.5 ps of the mean, clock slew 46.8 ps at TT, IR drop 0.452% (2.85 mV),
power 52.52 mW, die 18,895.68 um2 (goal 18,900), cell area 7,266.3 um2,
utilization 57.6%, 0 router markers, DRC deck and LVS pass, lines 100% and
branches 99.6% covered, mutants 30 of 30 and 19 of 20 in control.

The top
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (ps)
     - Hold (ps)
     - Notes
   * - tree
     - -69.87, -1,749.1
     - +14.71
     - 478 clock cells centred on M5 strap pairs, 29 with no free pair
       within 6 um; core_clk skew 42.4 ps at SS
   * - global route, before repair
     - -302.82, -20,573.8
     - -32.05
     - no overflow on any layer
   * - global route, after repair
     - -59.09, -5,207.9
     - +5.95
     - core_clk skew 69.7 ps; grt-e had -8.50 on clean-4's placement
   * - detailed routing
     - not timed
     - not timed
     - 2 markers, both on ``net582`` (``u_antenna3/scan_out[4]``)
   * - ECO, before its repair (extracted)
     - -111.40, -3,756.9
     - -13.53
     - clean-4: -47.91
   * - ECO, its estimate after repair
     - -1.56, -3.6
     - +12.00
     - clean-4: +9.59; 112 repeaters on long wires, 123 split nets
   * - ECO, detailed routing
     - not timed
     - not timed
     - 3 markers: M6 shorts with the top's M6 blockage over ``u_antenna3``
       (2, ``net582``) and ``u_antenna1`` (1,
       ``u_deframer/u_dispatch/net3246``), at their west edges

The worst path at global route runs from
``u_deframer/u_dispatch/sample_lane[0]`` through the dispatch logic at the
staging buffer in the west strip to ``grp_data[85]`` in the channel west of
``u_antenna3``, over about 420 um of wire where the direct distance is
about 250 um: the repeaters that repair put on it stand at (20, 173),
(88, 118) and (220, 173) um. Its launching register is clocked 60 ps after
the capturing one. The next class is ``m_duc_tready`` to the skid registers
of the output alignment buffer, whose OR3 stands 45 um south of the port's
other logic, below the 256x128 SRAM.

The three markers are where a top wire on M6 ends 0.075 um inside the M6
blockage that covers a north-row partition whole. The ECO of clean-4 kept
M7 off a band along those edges, which closure removed together with the
M7 straps' overlap of the edges; the band had also kept the router from
bringing M7 down to M6 at those edges.

The marker step
---------------

Commit d0a3f82 first added a step that routes only the marked nets again
around the kept wires. A scratch run of it on the ECO's database stood at
87 markers after its first pass over the die, as the same kind of routing
had on top-3, and was stopped. Commit eae6195 replaces it: the step keeps
M7 off a band from two M7 pitches outside to 1.2 um inside the east and
west edges of each partition whose M6 the top blocks whole, as the ECO of
clean-4 did, and routes every signal and clock wire again from the global
routes stored in the database. The ECO stage runs it only when its edit
step has failed on routing markers.

A scratch run of the marker step on a copy of the ECO's database, at six
threads (the run of record uses eight, so its routing may differ), ended
with 0 markers after 55 minutes of detailed routing. The final stage run on
that scratch database gave, in the flow's own report::

  final: setup WNS -19.99 ps TNS -450.2 ps, hold WNS 8.54 ps TNS 0.0 ps
  final: core_clk at slow, 2439 registers, latency 437.2 to 541.3 ps (mean 487.1), skew 104.1 ps, port registers within 54.2 ps of the mean (u_output_align/skid[46]$_SDFFE_PN0P_/CLK)

and one load over its capacitance limit (``u_deframer/lower_beat[26]``,
53.5 fF against 46.1 fF). All 20 worst setup endpoints are port registers:
``m_duc_tready`` to ``u_output_align/skid[*]``, -20.0 to -11.3 ps. Their
path runs from the port through an OR2, an AO21, two repeaters and an OR3
to a BUFx12f that drives 10 loads and one that drives 15, then a NAND2 and
an OA211 into each skid register. The OR3 and the first BUFx12f stand at
(426, 68) um, 45 um south of the port's other logic at (409, 112) and below
the 256x128 SRAM, so the path goes south and back; the second BUFx12f
alone takes 94 ps. The ECO had clocked those registers one or two buffers
later within the port skew bound it planned, and the routing that followed
moved the mean, so the port registers came 54.2 ps off it against the
sign-off's bound of 45.2 ps. If final-1's own routing comes out alike, its
top fails ``slack``, ``clocks`` (port skew) and ``electrical`` at sign-off.

Fixes at the cause, not yet made:

* ``m_duc_tready``: the port's control logic (``_3895_``, ``_5453_``,
  ``_5454_`` and the enable buffers) placed beside the port and the skid
  registers, or the skid buffer's enable reduced to one gate after the
  port, which is an RTL change after the freeze and needs its report;
* the dispatch paths from the staging buffer to the group registers west
  of ``u_antenna3``: about 420 um of wire for 250 um of distance, with the
  launching register clocked 60 ps after the capturing one;
* the ECO's port skew plan on the extracted wires of its own routing, not
  of the routing before it;
* the repeaters that global-route repair puts over a partition, which the
  legalizer may move up to 8,000 by 1,000 um (``ROUTE_MAX_DISPLACEMENT``),
  that is anywhere on the die: final-1 lost 20 ps between the repair's
  estimate and the stage's report, and trial-rtl1 below about 200 ps.

A scratch trial (trial-rtl1, not committed) made the first of these
changes in the RTL of the output alignment buffer: each skid slot is written
whenever ``data_valid`` is high, while its write pointer still moves only on
a push, and the output register takes the skid's head whenever the skid
holds an entry. The slot written without a push is a free one, so by that
argument the ports see the same sequence (no equivalence check was run),
and ``m_duc_tready`` then reaches only the 128
output registers, through ``head_free``, instead of the 384 skid registers
as well. With final-1's partition and the committed flow at eight threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - final-1
     - trial-rtl1
   * - tree, setup WNS and TNS (ps)
     - -69.87, -1,749.1
     - +3.51, 0
   * - global route before repair, setup WNS and TNS (ps)
     - -302.82, -20,573.8
     - -282.00, -11,434.3
   * - global route, repair's own estimate (ps)
     - -39.46
     - -1.11
   * - global route after repair, setup WNS and TNS (ps)
     - -59.09, -5,207.9
     - -199.01, -3,436.1
   * - global route after repair, hold (ps)
     - +5.95
     - +0.22

In the trial the repair's estimate was -1.1 ps, but after its cells were
legalized and routed again the worst path ran from
``u_reset_tree/ingress_rst_n`` to ``u_wideband_ingress/wb_data[123]``
through a BUFx3 driving 64.6 fF and a BUFx16f whose wire took 362 ps, and
beat_data paths stood at -82 ps. The m_duc_tready class is gone from the
worst endpoints, but legalizing the repair's repeaters far from their wires
(the same mechanism that cost final-1 20 ps between repair and report)
cost the trial about 200 ps, so the trial is no evidence of closure yet.

The sign-off's bench passes on the changed RTL (16 of 16 items, the same
cycles per sample, latency and power-virus window). It is an RTL change
after the freeze: it needs its report, the full function checks (coverage,
mutants, equivalence at the ports) and a new run from the top's synthesis.

The top to its end
------------------

The restarted ``make abstract-top`` (commit eae6195) ran the ECO again,
whose routing again ended its 64 iterations with 3 markers, and then the
marker step::

  eco markers: 3 markers after the ECO's detailed routing
  eco markers: 4 M7 blockages along the edges of partitions with M6 blocked whole
  eco markers: wires of 22426 nets destroyed
  eco markers: 0 markers after detailed routing
  final: setup WNS -19.99 ps TNS -450.2 ps, hold WNS 8.54 ps TNS 0.0 ps
  final: core_clk at slow, 2439 registers, latency 437.2 to 541.3 ps (mean 487.1), skew 104.1 ps, port registers within 54.2 ps of the mean (u_output_align/skid[46]$_SDFFE_PN0P_/CLK)
  final: 4218 of 21629 cells (19.5%) are SLVT

These are the figures of the scratch preview at six threads, to the
digit. ``make signoff`` followed. The partition's whole sign-off passed a
third time on the same database, and the top's failed three checks::

  SIGNOFF PASS rbf_antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  FAIL  electrical   1 of 19 items passed, 360 s
        fail slew/func/SS: 34 pins over; worst u_deframer/hold7648/A 0.7444 ns (at most 0.32), u_deframer/hold7482/A 0.7074 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst u_deframer/lower_beat[26]$_SDFFE_PN0P_/QN 53.5 fF (at most 46.08)
  FAIL  slack        70 of 72 items passed, 363 s
        fail setup/func/SS: -0.021459 ns (at least 0), m_duc_tready to u_output_align/skid[110]$_SDFFE_PN0P_/D; 45 of 6775 endpoints miss, by 0.5154 ns in all
  FAIL  clocks       29 of 33 items passed, 882 s
        fail port_skew/func/SS/core_clk: 0.054159 ns (at most 0.045211), u_output_align/skid[46]$_SDFFE_PN0P_/CLK at 0.5413, mean 0.4871; 34 of 734 port registers over

The rest of the top's sign-off passed, with ``drc`` open on its ``tool:``
row (1,120 M4.W.3 markers, all on kit SRAM pins) and these figures: hold
+8.54 ps at FF, clock slew 38.8 ps at TT, IR drop 1.379% VDD and 1.347% VSS,
power 235.5 mW, die 98,256.2 um2 (goal 98,400), coverage 99.3% of lines and
97.7% of branches, mutant survivors 90, 95 and 98. The flow's final report
read the same hold (+8.54 ps) and the same worst setup endpoint class as the
sign-off, so the flow now times the ports against the sign-off's reference
(R28). Its setup WNS (-19.99 ps) is 1.5 ps less pessimistic than the
sign-off's (-21.46 ps), and the cause of that difference was not looked
into.

The 20 worst endpoints, from the sign-off's own timing sessions (``func``,
setup at SS and hold at FF), by class:

.. list-table::
   :header-rows: 1

   * - Side
     - Class
     - Endpoints
     - Slack (ps)
     - Cause
   * - setup
     - port register
     - 20 of 20, ``m_duc_tready`` to ``u_output_align/skid[*]``
     - -21.5 to -12.7
     - the port enables the 384 skid registers through ``push``, over an OR3
       45 um south of the port (R33)
   * - hold
     - internal
     - 18 of 20, inside the deframer, dispatch and skid buffer
     - +8.8 to +12.5
     - short register-to-register paths with the ECO's 12 ps hold margin
   * - hold
     - partition pin
     - 2 of 20, ``u_antenna2`` to the alignment buffer's SRAM
     - +8.5 and +11.1
     - the same margin, on the typical-only SRAM view

The slew misses lie on the deframer's ``lower_beat`` and ``beat_data``
registers and the hold buffers on their scan and data nets at (34 to 38,
113 to 115) um in the channel between the rows. A flip-flop's QN drives
each of them over a wire that the marker step routed again after the ECO
had repaired slew on the wires before it, so the repair saw shorter wires
than the ones that were built (the known weakness that the ECO estimates on
the old wires). The port skew misses are the skid registers again, which
the ECO clocked later within the bound it planned on the old wires.

Each miss stands in ``signoff/pending`` with its figure. The causes and
their fixes go to final-2 (*Run final-2*): the skid write enable (R33) takes
``m_duc_tready`` and the port skew bound off the skid registers, while the
ECO's repair on wires that its own routing then replaces stays a known
weakness.

Own checks
----------

``make signoff`` runs the own checks one after another once both sign-offs
have ended. To have their figures before this record was written, the same
checks also ran beside it on final-1's databases from a clone at commit
c221a58 (same check scripts as eae6195, RTL with the skid change of
f39ef07), in a work folder of their own:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Where it ran
   * - ``check-scan``
     - pass, all 8 partition chains and all 9 top chains
     - ``make signoff``
   * - ``check-skew``
     - **fail**: 108.9 ps across the hierarchy (func, SS) against 100 ps,
       from ``u_deframer/u_dispatch/word[64]`` at 471.0 ps to
       ``u_output_align/skid[46]`` at 579.8 ps; 73.5 ps in the partition
       alone and 72.9 ps inside a copy in place (80 ps) pass
     - ``make signoff``
   * - ``check-slvt``
     - pass, 20.1% and 19.5%
     - both
   * - ``check-reset-x``
     - pass on the RTL
     - beside (RTL of c221a58)
   * - ``check-skid-equivalence``
     - pass
     - beside
   * - ``check-flat-timing``
     - **fail**: setup -15.9 ps, TNS -290.4 ps at SS in func and mbist,
       ``m_duc_tready`` to ``u_output_align/skid[110]``; hold +1.5 ps at FF
       and +22.6 ps at SS in every mode; paths inside a partition +22.9 ps
       of setup and +9.5 ps of hold
     - beside
   * - ``check-macro-pins``
     - pass: all 1,120 M4.W.3 markers of the top's DRC run lie on pin shapes
       of the kit SRAMs
     - beside
   * - ``check-drc-antenna``
     - pass: the flow's deck around every kit SRAM of the partition's GDS
       finds 2,320 M4.W.3 markers, all on SRAM pin shapes
     - beside
   * - ``check-ir-in-place``
     - pass: worst cell 1.06% and clock cell 1.02% (VSS); the top's share to
       the partition pins 0.84% VDD and 0.89% VSS (1.6%); a partition's own
       drop 0.40% VDD and 0.31% VSS (0.8%), its clock cells 0.30% and 0.25%
       (0.4%)
     - beside

The in-place check clears the partition's hot spot of route-4, whose leaf
clock buffer saw 0.58% against the clock cells' 0.4% share. The worst
partition cell in place is now ``place3878`` beside lane 2's filter, and the
worst clock cells are lane gates' buffers at 0.30%.

.. image:: ../doc/images/rbf_tx_ir_in_place_vss_final1.png

IR drop before and after the hot spots
--------------------------------------

The sign-off's static analysis at 1.25 times the power-virus power, drawn by
``make ir-maps`` at one colour scale per level (the level's share of the
drop limit):

.. list-table::
   :header-rows: 1

   * - Level and rail
     - Before (route-4, clean-4)
     - After (final-1)
   * - ``rbf_antenna`` VDD
     - 0.45% (route-4)
     - 0.45%, 2.85 mV, at group buffer 0's supply point
   * - ``rbf_antenna`` VSS
     - 0.44% (route-4)
     - 0.44%, 2.78 mV
   * - ``rbf_tx`` VDD
     - 1.43% (clean-4)
     - 1.38%, 8.69 mV, at (435.5, 115.4) um, the east end of the channel
       between the rows
   * - ``rbf_tx`` VSS
     - 1.41% (clean-4)
     - 1.35%, 8.49 mV, at (11.6, 115.4) um, the west end of that channel

.. image:: ../doc/images/rbf_antenna_ir_vdd_final1.png
.. image:: ../doc/images/rbf_tx_ir_vdd_final1.png

The partition's worst point stays at an SRAM's supply point, where the
analysis draws the macro's stated power. Its worst standard cell sees
0.33% (``place3878`` at (79.5, 41.3) um, beside lane 2's filter) and 99% of
its cell pins see 0.09% or less, with the clock cells on strap pairs (R26). The top's worst
points moved from the side strips' SRAMs to the ends of the channel between
the rows, 1.38% and 1.35% against the top's 1.6% share. The side strips
still lie under bumps of one rail only (R31), so the top's hot spots are
lowered, not cleared.

.. image:: ../doc/images/rbf_tx_final1.png

The top of final-1: partition outlines and the M9 straps.

Known weaknesses
----------------

These stand in the design and flow of final-1 and are not mended:

* The ECO estimates on the old wires, and routing every wire again moves
  paths over the partitions by up to 20 ps either way. Final-1's slew misses
  come from it.
* The ECO takes out a repeater that it cannot place near its point (11 of
  123 in final-1's first ECO, 10 of 157 in final-2's), and repeaters stay
  off their path where every point back onto it lies over a partition
  (R34).
* The top's detailed routing and the ECO's first routing leave M6 shorts at
  the west edges of the north-row partitions (R32), so every top build
  routes all wires a third time in the marker step (about an hour).
* The side strips lie under bumps of one rail only, so the east strip's VDD
  and the west strip's VSS come 33 to 50 um from their nearest bump (R31).
  Own M5 pairs over the 256x128 SRAMs cost their read paths up to 100 ps and
  were taken out again.
* The sign-off IR analysis draws a partition copy's current at the middle of
  each pin shape, so the abstract writes each M6 supply wire in 18 pieces and
  the figure rests on that model. Sign-off counts each SRAM's stated power on
  top of its Liberty power (52.5 mW a partition against 33.8 mW in the
  in-place check).
* The channels between the partitions are full, and the north row's reserved
  M6 tracks cannot line up with the top's, so the top's buses cross the south
  row only. A partition takes a group sample only about every eight cycles,
  and the testbench waits a fixed time for dispatch in two places.

``duplicates`` finds two pieces of the marker step repeated from other
stages: the loop that destroys every signal and clock wire (as in the ECO
with ``ECO_REROUTE_ALL``) and the loop that collects the partitions' boxes
(as in the detailed routing stage). They stay repeated while final-1 runs,
since a shared procedure in ``libraries.tcl`` or ``back_end.tcl`` would
change the inputs of every stage of both levels.
