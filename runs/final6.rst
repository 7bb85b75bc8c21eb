Run final-6: the top's port pins on two layers, and a second ECO round
=======================================================================

Final-5 left the top 59.3 ps short of setup with six pins over the slew
limit, for two causes that a probe on its final database showed:

* the west and east pins all stood on M4, in front of the side strips'
  SRAMs, which block M1 to M4. Eight wideband inputs found no room to climb
  to M6 in the 3.2 um between the die edge and the staging buffer's halo,
  and were routed round the SRAM's south end. ``s_wb_tdata[91]`` ran down the
  die edge on M3 to y = 11 um, east on M6 and back up on M7 to its port
  buffer at (33, 112) um: 42.9 fF, 489.8 ps of slew at the buffer;
* the ECO repaired on wires extracted before it routed every net again, and
  estimated the nets that it changed from placement. Routed, its hold buffer
  ``u_deframer/hold7573`` sat behind the NAND2x1 ``u_deframer/_4024_`` on a
  27.9 fF wire.

Final-6 moves every second west and east pin to M6 (3fea265), adds a second
ECO round that repairs on the wires of the first round's routing and routes
only what it touches (8704dea), and times the flat netlists against the
top's resolved port constraints (1423f30).

How it ran
----------

Every OpenROAD stage ran at eight threads.

The partition's inputs changed only in the ECO script, whose procedures
moved into ``eco_procs.tcl``, and in the new stage. ``make abstract-antenna``
rebuilt it from its ECO stage: the ECO's log matches final-5's line for
line, the second round found nothing to mend (setup +11.83 ps, hold
+8.09 ps) and copied the database, and the DEF, netlist, GDS, LEF and
Liberty views are identical to final-5's (``md5sum``; the SPEF files differ
only in their date line).

The top was built in a second folder with the files of 1423f30, from its
floorplan stage, since the pin change is the first of its inputs to differ
(``make abstract-top -o abstract-antenna``, on final-5's synthesized
netlist, which the stage hashes matched). A first start with an earlier
Makefile was stopped in global route and started again once the new stage
was in; the stages before global route were not rebuilt, as their inputs
had not changed. The partition's global route ran once more in that folder
because the copied folder lacked its hash file, and came out identical.

The top
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps), final-5
     - Setup WNS (ps), final-6
     - Hold (ps), final-6
     - Notes on final-6
   * - tree
     - +10.54
     - +11.43
     - +14.50
     -
   * - global route, before repair
     - -292.17
     - -269.63
     - -36.43
     - no overflow
   * - global route, after repair
     - -143.71
     - **-42.28**
     - +5.40
     -
   * - detailed routing
     - not timed
     - not timed
     - not timed
     - 0 markers (final-5: 1)
   * - ECO, before its repair (extracted)
     - -100.32
     - -44.21
     - -7.50
     - taps balanced again, 102 repeaters on long wires (final-5: 168)
   * - ECO, its estimate after repair
     - +17.12
     - +20.15
     - +12.38
     - 385 cells added and 40 resized, 23 registers clocked later; port
       registers within 42.2 ps of the mean
   * - ECO, detailed routing
     - not timed
     - not timed
     - not timed
     - 1 marker, an M6 spacing marker of ``net3932`` at the west edge of
       ``u_antenna1``, so the marker step routed every wire again with M7
       kept off that edge: 0 markers
   * - second round, before its repair (extracted)
     - -59.27
     - -0.46
     - -5.58
     - 17 pins over 256 ps of slew (the repair's target, 320 ps less 20%)
   * - second round, its estimate after repair
     - -11.71 (a trial at six threads)
     - +9.37
     - +4.79
     - 10 cells added and 3 resized, 24 nets routed again
   * - second round, detailed routing
     - not timed
     - not timed
     - not timed
     - 0 markers, 0 antenna violations
   * - final
     - -59.27
     - **+6.94**
     - +8.18
     - port registers within 47.1 ps of the mean at SS (u_deframer's
       ``word[5]``, whose port paths are in ``shift`` only; in ``func`` the
       sign-off reads 26.3 ps); core_clk skew 88.3 ps at SS (final-5:
       73.5 ps); 15.4% SLVT

On M6, the pins' wires cross over the side strips' SRAMs. The worst input
wire at the slow corner is now 28.1 fF (``s_wb_tdata[127]``), where
final-5 had seven wideband inputs over 35 fF and ``s_wb_tdata[91]`` at
42.9 fF; the medians stayed at 8.2 fF (wideband) and 10.1 fF (group).
Global route ended its repair at -42.3 ps instead of -143.7 ps, and the
ECO's repair started from -44.2 ps instead of -100.3 ps with 102 repeaters
instead of 168.

The marker step of the ECO ran for the first time since final-1 and took
45 minutes, the second round 30 minutes (most of it in detailed routing,
which passes over the whole die even when it routes 24 nets).

The second round was tried first at six threads on final-5's own ECO
database. It added 14 cells and resized 7, among them ``u_deframer/_4024_``
(NAND2x1 to its SLVT twin), and took the final setup from -59.27 ps to
-4.88 ps, left at ``wb_data[91]`` behind the 42.9 fF port wire. The slew of
``u_deframer/hold7573/A`` fell from 459.9 ps to 337.3 ps and stayed over the
limit: resizing a driver makes the repair estimate its net from placement
again, so the detour of that wire was lost to it. That trial is not a run of
record.

Sign-off
--------

The partition's sign-off ran at 1423f30 (``signoff run --record``)::

  SIGNOFF PASS rbf_antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the figures of final-5, as the files are the same: setup +11.8 ps,
hold +8.1 ps, worst slew 252 ps, clock slew 51.7 ps at TT, port registers
within 19.7 ps of the mean, IR drop 0.45%, 52.8 mW.

The top's first sign-off run stopped at the two rows of ``signoff/pending``
that final-5's misses had left::

  FAIL  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row rbf_tx:electrical: remove the row
  FAIL  slack        72 of 73 items passed
        fail pending/*: nothing fails under the pending row rbf_tx:slack: remove the row

The rows were removed (f8753c8), and the sign-off at f8753c8 gave::

  PASS  electrical   19 of 19 items passed, 92 s
  PASS  slack        72 of 72 items passed, 93 s
  PASS  clocks       33 of 33 items passed, 362 s
  PASS  routing      6 of 6 items passed, 420 s
  PASS  ir           2 of 2 items passed, 599 s
  OPEN  drc          3 of 4 items passed
        fail rule/M4.W.3: 1120 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
  SIGNOFF OPEN rbf_tx (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - final-5
     - final-6
   * - setup at SS, every mode
     - -59.3 ps (4 endpoints)
     - +10.4 ps
   * - hold at FF
     - +0.14 ps
     - +8.2 ps
   * - pins over the 320 ps slew limit
     - 6, worst 489.8 ps
     - 0, worst 276.7 ps (``u_output_align/_3446_/Y``)
   * - port registers off the mean, ``func`` at SS
     - 43.4 ps (flow)
     - 26.3 ps (``wb_data[68]``), bound 45.2 ps
   * - clock slew at TT
     - met
     - 39.3 ps
   * - IR drop, power
     - 1.37%, 236.1 mW
     - 1.37% (8.64 mV), 236.0 mW
   * - bench, gate level, coverage
     - 17 of 17, 24 of 24, 99.3% and 97.8%
     - the same
   * - mutants
     - 100%, control 80% (survivors 90, 95, 97, 99)
     - the same
   * - DRC
     - 1,120 M4.W.3 on kit SRAM pins (``tool:`` row)
     - the same

The top is therefore open on the DRC deck's ``tool:`` row alone, and is not
signed off.

Own checks
----------

They ran at f8753c8 on final-6's databases, beside the top's sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-flat-timing``
     - pass in every mode at SS and FF: func and mbist setup +10.4 ps, hold
       +20.0 ps at SS and +0.5 ps at FF; ``shift`` setup +704.4 ps, hold
       +20.0 ps and +0.5 ps; paths inside a partition +15.9 ps and +8.1 ps
       (final-5: setup -59.3 ps, hold -10.8 ps and -3.1 ps)
   * - ``check-skew``
     - pass: 95.8 ps across the hierarchy (func, SS) against 100 ps
       (final-5: 86.8 ps); 69.5 ps inside a partition against 80 ps
   * - ``check-slvt``
     - pass, 20.4% and 15.4%
   * - ``check-scan``
     - pass, all 8 partition chains and all 9 top chains
   * - ``check-reset-x``, ``check-skid-equivalence``
     - pass
   * - ``check-drc-antenna``
     - pass: every M4.W.3 marker around the partition's kit SRAMs lies on a
       pin shape
   * - ``check-macro-pins``
     - pass: all 1,120 M4.W.3 markers of the top's DRC run lie on kit SRAM
       pin shapes
   * - ``check-ir-in-place``
     - pass: worst cell 1.12% and clock cell 1.12% (VSS,
       ``eco_clkbuf_tap_column_north_regs_delay_0``); the top's share to the
       partition pins 0.83% VDD and 0.88% VSS (1.6%); partition own drop up
       to 0.25% (0.8%), its clock cells up to 0.24% (0.4%)

``make check-flat-timing-fault`` passed with the resolved constraints:
the renamed partition netlist, the partition SPEF without its clock net and
the ``shift`` constraints with ``test_mode`` held each fail the check for
their reason (the last with ``13808 registers see no active clock edge``).
On final-5's databases the check with the resolved constraints read hold
+0.2 ps at SS and +0.1 ps at FF in ``func``, where the mode SDC had read
-10.8 ps and -3.1 ps.

Hand-off and release
--------------------

``make handoff`` stopped first on its manifest, whose power-virus windows
were still those of final-1's bench::

  window of rbf_tx is (12837.3, 15554.7) ns in the manifest and (13779.2, 16498.5) in build/signoff/rbf_tx/activity/run.log
  handoff manifest: FAIL, 2 faults

With the windows and runs brought up to date (3fd3e70) it passed::

  handoff manifest: pass, 79 files, 729.5 MB, listed in build/handoff/manifest.txt

and ``make handoff-fault`` passed. The partition's release run at 3fd3e70
(``signoff run --release``) gave::

  SIGNOFF PASS rbf_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run at 3fd3e70 failed on its DRC ``tool:`` row alone, as
the release bars allow no open item::

  SIGNOFF FAIL rbf_tx (not signed off): 30 passed; failed: drc; not applicable: frozen, antenna, rebuilt

Release 1.0 is the hand-off above, with the top not signed off.

What remains
------------

* The DRC deck's M4.W.3 markers on the kit SRAMs' M4 supply pins, the
  ``tool:`` row, so neither the top nor the design is signed off.
* The surviving control mutants (top 90, 95, 97, 99; partition 97), listed
  with their reasons.
* The skew across the hierarchy rose from 86.8 ps to 95.8 ps, 4.2 ps inside
  its target. The partitions' registers now arrive 32 to 40 ps later than
  in final-5 (505 to 584 ps at SS, flat), while the earliest top register
  (``u_deframer/u_dispatch/word[112]``) arrives at 488 ps. The tree stage,
  balancing on placement parasitics, put one delay buffer on the partition
  trunk this time::

    cts: top registers at 451.9 ps, partition registers at 438.7 ps, 1 buffers added to the partition trunk

  (final-5: 441.7 and 438.4 ps, none added), and the ``clk`` port wire grew
  from 13.7 to 19.6 fF. Routed, the buffer overshoots. The ECO balances the
  top's taps among themselves but not against the partitions, so nothing
  later takes it back. No change was made for it in this run.
* The second round cannot see a detoured wire behind a driver that it
  resizes (final-5's trial above); in final-6 no such pin remained.
