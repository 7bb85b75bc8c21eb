Runs
====

One row per run that decided something. WNS and TNS are setup at the SS
corner with the flow SDC; hold is at FF.

The run history, the first of the records listed below the table, traces
how each level reached its run of record.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-g6-noabc
     - rbf_antenna
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 13,113
     - Cell count and the choice of GROUPS
   * - synth-g4-noabc
     - rbf_antenna
     - synthesis
     - 135 (netlist only)
     - 0
     - not timed
     - n/a
     - n/a
     - 9,573
     - Cell count and the choice of GROUPS
   * - place-1
     - rbf_antenna
     - placement
     - +12.0
     - 0
     - -9.8
     - n/a
     - n/a
     - 10,044
     - First placement of both levels
   * - place-2
     - rbf_tx
     - placement
     - +0.45
     - 0
     - +3.0
     - n/a
     - n/a
     - 80,779 (die, partitions as macros)
     - First placement of both levels
   * - route-1
     - rbf_antenna
     - GDS
     - +45.5
     - 0
     - +6.6
     - 0
     - 0 router markers, DRC deck clean
     - 7,192 cells, 3,170 SRAMs
     - First routing of the partition
   * - cts-top-1
     - rbf_tx
     - clock tree
     - -81.4
     - -134
     - -67.5
     - not taken
     - n/a
     - 19,858 cells
     - First clock tree of the top

   * - top-trial-1
     - rbf_tx
     - global route (stopped)
     - -1,193.2 (before repair)
     - -178,045
     - -101.9
     - 0, after 44 extra iterations
     - n/a
     - not taken
     - Trial routes of the top
   * - top-trial-2
     - rbf_tx
     - detailed route (stopped, DRT-0073)
     - -384.6
     - -2,881
     - +12.0
     - 0
     - n/a
     - 81,094 (cells)
     - Trial routes of the top
   * - route-2
     - rbf_antenna
     - GDS and views
     - +38.9
     - 0
     - +10.1
     - 0
     - 0 router markers
     - 10,511 (cells)
     - The partition built in place

   * - route-3
     - rbf_antenna
     - ECO on the routed database (stopped)
     - not timed
     - not timed
     - not timed
     - n/a
     - 5 router markers at the split clock nets
     - n/a
     - The partition's ECO on its routed database
   * - route-2 again
     - rbf_antenna
     - GDS and views, ECO off (commit 45b0ceb)
     - as route-2
     - as route-2
     - as route-2
     - 0
     - as route-2
     - as route-2
     - The partition's ECO on its routed database
   * - top-dev-4
     - rbf_tx
     - detailed route (stopped at iteration 15)
     - -10.8 (global route)
     - -10.8
     - +11.7
     - 0
     - 215 router markers, 300 of 310 at iteration 10 on M6 beside the bands
     - n/a
     - The top's first build to GDS
   * - top-dev-6
     - rbf_tx
     - clock tree
     - -61.0
     - -437
     - +14.2
     - n/a
     - n/a
     - 20,413 cells
     - The top's first build to GDS
   * - top-1
     - rbf_tx
     - GDS and views, whole sign-off
     - -382.3 (sign-off)
     - -7,181 (sign-off, 214 endpoints)
     - +1.1 (sign-off)
     - 0
     - 3 router markers; DRC deck M4.W.3 x1,120, M9.W.5 x10
     - 20,775 cells, 2,884 cell area
     - The top's first build to GDS
   * - route-4
     - rbf_antenna
     - GDS and views, whole sign-off
     - +24.1 (flow, extracted)
     - 0
     - +8.8 (flow, extracted)
     - 0
     - 0 router markers
     - 55,871 cells, 10,516 cell area
     - The partition rebuilt with port buffers and held clock cells
   * - top-2
     - rbf_tx
     - global route (detailed routing stopped in its first iteration)
     - -142.4
     - -2,146
     - +11.0
     - 0 (44 extra iterations)
     - n/a
     - 24,679 cells
     - The top's second build
   * - top-3
     - rbf_tx
     - GDS and views, whole sign-off
     - -37.2 (sign-off)
     - -1,857 (sign-off, 266 endpoints)
     - -2.9 (sign-off, shift)
     - 0 (37 extra iterations)
     - 1 router marker; DRC deck, see the record
     - 20,810 cells, 81,408 die area
     - The top's third build
   * - top-3-eco
     - rbf_tx
     - ECO (stopped: 87 router markers)
     - -21.9 (repair's estimate)
     - -377
     - +8.4
     - n/a
     - 87 router markers
     - 172 cells resized
     - The top's third build
   * - top-4
     - rbf_tx
     - ECO on top-3, GDS and views; sign-off stopped before DRC
     - -27.1 (sign-off)
     - -81 (sign-off, 8 endpoints)
     - met (sign-off)
     - n/a
     - 0 router markers
     - 20,962 cells
     - The top's ECO on the extracted wires
   * - top-5
     - rbf_tx
     - ECO on top-3, GDS and views, whole sign-off
     - -15.4 (sign-off)
     - -21 (sign-off, 3 endpoints)
     - -20.2 (sign-off, 15 endpoints)
     - n/a
     - 0 router markers; DRC deck, see the record
     - 21,416 cells
     - The top's ECO on the extracted wires
   * - top-6
     - rbf_tx
     - ECO on top-3, GDS and views, whole sign-off
     - -37.2 (sign-off)
     - -71 (sign-off, 6 endpoints)
     - met (sign-off)
     - n/a
     - 0 router markers; DRC deck M4.W.3 x1,120 on kit SRAM pins
     - 21,040 cells
     - The top's ECO on the extracted wires
   * - top-7
     - rbf_tx
     - ECO v5 on top-3, GDS and views
     - -23.1 (flow, extracted)
     - -327 (flow, 20 endpoints)
     - +1.4 (flow)
     - n/a
     - 0 router markers
     - 21,178 cells
     - Repeaters on long wires
   * - top-8
     - rbf_tx
     - ECO v5 on top-3 with resistance-aware global routes, GDS and views, whole sign-off
     - -13.0 (sign-off)
     - -18 (sign-off, 4 endpoints)
     - met (sign-off)
     - n/a
     - 0 router markers; DRC deck M4.W.3 x1,120 on kit SRAM pins
     - 21,178 cells
     - Repeaters on long wires
   * - top-9
     - rbf_tx
     - last ECO pass on top-8 (stopped: 134 router markers after two iterations)
     - +13.3 (the pass's estimate)
     - 0 (estimate)
     - +5.6 (estimate)
     - n/a
     - 597, then 134 router markers
     - 14 cells added
     - Repeaters on long wires
   * - top-10
     - rbf_tx
     - ECO as top-8 with a 20 ps setup margin, GDS
     - -18.6 (flow, extracted)
     - -18.6 (flow, 1 endpoint)
     - -5.6 (flow)
     - n/a
     - 0 router markers
     - n/a
     - Repeaters on long wires
   * - clean-1
     - both
     - ``make signoff`` from a clean clone of c484f0b; stopped in the top's detailed routing
     - partition as route-4
     - partition as route-4
     - partition as route-4
     - top as top-3 at global route
     - partition 0
     - same databases as route-4 and top-3
     - The top's ECO on the extracted wires
   * - top-11
     - rbf_tx
     - ECO on top-3 with repeaters clear of the halos (trial version), GDS and views
     - +8.3 (flow, extracted)
     - 0 (flow)
     - -8.7 (flow report)
     - n/a
     - 0 router markers
     - n/a
     - Repeaters clear of the halos
   * - clean-2
     - both
     - ``make signoff`` to its end; partition as route-4, top ECO of 912d368 on top-3's routes, whole sign-off of both and the own checks
     - -5.2 (sign-off)
     - -11.9 (sign-off, 3 endpoints)
     - +0.8 (sign-off)
     - n/a
     - 0 router markers; DRC deck M4.W.3 x1,120 on kit SRAM pins
     - 21,168 cells, 2,956 cell area
     - Repeaters clear of the halos
   * - top-12
     - rbf_tx
     - ECO of clean-2 with scan inputs out of the skew step's hold limit, GDS and views, whole sign-off
     - +6.4 (sign-off)
     - 0 (sign-off)
     - +3.7 (sign-off)
     - n/a
     - 1 router marker (M6 short on a clock net); DRC deck see the record
     - 21,536 cells
     - Repeaters clear of the halos
   * - top-13
     - rbf_tx
     - ECO of e37f332 (port registers within the port skew bound, V6 blockage) on top-3's routes, GDS and views, whole sign-off and own checks
     - +4.1 (sign-off)
     - 0 (sign-off)
     - +4.1 (sign-off)
     - n/a
     - 1 router marker (M6 short at the west edge of u_antenna1); DRC deck M4.W.3 x1,120 on kit SRAM pins
     - 21,524 cells, 2,990 cell area
     - Port skew in the skew step, and the north row's edges
   * - top-14
     - rbf_tx
     - ECO of top-13 with the M7 edge blockages as well, stopped at the ECO's routing error
     - not timed
     - not timed
     - not timed
     - n/a
     - 1 router marker (top-12's), 1 against the temporary V6 blockage
     - n/a
     - Port skew in the skew step, and the north row's edges
   * - top-15
     - rbf_tx
     - ECO of top-13 with M7 blocked along the north row's edges and no V6 blockage, GDS and views, whole sign-off and own checks
     - +3.8 (sign-off)
     - 0 (sign-off)
     - +3.4 (sign-off)
     - n/a
     - 0 router markers; DRC deck M4.W.3 x1,120 on kit SRAM pins
     - 21,524 cells, 2,990 cell area
     - Port skew in the skew step, and the north row's edges
   * - clean-4
     - both
     - ``make signoff`` in a clean clone of 1c16a70 (the flow of 8f088cc) to its end; partition as route-4, top's ECO, GDS, views, whole sign-off of both and the own checks
     - +3.8 (sign-off)
     - 0 (sign-off)
     - +3.4 (sign-off)
     - n/a
     - 0 router markers; DRC deck M4.W.3 x1,120 on kit SRAM pins
     - 21,524 cells, 2,990 cell area
     - make signoff on the committed flow
   * - clean-5
     - rbf_antenna
     - ``make signoff THREADS=10`` from an empty folder at 5945d06; partition to GDS and whole sign-off, stopped in the top's synthesis
     - +32.3 (sign-off)
     - 0 (sign-off)
     - +7.7 (sign-off)
     - n/a
     - 0 router markers; DRC deck passes
     - 7,260 cell area
     - A rebuild from an empty folder at ten threads

   * - trial-p1
     - rbf_antenna
     - power grid to detailed routing of d80d0a3 (clock cells on straps), ended by the out-of-memory killer
     - +11.76 (global route)
     - 0
     - +15.20
     - 0
     - n/a
     - n/a
     - Closure trials: IR hot spots, the top's M7 pairs and the port references
   * - trial-t1
     - rbf_tx
     - power grid of ccbadf1 to global route, failed
     - -94.16 (tree)
     - -1,771.9 (tree)
     - +14.21 (tree)
     - 1 (M6, after 100 and 200 iterations)
     - n/a
     - n/a
     - Closure trials: IR hot spots, the top's M7 pairs and the port references
   * - grt-c
     - rbf_tx
     - global route of trial-t1's placement, 10.32 um M7 grid, SDC after the routes only
     - -345.75
     - -5,784.3
     - -14.92
     - 0
     - n/a
     - n/a
     - Closure trials: IR hot spots, the top's M7 pairs and the port references
   * - grt-c2
     - rbf_tx
     - as grt-c, SDC before and after the routes
     - -99.59
     - -7,840.2
     - +7.74
     - 0
     - n/a
     - n/a
     - Closure trials: IR hot spots, the top's M7 pairs and the port references

   * - grt-e
     - rbf_tx
     - as grt-c2 with the grid of 9143697 (no own M5 over the 256x128 SRAMs)
     - -8.50
     - -75.6
     - +3.14
     - 0
     - n/a
     - n/a
     - Closure trials: IR hot spots, the top's M7 pairs and the port references

   * - final-1 (partition)
     - rbf_antenna
     - ``make signoff`` from an empty folder (476a4fc, continued at 2d77866, 842cfef and adde773); partition to GDS and whole sign-off, SIGNOFF PASS
     - +22.9 (sign-off)
     - 0 (sign-off)
     - +9.5 (sign-off)
     - 0
     - 0 router markers; DRC deck passes
     - 7,266 cell area
     - Closure trials: IR hot spots, the top's M7 pairs and the port references
   * - final-1 (partition, record and release)
     - rbf_antenna
     - ``signoff run --record`` and then ``--release`` on final-1's partition at b5ea7b2, SIGNOFF PASS both
     - +22.9 (sign-off)
     - 0 (sign-off)
     - +9.5 (sign-off)
     - 0
     - 0 router markers; DRC deck passes
     - 7,266 cell area
     - Run of record final-1
   * - final-1 (top, first ECO)
     - rbf_tx
     - ``make abstract-top`` at b5ea7b2: tree, global route, detailed routing, ECO; the ECO failed on 3 routing markers
     - -1.56 (ECO estimate; -59.09 at global route)
     - -3.6 (ECO estimate)
     - +12.00 (ECO estimate)
     - 0
     - 3 M6 shorts at the west edges of ``u_antenna1`` and ``u_antenna3``
     - n/a
     - Run of record final-1
   * - final-1 (top)
     - rbf_tx
     - ``make abstract-top`` at eae6195 to its end: the ECO again (3 markers), the marker step, final stage, GDS and views
     - -19.99 (flow)
     - -450.2 (flow)
     - +8.54 (flow)
     - 0
     - 0 router markers after the marker step
     - 21,629 cells
     - Run of record final-1
   * - final-1 (top sign-off)
     - rbf_tx
     - ``make signoff`` at eae6195 on final-1's databases; the top's sign-off fails ``slack``, ``clocks`` (port skew) and ``electrical``, and the own checks of flat timing (-15.9 ps) and skew across the hierarchy (108.9 ps)
     - -21.46 (sign-off)
     - 45 endpoints, -515.4 in all
     - +8.5 (sign-off, FF)
     - 0
     - 0 router markers
     - 21,629 cells
     - Run of record final-1
   * - trial-rtl1
     - rbf_tx
     - scratch: the skid write enable of f39ef07 on final-1's partition, through global route
     - -199.01
     - -3,436.1
     - +0.22
     - 0
     - n/a
     - n/a
     - Run of record final-1
   * - final-2
     - rbf_tx
     - ``make abstract-top`` at f39ef07 and ab7d8dd on trial-rtl1's global route: detailed routing (5 markers), ECO (3 markers), marker step; lost with the machine before it ended
     - -15.09 (ECO estimate)
     - -15.1 (ECO estimate)
     - +12.02 (ECO estimate)
     - 0
     - 5 and 3 markers before the marker step
     - n/a
     - Run final-2
   * - final-3 (partition)
     - rbf_antenna
     - ``make abstract-antenna`` at e8dd4e8 from an empty folder, whole sign-off at 7ac9d71: SIGNOFF FAIL on ``clocks`` (clock slew 74.2 ps), ``electrical`` (2 pins at 334.8 ps) and ``goals`` (die 19,000.8 um2)
     - +25.1 (sign-off)
     - 0 (sign-off)
     - +9.1 (sign-off)
     - 0
     - 0 router markers; DRC deck passes
     - 7,274 cell area
     - Run final-3
   * - final-3 (partition ECO copy)
     - rbf_antenna
     - scratch: the ECO of 32592bb (load-slew repeaters, clock leaves over 55 ps) on a copy of final-3's routed partition at 4 threads; ``electrical``, ``clocks`` and ``slack`` pass
     - +24.8 (sign-off)
     - 0
     - +0.96 (sign-off)
     - 0
     - 0 router markers
     - n/a
     - Run final-3
   * - final-3 (top)
     - rbf_tx
     - ``make abstract-top`` at 7fefc5e: the ECO stage ended on 2 markers after its marker step; final stage, GDS and views by hand; whole sign-off at 32592bb: SIGNOFF FAIL on ``routing`` (2 shorts), ``levels``, ``goals`` (die 98,735.5 um2) and ``slack`` (a stale pending row), with ``clocks`` (port skew 58.1 ps) and ``electrical`` (3 pins) judged against final-1's rows
     - +10.71 (flow)
     - 0 (flow)
     - +3.23 (flow)
     - 0
     - 2 shorts at ``u_antenna3``'s clock pin
     - 21,376 cells
     - Run final-3
   * - final-4 (partition)
     - rbf_antenna
     - ``make signoff`` at 90d7872 from an empty folder: partition to its views, identical to final-5's (``1_synth.v``, ``5_route.odb``, ``final.def``)
     - +11.83 (flow)
     - 0 (flow)
     - +8.09 (flow)
     - 0
     - 0 router markers
     - 18,895.7 die
     - Run final-5
   * - final-4 (top)
     - rbf_tx
     - same run: global route started with hold -99.15 ps at the staging SRAM's data pins, whose tap feed was routed 330 um round through the south strip; stopped after more than 90 minutes of hold repair
     - -158.48 (before repair)
     - -31,801.1 (before repair)
     - -99.15 (before repair)
     - 0
     - n/a
     - n/a
     - Run final-5
   * - final-5 (partition)
     - rbf_antenna
     - ``make abstract-antenna`` at 4249a08 from an empty folder (rebuilt from its tree at 024080c with identical results), whole sign-off at 8911084 (failed only on three stale pending rows) and at 024080c: SIGNOFF PASS
     - +11.8 (sign-off)
     - 0 (sign-off)
     - +8.1 (sign-off)
     - 0
     - 0 router markers; DRC deck passes
     - 18,895.7 die
     - Run final-5
   * - final-5 (top)
     - rbf_tx
     - ``make abstract-top -o abstract-antenna`` at 024080c on the partition views of final-5, in a second folder; 0 markers after the ECO; whole sign-off at 52ca50d: SIGNOFF OPEN on ``slack`` (-59.3 ps), ``electrical`` (6 pins) and ``drc`` (its ``tool:`` row)
     - -59.27 (sign-off)
     - -114.1 (sign-off)
     - +0.14 (sign-off)
     - 0
     - 0 router markers; DRC deck M4.W.3 x1,120 on kit SRAM pins
     - 98,256 die
     - Run final-5
   * - final-6 trial
     - rbf_tx
     - the second ECO round alone, at six threads, on final-5's top ECO database: 14 cells added, 7 resized, 0 markers; not a run of record
     - -4.88 (flow)
     - -4.9 (flow)
     - +1.71 (flow)
     - n/a
     - 0 router markers
     - 98,256 die
     - Run final-6
   * - final-6 (partition)
     - rbf_antenna
     - ``make abstract-antenna`` at 1423f30 from its ECO stage (the ECO's procedures moved to their own file; the second round found nothing to mend), views identical to final-5's; whole sign-off at 1423f30: SIGNOFF PASS
     - +11.8 (sign-off)
     - 0 (sign-off)
     - +8.1 (sign-off)
     - 0
     - 0 router markers; DRC deck passes
     - 18,895.7 die
     - Run final-6
   * - final-6 (top)
     - rbf_tx
     - ``make abstract-top -o abstract-antenna`` at 1423f30 from the floorplan, in a second folder; pins on M4 and M6; the ECO's marker step ran (1 marker, then 0); whole sign-off at f8753c8: SIGNOFF OPEN on ``drc`` (its ``tool:`` row) alone
     - +10.36 (sign-off)
     - 0 (sign-off)
     - +8.18 (sign-off)
     - 0
     - 0 router markers; DRC deck M4.W.3 x1,120 on kit SRAM pins
     - 98,256 die
     - Run final-6
   * - final-7 (partition)
     - rbf_antenna
     - ``make abstract-antenna`` at c33d92b from an empty folder; views and figures as final-6's; whole sign-off at c33d92b: SIGNOFF PASS; ``check-metal-spacing`` fails (16,572 gaps on M1 and M3)
     - +11.8 (sign-off)
     - 0 (sign-off)
     - +8.1 (sign-off)
     - 0
     - 0 router markers; whole-die deck passes
     - 18,895.7 die
     - Run final-7
   * - final-7 (top)
     - rbf_tx
     - ``make abstract-top`` at c33d92b, M7 straps to the die edge; the second ECO round's routing left 78 spacing markers, and routing the nets that held them again left 0; final stage not run
     - +10.69 (second round's estimate)
     - 0 (flow)
     - +5.29 (flow)
     - 0
     - 0 router markers (78 before the marker step)
     - 98,256 die
     - Run final-7
   * - final-8 (partition)
     - rbf_antenna
     - ``make abstract-top`` at d13af0f and 86e1555 from its ECO stage (the ECO's procedures changed); DEF and views identical to final-7's, whose sign-off (SIGNOFF PASS at c33d92b) stands
     - +11.8 (sign-off)
     - 0 (sign-off)
     - +8.1 (sign-off)
     - 0
     - 0 router markers
     - 18,895.7 die
     - Run final-8
   * - final-8 (top)
     - rbf_tx
     - ``make abstract-top`` at 86e1555 from its ECO stage; the second round's markers routed clean in a session of their own; whole sign-off at 86e1555: SIGNOFF OPEN on ``drc`` (its ``tool:`` row) alone; skew across the hierarchy 101.8 ps
     - +12.1 (sign-off)
     - 0 (sign-off)
     - +5.4 (sign-off)
     - 0
     - 0 router markers; DRC deck M4.W.3 x1,120 on kit SRAM pins
     - 98,256 die
     - Run final-8
   * - eol-a, eol-b (partition)
     - rbf_antenna
     - trials: detailed routing from final-8's global routes with stricter end-of-line rules on M3 (a) and on M1 and M3 (b); M3 gaps 415 to 0, M1 gaps 16,155 to 4,490 (b); not in the flow
     - +26.44 (b, routed stage, extracted)
     - 0
     - +8.39 (b)
     - 0
     - 0 router markers
     - 18,895.7 die
     - Run final-8
   * - final-9 (partition)
     - rbf_antenna
     - GDS and views with the router's end-of-line rules on M1 and M3; the first ECO round's markers routed clean in a session of their own; SIGNOFF PASS
     - +7.1 (sign-off)
     - 0 (sign-off)
     - +7.1 (sign-off)
     - 0
     - 0 router markers; whole-die deck pass; M3 gaps 0, M1 gaps 4,490
     - 18,895.7 die
     - Run final-9
   * - final-9 (top)
     - rbf_tx
     - GDS from a clean checkout with the end-of-line rules, pins drawn as metal and the ECO's balance across the hierarchy; sign-off SIGNOFF FAIL on ``ir`` (1.657% VSS) and ``slack``, ``drc`` open on its ``tool:`` row; whole-die deck pass; skew across the hierarchy 80.4 ps; flat hold +6.7 ps at FF
     - -4.5 (sign-off)
     - -4.5 (sign-off)
     - +7.0 (sign-off)
     - 0
     - 0 router markers; DRC deck M4.W.3 x1,120 on kit SRAM pins
     - 98,256 die
     - Run final-9

.. toctree::

   history
   synthesis_groups
   placement
   partition_route
   top_cts
   top_route
   partition_final
   partition_eco
   top_build
   partition_route4
   top_build2
   top_build3
   top_build4
   top_build5
   top_build6
   top_build7
   clean4
   clean5
   closure1
   final1
   final2
   final3
   final5
   final6
   final7
   final8
   final9
