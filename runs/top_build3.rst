The top's third build: on route-4, with the supply pins in pieces
=================================================================

Run top-3 was built by ``make abstract-top -o abstract-antenna`` at 10
threads, on the partition of run route-4 with its views written again at
commit bea32d2. Placement, the clock tree and both routing stages ran with
the scripts of bea32d2. The ECO stage with timing repair (commit c3ccc5d)
was tried on its routed database and failed (below), and the stage was then
turned off; ``make`` at the closing commit passes the routed database
through the ECO stage unchanged and wrote the same final DEF and netlist as
the run of record. It is the first top built on the partition that passes
its sign-off. Figures are from the flow's own reports unless a line names
the sign-off.

Changes since top-2
-------------------

Partition views from route-4
  The top read route-2's views until now. The abstract stage ran again on
  route-4's routed database (``make abstract-antenna -o final-antenna``), so
  the views carry route-4's input buffers and clock tree.

Supply pins in pieces
  The top's IR analysis draws a partition copy's current at the middle of
  each pin shape. The abstract now writes each M6 supply wire as 18 abutting
  pieces of at most 11 um, so that the current enters along the wire, as the
  partition's M5 straps feed it. The top's power grid stage then makes
  6,806 V6 cuts a net over each partition, against 7,055 with one shape a
  wire.

Timing ECO on the routed database, tried and turned off
  The ECO stage can now repair setup and hold at the slow and fast corners
  on the extraction of the routed database (``ECO_TIMING``), by sizing
  cells and adding hold buffers, and route again every net that the
  routing stage left a marker on (``ECO_ROUTE_MARKERS``). Rebuffering is
  left out: on top-3 it stopped with ``RSZ-0074`` (no tree from the partial
  global routes of a routed database). Resizing before the incremental
  global router had started ended a trial session on top-1's database with
  a segmentation fault in the router's callback, so the router now starts
  before the edits. On top-3, with 5 ps margins, the repair read setup
  -37.23 ps (TNS -6,363 ps) and hold +0.07 ps, resized 172 cells and added
  one hold buffer, to -21.94 ps (TNS -377 ps) and hold +8.42 ps in its own
  estimate, and 316 nets were routed again. Detailed routing stopped once
  on a pin without an access point (``DRT-1231``, a scan input of the
  dispatch), destroyed that net and ran again, and ended after 57
  iterations with 87 markers: 77 of metal spacing, mostly on M2 beside the
  resized cells, 6 shorts (among them the edge short of ``net6718``, which
  stayed, and a second short of that net on the same edge at y = 133.2 um) and 4 cut and end-of-line rules. Both settings are off at
  the top until routing around resized cells is solved.

Two placement trials that were dropped
--------------------------------------

Top-2's worst paths at global route ran from the deframer in the west strip
across the west column of partitions to registers that global placement had
left in the column channel (-142.4 ps). Two ways of keeping such registers
on the logic's side were tried on top-3's placement and dropped:

* Holding each register that feeds a partition pin at the middle of its
  fan-in start points, then placing again incrementally: ``global_placement
  -incremental`` places only unplaced cells ("Identified all instances as
  placed. Skipping incremental mode"), so the held registers stayed where
  they were moved and their logic did not follow; placement timing went from
  -31.4 ps to -88.0 ps.
* Moving the deframer and ingress into the west strip, the output alignment
  into the east strip and the register block, configuration forwarder, BIST
  controller and TAP into the south strip, keeping their order: global
  placement had gathered 212 deframer cells at one point of the channel
  between the rows, and the strips then held up to 1.6 times their free area
  in one 20 um bin beside the staging buffer. Detailed placement had not
  finished after 14 minutes and was stopped. A working version needs the
  strip's free rows beside the SRAMs counted, or placement regions.

Top-3 without either reached global route at -37.6 ps, so neither is in the
flow, and the record keeps them as the known way to shorten the channel
crossings. Why top-3's global route came out so far ahead of top-2's
(-37.6 against -142.4 ps) with the same placement, clock tree and routing
scripts was not worked out; the inputs that changed are the partition's
views (route-4's instead of route-2's) and its supply pins.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, SS (ps)
     - Hold WNS, FF (ps)
     - ``core_clk`` skew, SS (ps)
     - Note
   * - placement
     - -31.4 / -145
     - -35.9
     - ideal
     - 286 input ports buffered, 19.0% SLVT
   * - clock tree
     - -80.1 / -1,221
     - +14.3
     - 40.3
     -
   * - global route
     - -37.6 / -38
     - -4.3
     - 82.8
     - 37 extra iterations, no overflow; 1 detour mended, 143 left over partitions
   * - detailed route
     - -37.2 / -6,363 (extracted)
     - +0.1 (extracted)
     -
     - 1 marker: an M6 short of ``u_deframer/u_dispatch/net6718`` at the west edge of u_antenna1
   * - final (run of record)
     - -37.2 / -6,363 (extracted)
     - +0.1 (extracted)
     - 57.6
     - 20,810 cells, 18.6% SLVT
   * - ECO trial
     - -21.9 / -377 (repair's own estimate)
     - +8.4
     -
     - 172 cells resized, 1 hold buffer; 87 router markers after routing

The detailed-route line is the ECO trial's reading of the extracted routed
database before repair; the final stage reads the same figures. The ECO
line is the repair's estimate before its cells were placed and routed.
Global routing's estimate hid most of the routed misses (TNS -38 ps there
against -6,363 ps extracted): the skid buffer of the output alignment
(-27.9 ps), ``m_duc_tdata[127]`` (-34.7 ps) and the staging buffer's write
data (-35.0 ps) appear only on the extracted wires.

.. image:: ../doc/images/rbf_tx_final.png
   :width: 700

Whole sign-off run of top-3
---------------------------

``signoff run signoff/rbf_tx.toml -D top_dir=... -j 6`` (every mode and
corner, 80 minutes beside other runs) on top-3's final database and GDS with
route-4's: **SIGNOFF FAIL**, 23 checks passed. The bench's workload run gave
9 cycles a sample and a wideband latency of 8 cycles beyond the programmed
delays. The ``record`` check failed only on the setup figure, recorded from
top-1 (-0.382 ns); runs/signoff.csv now holds this run's setup, hold, cell
area, endpoint count and wire length, copied from the run's own figures line.
Passed: lock, size, structure, design, equiv, placement, crossings, grid,
bench, parasitics, corners, macros, lvs (traced), power, coverage, gatesim,
exceptions, constrained, sdc, rtl and mutants. The ``ir`` and ``clocks``
checks passed every item and failed only on their pending rows, which are
removed: static drop 1.41% on VDD (8.91 mV) and on VSS (8.89 mV) against
1.6%, and clock slew within 60 ps at TT. Open, each in ``signoff/pending``
with its figure:

* ``slack``: setup -37.2 ps at SS in func and mbist, from
  ``u_deframer/u_dispatch/sample_lane[0]`` to ``grp_data[83]``, 266 of
  6,775 endpoints, 1.857 ns in all; hold -2.9 ps at FF in shift, from
  ``scan_in[8]`` to a scan input of the register block.
* ``electrical``: slew over 0.32 ns at 20 pins at SS (worst 0.546 ns at
  ``u_config_forwarder/_2065_/A``), 11 at TT and 7 at FF.
* ``routing``: the one M6 short above.
* ``drc``: M4.W.3 at 1,120 places, on the M4 supply pins of the
  fakeram7_256x32 abstracts inside the partitions, in 198 of the die's 990
  windows. M9.W.5 is gone with the 2 um M9 straps.

The ``levels`` check, which top-1 failed on route-2's run, now passes every
item on route-4's PASS run and the same GDS; its pending row is removed.

The project's checks on the final pair (top-3 with route-4)
-----------------------------------------------------------

* ``make check-slvt``: 20.1% in the partition, 18.6% at the top: pass.
* ``make check-scan``: every chain of both final netlists shifts: pass.
* ``make check-skew``: 79.6 ps in the partition on its own database (80 ps
  target): pass; 108.4 ps across the hierarchy (flat, func, SS) against
  100 ps: FAIL (top-1: 95.9 ps). The top's own registers span 57.6 ps at SS,
  and the partitions' insertion delay from their views sets where the top's
  tree aims; which registers make the 108.4 ps was not worked out here.
* ``make check-flat-timing``: FAIL. Setup -39.7 ps at SS in func and mbist
  (TNS -8.56 ns), hold -2.9 ps at FF in shift; inside the partitions setup
  +24.1 ps and hold +9.4 ps; the other sessions pass.
* ``make check-ir-in-place``: pass. Worst 1.28% VDD in place (u_antenna2),
  clock cells 1.28%, against 2.4% and 2.0%; the top's share from the bumps
  to the partitions' pins 0.84% VDD and 0.94% VSS against 1.6%.

These ran with ``TOP_DIR`` on the run's own folder, which holds the same
final DEF and netlist as ``build/rbf_tx`` at the closing commit.

.. image:: ../doc/images/rbf_tx_ir_vdd.png
   :width: 600

.. image:: ../doc/images/rbf_tx_ir_vss.png
   :width: 600

The IR maps are drawn by ``scripts/ir_map.py`` from the sign-off run's pin
voltages. Top-1's maps, before the grid of 2 um M8 and M9 straps and the
supply pins in pieces, are kept in its own record. The worst drop now lies
in the west strip beside the staging buffer, on the top's own cells.
