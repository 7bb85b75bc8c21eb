Floorplan
=========

The die holds four identical antenna partitions (``rbf_antenna``) in two rows
of two, and the top's own logic (``rbf_tx``) in strips around them. Both levels
are sized from their synthesized cell area at 53% utilization, so the figures
below follow the netlist and are rebuilt by ``make floorplan-antenna`` and
``make floorplan-top``. The numbers given here are those of ``GROUPS`` = 4.

Antenna partition
-----------------

Size
....

The core is the synthesized area over 0.53, and the die is twice as wide as it
is high, with a margin of 1.08 um (four rows) between die and core. With the
margin m, the die height H follows from (2H - 2m)(H - 2m) = A and is rounded up
to whole rows of 0.27 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells after synthesis
     - 6,501.5 um2
   * - SRAMs (3 x 702.2, 2 x 351.1, 1 x 361.2)
     - 3,170.1 um2
   * - core area needed at 53%
     - 18,248 um2
   * - rows
     - 352
   * - die
     - 194.40 x 97.20 um
   * - core
     - 192.24 x 95.04 um, 52.9% at floorplan

Placement grows the area by the scan flops (SDFHx1 is a quarter wider than
DFFHQNx1), repair buffers and taps. The floorplan check allows 52% to 65% on
the placed database.

Macro placement
...............

The SRAMs are placed by ``flow/scripts/floorplan_antenna.tcl``, which finds
them by master and instance name. Every SRAM has its pins on its left edge on
M4, so R0 faces them west and MY faces them east. Each is placed on a 48 nm
grid in y, so that its pins lie on M4 tracks, and on a 0.432 um grid in x.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Place
     - Orientation
     - Reason
   * - group buffers 0 to 2 (``fakeram_256x64``)
     - along the north edge at x = 18.14, 76.46 and 134.78 um
     - MY
     - each faces the multiplier cluster of its two groups east of it
   * - coefficient table (``fakeram7_128x64``)
     - middle of the south half, at (88.56, 14.02) um
     - R0
     - the eight taps of a slot reach all three clusters within one cycle
   * - sine/cosine table (``fakeram7_256x32``)
     - south-east, at (156.82, 1.10) um
     - R0
     - faces the modulators
   * - wideband delay (``fakeram7_256x32``)
     - south-east corner, at (167.62, 1.10) um
     - MY
     - faces the east column that holds the sum, the rounding and the output
       registers next to the ``out_`` pins

A column of 17 um is kept free west of the first group buffer for the input
registers, and one of 17 um east of the delay SRAM. The three clusters span
35.9 to 75.5, 94.3 to 133.9 and 152.6 to 193.3 um in x. Where the north band
and the south-east pair share rows, the last cluster ends a full row width
west of the pair instead.

Every SRAM has a halo of 1.08 um on each side. Rows are cut around the halos,
and rows shorter than 14 um are removed, so that every remaining row carries
taps (one every 25 um, and a tap cell at both ends).

Pins
....

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west
     - ``grp_``, ``cfg_``, ``bist_``, ``rst_n``, ``rst_done``, ``scan_``,
       ``test_mode``, ``sum_ready``, ``wb_``, in this order
     - M4
   * - east
     - ``out_valid``, ``out_data``
     - M4
   * - north, middle
     - ``clk``
     - M5

The outputs that return to the top's west strip (``grp_ready``,
``grp_credit``, ``cfg_ready``, ``cfg_rdata``, ``bist_fail``, ``scan_out``,
``rst_done`` and ``sum_ready``) stay on the west edge with their interfaces.
Only the summed sample leaves on the east edge.

Routing layers
..............

Signals route on M2 to M6. Every third M6 track, counted from the die origin
(y = 0.016 + 0.192k um, 507 tracks), is left to the top's sample buses. Each
carries a routing blockage of one wire width over the full die width, and the
abstract keeps these tracks open, with 48 nm of clearance on each side.

Power grid
..........

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2
     - rails of 0.018 um on every row boundary
   * - M5
     - VDD and VSS pairs of 0.12 um at a pitch of 5.4 um, and of 0.216 um at
       2.16 um over the three multiplier clusters
   * - M6
     - one VDD and one VSS wire of 0.032 um (the minimum width) on the two
       free tracks after every sixth reserved track, 83 wires a net at a pitch
       of 1.152 um; these are the partition's supply pins
   * - SRAMs
     - their M4 rails joined to the M5 straps that cross them

Of every eighteen M6 tracks, six are reserved, two carry supply and ten are
left to the partition's signals. The width of the grid is therefore in M5,
where the multiplier clusters, which draw most of the power-virus current,
get 2.5 times the strap density and 1.8 times the width.

pdngen builds no via from a wide M5 strap to a minimum-width M6 wire, so the
M6 wires and their cuts (the VIA56 shape, 10,375 cuts a net) are drawn by the
script, which also checks that no M6 supply shape reaches a reserved track.

Top level
---------

Size
....

The partitions stand in two rows of two with 12 um channels between the rows
and between the columns. Antennas 0 and 1 form the west column, antennas 0 and
2 the south row, and the north row is mirrored (MX), so that every partition's
``clk`` pin faces the channel between the rows. The north row's position is
lowered by up to 48 nm, so that its M4 pins fall on the top's M4 tracks after
mirroring. Its reserved M6 tracks then lie 16 nm off the top's M6 tracks,
because the pins sit 12 nm and the reserved tracks 16 nm above their grids and
no mirror position brings both into phase.

The side strips start at 22 um, which holds a 16.72 um wide 256x128 SRAM with
halos of 2.16 um, and the south strip at half their width. Both grow until the
strips and channels hold the top's area at 53%. At the present netlist they
stay at their minimum.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - top's standard cells
     - 2,108.3 um2
   * - SRAMs (2 x 16.72 x 84 um)
     - 2,809.0 um2
   * - area needed at 53%
     - 9,278 um2
   * - west and east strips
     - 22.03 um
   * - south strip
     - 11.07 um
   * - partition origins
     - (23.11, 12.29) and (229.51, 12.29) um in R0, (23.11, 121.46) and
       (229.51, 121.46) um in MX
   * - die
     - 447.07 x 219.78 um

The staging buffer stands upright in the west strip, facing east toward the
partitions that its bursts go to, and the alignment buffer in the east strip,
facing west toward the output merge. Both are centred on the channel between
the rows. Rows in the 12 um channel between the columns are 7.7 um long after
the halos and are kept for repeaters, each with a tap at both ends.

Pins
....

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - west
     - ``s_wb_``, ``s_grp_``, and ``clk`` and ``rst_n`` in the middle
     - M4 and M6, alternating; ``clk`` and ``rst_n`` on M4
   * - east
     - ``m_duc_``
     - M4 and M6, alternating
   * - south
     - ``s_axil_``, ``tap_``, ``scan_``, ``test_mode``, ``axil_clk``,
       ``axil_rst_n``, ``tck``, ``trst_n``
     - M5

The west and east pins gather in front of the side strips' SRAMs, which
block M1 to M4. Every second pin in order of height is therefore moved to
the M6 track nearest its M4 place, so that its wire crosses over the SRAM
without climbing through the 3.2 um between the die edge and the SRAM's halo.

Routing layers and power grid
.............................

The top routes signals on M2 to M7. It crosses the south row on the reserved
M6 tracks and both rows on M7, so a bus to the north-east partition runs over
the south-west one and up the channel between the columns. M8 and M9 carry
power only.

The partition has two abstracts. ``rbf_antenna.lef``, the one handed off,
obstructs M6 in bands over the partition's own tracks. The top reads
``rbf_antenna_m6_open.lef``, which has no M6 obstruction, and draws the same
bands as its own routing blockages over each south-row partition and one
blockage over each north-row partition. The global router closes a macro's
layer wherever the macro has an obstruction on it, even one narrower than a
track, so the global route stage lifts the bands, cuts the M6 capacity over
each south-row partition to the reserved third, and puts the bands back before
detailed routing, which then keeps to the reserved tracks. The top's M7
supply pairs stand at least 1 um (15 tracks) from the east and west edge of
every partition, so that a wire can come down from M7 to M6 beside any edge
without its via's M6 enclosure reaching into a north-row partition's blockage.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2, M5, M6
     - rails and straps in the top's strips and channels only, never over a
       partition
   * - M7
     - VDD and VSS pairs of 0.416 um at 10.32 um over the whole die, one pair
       centred on the middle of each partition and every pair 3.65 um or more
       from a partition edge, joined to the partitions' M6 wires and to the
       top's M6 straps
   * - M5 over the 256x128 SRAMs
     - pairs of 0.12 um every 2.16 um, joined to the SRAMs' M4 pins and to the
       top's M6 straps
   * - M8
     - VDD and VSS straps of 2 um, 1 um apart (a pair every 6 um)
   * - M9
     - four straps of 2 um, 1 um apart, under every bump column, and a strap
       stacked on every M8 strap up to 1 um from the other rail's columns

The VDD and VSS bumps form an array at 48 um pitch, centred on the core, at
x = 7.53 + 48i (i = 0 to 9) and y = 13.89 + 48j um (j = 0 to 4), with VDD and
VSS in alternate columns (VDD in the first), so each rail has one bump per
48 x 96 um and each side strip has a column of each rail within 32 um. Bumps
of 12 um let ten columns fit within the core. M8 and M9 straps are 2 um wide,
the deck's maximum, and 1 um apart, the spacing that the deck asks between
long wires. Each bump lands on the four M9 straps under it, and the power
analysis is fed with one point on each of them, which
``scripts/bump_sources.tcl`` prints for the sign-off configuration from the
top's database.

A rail's bump columns stand 96 um apart, and only M8 runs across them, so an
M9 strap is stacked on every M8 strap of the same rail and stops 1 um short of
the other rail's columns. pdngen builds no strap across M9's direction, so the
power grid script draws these straps and joins each to its M8 strap by V8
arrays of 6 by 6 cuts every 3 um.

The sign-off IR analysis of the top draws a partition copy's current at the
middle of each shape of its supply pins. Written as one shape for each M6
wire, the whole 52.5 mW of a copy would enter the top's grid within a few
microns of the partition's middle, and M8 would carry it sideways to the
nearest bump column of its rail, while the partition really draws it along
the whole length of its wires from its M5 straps. The abstract therefore
writes each M6 supply wire as 18 abutting pieces of at most 11 um, with the
wire's own outline. On top-2's placed grid a scratch run of the same method
computed 2.43% VDD and 2.51% VSS with single shapes and 1.40% and 1.37% with
the pieces; the whole sign-off run of top-3, with the pieces, measured 1.41%
on each rail against 1.6%. The M7 pitch is the 206.4 um between the two
columns of partitions divided by 20, so all four copies have the same
landings, and a VDD/VSS pair stands on each partition's middle, each strap
0.256 um off it. Divided by 19 (10.863 um), as before, the outermost pairs
stood 0.10 and 0.11 um outside the edges of the north-row partitions. A pitch
of 10.863 um with the offset chosen for the largest edge clearance instead
put a landing of every copy over each of its 256x32 SRAMs, and the in-place
analysis of the clean-4 placement then drew 3.2 mA through each of those two
landings and read 2.55% from the bumps to the partition pins, against 0.84%
with the pairs on the middles. The project's in-place
check, which draws each copy's current at the top's V6 landings from the
partition's own analysis, stands beside the sign-off figure.

Over each partition the M7 straps land on its M6 wires through 1,577 vias a
net with 7,802 V6 cuts, counted on the top's power grid stage of final-1
(1,411 vias and 6,806 cuts at the former pitch of 10.863 um, in top-2 and
top-3), well above the 300 that the SRAM current of a partition needs. V6
cuts stand at a pitch of 78 nm and V7 and V8 cuts at 114 nm, within the
deck's cut spacing. The grid's 43 straps a net of 0.416 um take 8.0% of the
M7 width (about 10% of the M7 tracks, with the spacing that a signal wire
keeps from a strap), against 7.7% at 10.863 um and 10.1% (12.6% of the
tracks) with the former pairs of 0.544 um at 10.8 um.

The M7 straps run the whole height of the die. Left to itself, pdngen cuts
each strap at its last via, which over the north row is a V6 array onto a
partition's topmost M6 wire. That array's M7 cover is 54 nm tall and reaches
11 nm past the cut, so the strap would end in a notch that the deck flags as
a bend (M7.AUX.3).

Scan chains
-----------

The scan flops replace the synthesized DFFHQN flops before global placement,
and the chains are stitched by location after it. A partition's flops are cut
into eight bands of equal length from south to north, and each chain runs east
along the lower half of its band and back west along the upper half, so that
it starts and ends at the west edge. At the top, the ``core_clk`` flops form
the head of chains 0 to 7 in the same way and then enter the chain of the
same number in antenna 0. The ``axil_clk`` flops form chain 8 alone. The TAP's
``tck`` flops and the first stage of every synchronizer stay off the chains.
SDFH has only an inverted output, so every chain inverts at each flop.

Checks
------

``make check-floorplan`` reads the placed partition and its settings and fails
on a utilization outside 52% to 65% (fill cells not counted), a die that is
not 2:1, a macro off the manufacturing or M4 track grid, outside the core, in
an orientation other than the one above, without its halo or with a row inside
it, a row without a tap, a pin on another edge than the one above, a missing
reserved-track blockage or a partition shape on a reserved track, a shape
above M6, and a scan chain that does not run from ``scan_in[k]`` to
``scan_out[k]`` or leaves a scan flop out. The chain trace follows the buffer
and inverter trees that repair puts on a scan output, so the check also reads
a routed database. On route-4's final database it passes at 57.6% with eight
chains of 716 flops. ``make check-floorplan-fault`` gives it one partition
with a group buffer turned away from its logic and one with a scan input cut
from its chain, and it fails on both.

Every stage also stops on an SDC query that matches nothing, an unconstrained
endpoint or unclocked register, an illegal placement and an unconnected supply
pin or grid shape.
