make signoff on the committed flow (clean-4)
============================================

Clean-4 is ``make signoff THREADS=12`` in a clean clone of commit 1c16a70,
whose flow is that of commit 8f088cc. It reused the build folder of the
earlier clean runs. Clean-1 had rebuilt the partition and the top through
global routing from an empty folder, and clean-2 the top's detailed routing,
byte for byte as route-4 and top-3. Every stage whose inputs were unchanged by content was found up
to date::

  build/rbf_antenna/5_3_eco.odb is up to date
  build/rbf_tx/5_route.odb is up to date
  openroad -no_init -no_splash -exit flow/scripts/eco.tcl 2>&1 | tee build/rbf_tx/logs/eco_measure.log

The partition's ECO had run again a minute earlier, in a first start of the
same command, because ``eco.tcl`` had changed since clean-3. It found
nothing to mend and left the partition's results as they were. That first
start was stopped during the partition's sign-off, whose lock check had no
locked limits to compare in a clone outside the project's usual place, and
the command was started again with them in place.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - partition sign-off, SIGNOFF PASS
     - 17 min
   * - top ECO (estimate, edits, detailed routing to 0 markers)
     - 51 min
   * - top final stage, GDS and views, one corner a session
     - 4 min
   * - top sign-off, SIGNOFF OPEN
     - 33 min (DRC deck 31 min)
   * - own checks
     - 28 min
   * - whole command
     - 2 h 13 min, with no failed item (the command lists failed items and exits with 1 otherwise)

Results
-------

The top's ECO printed the same lines as top-15's, routed to no marker in the
same iteration, and wrote the same final DEF, netlist, timing views and
abstract, byte for byte (the GDS and SPEF differ only in their time stamps).
Every sign-off figure equals top-15's but the simulation's run time::

  SIGNOFF PASS rbf_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN rbf_tx (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, rebuilt
  OPEN  drc          3 of 4 items passed, 1877 s
          fail rule/M4.W.3: 1120 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... stock blocks have none [open: tool: ...]

.. list-table::
   :header-rows: 1

   * - Figure
     - top-15
     - clean-4
   * - setup slack, SS (ps)
     - +3.8
     - +3.8
   * - hold slack, FF (ps)
     - +3.4
     - +3.4
   * - IR drop, VDD and VSS
     - 1.43% and 1.41%
     - 1.43% and 1.41%
   * - router markers
     - 0
     - 0
   * - DRC deck
     - M4.W.3 x1,120 on kit SRAM pins
     - M4.W.3 x1,120 on kit SRAM pins
   * - flat timing, setup SS and hold FF (ps)
     - +10.9 and +4.9
     - +10.9 and +4.9
   * - skew across the hierarchy and inside a copy (ps)
     - 91.8 and 78.9
     - 91.8 and 78.9
   * - in-place IR, worst cell and worst clock cell
     - 1.28% and 1.28%
     - 1.28% and 1.28%

The own checks all passed: scan shift through all eight partition chains and
all nine top chains, partition skew 79.6 ps, SLVT 20.1% and 18.5%, reset X
on the RTL, flat timing in every mode and corner, in-place IR and the SRAM
pin markers.

Unchecked and open
------------------

The top is not signed off, because the DRC deck's M4.W.3 markers on the kit
SRAM pins stand as a ``tool:`` row, and signoff 1.6d judged them as before.
The build folder was not empty at the start, so this run shows that the
committed flow reaches the same result from the partition's routed database
and the top's routed database before its ECO. The stages before them were
rebuilt from an empty folder in clean-1, and the top's detailed routing in
clean-2. No single run has gone from an empty folder to the end. The
in-place IR check still finds the partition's leaf clock buffer
``clkbuf_leaf_60_clk_regs`` at 0.58%, over the 0.4% share of the
partition's clock cells, though within 2.0% in place (1.28%).
