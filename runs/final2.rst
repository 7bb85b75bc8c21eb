Run final-2
===========

Final-2 rebuilds the top with the skid write enable of commit f39ef07
(design review R33) on final-1's partition. It runs ``make abstract-top``
and then ``make signoff`` in a clone of its own at eight threads. Its build
folder began as a copy of trial-rtl1's, whose partition stages are
final-1's and whose top stages up to global route were built from the same
RTL and scripts. The top's synthesis ran again because a comment was added
to the RTL, and wrote the same netlist, so every later stage through global
route was found up to date by content. The run is not from an empty folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (ps)
     - Hold (ps)
     - Notes
   * - tree (trial-rtl1)
     - +3.51, 0
     - +14.35
     - core_clk skew 57.8 ps at SS, port registers within 34.5 ps of the
       mean; final-1: -69.87 ps
   * - global route (trial-rtl1)
     - -199.01, -3,436.1
     - +0.22
     - repair's estimate -1.11 ps; the worst path is the reset of the
       wideband ingress through repeaters that legalizing moved off their
       wires (R34); core_clk skew 107.2 ps, port registers within 55.5 ps
   * - detailed routing
     - not timed
     - not timed
     - 5 markers, M6 shorts and one spacing at the west edges of
       ``u_antenna3`` (x = 229.5 um) and ``u_antenna1`` (x = 23.1 um), as in
       final-1 (R32)
   * - ECO, before its repair (extracted)
     - -247.83, -3,050.3
     - -19.77
     - final-1: -111.40
   * - ECO, its estimate after repair
     - -15.09, -15.1
     - +12.02
     - one endpoint, ``u_wideband_ingress/wb_data[100]``; port registers
       within 54.7 ps of the mean (``u_deframer/u_dispatch/word[46]``)
       against the sign-off's 45.2 ps

The first ECO (commit f39ef07) stopped in its placement of new cells::

  [INFO DPL-0034] Detailed placement failed on the following 1 instances:
  [INFO DPL-0035]  u_config_forwarder/wire7547
  [ERROR DPL-0036] Detailed placement failed.

New cells could move 40 by 20 um, and a repair cell over the middle of a
partition (194.4 by 97.2 um) lies up to half the partition's width or
height from the nearest row. Commit ab7d8dd lets them move 100 by 50 um.
The second ECO placed every new cell and took out 10 of its 157 repeaters
on long wires, which legalizing had moved 23 to 58 um off their path. Its
routing ended on 3 markers at the same edges, and the marker step routed
every wire again.

The ECO's estimate already shows the two remaining classes: the reset of
the wideband ingress registers, whose repeaters stand off their wires since
global route (R34), and port skew at the group input's dispatch registers.
Neither is fixed in this run.

At the time of writing the marker step was running, and the final stage,
the whole sign-off of both levels and the own checks were to follow in the
same command. The ports of the changed module are proven equal to the
frozen module's by ``make check-skid-equivalence``, and the top's bench,
coverage and mutants pass on the changed RTL (``signoff run --only
lock,design,bench,mutants,coverage`` on commit f39ef07: 16 of 16 bench
items, mutant survivors 90, 95 and 98 as before).

At landing the marker step's routing stood at 10,252 and then 964
violations after its first two iterations. Final-1's marker step read
11,239 and 900 at the same points and 0 after its fifth.

The machine was replaced before the marker step ended, and final-2's
databases and logs went with it. It was not started again, because the RTL
repairs that followed change both levels and were laid out from an empty
folder in final-3 (*Run final-3*).

``duplicates`` pairs the port lists and the two instances of the
equivalence check's miter (``scripts/skid_equivalence.sv``) with the
module under proof and with each other, and its SRAM model with the SRAM
wrapper's ports. They are port declarations that the proof must repeat, so
they stay as they are.
