Run final-8: the top to its GDS with the M7 straps to the die edge
=================================================================

Final-7's top stopped after its second ECO round, whose routing left 78
spacing markers between clock nets and rails. Final-8 continues both levels
from their routed databases with the committed flow, at eight threads: the
ECO's procedures had changed (33ede07), so ``make abstract-top`` ran both
levels' ECO stages again.

The partition
-------------

Its ECO, second round, final stage and views came out identical to
final-7's: the DEF differs in no line but its date, and the three Liberty
views and both abstracts are the same files. Final-7's sign-off of the
partition (SIGNOFF PASS at c33d92b) therefore stands for this layout, and it
was not run again.

The top
-------

The first ECO round and the second round's repair gave final-7's figures
again (113 repeaters, 481 cells added and 46 resized; then 14 added and 3
resized, setup +10.69 ps and hold +5.29 ps estimated). The second round's
routing again left 78 markers. The step of 33ede07, which routes the nets
that hold markers again inside the same session, with the tree's
double-spacing rule taken off the 23 of them whose marker lay on M1 or M2,
left all 78 where they were::

  [INFO DRT-0199]   Number of violations = 144.
  [INFO DRT-0199]   Number of violations = 79.
  [INFO DRT-0199]   Number of violations = 78.
  ...
  Error: eco_sizing.tcl, 114 sizing: detailed routing left 78 markers

The same step in a session of its own, read from the written database, had
routed them clean at the end of final-7. The edit step now writes its
database and fails on markers, and the stage then runs the step in a new
session (86e1555). That step went 46, 19, 20, 5, 5, 0 violations and left 0
markers. The stage was run twice: once in a scratch folder from final-7's
database of the edit step, so that the sign-off could start early, and once
by ``make abstract-top`` at 86e1555. The two final DEFs are identical but
for their date, and so are the views.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-6
     - final-8
   * - final stage, setup / hold (ps)
     - +10.36 / +8.18
     - +11.06 / +5.41
   * - sign-off setup, SS (ps)
     - +10.4
     - +12.1
   * - sign-off hold, FF (ps)
     - +8.2
     - +5.4
   * - static IR drop, sign-off
     - 1.37%
     - 1.37% (8.64 mV)
   * - SLVT
     - 15.4%
     - 15.6%
   * - skew across the hierarchy (``make check-skew``)
     - 95.8 ps
     - **101.8 ps**, over the 100 ps target
   * - cell area (um2)
     - 2,966.3
     - 2,971.0

``signoff run --record`` at 86e1555 (on the scratch folder, by ``-D
top_dir``) ended::

  SIGNOFF OPEN rbf_tx (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, record

The ``drc`` check has only the 1,120 M4.W.3 markers on the kit SRAM pins,
the open ``tool:`` row, and no M7.AUX.3. ``make check-macro-pins`` puts each
of them on a kit SRAM pin (pass).

Own checks on the top of final-8: ``check-slvt`` passed (15.6%),
``check-ir-in-place`` passed (the top's share to the partition pins 0.83%
VDD and 0.88% VSS against 1.6%, top cells and top clock cells 1.13% at most,
the partitions' own drop 0.25% and their clock cells 0.24% at most), and
``check-skew`` failed: skew inside a partition 69.5 ps passes, skew across
the hierarchy is 101.8 ps. Its cause was not traced in this run.

Gaps at short edges
-------------------

``scripts/metal_spacing.py`` on the top's final GDS, M1 to M3, M8 and M9,
with the kit's cells split off on M1 (one core), found 73,094 gaps under
the rule. Of them 66,288 lie inside the four partition copies, four times
the partition's 16,572, and 6,806 in the top's own area, of the same two
kinds as the partition's:

.. list-table::
   :header-rows: 1

   * - Rule
     - inside the partition copies
     - the top's own area
   * - M1.S.2 (25 nm)
     - 38,936
     - 3,161
   * - M1.S.4 (31 nm)
     - 15,604
     - 1,868
   * - M1.S.5 (31 nm)
     - 7,464
     - 879
   * - M1.S.6 (20 nm)
     - 2,624
     - 136
   * - M3.S.2 (25 nm)
     - 1,660
     - 762

M2, M8 and M9 have none, and the kit's cells alone none on M1.

Router rules for the gaps at short edges
----------------------------------------

Two trials routed the partition's global-routing database of this run
(``5_1_grt.odb``) from the start with stricter end-of-line rules given to
the detailed router through the database's technology, at six threads, and
measured the routed stage's GDS (streamed with the flow's ``run-gds``) with
``scripts/metal_spacing.py``. The same measurement of the run's own routed
stage gives the base line, which matches its final GDS within 2 gaps.

* Trial A: M3's end-of-line rule at 25 nm for every edge under 37 nm,
  without the parallel-edge condition (the technology LEF has 18 nm for
  edges under 25 nm).
* Trial B: trial A, and a new M1 end-of-line rule of 31 nm for every edge
  under 37 nm (the LEF has none on M1).

.. list-table::
   :header-rows: 1

   * - Figure
     - run (base line)
     - trial A
     - trial B
   * - violations after each pass
     - 15,918, 2,027, 1,307, 59, 4, 0
     - 17,171, 2,575, 1,756, 73, 6, 0
     - 17,680, 2,781, 1,849, 43, 5, 0
   * - detailed routing time
     - 38 min at 8 threads
     - 49 min at 6 threads
     - 58 min at 6 threads
   * - M1.S.2 / S.4 / S.5 / S.6
     - 9,732 / 3,903 / 1,866 / 654
     - 9,719 / 3,903 / 1,886 / 644
     - 3,600 / 200 / 10 / 680
   * - M3.S.2
     - 415
     - 0
     - 0
   * - setup / hold at the routed stage, extracted (ps)
     - +30.43 / +9.69
     - not timed
     - +26.44 / +8.39

Trial A removes every M3 gap. Trial B also removes 72% of the M1 gaps. Of
the M1 gaps left, those checked face the side of a V1 pad (22 nm long) that
sticks out of the cell's pin, which an end-of-line rule does not cover, and
the S.6 corner gaps are untouched, since M1 has no corner rule. Neither trial
is part of the flow: taking one in means routing the partition again and
building the top again on its new views, about four hours on this machine,
which did not fit in this run.

What remains
------------

* The gaps at short edges, a row of ``signoff/pending``, with the router
  rules of the trials as the next step for both levels.
* Skew across the hierarchy, 101.8 ps against 100 ps, and the flat hold
  miss of 2.6 ps at FF, new rows of ``signoff/pending``.
* The rows that final-6 left: the DRC deck's M4.W.3 ``tool:`` row and the
  surviving mutants.

Flat timing and scan
--------------------

``make check-flat-timing`` on both final netlists and SPEFs: setup +12.1 ps
at SS in ``func`` and ``mbist`` (+699.6 ps in ``shift``), hold +19.0 ps at
SS, but hold -2.6 ps at FF in every mode, on one path::

  Startpoint: u_antenna2/u_output_sum/out_data[31]$_SDFFE_PN0P_
  Endpoint: u_output_align/u_align_buffer/macro.u_macro
                              -2.6   slack (VIOLATED)

The top's sign-off, which reads the partition through its views, has a
worst hold of +5.4 ps (final-6: flat +0.5 ps). The path was not traced
further in this run, and stands in ``signoff/pending``. ``make
check-scan`` passed: every chain shifts through both netlists.
