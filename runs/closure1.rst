Closure trials: IR hot spots, the top's M7 pairs and the port references
========================================================================

These runs decided the flow changes of commits d80d0a3 to 9143697. Each
started from a build of record (route-4 for the partition, clean-4 for the
top) and rebuilt only the stages that the changes reach. The IR figures
below come from the project's in-place script run in scratch folders, not
from a sign-off run, and every top figure rests on clean-4's placement with
clean-5's partition.

Partition hot spots
-------------------

The in-place check of clean-4 put the partition's own worst drop (fed at
the top's V6 landings) on clock cells, while the median cell saw 0.055% and
the 90th percentile 0.125%::

  0.58%  (16.63, 67.77)  BUFx8   clkbuf_leaf_60_clk_regs              11.2 uW
  0.47%  (79.87, 39.15)  BUFx12f clkbuf_2_0_0_lane[2].u_lane/gated_clk 17.5 uW
  0.47%  (79.87, 39.15)  BUFx12f clkbuf_2_1_0_lane[2].u_lane/gated_clk 20.1 uW

The first stands at the east end of a row that stops at group buffer 0's
halo (x = 17.06 um), 4.4 um from the last M5 pair of that row, and the drop
falls by 0.1 mV every 0.1 um towards the pair: it is the followpin rails
(M1 and M2 of 18 nm), not the straps or the M6 pins. The other two stand
1.3 um from a pair in the 5.4 um strap region under group buffer 1. Commit
d80d0a3 puts every clock buffer and clock gate on its nearest free strap
pair after the tree and adds a pair at each SRAM halo edge that rows meet
with no pair near (one, west of group buffer 0).

A rebuild of the partition from its power grid (trial-p1) placed 431 clock
cells on pairs, none left without one. Against route-4 at the same stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-4
     - trial-p1
   * - tree: setup, hold at SS, FF (ps)
     - +17.91, +10.60
     - +16.55, +11.70
   * - tree: register skew at SS (ps)
     - 36.6
     - 33.9
   * - global route: setup, hold (ps)
     - +10.40, +14.76
     - +11.76, +15.20
   * - global route: register skew at SS (ps)
     - 80.2
     - 75.0

Its detailed routing was ended by the kernel's out-of-memory killer at
17.4 GB, with a second detailed routing and a global routing of the top on
the machine, so trial-p1 has no IR figure. The run of record carries the
same changes.

The top's grid
--------------

A top rebuilt from its power grid with the M7 pairs placed for the largest
clearance from the partition edges (commit ccbadf1, 4.39 um at 10.863 um),
own M5 and M7 pairs over the 256x128 SRAMs and the clock cells on straps
(trial-t1) placed 464 clock cells on pairs (38 found none free within 6 um)
and then failed global routing with one overflow after 100 iterations and
again after 200::

  violation type: Horizontal congestion
        srcs: net:u_deframer/u_staging_buffer/net4312
        comment: capacity:0 usage:1 overflow:1
        bbox = (22.8000, 172.7100) - (23.3700, 173.2800) on Layer -

The net runs from the north-east corner of the staging buffer to the
channel between the rows, past the 1 um gap between the SRAM's halo and
u_antenna1, while the SRAM's own pairs had taken a fifth of M5 and M7 over
it. In-place analyses of the same placement with other grids:

.. list-table::
   :header-rows: 1

   * - Grid
     - Bumps to partition pins, VDD / VSS
     - Top cells, VDD / VSS
     - Side-strip SRAMs, VDD / VSS
   * - clean-4 (pairs on the middles at 10.863 um)
     - 0.84% / 0.94%
     - 1.00% / 1.13%
     - 0.87% / 0.98%
   * - largest edge clearance at 10.863 um, dense SRAM pairs
     - 2.55% / 0.86%
     - 0.82% / 0.93%
     - not read
   * - on the middles at 10.32 um, dense SRAM pairs
     - 0.83% / 0.89%
     - 0.82% / 0.93%
     - 0.70% / 0.88%
   * - on the middles at 10.32 um, M5 pairs of 0.12 um over the SRAMs
     - 0.83% / 0.89%
     - 0.82% / 0.99%
     - 0.75% / 0.93%

With the largest clearance, two landings of every copy stood over its
256x32 SRAMs and drew 3.18 mA each (0.145 mA at most otherwise), so commit
2d77866 keeps a pair on each partition middle and takes the pitch that
clears the edges (10.32 um, 3.65 um). The last grid routed globally with no
overflow.

Port references and the router's clocks
---------------------------------------

Commit cd35882 read the SDC in the global route stage only after the
routes, so that the port delays take their reference on the wires. A
scratch global route of the last grid (grt-c) then put the core_clk
registers at 586 to 669 ps at SS, against 399 to 439 ps after the tree, and
ended at -345.75 ps of setup: with no SDC loaded the router had no clock
nets to keep on M4 and above. Commit 224c282 reads the SDC before the
routes as well, and the same route (grt-c2) gave::

  5_1_grt: setup WNS -99.59 ps TNS -7840.2 ps, hold WNS 7.74 ps TNS 0.0 ps
  5_1_grt: core_clk at slow, 2439 registers, latency 404.7 to 478.2 ps (mean 441.8), skew 73.4 ps

against clean-4's -37.62 ps and -4.32 ps. Every setup miss over 94 ps ends
at u_deframer/beat_data or u_deframer/u_dispatch/grp_data, the staging
buffer's read paths, so commit 9143697 takes the SRAMs' own M5 pairs out
again. The same route with that grid (grt-e) gave::

  5_1_grt: setup WNS -8.50 ps TNS -75.6 ps, hold WNS 3.14 ps TNS 0.0 ps
  5_1_grt: core_clk at slow, 2439 registers, latency 420.5 to 497.3 ps (mean 459.6), skew 76.8 ps

so the SRAMs' own M5 pairs cost those paths about 90 ps, and the rest of
the changes leave the top 29 ps better in setup and 7 ps better in hold than
clean-4 at the same stage.

Run of record
-------------

``make signoff`` started from an empty folder in a clone of 476a4fc (run
final-1). It was stopped in the partition's detailed routing when the
global route script above was found wrong, and started again at 2d77866,
which found the partition's synthesis, floorplan, power grid, placement and
tree up to date by content and rebuilt the partition from global routing.
While the partition was in detailed routing, the clone was moved to
9143697, which changes only the top's power grid script. The partition then
routed with no marker and gave setup +22.86 ps, hold +9.49 ps and 63.3 ps of
register skew at its final stage (route-4: +24.06, +8.77 and 68.9), but its
whole sign-off failed ``electrical``::

  fail slew/func/SS: 7 pins over; worst lane[3].u_lane/u_filter_q/_2571_/A 0.3382 ns (at most 0.32)

The run was stopped there and started again at 842cfef, whose partition ECO
repairs slew on the extracted wires within 5% of the limit. The ECO added
one buffer (``lane[3].u_lane/u_filter_q/wire9085``) and routed two nets
again, with setup and hold unchanged. Streaming the GDS again then stopped
on a duplicate macro, since KLayout read the partition's abstracts beside its
DEF, and the run went on at adde773, which reads only the listed LEFs.

The partition's whole sign-off then passed::

  SIGNOFF PASS rbf_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-4
     - final-1
   * - setup slack, SS (ps)
     - +24.1
     - +22.9
   * - hold slack, FF (ps)
     - +8.8
     - +9.5
   * - clock skew (ps)
     - 68.9
     - 63.3
   * - clock slew at TT (ps)
     - 47.1
     - 46.8
   * - port registers off the mean (ps)
     - not recorded
     - 21.5
   * - IR drop, VDD and VSS
     - 0.51%, 0.47%
     - 0.45%, 0.44%
   * - die area (um2), goal 18,900
     - 18,895.68
     - 18,895.68

A scratch in-place analysis (``make run-ir-in-place``) of final-1's
partition with its sign-off power, under grt-e's top (clean-4's placement
with the committed grid, clean-4's top power), gave the partition's own drop
within both of its shares, where route-4 with clean-4 missed the clock
cells' share::

  partition u_antenna0, pins to cells    2.50 mV  0.40%  within share (0.8%)  place3878
  partition u_antenna0, clock cells      1.87 mV  0.30%  within share (0.4%)  clkbuf_2_1_0_lane[2].u_lane/gated_clk
  partition u_antenna0, pins to cells    1.95 mV  0.31%  within share (0.8%)  place3878            (VSS)
  partition u_antenna0, clock cells      1.55 mV  0.25%  within share (0.4%)  clkbuf_leaf_1_lane[2].u_lane/gated_clk  (VSS)

The worst cell in place was 0.96% (VDD) and 1.06% (VSS), against 1.28% and
1.17% in clean-4. These are estimates until the top of final-1 is routed and
its own in-place check runs. The top had not started when this was written.
The run is recorded on its own when it ends.
