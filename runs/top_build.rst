The top's first build to GDS
============================

The top was built by ``make abstract-top -o abstract-antenna`` from commits
38941d1 (clock tree, global route), 3f8ec7e (detailed route) and 51cf1f3
(ECO off, final stage onward),
against the partition views of run route-2, at 10 threads. ``-o
abstract-antenna`` kept make from rebuilding the partition, whose ECO stage
(run route-3, below in the runs table) was being made beside it; the top's
run is named top-1. Figures are from the flow's own reports unless a line
names the sign-off.

Trials before the build
-----------------------

Three trials ran the committed stage scripts of their time on copies of the
top's databases of commit 65fa06d (views of route-2).

top-dev-4, global route with the stop caught
  ``repair_design`` legalizes its own repeaters within 500 sites and 100 rows
  and stops with DPL-0036 when a repeater lies over a partition's middle,
  about 48 um from any row. The global-route stage now logs that stop and
  legalizes the repeaters within ``ROUTE_MAX_DISPLACEMENT`` (8000 by 1000 um;
  the largest move was 75.4 um), and ``check_placement`` fails the stage if a
  cell is still not legal. Global route then completed with -10.8 ps of setup
  and +11.7 ps of hold after repair. Its detailed routing was stopped after
  fifteen iterations with 215 markers left (9,558 after the first): 300 of the
  310 markers of iteration ten were M6 spacing between the top's wires on the
  partitions' reserved tracks and the top's blockages for the partitions' M6
  bands. A band is one obstruction 0.096 um tall, and the kit's M6 spacing
  table asks 0.072 um beside metal wider than 0.033 um, where the partition's
  own 0.032 um wires need only 0.032 um. Detailed routing now draws each band
  again as 0.032 um strips on the partition's own tracks.

top-dev-5, the clock tree with a report after each step
  The tap means stayed within 421 to 453 ps through every step of the clock
  stage, but the registers of one tap (channel_2) arrived at 293 to 337 ps
  on eleven of its twelve leaves: the tree builder's branch points over the
  partitions are moved off them, and one branch ran 67 um back west. A tap's
  mean hid it.

top-dev-6, leaves balanced
  After the taps are balanced, each leaf of a tap whose registers come a step
  or more before the latest tap is delayed at its input (14 of 94 leaves, 63
  buffers). ``CTS_BALANCE_STEP`` went from 17 to 20 ps, the measured delay of
  one BUFx16f stage at SS (a thirteen-buffer chain gave 20.0 ps a stage;
  with 17 the lane gates overshot by up to 37 ps). The top's ``core_clk``
  skew at its own registers fell from 191.5 to 50.8 ps at SS (58.8 ps at FF),
  its port registers within 22.1 ps of the mean.

Clock tree and global route of top-1
------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, SS (ps)
     - Hold WNS, FF (ps)
     - ``core_clk`` skew, SS (ps)
   * - clock tree, after repair
     - -61.0 / -437
     - +14.2
     - 50.8
   * - global route, before repair
     - -155.3 / -12,512
     - -65.9
     -
   * - global route, after repair
     - -430.7 / -9,912
     - +1.3
     - 104.5

Global route's repair left three endpoints failing, the worst
``s_wb_tdata[109]`` to ``u_wideband_ingress/wb_data[109]`` at -430.7 ps. That
register sits in the channel between the columns, 226 um from its port, and
the path ran through a repeater that legalization had taken 134 um north to
the die's edge and back (``wire7062``, 245 ps and 323 ps on two of its
stages). The ECO stage can move such repeaters back onto their path (a buffer
more than ``ECO_DETOUR`` um outside its driver's and loads' box goes to the
nearest point of the box, or the middle, if that lies off the macros): on this
database a trial count found 38 such buffers, and 134 more whose path lies
over a macro. It is off for this build, as are the top's port buffers and
clock split, since an ECO routes the whole die again (about 45 minutes over
the first two iterations); the moves belong in global routing, before the
detailed route.

Detailed route, final and views of top-1
----------------------------------------

Detailed routing (10 threads, about 90 minutes) went from 8,734 violations
after its first iteration to 889, 527, 33 and 20, then held 17 from the
sixth iteration to the fifteenth and ended at 3 after the sixty-fourth. Each
of the last is where a top wire meets a north-row partition's edge: M5 and M6
shorts of ``clknet_partition_u_antenna3`` with the partition and with the M6
blockage over it at (326.7, 121.6) um, and an M6 short of
``clknet_partition_u_antenna1`` with the blockage at (120.3, 121.6) um. The
stage wrote its database and stopped on the markers; the build was carried on
by ``make abstract-top -o route-top -o abstract-antenna``, through the ECO
stage (off: "nothing to mend"), final, GDS and the three views.

The final stage's own report on the extracted wires: setup -397.0 ps at SS
(``wb_data[109]``), -230.1 ps (``wb_data[106]``) and about -92 ps at each of
the output alignment's ``m_duc_tdata`` registers, whose path comes from the
``m_duc_tready`` port through a hold buffer (BUFx2, 100 ps at a 160 ps slew)
onto registers clocked 81 ps before the port budget's reference; TNS
-11,965 ps. Hold +1.9 ps at FF. ``core_clk`` at the top's own registers 390.7
to 476.1 ps at SS, a skew of 85.4 ps (it was 50.8 ps after the tree);
``axil_clk`` 13.8 ps. 20,775 cells, 17.8% SLVT.

.. image:: ../doc/images/rbf_tx_final_top1.png
   :width: 700

Whole sign-off run of top-1
---------------------------

``signoff run signoff/rbf_tx.toml --record -j 10`` (every mode and corner,
55 minutes) on top-1 with the views of route-2: **SIGNOFF FAIL**, 8 checks
passed (lock, design, size, bench, coverage, mutants, goals, faults), 12
open and 12 failed. The 12 failed ones (gatesim, placement, grid, antenna, power,
lvs, corners, parasitics, sdc, constrained, exceptions, record) failed only
on their pending rows, which the earlier, unrouted top had needed: every
other item of each passed, and the rows are removed. The open ones, each now
in ``signoff/pending`` with its figure:

* ``slack``: setup -382.3 ps at SS in func and mbist, 214 of 6,778 endpoints,
  7.18 ns in all; -293.0 ps at TT and -241.4 ps at FF on 2 endpoints. Hold
  met everywhere (+1.1 ps worst).
* ``clocks``: clock slew at TT 173.6 ps against 60 ps at 260 of 2,981 pins.
* ``electrical``: 96 input ports with no buffer; data slew over 0.32 ns at 52
  pins at SS (1.096 ns worst, in the BIST controller).
* ``ir``: 6.59% VDD and 7.87% VSS against 1.6%, at the north-row partitions.
* ``routing``: the 3 router markers above. ``drc``: M4.W.3 at 1,120 places
  and M9.W.5 at 10 (the 12 um bump landings exceed M9's 2 um maximum width),
  in 198 of 990 windows.
* ``equiv`` and ``rtl``: the 8 partition scan inputs that the top's stitching
  feeds, not yet listed as inserted. ``structure``: two constant response
  bits and the unread write strobes. ``crossings``: the two reset inputs.
  ``macros``: the top's abstract without M6 bands. ``levels``: route-2's run.

Power on the power-virus window: 234.2 mW (the partitions at 52.48 mW each
from their own run). The gate-level runs of the final netlist include the
bench's ``bist`` and ``bist_fault`` runs, which passed at four seeds each.

The project's checks on the final pair (top-1 with route-2)
-----------------------------------------------------------

* ``make check-slvt``: 20.0% in the partition, 17.8% at the top: pass.
* ``make check-scan``: every chain of both final netlists shifts: pass.
* ``make check-skew``: 69.9 ps in the partition, 95.9 ps across the hierarchy
  (flat, func, SS), against 80 and 100 ps: pass.
* ``make check-flat-timing``: FAIL. Setup -377.2 ps at SS (func, mbist) and
  -250.7 ps at FF; hold -2.9 ps at FF (func, shift, mbist), on a path that
  crosses the hierarchy (inside the partitions hold is +10.1 ps and setup
  +42.7 ps); shift at SS passes.
* ``make check-ir-in-place``: pass. Every cell within 2.4% and every clock
  cell within 2.0%: worst 2.18% VSS in place in u_antenna3, 1.95% at a clock
  cell; the top's own share from the bumps to the partitions' pins is 1.52%
  VDD and 2.29% VSS against its 1.6% share.
* ``make check-reset-x``: no control output unknown after reset: pass.

The sign-off's drop (7.87%) and the in-place check's (2.29% at the top) part
because the two model the partitions' current differently; the sign-off's
figure is the one that counts, and why they part so far was not worked out
here.

.. image:: ../doc/images/rbf_tx_ir_vdd_top1.png
   :width: 600

.. image:: ../doc/images/rbf_tx_ir_vss_top1.png
   :width: 600

The IR maps are drawn by ``scripts/ir_map.py`` from the sign-off run's pin
voltages, before any hot spot was cleared; the red points lie at the
partitions' middles.
