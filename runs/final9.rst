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

State when this record was written: the top's first ECO round was routing;
its second round, final stage, GDS, sign-off and the own checks of the top
had not run. The figures of final-8 stand for the top until they have.
