Specification
=============

``rbf_tx`` is the resource-block filtered OFDM transmit filter of a 4T4R NR
radio unit. For each of the four antennas it takes the wideband stream of the
100 MHz carrier (30 kHz spacing, 122.88 Msps), which holds the inner resource
blocks, and the narrowband time signals of the edge groups of four resource
blocks at 1.92 Msps each. Every group is interpolated by 64 with one short
prototype filter, shifted to its center, added to the delay-aligned wideband
sample and rounded. The four summed streams go to the digital upconverter. The
core clock runs at nine times the sample rate (1.10592 GHz / 122.88 MHz = 9),
so every antenna delivers one output sample in a slot of nine core cycles.

The design is built in ASAP7 as a top level that holds four identical
hardened antenna partitions. What is seen at the ports and registers, and the
exact arithmetic, are specified in the Interface chapter, which takes
precedence over this chapter where the two differ.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off name
   * - top
     - ``rbf_tx``
     - one
     - ``rbf_tx``
   * - antenna partition
     - ``rbf_antenna``
     - ``u_antenna0`` to ``u_antenna3``, antenna 0 in the south-west
     - ``rbf_antenna``

The partition is hardened once and placed four times. The sizing parameter
``GROUPS`` and the constants derived from it (``DEPTH`` among them) are held
in the package ``rbf_pkg``. The partition is instantiated without a parameter
override.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - Period in ``func`` and ``mbist``
     - Period in ``shift``
     - Contents
   * - ``core_clk``
     - ``clk``
     - 0.90422 ns (1.10592 GHz)
     - 10 ns
     - all data paths, the partitions, the BIST controller
   * - ``axil_clk``
     - ``axil_clk``
     - 1.80844 ns (552.96 MHz)
     - 10 ns
     - AXI4-Lite slave and register file
   * - ``tck``
     - ``tck``
     - 40 ns
     - 40 ns
     - TAP controller and its data registers

``axil_clk`` is derived from the same source as ``core_clk`` with rising
edges aligned, so paths between the two are timed as synchronous paths and
the two trees are balanced to each other at the top. The crossing between
them uses a four-phase request and acknowledge with single registers and
held payload, not synchronizers. ``tck`` is asynchronous to both. The BIST
start crosses from ``tck`` as a level that the TAP holds until the
controller's synchronized copy comes back, busy and done come back through
synchronizers, and the fail bits are captured only after the synchronized
done is seen. That synchronized done returns to the controller through a
three-stage synchronizer, and new fail bits are loaded only while it is
low. The constraints of each mode are given in the
Constraints chapter.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Port
     - Release
     - Reaches
   * - core
     - ``rst_n``
     - three-stage synchronizer on ``clk``, then a registered tree of two
       levels, with one leaf for each partition
     - every ``clk`` register of the top and the partitions but the BIST
       fail register
   * - register
     - ``axil_rst_n``
     - three-stage synchronizer on ``axil_clk``
     - the AXI4-Lite slave and the register file
   * - test
     - ``trst_n``
     - asserts asynchronously, releases through a two-stage synchronizer on
       ``tck``
     - the TAP

All resets behind the synchronizers are synchronous, because no ASAP7 scan
flip-flop has an asynchronous reset. The TAP registers are the only
asynchronously reset flip-flops, and they are not scanned. A partition
receives the core reset as a synchronous input, registers it at its pin and
builds its own tree of two levels. Its ``rst_done`` output rises one cycle
after its deepest leaf is released.

The register file on ``axil_clk`` holds the master copy of every setting.
The partitions and the top's core-side units keep working copies, which are
written only from the register file. After a core reset the top waits for
its own deepest leaf and the four ``rst_done`` outputs, the register block
then writes every setting to the core side again (the replay), and only then
is ``core_ready`` set. A register reset replays the reset values in the same
way. The ready signals of the core-side ports follow
``core_ready``, so no transfer is accepted while any part of the core is
still in reset. The minimum length of each reset, and what a reset of one
domain alone does to the others, are given in the Interface chapter, section
Clocks and resets.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - What runs
     - Case analysis
   * - ``func``
     - everything at its own clock
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``shift``
     - scan shift through all chains, ``clk`` and ``axil_clk`` at 100 MHz
     - ``scan_en`` 1, ``test_mode`` 1
   * - ``mbist``
     - memory BIST of all 26 SRAMs at the core clock, started through the TAP
     - ``scan_en`` 0, ``test_mode`` 0

The sample slot
---------------

The wideband stream paces the design. Each accepted wideband beat is sample
m and starts slot m in all four partitions at once. ``s_wb_tready`` is
raised nine cycles after the last acceptance, or later if a condition below
is not met, and then stays high until the next beat is accepted. A beat that
arrives late therefore starts its slot at once, and the latency does not
depend on the arrival phase.

A slot may start only when ``RUN`` is set, every partition has a group sum
queued for it, and the output path has a free entry that no slot in flight
has claimed. The output path holds four beats, so backpressure from the
upconverter stops the wideband input and no sample is dropped.

The group path of each partition runs on its own slot count, started by
``RUN``. It computes the group sum of a slot whenever its sum queue has a free
entry, and the queue holds four entries, so the group path runs up to four
slots ahead of the wideband stream. The adder takes the queue head when the
delayed wideband sample of the same slot arrives. A pause of any length
between slots therefore loses nothing, and a slot can never find its sum
missing.

Antenna partition
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
     - Memory
   * - group buffers
     - One 768-word store of three SRAMs, divided equally among the
       ceil(``GROUPS``/2) pairs of groups, ``DEPTH`` words a pair. A word
       holds one sample index of groups 2b and 2b + 1 and is written by
       read-modify-write, since the SRAM has no write mask.
     - 3 x ``fakeram_256x64``
   * - history
     - eight complex samples of each group, loaded at every slot with p = 0
     - registers
   * - polyphase filter
     - one I and one Q multiply-accumulate for each group, one tap a cycle,
       eight taps a slot, with the accumulator closing its loop in one cycle
     - coefficient table, 128 words of four taps, two reads a slot
       (``fakeram7_128x64``)
   * - coefficient broadcast
     - the eight taps of a slot, registered again at each multiplier cluster
     - registers
   * - modulator
     - for each group, a 16-bit phase accumulator and one complex multiply a
       slot on two real multipliers over two cycles, into 33 bits, since yQ
       reaches 2^31 when both products are (-32768)^2
     - sine/cosine table, 256 words, one read for each group a slot
       (``fakeram7_256x32``)
   * - sum queue
     - four entries of the group sum, rounded to the output scale (21 bits),
       which is exact because the wideband sample enters at that scale
     - registers
   * - wideband delay
     - D of 0 to 255 samples, one write and one read a slot, with a fill
       counter cleared by reset and by every write of ``WB_DELAY``
     - ``fakeram7_256x32``
   * - sum and rounding
     - adder with the delayed wideband sample, rounding and saturation
     - registers
   * - configuration
     - working copies of the settings, table access, ``READ_INDEX``,
       ``START_INDEX`` and the sticky status
     - registers
   * - BIST collars
     - in each SRAM wrapper: test multiplexer, comparator, sticky fail bit,
       and a gate that skips broadcast addresses beyond the SRAM's depth
     -

Slot m = 64n + p uses phase p of the prototype and the group samples x[n]
to x[n - 7] in the history. The coefficient table holds 64 phases of eight
taps (512 coefficients of 16 bits), four taps a word. The uses of the SRAMs
in one slot of nine cycles are as follows.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Function accesses a slot
     - Cycles free for table access
   * - coefficient table
     - 2 reads
     - 7
   * - sine/cosine table
     - ``GROUPS`` reads
     - 9 - ``GROUPS`` (one at 8 groups)
   * - wideband delay
     - 1 write, 1 read
     - no table access
   * - group buffers
     - 1 read for each pair every 64 slots, which takes priority
     - the rest, for sample writes

Table writes and reads from the configuration port wait for a free cycle of
the table, so a slot uses either the old or the new coefficient word whole.

Group start and stop
....................

The read index n is common to all groups of a partition. At every slot with
p = 0 each enabled group loads x[n] into its history, frees the buffer entry
and returns one credit to the deframer, and n then advances by one. A group
that holds no sample loads zero and sets its underflow flag.

A group that is enabled starts at the next slot with p = 0, with zero
history and zero phase, and records the read index of that slot in
``START_INDEX``. A group that is disabled stops at once. It contributes zero,
its buffer is emptied, and its history and phase are cleared. Its lane clock
gate stays open for the cycles of that clear and then closes. Every clock
gate is also open while its domain is in reset, so that the synchronous
resets reach the registers behind it.

A group accepts a sample whose index is exactly n plus the number of samples
it holds. A sample below n is late, and any other index is out of sequence.
Both are dropped, flagged in ``GROUP_STATUS``, and return their credit, so a
group that has fallen behind takes up its stream again at the first sample
that arrives in time. A sample that reaches a disabled group is dropped with
neither a credit nor a flag.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
     - Memory
   * - wideband ingress
     - lane input registers, slot start and ``s_wb_tready``
     - registers
   * - group-burst deframer
     - header, length and ``tdest`` checks, a list of eight checked bursts,
       dispatch in arrival order against a credit count for each group of
       each antenna
     - burst staging buffer (``fakeram_256x128``)
   * - output alignment
     - merge of the four partition outputs, alignment delay A of 0 to 255
       slots with a fill counter like the wideband delay's, output register
       and skid buffer, four beats in all
     - alignment buffer (``fakeram_256x128``)
   * - register block
     - AXI4-Lite slave, register file, replay, the crossing to the core side
       and the configuration requests to the partitions
     - registers
   * - TAP and memory BIST controller
     - IEEE 1149.1 TAP with ``IDCODE``, ``BYPASS`` and ``BIST``, and a
       March C- controller that broadcasts address, operation and background
       to all collars and collects 26 fail bits
     - registers

A burst is stored whole in the staging buffer and is handed on only after it
has passed its checks. Each group of each antenna starts with ``DEPTH``
credits, spends one for each sample dispatched and gets one back for each
credit pulse of its partition, so no sample is ever sent without room for it.
A burst that waits for credits holds back the bursts behind it, for every
antenna. Three rules keep that wait short and bounded.

* The deframer discards a burst of more than ``DEPTH``/2 beats (``DEPTH``
  samples), so no burst needs more room than a group buffer has.
* The modulator sends the groups in turn, in index order, and no group more
  than ``DEPTH`` samples ahead of ``READ_INDEX``.
* When a group is disabled, the deframer drops the rest of its burst, holds
  the group's credit count at ``DEPTH`` and ignores its credit pulses. A new
  enable reaches the deframer only after the partition has applied it, and
  the write's response waits for both, so no sample of a newly enabled group
  arrives before the group can take it.

Neither the group path nor the wideband input runs before ``RUN`` is set, so
the driver loads the first bursts of every enabled group before it sets
``RUN``. The integration notes give the full start-up sequence.

Wideband latency budget
-----------------------

The requirement allows the programmed delays (9D + 9A cycles) plus 12
cycles from top input to top output. With D and A at 0 the design uses 8,
which leaves 4 cycles for registers that timing at the partition boundary or
at the SRAM outputs may still need.

.. list-table::
   :header-rows: 1

   * - Edge after acceptance
     - Register
   * - 0
     - top lane input register
   * - 1
     - partition input register
   * - 2
     - wideband delay SRAM write
   * - 3
     - wideband delay SRAM read of sample m - D
   * - 4
     - sum with the queued group sum
   * - 5
     - rounding and saturation, partition output register
   * - 6
     - alignment buffer write
   * - 7
     - alignment buffer read of sample m - A
   * - 8
     - top output register, ``m_duc_tvalid`` high

The Interface chapter fixes the latency at eight cycles, so a register added
later changes that chapter as well.

Size and the GROUPS parameter
-----------------------------

``GROUPS`` (4 to 8) is the number of filtered groups in a partition. The
memories do not change with it, so the design has 26 SRAMs at every value.
The plan estimated each group at 4,400 cells (four 16 x 16 multipliers, 256
history bits, two accumulators and its part of the adder tree) on about 5,000
cells that do not depend on it.

.. list-table::
   :header-rows: 1

   * - ``GROUPS``
     - Pairs
     - ``DEPTH`` (768 / pairs)
     - Longest burst (beats)
     - Partition cells (estimate)
   * - 4
     - 2
     - 384
     - 192
     - 22,600
   * - 5
     - 3
     - 256
     - 128
     - 27,000
   * - 6
     - 3
     - 256
     - 128
     - 31,400
   * - 7
     - 4
     - 192
     - 96
     - 35,800
   * - 8
     - 4
     - 192
     - 96
     - 40,200

The first synthesis counted 83,861 cells at 6 groups and 52,041 at 4 (runs,
"Cell count and the choice of GROUPS"), because each 16 x 16 multiplier maps
to about 1,400 to 1,800 ASAP7 cells against the estimate's 1,100. Every value
therefore lies above the requirement's 27,000, and the nearest is 4, which the
package holds. The RTL must also pass the directed cases at 6 and 8 groups.

The planned size is therefore the one below. The requirement's figures stay
beside it as estimates. Counts are standard cells, without fill and tap
cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Requirement (estimate)
     - First synthesis
     - Synthesis of the build of record
     - Routed (final-1)
   * - partition, ``GROUPS`` = 4
     - 27,000
     - 52,041 (synth-g4-noabc)
     - 52,143 and 6 SRAMs
     - 55,964
   * - top's own logic
     - 14,000
     - 17,286 (place-2)
     - 18,968 and 2 SRAMs
     - 21,633
   * - design
     - 4 x 27,000 + 14,000 = 122,000
     - 4 x 52,041 + 17,286 = 225,450
     - 4 x 52,143 + 18,968 = 227,540 and 26 SRAMs
     - 4 x 55,964 + 21,633 = 245,489

The synthesis counts are those of ``synth_stat.txt`` in each level's build
folder less its macros, and equal the sign-off figure ``synth_cells``. The
routed counts are the sign-off figure ``placed_cells``, which adds the
repair and clock tree cells. The ``cells`` limit of each level (54,000 and
28,000) is twice the requirement's estimate, as a ceiling, because synthesis
settings alone move the count by half. The partition's synthesis count lies
at 97% of its limit and the top's at 68%.

Sizes and margins
-----------------

The main sizes and margins follow from the synthesized areas and the
specification's limits as below. The last column names the setting or limit
that holds each value, all of which were checked against this table.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
     - Held in
   * - partition cell area
     - synthesized standard cells, and the six SRAMs by their LEF size
       (3 x 702.2 + 2 x 351.1 + 361.2 um2)
     - 6,501.5 + 3,170.1 = 9,671.6 um2
     - floorplan script
   * - partition core at 53%
     - 9,671.6 / 0.53
     - 18,248 um2
     - ``CORE_UTILIZATION`` 53
   * - partition outline
     - 2:1 die with a 1.08 um margin, (2H - 2.16)(H - 2.16) = 18,248 gives
       H = 97.14 um, rounded up to 360 rows of 0.27 um
     - die 194.40 x 97.20 um, core 192.24 x 95.04 um (18,270.5 um2)
     - ``CORE_ASPECT_RATIO`` 0.5, ``CORE_MARGIN`` 1.08
   * - partition utilization
     - 9,671.6 / 18,270.5 at floorplan, cells and taps placed after repair
     - 52.9% at floorplan, 57.6% routed (route-4), within 52% to 65%
     - floorplan check
   * - channels
     - between the columns 206.40 - 194.40 um, between the rows 12 um less
       24 nm, so that the north row's M4 pins fall on the top's tracks
     - 12.0 and 11.976 um, at most 12 um
     - ``PARTITION_CHANNEL`` 12
   * - side strips
     - a 16.72 um wide 256x128 SRAM with halos of 2.16 um needs 21.04 um,
       rounded up to 22 um and to the 0.432 um grid, and the partition edge
       to the 48 nm M5 grid
     - 22.03 um minimum, 22.06 um west and 22.05 um east
     - ``SIDE_STRIP_MIN`` 22, ``MACRO_HALO`` 2.16
   * - south strip
     - half a side strip, rounded up to 41 rows, and the partition edge to the
       192 nm M6 grid
     - 11.07 um minimum, 11.21 um placed
     - ``SOUTH_STRIP_MIN`` 10.8
   * - top's area
     - (2,108.3 um2 of cells + 2 x 1,404.5 um2 of SRAMs) / 0.53 needs
       9,278 um2, and the strips and channels at their minimum give
       21,306 um2, so the strips stay at their minimum
     - the top's routed cells and SRAMs fill 27% of its area
     - ``CORE_UTILIZATION`` 53
   * - die
     - 1.08 + 22.06 + 2 x 194.40 + 12 + 22.05 + 1.08 um wide, the core
       rounded to whole sites, and 1.08 + 11.21 + 2 x 97.20 + 11.976 um to the
       top of the north row, rounded up to whole rows, + 1.08 um high
     - 447.07 x 219.78 um (0.098 mm2), against the plan's 376 x 176 um
       (0.066 mm2, an estimate)
     - floorplan script
   * - static drop, every cell
     - 3% at 1.25 times the power-virus power is 3% / 1.25 at the measured
       power
     - 2.4% (15.1 mV at 0.63 V)
     - in-place check (``IR_LIMIT_PCT`` 3.0, ``IR_POWER_MARGIN`` 1.25)
   * - static drop, top
     - bumps to partition pins, two thirds of 2.4%, because the SRAM power
       alone was estimated at about 1.46% in the top (Design review, R4)
     - 1.6% (10.1 mV)
     - ``ir_drop_pct`` 1.6 in the top's limits
   * - static drop, partition
     - pins to cells, 2.4% - 1.6%
     - 0.8% (5.0 mV)
     - ``ir_drop_pct`` 0.8 in the partition's limits
   * - static drop, every clock cell
     - 2.5% / 1.25
     - 2.0% (12.6 mV)
     - in-place check (``IR_CLOCK_LIMIT_PCT`` 2.5)
   * - static drop, partition clock cells
     - 2.0% - 1.6%, the top's share being the same as for any cell
     - 0.4% (2.5 mV)
     - this specification; the in-place check holds 2.0%
   * - clock skew
     - 100 ps across the hierarchy, of which a partition's own tree takes
       80 ps from its pin, which leaves 20 ps for the offset between the four
       copies' trees and the top's own registers
     - 80 ps in a partition, 100 ps across
     - ``SKEW_PARTITION_TARGET`` 80, ``SKEW_HIERARCHY_TARGET`` 100
   * - port registers
     - within 5% of the period of the mean clock arrival that the port
       budgets count from; the ECO aims 6 ps inside it
     - 45.2 ps, 39.2 ps in the ECO
     - ``ECO_PORT_SKEW`` 5, ``ECO_PORT_SKEW_MARGIN`` 6
   * - clock uncertainty
     - 3.0% of the period for setup
     - 27 ps setup, 8 ps hold
     - both limits files
   * - top port budgets
     - outside delay, and the period less it inside
     - 400 ps (504.22 ps inside) modulator, 450 ps (454.22 ps) upconverter,
       720 ps (1,088.44 ps of 1,808.44 ps) AXI4-Lite, 16 ns (24 ns) TAP,
       2 ns of 10 ns in shift
     - the top's limits
   * - partition port budgets
     - 55% of the period outside, for the top's side of a boundary path,
       which may cross a whole partition column (206.4 um), and 45% inside
       for the register beside the pin
     - 497.32 ps outside, 406.90 ps inside
     - ``input_pct`` and ``output_pct`` 55 in the partition's configuration
   * - wideband latency
     - nine registers from the top's input to its output
     - 8 cycles beyond the programmed delays, 4 left of 12
     - the top's ``bench_wideband_fixed_latency_cycles`` goal

The figures that the runs reach against these margins are in the README and
the run records. Note that the SRAM current in the IR figures is the stated
power of each macro on top of its typical-only Liberty power, so those figures
are estimates for the SRAM share.

Floorplan
---------

A partition is a 2:1 rectangle, long side east to west, sized at 53%
utilization from its cell estimate and its six SRAMs. The cell area is taken
as 0.13 um2 on average, since a scan flip-flop is 0.36 um2 and most other
cells of the mix are 0.04 to 0.20 um2. The first synthesis replaces that
figure, and the outline is set again so that utilization is 53% at RTL
freeze.

.. list-table:: Partition area
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 3 x ``fakeram_256x64``, 16.72 x 42 um
     - 2,106.7
   * - 2 x ``fakeram7_256x32``, 8.36 x 42 um
     - 702.2
   * - 1 x ``fakeram7_128x64``, 16.72 x 21.6 um
     - 361.2
   * - 27,000 cells at 0.13 um2
     - 3,510.0
   * - total placed area
     - 6,680.1
   * - outline at 53% (6,680.1 / 0.53)
     - 12,604
   * - 2:1 outline, 158.8 x 79.4 um, rounded to 160 x 80 um
     - 12,800

The SRAMs take a quarter of the partition. The three group buffers stand
along the north edge, each with the multiplier cluster of its two groups to
its east. The coefficient table sits in the middle of the south half, so that
its broadcast reaches every cluster in one cycle. The sine/cosine table, the
wideband delay, the adder and the output registers lie toward the east edge,
where the two 42 um tall 256x32 SRAMs stand side by side, because stacked
they would be 84 um against the partition's 80. SRAM pins face the logic that
uses them. The inputs are on the west edge, the output on the east edge, and
``clk`` in the middle of the north edge.

The die holds the partitions in two rows of two, with 12 um channels between
the rows and between the columns. Antennas 0 and 1 form the west column and
antennas 2 and 3 the east column, with antennas 0 and 2 in the south row. The
north row is mirrored about the x axis (MX), so that all four clock pins face
the channel between the rows. The top's own logic fills a west strip (lane
input registers, deframer, staging buffer), an east strip (output merge,
alignment buffer, output register) and a thin south strip (register block,
TAP, BIST controller, reset synchronizers).

::

   +-------+------------+---+------------+-------+
   |       | antenna 1  |   | antenna 3  |       |
   | west  | (MX)       |   | (MX)       | east  |
   | strip +------------+---+------------+ strip |
   |       | antenna 0  |   | antenna 2  |       |
   +-------+------------+---+------------+-------+
   |  south strip: register block, TAP, BIST     |
   +---------------------------------------------+

The side strips are set by the 256x128 SRAMs, which stand upright in them.
An SRAM 16.72 um wide with halos of 2.6 um needs 21.92 um, so the strips are
22 um wide. The top's own area is sized at 53% like the partitions', and the
south strip takes what the side strips leave.

.. list-table:: Die area
   :header-rows: 1

   * - Item
     - Value
   * - top cells, 14,000 at 0.13 um2
     - 1,820 um2
   * - 2 x ``fakeram_256x128``, 16.72 x 84 um
     - 2,809 um2
   * - top area needed at 53%
     - 8,734 um2
   * - two side strips, 22 x 172 um
     - 7,568 um2
   * - south strip needed, (8,734 - 7,568) / 376 um
     - 3.1 um, made 15 rows (about 4 um)
   * - die width, 22 + 160 + 12 + 160 + 22
     - 376 um
   * - die height, 4 + 80 + 12 + 80
     - 176 um
   * - die area
     - 66,176 um2 (0.066 mm2)
   * - top's own utilization in its strips, 4,629 / 9,072
     - 51%

These are the estimates from which the plan started. The sizes of the
design as synthesized are derived under Sizes and margins, and the Floorplan
chapter places them.

Samples enter on the west edge and leave on the east edge. Since every
partition has its inputs on the west and its output on the east, the lanes of
antennas 2 and 3 cross the west column and the outputs of antennas 0 and 1
cross the east column, on the reserved M6 tracks and on M7, with repeaters in
the channel between the columns. Partitions route on M1 to M6 and leave every
third M6 track free for the top's buses, by a routing blockage and in their
power grid too. The top routes signals up to M7, and M8 and M9 carry power
only. Pin placement and the scripts that build the floorplan are described
in the Floorplan chapter.

Timing repair before routing judges slew at each driver and can leave a long
wire's far end over the limit, or a long wire on a near-critical path with no
repeater. The ECO on the routed database puts a repeater halfway along such a
wire: where a load's slew on the extracted wires exceeds 256 ps (the 320 ps
limit less the 20% repair margin), or where a wire longer than 140 um lies on
a path with less than 40 ps of setup slack. The halfway point is taken along
whichever L-shaped path keeps it clear of the partitions, the macros and
their halos, or else just past the edge of the macro under it, inside the
core. The repeater takes the loads that lie nearer to it than to the driver.
A wire fed straight from an input port is measured from the port. The
repeaters are legalized before timing repair, so that repair sees them where
they stay, and one whose legal place lengthens the wire from driver to
farthest load by more than 20 um beyond its point is taken out again, since
that detour would cost more than the split saves.

The first ECO round estimates the nets that it changes from placement and
then routes every net again, so some of its new wires come out far longer
than estimated. A second round extracts the wires of that routing and
repairs slew, then setup by sizing only and hold by buffers, and routes only
the nets that it touches among the others. Its margins are 5 ps for setup and
3 ps for hold at the top, and 0 in the partition. With nothing to mend, it
passes the database on unchanged.

Clock tree
----------

The top's core tree starts at ``clk`` on the west edge and runs a trunk along
the channel between the rows to the middle of the die. The partition clock
pins lie at the middle of each partition's channel-facing edge, 86 um to the
east or west and 6 um to the north or south of that point, so all four are
reached by equal branches of about 92 um. The top's own clusters hang on the
same trunk. The taps of the side strips lie north and south of the strips'
SRAMs, whose horizontal tracks the input and output buses fill, so each is fed
through a repeater at its own height beside the nearest partition edge, and
its feed runs up beside the partition instead of around the SRAM.

Each partition builds its own tree from its ``clk`` pin. The SRAM clock pins
hang on the register tree and not on a separate macro tree, which would
clock them well before the flip-flops around them. The top balances its
registers against the partitions' insertion delay from their timing views,
and balances ``axil_clk`` against ``core_clk``. The skew targets are 80 ps
inside a partition and 100 ps across the hierarchy, measured from both
levels' trees by a project script.

The top's taps are balanced on placement parasitics, and routing moves their
arrivals apart by up to 40 ps. The ECO on the routed database therefore
balances the taps again on the extracted wires. It then compares the
earliest and latest ``core_clk`` arrival at the top's register and SRAM clock
pins with those of the partitions' registers, which follow the arrival at
each partition's ``clk`` pin by the minimum and maximum clock tree paths of
its slow view, and delays whichever trunk, the top's or the partitions',
narrows the spread over both levels, in steps of one root buffer. The plan
aims at 88 ps, which leaves 12 ps of the 100 ps target for the routing after
the ECO. A register that timing
repair leaves short of setup margin there is clocked later through a buffer
beside it, as far as the paths that it launches and the hold slack of its
data inputs allow. Its scan input does not limit the delay, because a hold
buffer on the scan path slows only the shift mode, whose period is 10 ns.
A register on a port path is also kept within 5% of the period of the mean
clock arrival, less 19 ps, since the port budgets count from that mean and
the routed delay buffers come out slower than the plan's steps, and every
``core_clk`` register within 88 ps of the earliest sink of both levels.
Hold repair runs again after these delays and buffers any input that they
leave short.

Power grid and IR budget
------------------------

VDD and VSS bumps form an array at 48 um pitch over the whole die, the two
rails alternating, so each bump of a rail serves 2 x 48 x 48 = 4,608 um2.
M8 and M9 carry power only and their straps are as wide as the kit allows
(2 um), with four M9 straps under each bump. M7 straps join the top's grid to
the top's own M6 grid and, through V6 cuts, to the partitions' M6 supply
wires. A partition has M1 rails, M5 straps that are wider and denser over the
multiplier clusters, minimum-width M6 supply wires on free tracks, and macro
grids from the SRAMs' M4 pins. Its supply pins are its M6 wires. M6 between
reserved tracks allows only the minimum width, so the width of the
partition's grid is in M5.

SRAM power is counted for IR analysis with every macro accessed every cycle.

.. list-table:: SRAM power
   :header-rows: 1

   * - SRAM
     - Count
     - Each (mW)
     - Total (mW)
   * - ``fakeram_256x64``
     - 12
     - 3.0
     - 36.0
   * - ``fakeram7_256x32``
     - 8
     - 2.0
     - 16.0
   * - ``fakeram7_128x64``
     - 4
     - 1.6
     - 6.4
   * - ``fakeram_256x128``
     - 2
     - 5.0
     - 10.0
   * - die
     - 26
     -
     - 68.4

A partition's SRAMs draw 14.6 mW, and the die's 68.4 mW is about 1 W/mm2
before any logic on the estimated die of 0.066 mm2, and 0.70 W/mm2 on the
die of 0.098 mm2 as built.

The limits are 3% static drop per rail at 1.25 times the power-virus power,
and 2.5% at every clock buffer and clock gate, at SS, 0.63 V, 100 C. Static
drop scales with current, so at the measured power they become 2.4% and
2.0%. The drops of the two levels add, so the 2.4% is divided between them.

.. list-table:: IR budget at measured power
   :header-rows: 1

   * - Part
     - Budget
     - At 0.63 V
   * - every cell, 3% / 1.25
     - 2.4%
     - 15.1 mV
   * - top, bumps to partition pins
     - 1.6%
     - 10.1 mV
   * - partition, pins to cells
     - 0.8%
     - 5.0 mV
   * - every clock cell, 2.5% / 1.25
     - 2.0%
     - 12.6 mV
   * - partition clock cells, 2.0% - 1.6%
     - 0.4%
     - 2.5 mV

A partition's clock buffers and clock gates are kept off the worst drop of
the multiplier clusters to stay within their 0.4%. The top's analysis is fed
at the bump landings and not over whole straps. A project script adds the
top's drop at each partition pin to the partition's drop at each instance,
checks every cell against 2.4% and every clock cell against 2.0%, and draws
the maps.

The V6 cuts between the top's M7 straps and a partition's M6 wires are sized
from the SRAM current. 14.6 mW at 0.63 V is 23 mA a rail. At 8.2 ohm a cut
(the platform's V6 value), keeping the drop in the cuts near 0.1% (0.63 mV)
takes 23 mA x 8.2 ohm / 0.63 mV = 300 cuts a rail. The M7 pitch is the
206.4 um between the two columns of partitions divided by 19, so all four
copies have the same landings, and each rail lands on a partition's M6 wires
through about 6,800 cuts (Floorplan chapter, Power grid).

Neither level's sign-off analysis counts the drop along a partition's M6
wires between the V6 landings. The top draws each copy's current at its pin
shapes, and the partition's own analysis feeds each M6 wire over its whole
length. With 75 wires of 160 um a rail, the SRAM current alone is 1.9 uA for
each um of wire, and minimum-width M6 has about 10 ohm/um. Between landings
40 um apart that would drop 1.9 uA x 10 ohm/um x 40 um x 40 um / 8 = 3.8 mV
(0.6%) at midspan, which is why the landings are dense. The project's in-place
check feeds each partition only at the top's V6 landings and adds the top's
drop at each landing, so it counts this drop (Verification chapter, In-place
IR).

Test
----

Every ``clk`` and ``axil_clk`` register is on a scan chain, except the first
stage of each synchronizer. The TAP registers on ``tck`` are not scanned,
since the TAP controls test. Each partition has eight
chains. Top chains 0 to 7 run through the top's own ``clk`` registers and
then through the same chain of antennas 0 to 3 in turn. Top chain 8 holds the
``axil_clk`` registers alone, so no chain mixes clock domains. Clock gates
are ICG cells behind a wrapper, with the test enable tied to ``test_mode``.

Memory BIST reaches all 26 SRAMs through the TAP. The controller runs March
C- over addresses 0 to 255 at the core clock and broadcasts each operation to
every collar, and each collar skips the addresses beyond its own SRAM's
depth. The Interface chapter maps the 26 fail bits to the SRAMs.

Verification
------------

The specification and a bit-exact reference model come before the RTL. The
self-checking top-level testbench is written from the specification by an
engineer other than the RTL's author. Its workload run is the power virus and
measures the throughput and the fixed latency. The runs, the sign-off checks
and the project's own scripts are listed in the Verification chapter. The
faults found in the design review, with the run that covers each, are listed
in the Design review chapter.
