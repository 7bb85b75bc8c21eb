Interface
=========

This chapter specifies what is seen at the ports and in the registers of
``rbf_tx``, and at the ports of the antenna partition ``rbf_antenna``. It is
complete enough to verify the design from. All data is two's complement.
``GROUPS`` is the number of filtered groups in a partition (4 to 8, set in
``rbf_pkg``), and ``DEPTH`` is the number of samples that one group can hold
in its buffer: 384 at 4 groups, 256 at 5 and 6, and 192 at 7 and 8.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.10592 GHz, nine cycles per sample.
   * - ``rst_n``
     - in
     - Core reset, active low, sampled by ``clk``.
   * - ``axil_clk``
     - in
     - AXI4-Lite clock, 552.96 MHz, from the same source as ``clk`` with
       rising edges aligned.
   * - ``axil_rst_n``
     - in
     - Register reset, active low, sampled by ``axil_clk``.
   * - ``tck``
     - in
     - Test clock, up to 25 MHz, asynchronous to the other two.
   * - ``trst_n``
     - in
     - Test reset, active low, asynchronous assertion.

Both ``rst_n`` and ``axil_rst_n`` pass through a three-stage synchronizer
before they act, so their clocks must run during reset. The minimum lengths
are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 16 ``clk`` cycles
     - three synchronizer stages, two stages of the top's reset tree, two in
       the partition, and margin for the register-side handshake to see it
   * - ``axil_rst_n``
     - 8 ``axil_clk`` cycles
     - three synchronizer stages and the crossing to the core side
   * - ``trst_n``
     - 1 ``tck`` cycle
     - asserts asynchronously; release passes a two-stage synchronizer

A reset of one domain alone does the following.

* Core reset: every ``clk`` register of the top and the partitions is
  cleared, including the deframer, the staging and alignment pointers, the
  group queues, the sticky status flags and the BIST controller (but for
  its fail register, which the TAP reads only under done). SRAM
  contents (coefficient and sine/cosine tables among them) are kept. The
  register file is not touched. ``s_wb_tready``, ``s_grp_tready`` and
  ``m_duc_tvalid`` are low from the first ``clk`` edge after the
  synchronizer output asserts until ``core_ready`` (bit 0 of ``STATUS``)
  is 1 again. After the reset ends, the register block writes every setting
  to the core side again (the replay) and then sets ``core_ready``. An
  AXI4-Lite access made while the core is in reset is answered at once,
  with ``SLVERR`` for a core resource and ``OKAY`` for anything else. Once
  the core is out of reset, every access waits with its ready signals low
  until the replay is done, and is then served normally. An access to a
  core resource that is pending when the core reset arrives also ends with
  ``SLVERR``. A table write that reached the partition in the cycles before
  the reset may have taken effect, so the entry then holds either its old or
  its new value and should be written again. Any other such access has no
  effect.
* Register reset: the AXI4-Lite slave and the register file return to their
  reset values, and those values are replayed to the core side, so ``RUN``
  becomes 0 and every group is disabled. The core side keeps its working
  copies while ``axil_rst_n`` is low. The replay writes ``RUN`` = 0 first,
  within 64 ``clk`` cycles after ``axil_rst_n`` is released, so that no slot
  starts on the old settings while the rest of the replay runs. The
  AXI4-Lite ports accept nothing (``awready``, ``wready`` and ``arready``
  low, no ``bvalid`` or ``rvalid``) from the synchronizer output until the
  replay is done. If the core is in reset at that time, the replay waits
  for it, and accesses are served meanwhile (settings go to the register
  file, core resources answer ``SLVERR``). A core access that was in flight
  completes on the core side and its response is dropped.
* Test reset: the TAP goes to Test-Logic-Reset and selects ``IDCODE``. A
  memory BIST run already started goes on.

Wideband input
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``s_wb_tdata``
     - 128
     - Lane k (bits 32k+31 to 32k) is antenna k: I in the low 16 bits, Q in
       the high 16 bits.
   * - ``s_wb_tvalid``
     - 1
     - Beat offered.
   * - ``s_wb_tready``
     - 1
     - Beat accepted when both are high.

Each accepted beat is sample m of the wideband stream and starts slot m in
all four partitions. ``s_wb_tready`` is high only when all of the following
hold: ``core_ready`` is 1, ``RUN`` is 1, every partition has a group sum
queued, the output path has a free entry that no slot in flight has claimed,
and nine or more cycles have passed since the last acceptance. Once high it
stays high until a beat is accepted or ``RUN`` is cleared, so a beat that
arrives late starts its slot at once. The first slot after ``RUN`` is set is slot 0.

Group input
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``s_grp_tdata``
     - 64
     - Header beat or two samples.
   * - ``s_grp_tdest``
     - 5
     - {antenna[1:0], group[2:0]}.
   * - ``s_grp_tlast``
     - 1
     - Last beat of a burst.
   * - ``s_grp_tvalid``, ``s_grp_tready``
     - 1
     - Handshake.

A burst is a header beat followed by L data beats. Every beat of a burst
carries the same ``tdest``.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``index``, the group sample index of the first sample
   * - 24:16
     - ``beats``, the number of data beats L
   * - 63:25
     - ignored

Data beat j carries samples ``index + 2j`` in bits 31:0 and ``index + 2j + 1``
in bits 63:32, each with I in the low and Q in the high 16 bits. Indexes
count modulo 65,536.

The deframer checks each burst and discards it whole, sets a bit in
``GROUP_ERRORS`` and counts it in ``DISCARDED`` when:

.. list-table::
   :header-rows: 1

   * - Bit
     - Condition
   * - 0
     - the group field of ``tdest`` is ``GROUPS`` or more
   * - 1
     - the group is disabled when the header arrives, or is disabled while
       the burst is still in the deframer (the rest is then dropped)
   * - 2
     - ``beats`` is 0 or more than ``DEPTH``/2, or ``tlast`` comes on a beat
       other than data beat L
   * - 3
     - ``tdest`` changes within the burst

A discarded burst sets every bit whose condition holds at its header, or
else in the first cycle of the burst in which one holds, and nothing is
checked after that. A group field of ``GROUPS`` or more sets bit 0 without
bit 1.
A burst of bit 2 or 3 is dropped up to and including its ``tlast`` beat.
A burst that has passed its checks is kept in the staging buffer until it
has been handed to its partition. The staging buffer holds 256 words of two
data beats, and a burst starts on a new word. ``s_grp_tready`` is low while
the staging buffer or its list of eight bursts is full, and while
``core_ready`` is 0. The list holds the bursts that wait behind the one
being dispatched, so nine checked bursts can be held at once.

Bursts are dispatched in arrival order, one sample a cycle at most, and a
sample is sent only when its group has a credit. Each sample is a
read-modify-write of a group buffer word, so a partition stores one sample
every eight cycles, and waits two cycles more in each slot with p = 0, whose
first two cycles the filter uses to read the buffers. While no burst waits for
credits, a sample is therefore in its group buffer at most 8 (k + 8) cycles
after the ``tlast`` of its burst is accepted, plus two cycles for each slot
with p = 0 that starts meanwhile. Here k is the number of samples queued ahead
of it in the staging buffer (those of earlier bursts not yet dispatched, and
those before it in its own burst). The 8 in k + 8 counts the sample itself, up
to six samples that its partition already holds, and one for the pipeline from
the staging buffer to the group buffer. A full staging buffer (k = 1,023) thus
reaches the partitions within 8 x 1,031 + 2 x 15 = 8,278 cycles, since at most
15 slots with p = 0 start in that time. A sample that reaches its partition
after the group path has loaded its index is late (see below), so software
must allow that time between the last burst of a preload and ``RUN``. Each group starts with
``DEPTH`` credits, spends one for each sample sent, and gets one back when
its partition frees an entry. A burst that waits for credits holds back the
bursts behind it. To avoid that, the modulator must keep to these rules:

* a burst is at most ``DEPTH``/2 beats;
* each group's samples are sent in index order without gaps;
* no group is sent more than ``DEPTH`` samples ahead of the group read index
  (``READ_INDEX``), and the groups are sent in turn, so that a burst never
  waits for more than the credits that the next read returns.

Inside the partition, a group accepts a sample whose index is exactly the
read index plus the number of samples it holds. A sample is late when its
index i is below the read index n, that is, when (n - i) mod 65,536 is 1 to
32,768. Any other index is out of sequence. Late and out-of-sequence
samples are dropped, set their bit in ``GROUP_STATUS`` and return their
credit. So a group that has fallen behind takes up its stream again at the
first sample that arrives in time. A discarded burst, however, leaves a gap
in its group's sequence, so every later sample of that group that arrives
ahead of the read index is out of sequence. For a stream that keeps ahead,
the group contributes zero from the gap on until it is disabled and enabled
again, after which the modulator sends its stream from ``READ_INDEX`` as for
an enable while running (Integration notes, Start-up sequence).

Output
------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``m_duc_tdata``
     - 128
     - Lane k is antenna k, as on the wideband input.
   * - ``m_duc_tvalid``, ``m_duc_tready``
     - 1
     - Handshake.

Each slot produces exactly one output beat, in slot order. The output path
holds four beats, and a slot starts only when it can claim one of them, so
backpressure stops the wideband input and nothing is dropped.

Data path
---------

For antenna a and group g, with prototype coefficients h[i] (i = 0 to 511)
and group samples x[n], the filter output for slot m = 64n + p is

    acc[m] = sum over k = 0..7 of h[64k + p] * x[n - k]   (I and Q apart)

    f[m] = sat16((acc[m] + 2^14) >> 15)

where ``>>`` is an arithmetic shift and sat16 clamps to -32768 to 32767.
x[n] is zero for any n that was not loaded (underflow, or before the group
started). The modulator uses the group's phase theta[m], a 16-bit count that
is 0 at the slot where the group starts and grows by ``PHASE_INC[g]`` each
slot, and the table word T = ``SINCOS[theta[m][15:8]]``, with c = T[15:0] and
s = T[31:16]:

    yI[m] = fI[m] * c - fQ[m] * s

    yQ[m] = fI[m] * s + fQ[m] * c

The summed output of the antenna is

    out[m] = sat16((w[m - D] * 2^15 + sum over enabled groups of y[m] + 2^14) >> 15)

for I and Q apart, where w is the antenna's wideband lane and D is
``WB_DELAY``. w[m - D] is zero while fewer than D + 1 wideband samples have
been written since the last reset or the last write of ``WB_DELAY``. The
top then delays the four summed lanes by A = ``ALIGN_DELAY`` slots in the
same way, so that output beat m is out[m - A], or zero while fewer than
A + 1 slots have run since the last reset or write of ``ALIGN_DELAY``.

The group read index n advances by one at every slot with p = 0. At that
slot each enabled group loads x[n] from its buffer into its history,
frees the entry and returns its credit. A group that holds no sample then
loads zero and sets its underflow bit in ``GROUP_STATUS``. The bit is set
when that slot's group sum is taken, and only if the group is still in it,
so a disable that drops the group from that slot leaves the bit clear.

A group that is enabled starts at the next slot with p = 0: its history is
zero, its phase is 0, and its ``START_INDEX`` is the read index loaded at
that slot. After reset every group is disabled and the read index is 0, so
groups enabled before ``RUN`` is set start at slot 0 with index 0. A group
that is disabled stops at once in the group path: it contributes zero to
every slot whose group sum is not yet taken, its buffer is emptied, its history and phase are cleared,
the deframer drops the rest of its burst and its credits return to
``DEPTH``. Because the group path runs up to four slots ahead of the
wideband stream, sums already queued keep the group, so the output changes
up to four slots after the write. To start or stop a group at a known slot,
change it while ``RUN`` is 0.

Latency
-------

With D and A at 0, output beat m is valid eight cycles after the wideband
beat m was accepted (``m_duc_tvalid`` rises in the eighth cycle after the
acceptance). With any D and A, and slots that follow each other every nine
cycles, it is 9D + 9A + 8 cycles.

Control port
------------

The control port is an AXI4-Lite slave on ``axil_clk`` with 16-bit byte
addresses and 32-bit data (``s_axil_awaddr``, ``awvalid``, ``awready``,
``wdata``, ``wstrb``, ``wvalid``, ``wready``, ``bresp``, ``bvalid``,
``bready``, ``araddr``, ``arvalid``, ``arready``, ``rdata``, ``rresp``,
``rvalid``, ``rready``). There are no protection signals, and ``wstrb`` is
ignored: a write always writes the whole register. Bits that a register
does not list read 0, and writes to them are ignored.

The slave serves one transaction at a time and takes the next one only after
the response handshake of the last. A write is taken when both ``awvalid``
and ``wvalid`` are high, and ``awready`` and ``wready`` rise together. The
ready signals are high for one cycle, from the cycle after the slave sees the
valid signals, and the access takes place at the edge that ends it only if
its valid signals are still high there. An access withdrawn before that edge
(which only a master reset may do) has no effect and gets no response. The
response comes when the access is complete, including its effect on the core
side. ``bresp`` and ``rresp`` are ``OKAY`` (0b00) or ``SLVERR`` (0b10), never
anything else.

Settings are held in the register file on ``axil_clk``, which is the only
copy. A write to a setting updates the register file and is forwarded to the
core side before the response. Reading a setting returns the register file's
value at once. Everything else (status, counters and tables) is a core
resource, read and written on the core side. An access to a core resource
made while the core is in reset returns ``SLVERR``. Note that a core write whose
acknowledgement is lost to a core reset arriving in the same cycles answers
``SLVERR`` although it took effect (see the core reset above). Any other access returns
``OKAY``. An address that is not listed, an offset that is not a multiple of
4, and a ``PHASE_INC`` or ``START_INDEX`` offset of a group ``GROUPS`` or
above read 0, ignore writes and answer ``OKAY`` at any time, also while
``core_ready`` is 0. A write to a read-only register has no effect, and for
a core register (``DISCARDED``, ``READ_INDEX``, ``START_INDEX``) it still
answers ``SLVERR`` while the core is in reset.

Global registers (0x0000 to 0x0FFF)
...................................

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x52424654
     - Block identifier.
   * - 0x004
     - ``CONFIG``
     - RO
     - see text
     - [3:0] ``GROUPS``, [24:16] ``DEPTH``.
   * - 0x008
     - ``CONTROL``
     - RW setting
     - 0
     - [0] ``RUN``: slots may start. Clearing it stops new slots; the
       state is kept, and setting it again goes on from there.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [0] ``core_ready``, [1] ``bist_busy``, [2] ``bist_done``.
       Read at once from a copy on ``axil_clk``, so never ``SLVERR``.
   * - 0x010
     - ``ALIGN_DELAY``
     - RW setting
     - 0
     - [7:0] A.
   * - 0x014
     - ``GROUP_ERRORS``
     - RW1C core
     - 0
     - Sticky deframer errors, bits 0 to 3 as listed under group input.
   * - 0x018
     - ``DISCARDED``
     - RO core
     - 0
     - [15:0] bursts discarded, saturating at 65,535. Cleared only by a core
       reset.

Antenna registers
.................

Antenna a (0 to 3) has the window 0x1000 (a + 1) to 0x1000 (a + 1) + 0xFFF.
The broadcast window 0x5000 to 0x5FFF writes all four antennas at once, and
a read there returns antenna 0's value.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``GROUP_ENABLE``
     - RW setting
     - 0
     - [GROUPS-1:0], one bit a group. The response comes once both the
       partition and the deframer use the new value. Writing 1 for a group
       that is already enabled changes nothing for that group.
   * - 0x004
     - ``WB_DELAY``
     - RW setting
     - 0
     - [7:0] D.
   * - 0x008
     - ``READ_INDEX``
     - RO core
     - 0
     - [15:0] index of the next sample that the group path will load.
   * - 0x00C
     - ``GROUP_STATUS``
     - RW1C core
     - 0
     - Sticky: [7:0] underflow, [15:8] late sample, [23:16] out of
       sequence, a bit a group.
   * - 0x040 + 4g
     - ``PHASE_INC[g]``
     - RW setting
     - 0
     - [15:0] phase increment of group g (0 to ``GROUPS`` - 1).
   * - 0x080 + 4g
     - ``START_INDEX[g]``
     - RO core
     - 0
     - [15:0] read index at which group g (0 to ``GROUPS`` - 1) last started.
   * - 0x800 + 8w
     - ``COEF_LO[w]``
     - RW core
     - none
     - Word w (0 to 127), taps 0 and 1, see below.
   * - 0x804 + 8w
     - ``COEF_HI[w]``
     - RW core
     - none
     - Word w, taps 2 and 3.
   * - 0xC00 + 4i
     - ``SINCOS[i]``
     - RW core
     - none
     - [15:0] cosine, [31:16] sine of entry i (0 to 255).

Coefficient word w = 2p + b holds h[64 (4b + t) + p] for t = 0 to 3 in bits
16t + 15 to 16t, so the two words of phase p hold its eight taps. The table
is written a whole 64-bit word at a time: a write to ``COEF_LO`` only stages
its half in the partition, and a write to ``COEF_HI[w]`` writes word w with
the staged half as bits 31:0. The staged half is the one most recently
written to any ``COEF_LO``. It has no reset, so it survives a core reset, and
a ``COEF_HI`` write before the first ``COEF_LO`` write after power-up leaves
bits 31:0 of the word undefined. Reads return the half of the word now in the
table. Table writes and reads wait for a cycle of the slot in which the
filter does not use the table, so they never change a sum in progress: a
slot uses either the old or the new word whole.

Test access port
----------------

``tap_tms``, ``tap_tdi`` and ``tap_tdo`` are IEEE 1149.1 signals on ``tck``;
``tap_tdo`` changes on the falling edge, and ``tap_tdo_en`` is high while
``tap_tdo`` is driven (Shift-IR and Shift-DR). The instruction register is
4 bits and captures 0b0001.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0b0001
     - 32 bits, 0x1001B0F1. Selected after test reset.
   * - ``BIST``
     - 0b1000
     - 28 bits. Capture: [0] busy, [1] done, [27:2] fail bits. Update: a 1
       in bit 0 starts a run.
   * - ``BYPASS``
     - 0b1111, and every other code
     - 1 bit.

A BIST run tests all 26 SRAMs at the core clock with March C- over every
address of each (addresses beyond an SRAM's depth are skipped), with solid
0 and 1 backgrounds. Fail bit k is set if any read of SRAM k differs:
antenna a owns bits 6a to 6a + 5 (group buffers 0 to 2, coefficient table,
sine/cosine table, wideband delay), bit 24 is the staging buffer and bit 25
the alignment buffer. Busy and done come through a synchronizer into the
``tck`` domain, and the fail bits are captured only once done is seen. The
done that the TAP sees rises only after the TAP has seen the previous done
low, and the fail bits change only then, so a capture shows done only with
the fail bits of the last run. From the Update-DR that starts a run until
the start's request and acknowledge are both low again, a capture shows
busy, with no done and no fail bits.
A run overwrites every SRAM and leaves each holding one solid background
(every word all zeros or all ones), and the data path must be idle (``RUN``
0) while it runs. After reading the result, software resets the core (which
clears done, so a capture then shows no fail bits) and writes the tables
again. For up to two rising edges of ``tck`` after the core reset, a capture
can still show done with the fail bits of the last run. A run takes about 2,600
core cycles.

Scan
----

``scan_en``, ``test_mode``, ``scan_in[8:0]`` and ``scan_out[8:0]`` are used
in test only and are held at 0 in function. Chains 0 to 7 hold the top's
``clk`` registers and then the same chain of antennas 0 to 3 in turn; chain
8 holds the ``axil_clk`` registers. With ``test_mode`` at 1 every clock gate
is open, and with ``scan_en`` at 1 each chain shifts one bit at every rising
edge of its clock, from ``scan_in[k]`` to ``scan_out[k]``. The ASAP7 scan
flip-flop has only an inverted output, so a chain can invert from cell to
cell. The stitched netlist of each level gives the order, length and
inversions of every chain.

Requests that meet
------------------

Where two requests reach one port, register, table or SRAM at once, the
outcome is as follows. No other resource is shared between requests.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI4-Lite write (address and data) and read both offered when the
       slave takes its next transaction
     - The write is served first, whichever was offered first. The read is
       taken after the write's response handshake, so a read of the address
       just written returns the new value.
   * - AXI4-Lite write address without its data (or data without its
       address) while a read is offered
     - The read is served. The write is taken once both halves are present.
   * - AXI4-Lite access during the replay after a reset
     - Waits with its ready signals low until the replay is done, and is
       then served normally (Clocks and resets).
   * - two accesses to the same partition (settings, status or tables)
     - They take effect in the order of their responses, since the slave
       serves one transaction at a time.
   * - write in the broadcast window
     - Writes all four antennas. The response comes once all four have
       applied it. A read in the broadcast window returns antenna 0's value.
   * - table write or read through the control port and the filter's read
       of the same table
     - The filter's read goes first. The control access takes the next cycle
       of the slot that the filter leaves free, so a slot uses the old or the
       new word whole.
   * - ``COEF_LO`` writes from two masters before a ``COEF_HI``
     - The later ``COEF_LO`` is staged, and ``COEF_HI`` writes it. The order
       between masters is theirs to keep (Integration notes, Start-up
       sequence).
   * - event that sets a sticky bit of ``GROUP_ERRORS`` or ``GROUP_STATUS`` in
       the cycle in which a write of 1 clears it
     - The event wins and the bit stays set.
   * - ``GROUP_ENABLE`` or ``PHASE_INC`` written while ``RUN`` is 1
     - Sums already queued (up to four slots) keep the old value, so the
       output changes up to four slots after the write. A disabled group's
       bursts still in the deframer are discarded (``GROUP_ERRORS`` bit 1).
   * - ``WB_DELAY`` or ``ALIGN_DELAY`` written while ``RUN`` is 1
     - The delay line's fill counter restarts, and its part of the output is
       zero until D (or A) samples have been written again (Data path). A
       slot written into the delay line in the cycle of the write counts
       before it, so the new delay and the restart take effect at the same
       slot.
   * - memory BIST run and data traffic or table access
     - For the whole run the collars own every SRAM. Samples written to the
       group buffers, the staging buffer, the delay lines and the alignment
       buffer are lost, and the filter reads test patterns, so output beats
       during the run are undefined. A table write through the control port
       answers ``OKAY`` and is lost, and a table read answers ``OKAY`` with
       undefined data. Hence ``RUN`` is 0, the streams are stopped and no
       table is accessed during a run, and a core reset follows it.
   * - BIST start while a run is busy
     - Ignored, and not kept for later. The run in progress goes on.
   * - BIST start while the core is in reset
     - Lost. No run starts, and ``bist_busy`` stays 0. A start that reaches
       the controller after the core reset has ended starts a run, also
       during the replay before ``core_ready`` is 1.
   * - core reset during a BIST run
     - The run stops. Busy and done are cleared, the TAP captures the fail
       bits as 0 from the second rising edge of ``tck`` after the reset, and
       the SRAMs hold whatever the run had written.
   * - test reset during a BIST run
     - The run goes on, and the reset itself never starts a run, because
       the start is a level that the reset clears.
   * - core reset during a wideband beat or group burst
     - ``s_wb_tready`` and ``s_grp_tready`` fall at the first ``clk`` edge
       after the synchronizer output asserts. Slots in flight, the staging
       buffer and a burst partly taken are lost. After ``core_ready`` the
       deframer takes the first beat as a header, so the modulator starts
       again with a header beat.
   * - core reset while ``m_duc_tvalid`` is 1 and ``m_duc_tready`` is 0
     - ``m_duc_tvalid`` falls at the first ``clk`` edge after the synchronizer
       output asserts, and the offered beat is lost. This is the only case in
       which ``m_duc_tvalid`` falls before its beat is taken.
   * - core reset during an AXI4-Lite access to a core resource
     - ``SLVERR``, as under Clocks and resets. A table write may have taken
       effect.
   * - register reset during an AXI4-Lite access
     - The slave drops the access. ``bvalid`` or ``rvalid`` falls without a
       handshake, so the master must be reset with ``axil_rst_n``. A core
       access already forwarded completes on the core side.
   * - test reset during a TAP shift
     - The TAP goes to Test-Logic-Reset with ``IDCODE`` selected, and the
       shifted value is dropped.

Antenna partition ports
-----------------------

Every port of ``rbf_antenna`` is on ``clk`` and is registered inside the
partition next to its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous core reset from the top's reset tree.
   * - ``rst_done``
     - out
     - 1
     - 1 once the deepest register of the partition's reset tree is out
       of reset.
   * - ``wb_valid``
     - in
     - 1
     - Slot start.
   * - ``wb_data``
     - in
     - 32
     - Wideband sample of the slot, valid with ``wb_valid``.
   * - ``sum_ready``
     - out
     - 1
     - A group sum is queued.
   * - ``grp_valid``, ``grp_ready``
     - in, out
     - 1
     - Group sample handshake. ``grp_ready`` is a level that the top may
       see up to two cycles late; the partition accepts every
       ``grp_valid`` pulse that comes within two cycles after
       ``grp_ready`` falls.
   * - ``grp_group``
     - in
     - 3
     - Group.
   * - ``grp_index``
     - in
     - 16
     - Sample index.
   * - ``grp_data``
     - in
     - 32
     - Sample.
   * - ``grp_credit``
     - out
     - 8
     - One pulse for each credit returned, a bit a group.
   * - ``cfg_valid``
     - in
     - 1
     - One-cycle request. At most one is outstanding.
   * - ``cfg_write``
     - in
     - 1
     - Write when 1.
   * - ``cfg_addr``
     - in
     - 12
     - Byte offset in the antenna window.
   * - ``cfg_wdata``
     - in
     - 32
     - Write data.
   * - ``cfg_ready``
     - out
     - 1
     - One-cycle pulse when the request is complete.
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid with ``cfg_ready`` (0 for a write).
   * - ``bist_enable``
     - in
     - 1
     - The collars own the SRAM pins.
   * - ``bist_command``
     - in
     - 12
     - [7:0] address, [8] access, [9] write, [10] background bit, [11]
       clear the fail bits.
   * - ``bist_fail``
     - out
     - 6
     - Sticky fail bits of the six SRAMs.
   * - ``out_valid``
     - out
     - 1
     - Summed sample of the slot.
   * - ``out_data``
     - out
     - 32
     - I low, Q high.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable, test mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chains.

The partition's setting registers (``GROUP_ENABLE``, ``WB_DELAY``,
``PHASE_INC``) and its ``RUN`` copy at offset 0x010 are written through the
configuration port by the top, never read back from it. ``RUN`` starts the
group path, which then runs up to four slots ahead of the wideband stream.
