The partition rebuilt with port buffers and held clock cells (route-4)
=====================================================================

``make abstract-antenna ANTENNA_DIR=build/s6_ant`` built the partition from
commit de15f4d, from placement to GDS and its three timing views, at 8
threads, named route-4. Synthesis, floorplan and power grid were those of
route-2, whose inputs that commit left unchanged (equal stage hashes). The two
misses of route-2 led to it:

* ``wb_valid`` reached logic without a buffer, because the flow never ran
  ``buffer_ports``. Placement now buffers every input but the clock (155 in
  the partition), and timing repair keeps the buffers.
* Clock slew at the typical corner was 69.6 ps at six pins of one leaf
  (``clknet_leaf_37`` of lane 3), estimated at 35.2 ps at the slow corner on
  placement parasitics. Of that leaf's 94 um of wire, 46 um lay on M2 and M3
  below the clock's M4 floor: legalizing the repair cells at global route had
  moved registers and left their leaf nets to the incremental router, which
  routes with the signal layers. ``hold_clock_tree`` now holds every cell on a
  clock net, registers included.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps), route-2
     - Setup WNS, SS (ps), route-4
     - Hold WNS, FF (ps), route-2
     - Hold WNS, FF (ps), route-4
     - ``core_clk`` skew, SS (ps), route-2
     - ``core_clk`` skew, SS (ps), route-4
   * - clock tree
     - +17.2
     - +17.9
     - +8.4
     - +10.6
     - 36.9
     - 36.6
   * - global route
     - +10.5
     - +10.4
     - +15.3
     - +14.8
     - 76.2
     - 80.2
   * - final, extracted
     - +38.9
     - +24.1
     - +10.1
     - +8.8
     - 63.4
     - 68.9

Detailed routing ended with no marker. The final database has 55,871 cells
(10,516 um2, 58% of the core), 20.1% of them SLVT.

Commit c2b20a9 later changed ``place.tcl`` (port buffers among their loads,
behind a setting that the partition does not set), ``cts.tcl`` (the
spaced-wire rule, changed only where clock taps exist) and the place of
``PORT_BUFFER`` in the partition's settings. None of these changes what the
partition's stages do, but their hashes differ, so make builds route-4 again
from placement at that commit; that rebuild has not been run.

Whole sign-off run (``signoff run signoff/rbf_antenna.toml -D
antenna_dir=build/s6_ant --record``): **SIGNOFF PASS**, 28 checks passed in
every mode and corner. A first run failed clocks and electrical only on the
pending rows of route-2's two misses, whose items now passed; the rows were
removed and the run repeated.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-2
     - route-4
   * - setup slack, SS
     - +38.9 ps
     - +24.1 ps
   * - hold slack, FF
     - +10.1 ps
     - +8.8 ps
   * - clock slew, TT
     - 69.6 ps (fail, 6 pins)
     - 47.1 ps
   * - clock skew
     - 63.4 ps
     - 68.9 ps
   * - input ports without a buffer
     - 1 (``wb_valid``)
     - 0
   * - static IR drop
     - 0.52%
     - 0.51%
   * - power
     - 52.5 mW
     - 52.5 mW
   * - DRC markers, router markers
     - 0, 0
     - 0, 0

The drc check runs the deck on a sample of windows, as at route-2.
