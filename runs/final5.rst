Run final-5: shift timing behind the clock gates, and final-3's regressions
===========================================================================

Final-5 lays out both levels from an empty build folder with the committed
flow, after three changes:

* ``shift`` no longer holds ``test_mode`` by case analysis (4249a08), so the
  timer propagates the clock through every clock gate;
* the top's ECO keeps port registers 19 ps inside the port skew bound
  instead of 6 ps (8911084);
* the top's side-strip clock taps are fed through a repeater beside the
  partitions (8126f44).

The partition flow committed after final-3 (352 rows, the ECO's repeaters by
load slew and its splits of clock leaves over 55 ps) ran here at full length
for the first time.

How it ran
----------

Every OpenROAD stage ran at eight threads. ``make abstract-antenna`` started
from an empty folder at 4249a08, and the partition's whole sign-off
(``signoff run --record``) ran on that build at 8911084. Commit 8126f44
changed ``cts.tcl``, which the partition's tree stage also reads, so ``make
abstract-antenna`` rebuilt the partition from its tree stage at 024080c.
The new lines act only where ``CTS_TAP_FEEDS`` is set, which the partition's
configuration does not do, and the rebuilt partition's DEF, netlist, LEF and
Liberty views are identical to the first build's (``md5sum``).

The top was built in a second folder at 024080c with ``make abstract-top -o
abstract-antenna``, from a copy of the first partition build, so that it did
not wait for that rebuild. Its stages hash the partition views by content,
and those views are the same files as the rebuild's.

An earlier run, final-4, started ``make signoff`` from an empty folder at
90d7872. Its partition matched final-5's stage for stage (identical
``1_synth.v``, ``5_route.odb`` and ``final.def``). Its top was stopped in
global route, which had spent more than 90 minutes in hold repair, and its
databases are not used here.

Shift timing
------------

With ``test_mode`` held at 1, OpenSTA disables the ``CLK`` to ``GCLK`` arc of
every ``ICGx1_ASAP7_75t_R``::

  g CLK GCLK constant SE=1

and the 13,808 registers behind ``rbf_clock_gate`` (group lanes, dispatch
words, wideband ingress lanes) had no clock in ``shift``. ``test_mode`` drives
only the gates' test enables, so ``shift`` now holds no port, and ``func`` and
``mbist`` keep ``test_mode`` and ``scan_en`` at 0.

The flat timing check now fails on a register that sees no active clock
edge instead of excusing it. On final-3's databases (make check-flat-timing,
``shift`` at SS and FF) the old SDC gives::

  flat shift slow: FAIL, 13808 registers see no active clock edge, first u_antenna0/lane[0].u_lane/accumulator_i[0]$_DFF_P_

and the new SDC clocks every register (hold -4.0 ps at SS and -4.2 ps at FF,
the listed flat misses). ``make check-flat-timing-fault`` adds a ``shift`` SDC
with ``test_mode`` held high, and passed on final-3's databases.

In the partition's sign-off the worst ``shift`` setup path now ends at a
gated lane register (``scan_en`` to
``lane[0].u_lane/u_modulator_second/partial_sum[8]``, +3.71 ns at SS), where
final-3's ended at an ungated broadcast register.

The partition
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - final-3
     - final-5
   * - die
     - 194.94 x 97.47 um, 19,000.8 um2, 353 rows
     - 194.40 x 97.20 um, 18,895.7 um2, 352 rows
   * - clock slew at TT
     - 74.2 ps (6 pins)
     - 51.7 ps
   * - worst slew at SS
     - 334.8 ps (2 pins over 320)
     - 252.0 ps
   * - setup at SS, hold at FF
     - +25.1 ps, +9.1 ps
     - +11.8 ps, +8.1 ps
   * - ``shift`` setup at SS
     - +3.51 ns
     - +3.71 ns, gated registers included
   * - IR drop, VDD and VSS
     - 0.453% and 0.446%
     - 0.452% and 0.441%
   * - power
     - 52.5 mW
     - 52.8 mW

Its ECO split three clock leaves (the worst clock pin at 144.5 ps at TT
before the splits) and put 22 repeaters on long wires::

  eco: 5776 clock pins, worst slew 144.48 ps at the typical corner, 3 nets over 55 ps
  eco after timing repair: setup WNS 0.30 ps TNS 0.0 ps, hold WNS 0.20 ps TNS 0.0 ps
  eco: 0 markers after detailed routing

Every check of the partition's first sign-off (at 8911084) passed except
``clocks``, ``electrical`` and ``goals``, which failed only because their
pending rows matched nothing::

  fail pending/*: nothing fails under the pending row rbf_antenna:clocks: remove the row

The rows were removed (024080c), and the sign-off at 024080c, on the same
partition files in the second folder, passed every check::

  SIGNOFF PASS rbf_antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are the ones in the table above and in runs/signoff.csv: 15 of
15 bench runs, 24 of 24 gate-level runs, 100% of lines and 99.6% of
branches, mutants 100% and control mutants 95% (survivor 97, the sum queue's
full test, as before).
