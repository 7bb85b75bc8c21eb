Run history
===========

The runs of record are route-4 for the partition ``rbf_antenna`` and clean-4
for the top ``rbf_tx``. This history traces how each level reached them.
The table of runs gives each run's figures, and the record named in its row
holds the report lines, causes and fixes.

The partition
-------------

Route-1 was the partition's first routing, and route-2 its build in place
with the views that the top read until top-3. Route-2 missed two items.
``wb_valid`` reached logic without an input buffer, and the clock slew at
the typical corner was 69.6 ps at six pins of one leaf, whose wire had been
routed again on M2 and M3 below the clock's M4 floor. Route-3 tried an ECO on
route-2's routed database and left 5 router markers beside the split clock
nets, so the partition's ECO was turned off and both misses waited for a
rebuild.

Route-4 was built by ``make abstract-antenna`` from commit de15f4d. Every
input port now has a buffer, and the clock cells and registers are held while
the repair cells are legalized, so no leaf net is routed again below the M4
floor (clock slew at TT 47.1 ps, from 69.6 ps). Its whole sign-off run gives
SIGNOFF PASS with 28 checks passed in every mode and corner, recorded in
``signoff.csv``.

Commit c2b20a9 changed scripts that the partition's stages read, without
changing what they do there. A rebuild at commit bea32d2 in a folder of its
own, at 4 threads, matched route-4's placement and clock tree figures
exactly and reached global route 0.7 ps better. It was stopped in detailed
routing for time. Route-4's views were written again at bea32d2, with the
supply pins in pieces, and its GDS is unchanged.

Clean-1 rebuilt the partition from an empty folder at eight threads, byte
for byte as route-4. Clean-5 rebuilt it from an empty folder at ten threads
and got a partition that passes its sign-off with other figures (setup
+32.3 ps, hold +7.7 ps). The flow has since pinned every OpenROAD stage at
eight threads (``FLOW_THREADS``), the count that reproduces every run of
record.

The top
-------

Top-1 was the top's first build to GDS, on route-2's views, and missed setup
by 382.3 ps at sign-off. Top-2 carried the fixes of its causes to global
route. Top-3 was built on route-4 with the views written again at bea32d2,
and its placement, clock tree and routing are those of commit bea32d2.
Rebuilds from clean clones reproduced them exactly, clean-1 through global
route and clean-2 in detailed routing. Top-3 missed setup by 37.2 ps at
sign-off, and its timing ECO on the routed database was turned off after it
stopped at 87 router markers.

Runs top-4 to top-15 take top-3's routed database through the ECO stage and
differ only there. As it stands at top-15, the ECO balances the clock taps
again on the extracted wires, repairs slew and timing, puts repeaters
halfway along long or slow wires, and clocks registers left short later,
keeping each register on a port path within the port skew bound. It keeps M7
off the east and west edges of the north-row partitions and routes every
wire again.

.. list-table::
   :header-rows: 1

   * - Runs
     - ECO
     - Outcome (sign-off unless the line names the flow)
     - Record
   * - top-4 to top-6
     - taps balanced again, slew repair before sizing, every wire routed
       again, later clocks for short registers from top-5 on
     - setup -27.1, -15.4 and -37.2 ps
     - *The top's ECO on the extracted wires*
   * - top-7 to top-10
     - repeaters on long or slow wires, a last pass on top-8's database that
       keeps the routed wires (top-9), a 20 ps setup margin (top-10)
     - top-8 setup -13.0 ps on 4 endpoints, top-9 stopped at 134 router
       markers, top-10 -18.6 ps (flow)
     - *Repeaters on long wires and a last ECO pass*
   * - top-11 and clean-2
     - repeaters clear of the halos (commit 912d368 in clean-2)
     - clean-2 setup -5.2 ps on 3 endpoints, hold +0.8 ps
     - *Repeaters clear of the halos*
   * - top-12
     - scan inputs out of the skew step's hold limit
     - setup +6.4 ps, hold +3.7 ps, port skew missed, one M6 short on a
       clock net
     - *Repeaters clear of the halos*
   * - top-13
     - port registers within the port skew bound, V6 blocked over the north
       row while routing (commit e37f332)
     - setup +4.1 ps, hold +4.1 ps, one M6 short at the west edge of
       ``u_antenna1``
     - *Port skew in the skew step, and the north row's edges*
   * - top-14
     - top-13's with the M7 edge blockages as well
     - stopped at the ECO's routing error
     - *Port skew in the skew step, and the north row's edges*
   * - top-15
     - M7 blocked along the north row's edges, no V6 blockage (commit
       8f088cc)
     - setup +3.8 ps, hold +3.4 ps, 0 router markers
     - *Port skew in the skew step, and the north row's edges*

Top-13's short lies where the top's M7 supply straps stand within 0.11 um of
a north-row partition's edge, so no M7 track between strap and edge can come
down to M6 outside the partition's blockage. Top-15's whole sign-off passes
every check but the DRC deck's ``tool:`` row and ``routing``, which failed
only on the stale pending row of top-13's short, since removed.

Clean rebuilds
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit and threads
     - Reached
     - Outcome
   * - clean-1
     - c484f0b, 8
     - the partition's sign-off, the top through global route, stopped in
       the top's detailed routing
     - partition as route-4, SIGNOFF PASS with 28 passed, top's clock tree
       and global route as top-3's
   * - clean-2
     - 8d986bf, pulled to 912d368 before the top's ECO, 10
     - the end, in 190 minutes
     - top's detailed routing as top-3's, setup -5.2 ps, the command
       failed on ``rbf_tx`` and ``check-flat-timing``
   * - clean-3
     - ``make abstract-top`` of e37f332, 6
     - the top's ECO, stopped once top-13 had shown the marker
     - partition results unchanged, top's ECO as top-13's first routing
       iteration
   * - clean-4
     - 1c16a70 (the flow of 8f088cc), 12
     - the end, in 2 h 13 min, with no failed item
     - partition SIGNOFF PASS, top byte for byte as top-15 and SIGNOFF OPEN
       with 30 checks passed and ``drc`` open on its ``tool:`` row
   * - clean-5
     - 5945d06, 10, from an empty folder
     - the partition's sign-off, stopped in the top's synthesis
     - partition SIGNOFF PASS with setup +32.3 ps and hold +7.7 ps

Clean-4 reused the build folder of the earlier clean runs. Clean-1 had
rebuilt the partition and the top through global routing from an empty
folder, and clean-2 the top's detailed routing, so the command found those
stages up to date by content. It ran the top's ECO, final stage, GDS and
views, both whole sign-off runs and every own check. The top meets setup
(+3.8 ps) and hold (+3.4 ps) in every mode and corner, slew, clock and port
skew (port registers within 40.0 ps of the mean arrival, against 45.2 ps),
routing with no marker, IR drop (1.43%), LVS and the rest. No single run
has yet gone from an empty folder to the end. The two runs have records of
their own, *make signoff on the committed flow* and *A rebuild from an
empty folder at ten threads*.

Continuous integration
----------------------

``make ci`` ran in fresh clones of commits 912d368, 34a6135, e37f332,
1b85e55, 5945d06, 1431cca and b2212a1 with an empty HOME, in 20 to 23
minutes each, and ended with exit status 0. Commit b2212a1 is the first with
the flow pinned at eight threads. No run of ``make ci`` on a later commit is
recorded here.
