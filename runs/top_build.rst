The top's first build to GDS
============================

The top was built by ``make abstract-top -o abstract-antenna`` from commits
38941d1 (clock tree, global route) and 3f8ec7e (detailed route onward),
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
stages). The ECO stage now moves such repeaters back onto their path (a buffer
more than ``ECO_DETOUR`` = 20 um outside its driver's and loads' box goes to
the nearest point of the box, or the middle, if that lies off the macros): on
this database, 38 buffers, with 134 left whose path lies over a macro.
