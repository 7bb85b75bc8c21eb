A rebuild from an empty folder at ten threads (clean-5)
=======================================================

Clean-5 is ``make signoff THREADS=10`` in a clean clone of commit 5945d06
with an empty build folder. It rebuilt the partition, ran its whole
sign-off and was stopped in the top's synthesis for time, 1 h 45 min in.

Cause
-----

The partition's synthesized netlist, floorplan, power grid, placement and
clock tree came out as route-4's (equal SHA-256 of ``1_synth.v``,
``2_floorplan.odb``, ``2_pdn.odb`` and ``3_place.v``, and every instance at
the same place in ``3_place.odb`` and ``4_cts.odb``). The global routes
differed already before repair, and the repair after them then resized and
placed 1,197 instances differently::

  route-4:  global route before repair: setup WNS -46.37 ps TNS -676.5 ps, hold WNS -30.79 ps TNS -1189.0 ps
  clean-5:  global route before repair: setup WNS -46.37 ps TNS -676.1 ps, hold WNS -30.79 ps TNS -1179.5 ps

Route-4 and clean-1 ran at eight threads, and clean-1 reproduced route-4
byte for byte. The scripts and constraints that these stages read are the
same at commits c484f0b (clean-1) and 5945d06, so the thread count is the
difference.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4 (8 threads)
     - clean-5 (10 threads)
   * - setup slack, SS (ps)
     - +24.1
     - +32.3
   * - hold slack, FF (ps)
     - +8.8
     - +7.7
   * - clock skew (ps)
     - 68.9
     - 69.1
   * - clock slew at TT (ps)
     - 47.1
     - 48.4
   * - IR drop
     - 0.51%
     - 0.51%
   * - wire length (um)
     - 266,194
     - 265,894
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks

Both partitions pass, but the top is built against the partition's timing
views, and its margins (3.8 ps setup, 3.4 ps hold) are smaller than the
difference between them.

Fix
---

Every OpenROAD stage now runs at ``FLOW_THREADS`` = 8, whatever ``THREADS``
is, which sets the project's checks alone. The top's stages did not depend
on the count in the runs so far. Clean-1 at eight threads reproduced top-3's
clock tree and global route, built at ten, clean-2 at ten its detailed
routing, and clean-4 at twelve top-15's ECO, run at eight. Eight threads
therefore reproduce every run of record. The stage
hashes do not include the thread count, so clean-4's build folder stays up
to date under the pinned count.

Not run
-------

The top's half of clean-5 was not run. No run has yet gone from an empty
folder to the end, at the pinned count or any other.
