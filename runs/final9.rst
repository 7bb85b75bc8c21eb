Run final-9: both levels laid out again with the router's end-of-line rules
==========================================================================

Final-9 builds both levels from a clean checkout with four changes to the
flow, each against one fault of final-8's layout: the router's end-of-line
rules on M1 and M3 (gaps at short edges), clock-to-output arcs of the fast
timing view from the earliest arrival (flat hold at FF), the ECO's balance of
the top's clock against the partitions' (skew across the hierarchy), and the
level's own pin shapes drawn as metal in the GDS (M4.S.2 over the whole die).
Every OpenROAD stage ran at eight threads, pinned to eight cores.

The partition
-------------

Detailed routing with M3's end-of-line rule at 25 nm and M1's at 31 nm for
every edge under 37 nm went as trial B of final-8 had::

  [INFO DRT-0199]   Number of violations = 17680.
  [INFO DRT-0199]   Number of violations = 2781.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  route: 0 markers after detailed routing

It took 41 minutes. The first ECO round then added 21 repeaters on long
wires and 24 cells of timing repair and resized 17, and routing the 98
touched nets among the kept wires stopped at 292 markers (150 shorts, 53 M1
and M3 end-of-line keep-outs, 48 spacing), the same count in every later
iteration. Routed again in a session of its own, the 70 nets that held them
went 523, ..., 5, 3, 2, 2, 0 violations. The first round now takes that step
as the second round already did. The second round resized one cell.

Final stage: setup +7.08 ps, hold +7.11 ps, 20.4% SLVT, core_clk skew
63.2 ps at SS. The fast view's clock-to-output arcs moved to the earliest
arrival by up to 12.22 ps. ``signoff run --record`` ended::

  SIGNOFF PASS rbf_antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - final-8 (final-7's layout)
     - final-9
   * - sign-off setup / hold (ps)
     - +11.8 / +8.1
     - +7.1 / +7.1
   * - cell area (um2)
     - 7,327.9
     - 7,327.8
   * - wire length (um)
     - 270,061
     - 270,715
   * - skew inside the partition
     - 69.5 ps (flat, in a copy)
     - 68.3 ps (the partition alone)
   * - gaps at short edges, M3 / M1
     - 415 / 16,157
     - 0 / 4,490
   * - whole-die deck
     - pass
     - pass, 109,422 markers of counted rules (M4.W.3 2,320, all on SRAM pins)

The M1 gaps that are left (``make check-metal-spacing``): M1.S.2 3,598 from
18.0 nm, M1.S.4 200 from 25.0 nm, M1.S.5 10 from 18.0 nm, M1.S.6 682 from
19.2 nm, none in the kit's cells alone. Sorted in a scratch KLayout session
by the metal that each gap touches: 2,826 of the S.2 gaps, 190 of the S.4,
all 10 S.5 and 341 of the S.6 corners touch the router's own M1 where it
stands outside the cell's pin, the V1 via pads at the pins, whose sides an
end-of-line rule does not reach, and M1 has no corner rule for the router.
The other 772 S.2, 8 S.4 and 341 S.6 gaps touch only cell metal next to such
pads; their cause was not traced further.

Pins on the die edge
--------------------

On a GDS of the routed partition, the router's M4 wire ended at x 194.364 um
at all 33 east-edge pins, 36 nm inside the pin and the edge. That is where
final-8's 264 whole-die M4.S.2 markers stood at the top (217.500 um, the
west column's east edge, u_antenna0's ``out_data[12]`` at 60.912 um). The
GDS now draws the pin shapes of each level's own cell on their metal layers
(``pin_metal: 413 pin shapes of rbf_antenna drawn``), and every east-edge
pin is then drawn in full.

The top
-------

Global routing repaired to setup -0.66 ps and hold +4.26 ps, and detailed
routing with the new rules went 10,105, 1,242, 972, 31, 0 violations in 39
minutes, 0 markers. The ECO's new balance across the hierarchy read::

  eco: core_clk at the top's sinks 490.6 to 551.0 ps, at the partitions' registers 453.4 to 549.6 ps
  eco: 0 buffers added to the top or partition trunk, spread across the hierarchy about 97.6 ps

The partitions' range is taken from the views' min and max clock tree paths,
whose minimum comes from the min analysis, so it reads earlier than the
late arrivals that ``make check-skew`` takes, and the plan keeps the
registers clocked later for setup within 88 ps of 453.4 ps.

The ECO then added 410 cells of repair and resized 44, clocked 20 registers
later for setup, and routed every wire again from the global routes: 10,839,
1,403, 1,043, 55, 18, then 14 for eight iterations and 1 for twenty-five,
and 0 markers in the end. The second round added 13 cells and resized 6, and
its routing left no marker.

Final stage: setup -2.09 ps and hold +7.21 ps at FF. The setup miss is one
input port path, ``s_wb_tdata[95]`` to ``u_wideband_ingress/wb_data[95]``,
which was not among the ECO's endpoints under 25 ps and which the second
round's routing left short. No further ECO round was run.

Own checks on final-9's top
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - final-8
     - final-9
   * - ``make check-skew``, across the hierarchy / inside a copy
     - **101.8** / 69.5 ps
     - 80.4 / 68.3 ps, pass
   * - ``make check-flat-timing``, hold at FF, every mode
     - **-2.6 ps**
     - +6.7 ps (+8.0 ps inside a copy)
   * - ``make check-flat-timing``, hold at SS
     - +19.0 ps
     - +15.6 ps
   * - ``make check-flat-timing``, setup at SS, ``func`` and ``mbist``
     - +12.1 ps
     - **-4.5 ps**, ``s_wb_tdata[95]`` to ``wb_data[95]``
   * - ``make check-metal-spacing``, the top's GDS
     - **73,094** (6,806 in the top's own area, 762 on M3)
     - **19,076**: 17,960 in the four partition copies, 1,116 in the top's own area (M1.S.2 938, M1.S.4 40, M1.S.6 138), none on M2, M3, M8 or M9
   * - ``make check-slvt``
     - 15.6%
     - 15.2% (partition 20.4%)
   * - ``make check-scan``
     - pass
     - pass
   * - ``make check-ir-in-place``
     - pass, top cells 1.13%
     - pass, top cells and clock cells 1.42% (VSS, ``clkbuf_regs_2_``), the top's share to the partition pins 0.88%, a partition's own drop 0.25%, its clock cells 0.23%

Skew across the hierarchy fell by 21 ps although the ECO's balance added no
trunk buffer: the sinks that set final-8's spread were not traced, and this
run's tree stage and routing came out differently. The figure is therefore
not evidence that the balance step works, only that its guard on the
registers clocked later held.

The top's sign-off
------------------

``signoff run --record`` on final-9's top ended::

  SIGNOFF FAIL rbf_tx (not signed off): 27 passed; failed: ir, slack; open: drc; not applicable: frozen, antenna, rebuilt, record

``slack`` fails setup at SS in ``func`` and ``mbist`` by 4.5 ps on the
input port path of the final stage (1 of 6,801 endpoints); hold is +7.0 ps.
``drc`` is open on its ``tool:`` row alone (1,120 M4.W.3 on kit SRAM pins,
198 of 990 windows), with no M7.AUX.3. The static IR drop is over its bar::

  FAIL  ir           1 of 2 items passed, 858 s
          fail drop/VSS: 1.6573 % (at most 1.6), 10.4 mV at eco_clkbuf_tap_column_north_regs_delay_0 (226.638, 140.4)

The cell is the first of the two buffers that the ECO's tap balance put on
the north column tap's input (48.4 ps early on the extracted wires), a ``BUFx16f`` placed at the
tap's own pin in the 12 um channel between the columns. Final-8 read 1.37%;
whether it had a buffer there was not checked. The mend (placing
the tap's delay buffers off the channel, or a smaller buffer) needs the
ECO to run again, and was not made in this run.

.. list-table:: The top's sign-off
   :header-rows: 1

   * - Figure
     - final-8
     - final-9
   * - setup at SS / hold at FF
     - +12.1 / +5.4 ps
     - **-4.5** / +7.0 ps
   * - static IR drop
     - 1.37%
     - **1.657%** (VSS, 10.4 mV)
   * - clock skew / port skew / clock slew
     - 98.9 / 53.4 / 37.4 ps
     - 61.5 / 38.6 / 41.4 ps
   * - cell area
     - 2,971.0 um2
     - 2,962.2 um2

The flow's deck over the whole top GDS (``make check-drc-metal``, about 45
minutes at six cores beside other runs) passed: 796,419 markers, all of the
counted rules, M4.W.3 all on kit SRAM pins, no M4.S.2 and no M7.AUX.3.

``signoff run --only drc --seed 1`` on the top, whose windows cover the
first M7 bend of the customer's report, took 57 minutes at three cores and
ended ``OPEN`` on the ``tool:`` row alone: 1,480 M4.W.3 markers on kit SRAM
pins, no M7.AUX.3 and no other judged rule in its 198 windows.

What remains
------------

* The top's setup miss of 4.5 ps on ``s_wb_tdata[95]`` and its IR drop of
  1.657% on VSS, both left by the ECO; each needs another ECO round.
* The M1 gaps at short edges, listed above with their causes.
* The rows that final-8 left: the DRC deck's M4.W.3 ``tool:`` row and the
  surviving mutants.
* ``duplicates`` lists the parsing of a view's clock tree paths twice, in
  ``cts.tcl`` and ``eco_procs.tcl``; it was left so, since changing
  ``cts.tcl`` would have rebuilt the top's tree stage.
