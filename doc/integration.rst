Integration notes
=================

``rbf_tx`` sits between the OFDM modulator and the digital upconverter of the
radio unit. The modulator feeds it a wideband stream and the bursts of the
edge groups for all four antennas, the upconverter takes the four summed
streams, and a system bus master sets it up over AXI4-Lite. The signals,
registers and rules that this chapter refers to are specified in the
Interface chapter.

Connecting the block
--------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Connects to
     - Clock
     - Die edge
   * - wideband input
     - ``s_wb_tdata[127:0]``, ``s_wb_tvalid``, ``s_wb_tready``
     - modulator, wideband stream of all four antennas
     - ``clk``
     - west
   * - group input
     - ``s_grp_tdata[63:0]``, ``s_grp_tdest[4:0]``, ``s_grp_tlast``,
       ``s_grp_tvalid``, ``s_grp_tready``
     - modulator, group bursts
     - ``clk``
     - west, middle
   * - output
     - ``m_duc_tdata[127:0]``, ``m_duc_tvalid``, ``m_duc_tready``
     - digital upconverter
     - ``clk``
     - east, middle
   * - control
     - ``s_axil_*``, 16-bit address, 32-bit data, no protection signals
     - system bus
     - ``axil_clk``
     - south
   * - test access
     - ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``
     - chip TAP or JTAG chain
     - ``tck``
     - south
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - scan test controller
     - ``clk``, ``axil_clk`` in shift
     - south
   * - clocks and resets
     - ``clk``, ``rst_n``
     - clock generator, reset controller
     -
     - west, middle
   * - clocks and resets
     - ``axil_clk``, ``axil_rst_n``, ``tck``, ``trst_n``
     - clock generator, reset controller
     -
     - south

Every port is timed against the mean clock arrival at the block's registers.
The input and output budgets that the surrounding logic must meet are given
in the Constraints chapter. ``tap_tdo_en`` is high while ``tap_tdo`` is
driven, and can steer a common TDO line or the enable of a pad.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 1.10592 GHz (9 x 122.88 MHz), 100 MHz in scan shift
     - radio unit clock generator
   * - ``axil_clk``
     - 552.96 MHz, 100 MHz in scan shift
     - ``clk`` divided by two at the same source, rising edges aligned at the
       block's pins
   * - ``tck``
     - 25 MHz at most
     - any, asynchronous to the other two

Paths between ``clk`` and ``axil_clk`` are timed as synchronous paths, and the
block balances the two trees from its pins inward. Any offset between their
rising edges at the pins therefore appears unchanged on every crossing path,
so the two clocks must come from one divider over matched routes. Both must
run whenever ``rst_n`` or ``axil_rst_n`` is asserted, because both resets act
through synchronizers. ``tck`` may stop while the TAP is idle.

Resets
------

At power-up all three resets are asserted with ``clk`` and ``axil_clk``
running, and they may be released in any order. The minimum lengths are given
in the Interface chapter, section Clocks and resets. Since ``axil_clk`` has
twice the period of ``clk``, the 16 ``clk`` cycles of the core reset equal
the 8 ``axil_clk`` cycles of the register reset. One pulse of 8 ``axil_clk``
cycles (14.5 ns) on both resets together therefore meets both minimums.

After release, the register block replays the settings to the core side and
then sets ``core_ready`` (``STATUS`` bit 0). ``STATUS`` is read from a copy on
``axil_clk``, so it can be polled at any time without an error response. An
access made while the core is still in reset is answered at once, and one
made during the replay waits for it, as the Interface chapter gives under
Clocks and resets. The data ports accept nothing until ``core_ready`` is 1.

A reset of one domain alone is allowed at any time. The coefficient and
sine/cosine tables survive a core reset, but the group buffers, the sum
queues and the delay lines start empty again, and the group read index
returns to 0. The replay restores ``RUN`` as it was, so before a planned core
reset the driver clears ``RUN``, and afterwards it runs the start-up
sequence again from the preload (step 6). ``trst_n`` can be held low whenever
the TAP is not used, which keeps the TAP in Test-Logic-Reset with ``IDCODE``
selected.

Start-up sequence
-----------------

A driver brings the block into operation in this order.

1. Release the resets and wait until ``core_ready`` is 1.
2. Read ``CONFIG`` for ``GROUPS`` and ``DEPTH``, which set the group count
   and the longest burst.
3. Load the tables of every antenna: the 128 coefficient words, each as a
   ``COEF_LO`` write followed by the ``COEF_HI`` write of the same word, and
   the 256 ``SINCOS`` entries. The broadcast window loads all four antennas
   at once when they use the same tables. No other master may write a
   ``COEF_LO`` between the two halves of a word, because the partition
   stages only the most recent one.
4. Write ``WB_DELAY``, ``ALIGN_DELAY`` and the ``PHASE_INC`` of every group.
   The 16-bit phase advances once a slot at 122.88 MHz, so one step is
   1.875 kHz, a subcarrier of 30 kHz is 16 steps, and a group centered
   f above the carrier center takes ``PHASE_INC`` = f / 1.875 kHz, modulo
   65,536 for negative offsets.
5. Write ``GROUP_ENABLE`` of every antenna. Groups enabled while ``RUN`` is 0
   start at slot 0 with sample index 0.
6. Preload the first bursts of every enabled group, from index 0, keeping to
   the burst rules below.
7. Allow the deframer to dispatch the preload, for the time that the
   Interface chapter gives under Group input for the samples in the staging
   buffer. No register shows that it has finished. An underflow bit in
   ``GROUP_STATUS`` after the next step shows a preload that was late.
8. Set ``RUN``. The group path of every partition fills its sum queue, and
   ``s_wb_tready`` rises once every partition has a sum queued. The
   modulator then starts the wideband stream at sample 0.

``WB_DELAY`` and ``ALIGN_DELAY`` may be written while the block runs. After
a write of ``WB_DELAY`` the wideband part of that antenna's output is zero
until the delay line has filled again, and after a write of ``ALIGN_DELAY``
the whole output beat is zero until the alignment buffer has filled.

A group can be enabled while the block runs. The driver reads ``READ_INDEX``
(r), enables the group and sends its stream from index r. The group starts at
the next slot with p = 0, with zero history and phase. Samples that arrive
after their read time are dropped and set the late bit, which is expected
here. Once ``READ_INDEX`` has passed r + 1, ``START_INDEX`` holds the index
of the first sample that the group used. A group that is disabled stops at
once, and bursts that still arrive for it are discarded and counted in
``DISCARDED``, so the modulator should stop the group's stream first.

Modulator burst rules
---------------------

The rules for bursts are given in the Interface chapter, section Group input.
They bound how far ahead of the filter the modulator may run, and how late a
sample may arrive.

.. list-table::
   :header-rows: 1

   * - ``GROUPS``
     - ``DEPTH`` (samples)
     - Longest burst (beats)
     - Farthest ahead (``DEPTH`` / 1.92 Msps)
   * - 4
     - 384
     - 192
     - 200 us
   * - 5, 6
     - 256
     - 128
     - 133 us
   * - 7, 8
     - 192
     - 96
     - 100 us

The modulator does not need to poll ``READ_INDEX`` to keep within that
bound. A wideband beat m is accepted only after every partition has computed
the group sum of slot m, and the read index has then passed floor(m/64). After
beat m has been accepted, every group may therefore be sent up to index
floor(m/64) + ``DEPTH``. Before the first beat the limit is index
``DEPTH`` - 1.

At the other end, sample n of a group must be in its group buffer before the
group path reaches slot 64n. The group path runs up to four slots ahead, so
that can happen as soon as wideband beat 64n - 4 is accepted. A burst of a
running stream must therefore have its ``tlast`` accepted no later than the
time that its first sample needs to reach its group buffer (Interface
chapter, Group input) before beat 64n - 4 can be accepted, where n is the
index of that sample. Slots are
at least nine cycles apart, so the 956 slots from wideband beat 64 (n - 15)
to beat 64n - 4 take at least 8,604 cycles, longer than a full staging
buffer takes to reach the partitions. A burst whose ``tlast`` is accepted no
later than beat 64 (n - 15) is therefore always in time. Bursts are sent in
turn for all groups of all antennas, and a burst that waits for credits
holds back every burst behind it, so a modulator that sends one group far
ahead of the others can make the others late.

Memory BIST through the TAP
---------------------------

A BIST run overwrites every SRAM, the tables among them, so it is run with
the data path idle and followed by a core reset.

1. Stop the wideband and group traffic, clear ``RUN`` and let the output
   drain. Make no table access until the run is over.
2. Load the ``BIST`` instruction and shift a data register value with bit 0
   set. Update-DR starts the run.
3. Poll the same data register, shifting in zeros, because a 1 in bit 0 at
   Update-DR starts a new run. Bit 1 is done. A run takes about 2,600 core
   cycles (2.4 us), which is about 60 ``tck`` cycles at 25 MHz.
   ``bist_busy`` and ``bist_done`` in ``STATUS`` can be read as well.
4. When done is seen, bits 27 to 2 of the captured value are the 26 fail
   bits. All zero means that every SRAM passed. The Interface chapter maps
   each bit to its SRAM.
5. Apply a core reset, which clears done (so a capture shows no fail bits),
   the group buffers, the queues and the delay lines. Then run the start-up sequence again from
   step 3.

Scan
----

The block has nine scan chains. Chains 0 to 7 hold the top's ``clk``
registers followed by the same chain of antennas 0 to 3, and chain 8 holds
the ``axil_clk`` registers. In function, ``scan_en``, ``test_mode`` and
``scan_in`` must be held at 0.

For shift, ``scan_en`` and ``test_mode`` are 1, and ``clk`` and ``axil_clk``
run at up to 100 MHz. For capture, ``scan_en`` falls while ``test_mode``
stays 1. ``test_mode`` opens every clock gate. ``rst_n`` and ``axil_rst_n``
are held high throughout, since the resets are synchronous and would
overwrite the captured state. The TAP registers and the first stage of each
synchronizer are not on a chain, and ``trst_n`` is held low. The ASAP7 scan
flip-flop has only an inverted output, so a chain can invert the data from
cell to cell. The order, length and inversions of every chain are taken from
the stitched netlist of each level.

Hand-off views
--------------

``make handoff`` collects the views of both levels into
``build/handoff/rbf_antenna`` and ``build/handoff/rbf_tx``. It reads the final
results of each level by file and runs no stage, so a missing result stops it
instead of being built. The top's netlist and timing refer to the partition by
name, so the partition's views are delivered with the top's.

The committed manifest ``flow/handoff_manifest.txt`` lists every file, and the
target fails on a file that is missing, empty or not listed, on a copy that
differs from the build's file, and on a power-virus window that differs from
the workload run's. It then writes ``build/handoff/manifest.txt`` with the
size and SHA-256 of each file and the commit of the checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/handoff/<level>/``
     - Source
   * - layout
     - ``<level>.gds``
     - copy of ``final.gds``. The top's holds the partition's layout.
   * - abstract
     - ``rbf_antenna.lef``, ``rbf_antenna_m6_open.lef``, ``rbf_tx.lef``
     - copies of the abstracts. ``rbf_antenna.lef`` obstructs M6 only in bands
       over the partition's own tracks and keeps every third M6 track open for
       the level above. ``rbf_antenna_m6_open.lef`` has no M6 obstruction and
       is the one that the top's layout and sign-off read, with the bands
       drawn as the top's own blockages (Floorplan chapter, Routing layers and
       power grid).
   * - netlist
     - ``<level>.v``
     - copy of ``final.v``, without fill and tap cells, for timing and
       simulation
   * - netlist with physical cells
     - ``<level>_physical.v``
     - written from ``final.odb`` with every fill and tap cell, for LVS. The
       flow places no decap cells.
   * - parasitics
     - ``<level>_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - copies of the SPEF of each corner. The kit has one set of extraction
       rules, so the three files hold the same values.
   * - timing model
     - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - each written in a session with one corner loaded, in ``func``, with the
       built clock tree and the clock port undriven. The fast view's
       clock-to-output arcs give the earliest arrival at each output and the
       other views' the latest (Constraints chapter). The partition's are
       copies of ``make abstract-antenna``'s views. The top's are written
       again by the hand-off, because ``rbf_tx.sdc`` also drives the clock
       ports and ``make abstract-top``'s views carry that driver's delay in
       every arc (up to 39 ps in the slow view and 14 ps in the fast one).
   * - constraints
     - ``<level>_<mode>_<corner>.sdc``, for ``func``, ``shift`` and ``mbist``
       at ``ss``, ``tt`` and ``ff``
     - written by ``write_sdc`` after the level's SDC of that mode is read on
       ``final.odb`` with that corner's Liberty and SPEF. Port delays are
       resolved to numbers, each against its clock and the register nearest
       the mean clock arrival at that corner (``-reference_pin``), which
       differs between corners, so each mode has a file for each corner. Times
       are in ps and capacitances in fF. Nothing is sourced.
   * - power-virus activity
     - ``<level>_workload.saif``
     - backward SAIF of every pin of the level over the power-virus window of
       the sign-off workload run, from the activity that the sign-off IR
       analysis used
   * - IR maps
     - ``ir/*.png``
     - copies of the maps in ``doc/images`` and, for the top, of the in-place
       maps of ``make check-ir-in-place``

``flow/scripts/handoff.tcl`` writes the netlists with physical cells, the
SDCs and the top's timing models, and ``scripts/handoff_activity.py`` the
SAIF. The sources are these runs (runs, table of runs).

.. list-table::
   :header-rows: 1

   * - Level
     - Run of record
     - Commit
   * - ``rbf_antenna``
     - final-1
     - built by ``make signoff`` from an empty folder, at commits 476a4fc
       to adde773 (runs, *Run of record final-1*)
   * - ``rbf_tx``
     - final-1
     - built and signed by ``make signoff`` at commit eae6195 on final-1's
       partition
   * - SAIF of both levels
     - final-1
     - the whole sign-off runs of final-1 at eae6195
   * - IR maps
     - route-4 and clean-4 before the hot spots were cleared (the run in
       each file's name), final-1 after (``*_final1``, and ``in_place_*``
       of final-1's in-place check)
     - the commits of those runs

The hand-off ran at commits c221a58 and 18f2b73, whose hand-off scripts
and SDCs are those of eae6195, so the views describe final-1's databases as its
sign-off saw them. Final-1's top does not pass its sign-off (setup, port
skew and slew), so these views are those of a design that is not signed
off.

Power-virus activity
....................

The window is the one that ``[power]`` of each level's sign-off configuration
names by the workload's figures ``virus_start_ns`` and ``virus_end_ns``.

.. list-table::
   :header-rows: 1

   * - Level
     - Workload run
     - Window
     - Scope in the SAIF
   * - ``rbf_antenna``
     - ``test=workload``, seed 1, top-level bench on the final netlist,
       ``clk`` at 0.904 ns
     - 12,837.3 ns to 15,554.7 ns (2,717.4 ns)
     - ``rbf_tx_tb/dut/u_antenna0``, the copy that sign-off samples
   * - ``rbf_tx``
     - the same run
     - 12,837.3 ns to 15,554.7 ns (2,717.4 ns)
     - ``rbf_tx_tb/dut``

Each pin has T0, T1 and TC in ps over the window (``DURATION`` 2,717,400).
Names are escaped as SAIF asks, with a backslash before every character other
than a letter, a digit or an underscore. The flat netlists have instance names
that contain ``/``, which the SAIF reader of the installed OpenSTA cannot
take, so the SAIF is not read back into OpenSTA. Instead
``handoff_activity.py check`` parses it again and compares every entry with
the sign-off activity table, to the rounding of the table's six digits.

Checks
......

Each SDC is read back in a fresh ``sta`` session that loads only the kit's
Liberty, the SRAMs' Liberty, the hand-off netlist and, for the top, the
partition's hand-off Liberty of the same corner, and sources no project
file. A file that sources another, an error, or any warning of ``read_sdc``
(OpenSTA only warns where a name matches nothing, and drops the constraint)
fails the check. ``make handoff-fault`` shows that the SDC, SAIF and manifest
checks fail on a bad input.

``make -j2 handoff THREADS=1`` ran on final-1's build folder, from a
clone at commit c221a58 with the own checks' work folder of final-1
(``CHECK_WORK``), and again at 18f2b73 after the manifest named final-1, in
2 s. All 18 SDCs read back without a warning, each with its clocks (one in
the partition, three in the top), and the SAIFs matched the sign-off tables
entry for entry (195,748 pins and ports of the partition, 74,543 of the
top). The manifest lists 73 files (726.9 MB). ``make handoff-fault`` was not
run again on final-1; on route-4 and clean-4 it gave the read-back an SDC
that sources a file and one with a reference pin renamed, the SAIF check a
SAIF with one toggle count changed, and the manifest check a line for a
file that is not there, and each failed for that reason.


Estimates
.........

The SRAMs have a typical Liberty view only. Every figure that rests on it is
an estimate:

* setup and hold at SS and FF of the paths that start or end at an SRAM, in
  the sign-off runs and in any timing run on the hand-off netlists, SPEF and
  SDC, where the SRAMs take their typical data with a 10% derate;
* the power of both levels (52.5 mW a partition, 235.0 mW the top with its
  partitions) and every IR figure and map, whose SRAM share is the stated
  power of each macro on top of its typical Liberty power.

No timing path of either level runs from an input port to an SRAM or from
an SRAM to an output port (found with ``find_timing_paths`` in ``func`` at SS
on the hand-off netlists and SDCs), so no arc of the timing models passes an
SRAM, and the models do not rest on the SRAM view.
