The top's second build: power grid, port buffers and clock leaves
=================================================================

Run top-2 was built by ``make abstract-top -o abstract-antenna`` from commit
c2b20a9 at 7 threads, against the partition views of run route-2 (copied to
``build/route2_antenna`` and named by ``ANTENNA_DIR``), while the partition's
run route-4 was built beside it. Figures are from the flow's own reports
unless a line names the sign-off. It follows the misses of top-1.

Causes found in top-1
---------------------

Clock slew (173.6 ps at TT on 260 pins)
  The 21 worst leaves were driven from 47 to 128 um away from their
  registers. The tree builder left the leaf buffers of the channel taps at
  branch points of its H-tree over the partitions, and the stage's own step
  that moves a buffer off a macro took them to the nearest clear edge: the
  column channel at x = 219 um, or the south strip. The clock stage now moves
  every leaf buffer farther than ``CTS_CLUSTER_DIAMETER`` from the middle of
  its registers to that middle (29 in top-2). A second step would split a
  leaf still over ``CTS_LEAF_SLEW`` at the slow corner; it split none.

Partition clock slew (69.6 ps at TT at six pins)
  The leaf was estimated at 35.2 ps at the slow corner on placement
  parasitics, but 46 of its 94 um were routed on M2 and M3 against the
  clock's M4 floor. Legalizing the repair cells at global route moved
  registers, which left their leaf nets to the incremental router with the
  signal layers. ``hold_clock_tree`` now holds the registers too.

Input ports without a buffer (96 at the top, ``wb_valid`` in the partition)
  The flow never ran ``buffer_ports``. Placement now does, for every input
  but the clocks, and every later repair runs with ``-skip_buffer_removal``
  so that the buffers stay. Placement and global route check that each input
  port reaches buffers only. At the top, ``buffer_ports`` put 200 buffers in
  the mouth of the channel between the rows, beside the west ports that face
  the staging buffer, and global routing did not converge there (62 extra
  iterations in a trial, with the tree builder's spaced-wire rule dropped on
  a channel clock net); with ``PORT_BUFFERS_AT_LOADS`` each port buffer goes
  to the middle of its loads, and the spaced-wire rule stays on the trunk and
  the tap roots only. Global routing then converged after 44 extra
  iterations with no overflow.

Router markers at the north row (3)
  The partitions' west edge stood at 23.112 um, 24 nm off the top's 48 nm M5
  track pitch, so their M5 ``clk`` pins lay between the top's tracks and the
  router reached the north row's pins through its M6, which is blocked over
  the mirrored row. The floorplan now puts the west edge on the pitch
  (23.136 um).

Setup (-382.3 ps at sign-off)
  A repeater legalized 134 um off its path. Global route now moves a
  repeater that legalization took more than ``ROUTE_DETOUR`` (20 um) off the
  box of its driver and loads back onto it: 45 in top-2, with 160 left where
  every candidate point lies over a partition. Those 160 stay a known
  weakness.

Static IR drop (6.59% VDD, 7.87% VSS against 1.6%)
  A scratch script with the sign-off analysis's resistances, currents and
  feed squares reproduced 6.59% and 7.87% on top-1. Making the layers ideal
  one at a time from M9 down put 33.7 mV of the 49.6 mV VSS drop in M8: the
  analysis loads each partition copy at the middle of its M6 supply wires, and
  M8 (1.6 um straps every 12 um) carried 52.5 mW per copy 31.2 um sideways to
  the nearest bump column of its rail. The kit caps M8 and M9 at 2 um wide
  with 1 um between long wires, so the grid now has 2 um M8 straps 1 um
  apart, four 2 um M9 straps under each bump column (the 12 um landings broke
  M9.W.5), an M9 strap stacked on every M8 strap, and M7 pairs on the
  partitions' middles. Computed on the placed top: 2.43% VDD and 2.51% VSS.
  With the partition's supply pins split into 18 pieces in a scratch copy of
  its abstract, so that the analysis loads it along its width, the same grid
  gave 1.40% and 1.37%; that abstract change is not made yet.

DRC M4.W.3 (1,120 markers)
  Every marker lies on the M4 supply pins of the fakeram7_256x32 abstracts
  inside the partitions, 0.096 um tall against the rule's ban on even
  multiples of 0.048 um. The SRAM has no layout, so sign-off draws its LEF
  pins. No change in the design can mend it.

Stages of top-2
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, SS (ps)
     - Hold WNS, FF (ps)
     - ``core_clk`` skew, SS (ps)
     - Note
   * - placement, top-1
     - +2.8 / 0
     - -36.4
     - ideal
     -
   * - placement, top-2
     - -38.6 / -160
     - -36.3
     - ideal
     - 286 input ports buffered
   * - clock tree, top-1
     - -61.0 / -437
     - +14.2
     - 50.8
     -
   * - clock tree, top-2
     - -76.0 / -1,494
     - +14.4
     - 40.9
     - 29 leaf buffers moved
   * - global route, top-1
     - -430.7 / -9,912
     - +1.3
     - 104.5
     - 17 extra iterations
   * - global route, top-2
     - -142.4 / -2,146
     - +11.0
     - 116.9
     - 44 extra iterations, no overflow; 45 detours mended

The skew at global route is read on global-route parasitics, as in top-1,
whose skew fell from 104.5 to 85.4 ps by the final stage.

Detailed routing of top-2 was stopped in its first iteration (6,097
violations at 30% after 14 minutes, beside the partition's sign-off run), as
it could not end within the working session. Top-2 therefore has no routed
database, GDS or sign-off run, and top-1 stays the top's latest GDS. The
stage timings above come from global-route parasitics and are not sign-off
figures.
