Verification
============

The design is verified against a bit-exact reference model and by a
self-checking testbench of the top level, which is written from the
specification by an engineer other than the RTL's author. The same testbench
runs on the RTL, on the synthesized netlist and on the final netlist of each
level. The sign-off command judges the bench, the netlists and the layout,
and a few scripts of the project cover the targets that the command does not
measure. The status columns say which runs and scripts have been made, and
on which database or netlist.

Reference model
---------------

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
     - Status
   * - ``model/rbf_model.py``
     - The arithmetic of the Interface chapter, section Data path, in
       integers (filter, modulator, wideband and alignment delays with their
       fill rules, rounding and saturation). Also the burst format and the
       expected output of the power virus.
     - written; its expected outputs drive the bench's ``vectors`` run
   * - model self-check
     - Hand-computed cases (an impulse through one phase, rounding at half
       an LSB both ways, saturation both ways, the fill rule), seen to fail
       once on a wrong input.
     - ``python3 tests/test_model.py``, in CI
   * - ``model/gen_cases.py``
     - Writes the directed cases for 4, 6 and 8 groups under
       ``tests/cases/``, each file marked as generated in its first line.
     - written; the cases are committed

.. list-table:: Directed cases
   :header-rows: 1

   * - Case
     - Contents
   * - ``basic``
     - random coefficients, table contents, group samples and phase
       increments, every group enabled, D and A at 0
   * - ``delays``
     - D of 0, 1, 37 and 255 on antennas 0 to 3 and A of 3, long enough for
       the fill rule of D = 255 to show
   * - ``saturation``
     - full-scale samples of alternating sign with the power-virus prototype,
       so that the filter output and the sum saturate
   * - ``partial``
     - some groups disabled in some antennas, one group with ``PHASE_INC``
       0x8000

Every case runs 150 to 300 slots and preloads all the group samples that it
needs, so no group underflows in it.

Testbench runs
--------------

The bench drives the AXI4-Lite, wideband, group and TAP ports, generates
``clk`` and ``axil_clk`` in one process with rising edges aligned and ``tck``
at 40 ns with its own phase (a test can hold ``tck`` low to stretch a
period), and compares every output beat with a SystemVerilog scoreboard of
the same arithmetic. It reads ``GROUPS`` and
``DEPTH`` from the package, so it runs at any group count. It has a watchdog
in every run, and all runs together stay under 40 seconds, because the
gate-level and mutant checks repeat them many times.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Review rows
   * - ``workload``
     - The power virus. Every group of every antenna at full scale with its
       sign alternating each sample, the wideband lanes likewise, the
       prototype h[64k + p] = (-1)^k x 32767, a real sine/cosine table,
       nonzero phase increments, D and A at 0, no stalls, at least three
       blocks of 64 slots. Prints ``cycles_per_sample`` and
       ``wideband_fixed_latency_cycles``, which the sign-off goals bound, the
       latter over every arrival phase of the wideband beat.
     - R11, R12, R20
   * - ``traffic``
     - Random stalls of ``m_duc_tready``, long ones among them, random gaps
       in ``s_wb_tvalid`` and random bursts within the burst rules, on
       all four antennas. No sample is lost or repeated. Seed 1 runs until
       the read index passes 130, so that every group buffer word is
       written and read at four groups.
     - R2, R10, R22
   * - ``resets``
     - Each reset alone in mid-traffic, and an access on every port in the
       first cycle after each reset ends. The resets at their minimum lengths,
       alone and together, from a random start state, and the core reset at
       every cycle offset of an AXI4-Lite access to a core resource, which
       ends with ``SLVERR`` and no effect or completes normally. No port
       accepts a transfer while its domain is in reset, the register file
       survives a core reset, the replayed settings give correct output, and
       a register reset restores the defaults.
     - R3, R7, R8
   * - ``delays``
     - D and A at 0 and 255 right after reset and changed in mid-traffic,
       with the fill rules.
     - R9
   * - ``bursts``
     - A group of ``GROUPS`` or more, a disabled group, 0 beats and more than
       ``DEPTH``/2 beats, ``tlast`` early and late, ``tdest`` changing within
       a burst. ``GROUP_ERRORS`` and ``DISCARDED`` are checked, and the good
       bursts around the bad ones are still delivered. With no slot running,
       a long burst that has spent its group's credits stops in dispatch,
       the list takes eight of the nine bursts behind it, and disabling the
       group drops all ten.
     - R22
   * - ``registers``
     - Every register in every window, the broadcast window included: reset
       values, RW1C bits, readback of settings, table writes and readback,
       the staging of ``COEF_LO`` and the whole-word write, ``SLVERR`` while
       the core is in reset, and a read after a write to the same address.
       Then the configuration port of the partition copy (below).
     - R8, R13
   * - ``groups``
     - A group disabled while its burst waits for credits, with the rest of
       the group input going on, then enabled again, with ``START_INDEX``
       read and the output checked from there. Late, out-of-sequence and
       missing samples with their flags and credits, and a late and an
       out-of-sequence sample on each group in turn, so that every flag bit
       is seen alone. A group disabled, the
       core reset and the group enabled again. On each antenna, group 0
       disabled while its samples are written behind a longer fill of
       group 1, at four cycle offsets, with group 1's output checked.
     - R3, R19, R20
   * - ``bist``
     - TAP reset, ``IDCODE`` and ``BYPASS``, an ``IDCODE`` scan through
       Pause-DR, a BIST run on all 26 SRAMs that passes and takes 2,600
       core cycles within 10% from busy to done, every table word read
       back as a solid background after the core reset, then the tables
       written again and the data path working.
     - R15
   * - ``bist_fault``
     - A read fault planted in one SRAM model at a time, one bit of one word
       reading inverted: the staging buffer, the alignment buffer, group
       buffers 1 and 2 of antenna 2, the coefficient table of antenna 0, the
       sine/cosine table of antenna 1, the wideband delay of antenna 3 and
       group buffer 0 of antenna 1. Each BIST run must report the fail bit
       of that SRAM and no other, and the core reset after it must clear
       ``bist_done`` and the fail bits in the TAP capture. A last run with
       every SRAM good must pass.
     - R15
   * - ``vectors``
     - The directed cases of the compiled group count, every output beat
       compared with the model's expected output and with the scoreboard,
       so that the two models are seen to agree.
     - R1, R12
   * - ``align_write``
     - ``ALIGN_DELAY`` written from 4 to 2 and back while slots run, with no
       group enabled and ``WB_DELAY`` at 0, so that every output beat is a
       wideband beat. The write lands at each of the 18 core cycles of two
       slots, from both phases of ``axil_clk``. The output keeps the old
       delay for at most one more slot, then gives as many zero beats as the
       new delay, then the new delay.
     - R9
   * - ``withdrawn_access``
     - Writes of sine/cosine entries and reads of ``ID`` and of table
       entries, offered for one to three edges and withdrawn by a register
       reset before any handshake (36 write and 24 read cases, the address
       ahead of, with or behind the data). A withdrawn access has no effect
       and gets no response. A write offered while the slave holds the last
       write's response is never taken, and the held write stays written.
     -
   * - ``full_scale``
     - Every tap at 32767 and every group sample at (-32768, -32768), with
       1, 2, ``GROUPS`` - 1 and ``GROUPS`` groups on antennas 0 to 3. With
       cosine and sine at -32768 every output beat must be (0, 32767), and
       with both at 32767 it must be (0, -32768).
     -
   * - ``disable_load``
     - Group 2 of antenna 2 underflows at its third load, and the group is
       disabled at each of 99 cycle offsets, so that it leaves the output
       from five or more slots before that load to one after it. The
       underflow bit of ``GROUP_STATUS`` must agree with the slot at which
       the group leaves the output. Group 2 of antennas 0, 1 and 3 is then
       enabled with no samples, and the underflow bits of every antenna
       must agree with the model.
     -
   * - ``bist_capture``
     - Thirty BIST runs, each with a read fault in one SRAM, read through
       the TAP. A core reset then falls at a different time across the
       next Capture-DR, from 8 ns after the capture edge to 111 ns before
       it. A capture that shows done must carry exactly the run's fail
       bits, and both outcomes (done, and cleared) must occur.
     -
   * - ``bist_slow_tck``
     - Eight BIST runs back to back, without a core reset, alternately with
       a read fault in one SRAM and with every SRAM good, so that each run's
       fail bits differ from the last. Each run is started and read by
       scans that go from Update-DR straight to Select-DR-Scan. After the
       edge that leaves Update-DR and raises the start, ``tck`` is held low
       before the next edge or the one after it, until ``STATUS`` shows
       that the run has ended and 0 to 2,000 more core cycles have passed.
       The first capture after the start must read busy alone. Later
       captures may show fail bits only with done, and then exactly the
       run's, and done must be read within five captures.
     - R35

A run is selected by ``+test=NAME``, and ``traffic`` also takes
``+seed=N``. ``+test=`` also takes a comma-separated list, which runs its
tests in turn, each from its own bring-up and with its own watchdog. The
sign-off allows twelve runs for each level, so the last six tests above share
the twelfth run of both levels
(``+test=align_write,withdrawn_access,full_scale,disable_load,bist_capture,bist_slow_tck``).
The workload run is the one whose activity on the final netlist gives the
power for IR analysis.

The SRAM models (``tb/models``) take their read fault from the package
``rbf_sram_fault``, which the ``bist_fault``, ``bist_capture`` and
``bist_slow_tck`` tests set and clear between BIST runs. A model finds its
own fail bit from its instance path. The RTL and the netlists write that path
with different separators but keep the instance names, so the tests need no
change for a netlist. With no fault set, the
models behave as the plain SRAMs.

The bench holds a fifth copy of ``rbf_antenna`` (instance ``partition``),
which it drives at the partition's own pins. The top ends a configuration
request at its first ``cfg_ready`` and drops any later pulse, so the rule that
every request is answered by exactly one pulse can only be seen there. The
copy shares ``clk`` and ``rst_n`` with the top, but its clock runs only while
``rst_n`` is low and during its part of the ``registers`` run. There the bench
writes and reads back random coefficient words and sine/cosine entries, first
with the data path idle and then with a slot started every nine cycles while
``sum_ready`` is high, so that the filter and the modulators compete for the
tables. Each request must get exactly one ``cfg_ready`` pulse (none more in
the 12 cycles after it), ``cfg_rdata`` must be 0 for a write, a read must
return what was written, and every slot must give one output sample. The copy
is taken from the RTL in the top's runs and from the netlist in the
partition's gate-level runs, as the four copies in place are, and the
gate-level runs of both levels pass with it (``signoff run --only gatesim`` on
the netlists of the sign-off at commit 9f2d5f0). The activity for power is
taken from ``u_antenna0`` alone.

Sign-off of function
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - What it covers
     - Runs
   * - bench
     - every run passes on the RTL
     - CI, at every landing
   * - gate-level runs
     - every run passes on the synthesized and on the final netlist of each
       level, from three random start states and from all ones
     - ``make signoff``
   * - coverage
     - lines and branches reached by all runs together
     - CI, at every landing
   * - mutants
     - single-bit changes of operators, conditions, constants and registers,
       and lost resets, that some run must catch
     - CI, from the first landing whose bench passes
   * - BIST fault
     - the sign-off fault ``sram_stuck_bit`` holds bit 9 of word 90 of the
       256x64 model at 1, and the ``bist`` run must then fail (it reports
       the twelve group buffers, fail bits 0x01C71C7)
     - ``signoff run --only faults``, and ``make signoff``

A mutant that survives is answered with a better test. The ``bist`` and
``bist_fault`` runs on the final netlist are the evidence that memory BIST
works. Both pass from all four start states on the partition's final netlist
in all four copies (whole sign-off of route-4) and on the top's final netlist
with the copies from their RTL (whole sign-off of top-15), and on the
synthesized netlists in the same runs.

The mutant check of the top's bench caught 30 of 30 mutants over all modules
and 17 of 20 in control logic at commit f16f86f. At commit 32592bb the top's
draw left mutants 1, 90, 95, 97 and 99. Mutant 1 (bit 18 of ``load_token`` in
the sequencer of antenna 0 stuck at 0) stops antenna 0 from reporting an
underflow, and the ``disable_load`` run now catches it, because it compares
the underflow bits of all four antennas with the model. None of the other
four changes anything that the Interface chapter defines at a port or
register.

The mutant check of the partition ``rbf_antenna`` draws its mutants over the
partition's modules and applies each one to all five copies in the top's
bench, the four in place and the one driven at its own pins. It catches 30 of
30 mutants over all modules, with mutant 8 proved equivalent, and 19 of 20 in
control logic. The partition has no other bench, so this is also the count
that binds at a release. The ``registers`` run catches mutants 19 and 105 on
the partition copy, in which the coefficient and sine/cosine tables repeat an
access and ``cfg_ready`` pulses four times for one request. The top ends the
request at the first pulse, so the copies in place do not show them. The
``bist_fault`` run catches mutant 26 (``mismatch`` of group buffer 1's collar
stuck at 0) and mutant 109 (the BIST enable of group buffer 2 stuck at 0).
Mutant 100 (``out_valid`` held at 0) is listed as hung, because its runs wait
out the bench's limits for output beats that never come, which takes close to
the check's CPU limit for a run.

These counts come from ``signoff run --only mutants`` of both levels at commit
f16f86f, which added the partition copy. In the whole sign-off of both levels
at commit 9f2d5f0, before it, the top's count was the same, and the
partition's 19 and 105 were caught only by a separate bench that does not
count at a release, so its release count was 29 of 30 and 18 of 20.

The mutant check proves none of the top's 90, 95, 97 and 99, nor the
partition's 97, equivalent within its time limit, so they stay as survivors.
The first four rows of the table are the top's survivors, and the last two
come from the partition's draw. Mutant 8 is
equivalent, and its proof took 1.8 s at f16f86f and 1.6 s in the sign-off at
9f2d5f0. The check leaves a proof undecided after about a minute, however,
and in one earlier run on a busier machine it did so for mutant 8, which then
survives and lowers the count over all modules to 29 of 30, still within the
bar. It is settled by the argument in the table, or by running the
partition's mutant check again on a machine with cores to spare. It needs no
test and no change of the draw.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Why no run can see it
   * - 90, lane 2 reset of antenna 3 stuck inactive
     - The lane is still cleared by its group going inactive, which the
       same reset causes, and its clock gate stays open for the two cycles
       of that clear. A lane that was already stopped was cleared when it
       stopped, a lane enabled later is cleared again while it waits for its
       first slot, and every other register behind the gate is loaded again
       before a slot counts the group. Only the gate's state during the reset
       differs, and no port shows it. The bench cannot watch the gate,
       because the sign-off design check fails a bench that binds a checker
       into the design, as reaching inside it. The four-state reset check
       asserts the rule on the RTL instead and fails on a copy of this fault
       (Project scripts), but it does not count for mutants.
   * - 95, reset value of the forwarder's ``working_enable`` inverted
     - The register is read only in state ``WAIT``, which is entered only
       from ``IDLE`` on a request that loads the register in the same cycle,
       and every reset returns the state to ``IDLE``. Its reset value is
       never read.
   * - 97, the Q sum loaded into ``modulated`` in every cycle (lane 0 of
       antenna 1)
     - The sum queue takes a lane's ``modulated`` only in the two cycles
       after ``product_first`` and ``product_second``, and in the cycle of
       ``product_second`` the mutant loads the same sum. Slots start at
       least nine cycles apart, so the extra loads change the register only
       between those two reads and never at them.
   * - 99, the group store's merge register loaded in every cycle
       (antenna 2)
     - A commit writes the word merged in the cycle before it. The merge
       input holds the sample's own word from ``RMW_MERGE`` on, until a later
       SRAM read reaches it three cycles after it is issued. The filter reads
       are issued only in the two cycles that hold the write back
       (``load_decision`` and ``load_second``), so the merge for a commit
       always comes before either of them reaches the input, and the word
       written is the same. Only the SRAM's write-data pins differ, while no
       write takes place.
   * - 97 (partition), the full check on a push to the sum queue stuck true
     - A slot starts only while fewer than four slots hold a claim on the
       queue, and a claim is released only by a pop. The top starts a slot
       only while every partition has a sum queued (Interface, Wideband
       input), and the bench drives the partition copy by the same rule, so
       every pop takes a queued sum. At a push the queue therefore holds at
       most three sums and is never full.
   * - 8 (partition), bit 10 of ``sum_q`` stuck at 0 in the comparison with
       the most negative sample, when its proof does not finish
     - The comparison of a 21-bit sum with -32768 depends only on bits 20
       to 15, so no value of bit 10 changes ``saturated_q``.

Continuous integration
----------------------

Every landing runs the bench checks above, the flow of the partition through
global placement, the early sign-off check of each level on its placed
database (or, for the top, its synthesized netlist), and the floorplan check.
The flow fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply. The floorplan check holds
the placed partition to its utilization, keep-outs, pin sides, macro
orientation, scan chains and routing layers, and fails on any partition M6
shape on a reserved track. ``make signoff`` rebuilds both levels from a clean
checkout to GDS and runs the sign-off command and the scripts below. It takes
hours and runs outside CI.

Project scripts
---------------

These scripts cover what the sign-off command does not measure. Until one
passes, its miss stands in the pending list of the sign-off configuration,
under a key of its own and with its figure. Each script fails when it cannot
run (a missing database, netlist or tool, or a report that it cannot read),
and each has a make target that runs it on a bad input, which must fail.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Bar
     - Status
   * - scan shift simulation (``make check-scan``)
     - a pattern shifted through each of the nine chains of the final
       netlists at the shift clock comes out after the chain's length, with
       the chain's own inversions
     - every chain
     - passed on the final netlists of route-4 and top-15, all eight
       partition chains and all nine top chains
   * - four-state reset simulation (``make check-reset-x``)
     - a short Icarus run from unknown state through each reset, after which
       no control output (the ready and valid outputs of every port and
       ``tap_tdo_en``) is unknown; on the RTL also every clock gate open
       during a core reset
     - none unknown, no gate closed
     - passed on the RTL and on the final netlists of top-15 and route-4;
       the gate check passed on the RTL and failed on a copy with lane reset
       2 held inactive
   * - flat timing (``make check-flat-timing``)
     - both levels' final netlists with the parasitics of each partition
       copy, every mode and corner, one ``sta`` session each
     - setup and hold slack of zero or more
     - passed on top-15 with route-4: setup +10.9 ps (SS), hold +4.9 ps
       (FF), in every mode
   * - clock skew (``make check-skew``)
     - clock arrivals at register and SRAM clock pins from the trees of both
       levels
     - the targets of the Specification chapter, section Clock tree
     - passed: 79.6 ps in route-4 alone; 91.8 ps across the hierarchy and
       78.9 ps inside a copy, on top-15 with route-4
   * - SLVT share (``make check-slvt``)
     - SLVT cells as a share of all standard cells, at each level
     - at most 25%
     - 20.1% in route-4 and 18.5% in top-15 (``final.odb``)
   * - in-place IR
     - the top's drop at each partition landing added to the partition's
       drop at each instance, with maps before and after hot spots are
       cleared
     - the budget of the Specification chapter, section Power grid and IR
       budget
     - passed on top-15 with route-4: worst cell 1.28% and worst clock
       cell 1.28% (VDD); the partition's own clock-cell drop, 0.58%, is
       over its 0.4% share (see In-place IR)
   * - output alignment against the frozen RTL
       (``make check-skid-equivalence``)
     - k-induction (SymbiYosys, depth 4) that ``m_duc_tdata``,
       ``m_duc_tvalid``, ``credit_available`` and ``bist_fail`` of
       ``rbf_output_align`` equal those of the module at the freeze, from a
       reset and under free inputs, with both copies reading one SRAM model
       that returns arbitrary data
     - proof passes
     - passed at 093b5fc in 10 s; failed (induction undecided) on a copy
       whose skid pointer moves on every valid beat
   * - DRC deck on the partition (``make check-drc-antenna``)
     - the flow's KLayout deck on the partition's final GDS around every
       kit SRAM, then ``make check-macro-pins`` on its markers
     - every M4.W.3 marker on a pin shape of a kit SRAM
     - passed on route-4: 2,320 M4.W.3 markers, all on SRAM pins
   * - DRC deck over the whole die (``make check-drc-metal``)
     - the flow's KLayout deck on each level's final GDS, metal and cuts
       from M2 up, then ``make check-macro-pins`` on its markers
     - no marker but those of the counted rules, every M4.W.3 marker on a
       pin shape of a kit SRAM
     - see DRC deck over the whole die
   * - spacing by edge length (``make check-metal-spacing``)
     - the gaps of M1 to M3, and of M8 and M9 at the top, by the lengths
       of the two facing edges, on each level's final GDS
     - no gap under the design rule manual's spacing, outside the kit's
       cells
     - see Spacing by edge length

Scan shift simulation
.....................

The chains are traced in the netlist from ``scan_in[k]`` to ``scan_out[k]``,
through the SI and QN pins of the scan flip-flops and through any buffers and
inverters between them. A chain is broken when a net leads to no next element
or to more than one, and the check also fails when a scan flip-flop is on no
chain. The length and the number of inversions of each chain are printed.
Every ASAP7 scan flip-flop (``SDFHx*``) has only a QN output, so each one
inverts. The netlist is then simulated in Icarus with the kit's Verilog cell
models, with ``scan_en`` and ``test_mode`` at 1 and ``clk`` and ``axil_clk``
at 100 MHz, and a random pattern of the chain's length plus 200 bits is
shifted into every chain at once. Each bit must leave ``scan_out[k]`` exactly
the chain's length later, inverted when the chain has an odd number of
inversions.

The kit ships models of the RVT cells only, so the script copies them for the
LVT and SLVT names, and gives the flip-flop and latch outputs 50 ps. A zero
delay lets a flip-flop behind a clock gate or a clock tree see the value that
the same edge has just shifted.

The partition is checked on its own netlist first. In the top's netlist the
partition is a black box, so each copy is simulated by a shift-register model
with the partition's chain lengths and inversions, written from the partition
netlist. Top chains 0 to 7 run through the top's own ``clk`` flip-flops and
then through the same chain of each copy in turn. Chain 8 holds the
``axil_clk`` flip-flops.

.. list-table:: Chains of the placed netlists
   :header-rows: 1

   * - Chain
     - Own flip-flops
     - Partition copies
     - Length
     - Inverting
   * - partition 0 to 7
     - 716 each
     -
     - 716
     - no
   * - top 0, 2, 4, 6
     - 268 each
     - 4 x 716
     - 3,132
     - no
   * - top 1, 3, 5, 7
     - 269 each
     - 4 x 716
     - 3,133
     - yes
   * - top 8
     - 474
     -
     - 474
     - no

``make check-scan`` takes the latest netlist of each level (``final.v``,
else ``3_place.v``), or ``SCAN_ANTENNA_NETLIST`` and ``SCAN_TOP_NETLIST``.
``make check-scan-fault`` checks two copies of the partition netlist, one with
the first scan input of chain 4 cut, which the trace finds, and one with
``SE`` of the first flip-flop of chain 3 tied low, which the simulation finds.

Four-state reset simulation
...........................

The testbench ``rbf_reset_x_tb`` runs the RTL of the top with its SRAM
models and a behavioural model of the ASAP7 clock-gate cell, and, when
``NETLIST`` names the top's netlist and the partition's, those netlists with
the kit's cell models. Every input starts unknown, and the three clocks run
at their own periods (``tck`` with its own phase). ``scan_en`` and
``test_mode`` are held at 0, as in function. The three resets are then
asserted together, each for its minimum length from the Interface chapter,
section Clocks and resets, and after them each reset alone. From the end of
the first reset to the end of the run, the data inputs toggle at random, the
ready inputs of the output ports toggle, the valid inputs stay low, and
``tap_tms`` and ``tap_tdi`` toggle. At every falling edge of ``clk`` none of
``s_wb_tready``, ``s_grp_tready``, ``m_duc_tvalid``, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid``
and ``tap_tdo_en`` may be unknown. The first unknown sample of each output
is printed.

The RTL run also checks that every clock gate (the lane gates of the four
partitions, the four wideband lane gates and the dispatch word gate) has its
enable at 1 at every falling edge of ``clk`` from the twelfth rising edge of
a core reset until ``rst_n`` rises. The tree takes eight edges from ``rst_n``
to a lane gate, so this leaves four edges of the minimum reset length. The
netlist run leaves this out, because the netlists keep no gate hierarchy, and
the script defines ``RESET_X_RTL`` for the RTL run alone.

Icarus compiles the RTL with warnings only, on the sensitivity of
``always_comb`` blocks that use constant selects. The netlist run of both
final netlists (top-15 and route-4) took five minutes. ``make signoff`` runs
the RTL only. ``make check-reset-x-fault`` runs a
copy of the register block in which ``s_axil_bvalid`` has lost its reset,
and the check fails on it.

Clock skew
..........

Skew is the spread of the late rising clock arrivals at the clock pins of the
flip-flops and SRAMs, at the slow corner in function mode with propagated
clocks. The pins of clock gates are not counted, and neither are the ``tck``
and ``axil_clk`` registers. ``make check-skew`` measures the partition alone
on its latest database from ``4_cts.odb`` on (``SKEW_ANTENNA_DB``), with its
clock port undriven so that arrivals count from its pin, against 80 ps. The
hierarchy is measured in the slow function session of the flat timing check,
on both levels' final netlists with the extracted parasitics of every copy:
the spread over all ``core_clk`` pins of the top and the four copies against
100 ps, and the spread inside each copy against 80 ps. ``scripts/clock_sinks.tcl``
holds the part that both share, and it fails on an infinite arrival.

The script reports the spread, the earliest and the latest pin, and fails
when the database has no clock tree (the ``clk`` port then drives the
registers itself).

The check reads more skew than the sign-off's ``clocks`` check, which takes
each pin's arrival midway between its early and late values. On route-4 the
check gave 79.6 ps against the sign-off's 68.9 ps: the late arrivals add
9.8 ps (3.8 ps of it the early and late derates, the rest the pins' minimum
and maximum capacitance), and the undriven clock port 0.9 ps. The sink set is
the same, and neither the SRAM clock pins (213.6 to 219.5 ps) nor the
coefficient registers (196.7 to 214.5 ps) set the spread. It ran from
``u_sum_queue/pair_sum[0][39]`` (195.0 ps) to the lane 3 history registers
(up to 274.5 ps), 219 of which hang on 18 leaves behind one branch net,
``clknet_2_1_0_lane[3].u_lane/gated_clk``, with 150 to 170 ps of slew
(figures read in a scratch STA session of route-4). ``make check-skew-fault`` runs it on the partition's
placed database, which has no tree, and it fails.

Flat timing
...........

``make check-flat-timing`` links each partition instance of the top's final
netlist to the partition's own final netlist (never its Liberty view), reads
the top's SPEF and then one partition SPEF for each copy
(``read_spef -path u_antennaK``), applies the top's constraints for the mode
and corner as resolved for the hand-off, and reports setup and hold in every
mode at the slow and fast corners, one ``sta`` session each, three side by
side. The resolved constraints name the register from which the top's
sign-off counts its port delays. The mode SDC itself would pick that register
by the mean clock arrival over the partitions' registers as well, since the
flat netlists show them, and would time the ports against another reference
than the top's own. It fails on a missing
file, a netlist that does not link cleanly, any net with loads that is not
fully annotated, an unconstrained endpoint, a register that sees no active
clock edge, and negative slack. The fault target feeds a partition netlist
under another module name, a partition SPEF without its clock net, and a
``shift`` SDC that holds ``test_mode`` high, which stops the clock at every
clock gate, and passes only when each fails for that reason.

Run on a trial (the top's clock-tree database of an earlier run, with
placement-estimated parasitics, and the routed partition of run route-1), the
check failed as it should: setup -201.5 ps in func at slow, hold -103.6 ps at
fast, 229.4 ps of skew across the hierarchy and 131.4 ps inside each copy. It
took 15 minutes, 3 GB a session. The partition's hold read within 0.1 ps of
its own figure.

On the final netlists of final-8 the check fails on hold at FF by 2.6 ps,
on one path from ``u_antenna2/u_output_sum/out_data[31]`` to the data pin
of the top's alignment buffer SRAM, and on skew across the hierarchy
(101.8 ps against 100 ps, in ``make check-skew``). Both stand in the pending
list. Each session took about two and a half minutes, three side by side.
The hold miss came from the partition's fast view, whose clock-to-output
arcs gave the latest arrival (Constraints chapter).

On final-9, whose fast view gives the earliest arrival, hold passes in every
mode and skew across the hierarchy is 80.4 ps, and the check fails on setup
at SS by 4.5 ps on one input port path, ``s_wb_tdata[95]`` to
``u_wideband_ingress/wb_data[95]``, as the top's sign-off does.

.. list-table:: Flat timing, final-9
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - Worst hold inside a copy, FF
   * - func and mbist
     - **-4.5 ps**
     - +15.6 ps
     - +6.7 ps
     - +8.0 ps
   * - shift
     - +706.6 ps
     - +15.6 ps
     - +6.7 ps
     - +8.0 ps

.. list-table:: Flat timing, final-8
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - Worst hold inside a copy, FF
   * - func and mbist
     - +12.1 ps
     - +19.0 ps
     - **-2.6 ps**
     - +8.1 ps
   * - shift
     - +699.6 ps
     - +19.0 ps
     - **-2.6 ps**
     - +8.1 ps

On the final netlists of final-6 the check passed in every mode.

.. list-table:: Flat timing, final-6
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - Worst hold inside a copy, FF
   * - func and mbist
     - +10.4 ps
     - +20.0 ps
     - +0.5 ps
     - +8.1 ps
   * - shift
     - +704.4 ps
     - +20.0 ps
     - +0.5 ps
     - +8.1 ps

In-place IR
...........

``make check-ir-in-place`` solves each rail of the top, fed only on the M9
straps under its bumps (a square as wide as the strap on each, as in the
sign-off sources), with each partition copy's supply pins disconnected and its
measured current drawn at the top's V6 landings on its M6 wires, then solves
each partition with its sources only at those landings (mapped into its own
coordinates for R0 and MX copies), so the drop along its M6 wires between
landings (R21) is counted. Each landing is fed over 0.35 um of its wire either
side of its middle, since the solver merges M6 nodes closer than 0.32 um and
feeds a pin only at the nodes inside it. Each partition cell gets its own drop plus the
top's drop at its nearest landing, and every cell is held to 2.4% and every
clock buffer and clock gate to 2.0% of 0.63 V at the measured power, with the
shares of 1.6% (top), 0.8% (partition) and 0.4% (partition clock cells)
reported. Cell power comes from sign-off's ``power/instances.tsv`` of each
level and SRAM power from the specification's figures. The kit gives M8 and
M9 no sheet resistance, so the check takes M7's (0.401 ohm per square) for
both, as the sign-off analysis does, and states that at the head of its
summary. ``make check-ir-in-place-fault`` leaves one landing on each copy and
rail, and the check must fail on the partition's share.

On top-15 with route-4 the check passes. The worst drop in place is 1.28% on
VDD (u_antenna2) and 1.17% on VSS, and the worst clock cell sees the same
1.28%. The top's share to the landings is 0.84% on VDD and 0.94% on VSS. The
partition's own drop is 0.58% on VDD and 0.55% on VSS, within its 0.8%, but
its worst cell is the leaf clock buffer ``clkbuf_leaf_60_clk_regs``, so its
clock cells are over their 0.4% share. That buffer is the only one of the 188
clock cells over the share on VDD (0.58%), and the next on VSS reads 0.40%.
The 2.0% that the share protects still holds in place.

SLVT share
..........

The share counts the cells whose master name ends in ``_SL`` over all
standard cells of a level, leaving out taps, fill, decap and macros (at the
top, the partition copies and their cells). ``make check-slvt`` reads the
latest database of each level (``final.odb``, else ``3_place.odb``), or
``SLVT_ANTENNA_DB`` and ``SLVT_TOP_DB``.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - SLVT cells
     - Share
   * - ``rbf_antenna``
     - ``final.odb`` of route-4
     - 11,204 of 55,872
     - 20.1%
   * - ``rbf_tx``
     - ``final.odb`` of top-15
     - 3,983 of 21,524
     - 18.5%

``make check-slvt-fault`` gives the partition's database from global
placement (``3_1_global.odb``), which still has the synthesis mix of 25.5%
before placement trades SLVT cells for LVT, and a file that is not a
database for the top. Both fail.

DRC deck on the partition
.........................

The partition's sign-off run checks the DRC deck in sampled windows, none of
which covers the flagged M4 pins of a kit SRAM. ``make check-drc-antenna`` runs the flow's own
deck (``KLAYOUT_DRC_FILE`` of the ASAP7 platform) as the ORFS drc step runs
it, on clips of the partition's final GDS: each SRAM footprint from the final
DEF, widened by 2 um, with overlapping clips joined (five clips, 4,455 of the
18,896 um2 of the die). The margin is wider than the reach of every rule but
the 30 um latch-up rule, and only markers that touch a footprint are kept, so
no kept marker comes from a clip edge. The whole die is not checked, because
a trial over it was still in the latch-up rule when it was stopped, after
1 h 38 min of CPU time at two cores and with 12 GB in use and growing.

Deep mode reports a marker once in the cell where it is found, so each one
is placed through every instance of that cell with the orientation of the
cell's variant. For the four rules with markers, this gave the same 6,874
markers as a flat run. They are written one a line (rule, then x0 y0 x1 y1 in
um) to ``build/scripts/drc_antenna/violations.txt``, and ``make
check-macro-pins`` then holds every M4.W.3 marker to a pin shape of a kit
SRAM in the partition's own coordinates (``MACRO_PIN_TOP_DEF`` left empty).
The target fails when the GDS, the deck or the report cannot be read, when
KLayout exits with an error, and when the report has no M4.W.3 category.

On route-4's GDS, as kept in the build folder of clean-4, the check passes.
Each of the 2,320 M4.W.3 markers lies on one of the 1,311 M4 pin shapes of
the six SRAMs. The clip, the deck and the check took 5 to 6 minutes at two
cores (``THREADS=2``) and 0.85 GB. The fakeram7_128x64 is flagged as well as
the two fakeram7_256x32, although the top's sampled windows found markers on
the fakeram7_256x32 alone. The other three rules also appear in the top's
sign-off run, where M4.W.3 is the only open rule.

.. list-table:: Markers on the kit SRAMs of route-4
   :header-rows: 1

   * - Rule
     - fakeram7_256x32 (2)
     - fakeram7_128x64 (1)
     - fakeram_256x64 (3)
   * - M4.W.3
     - 1,760
     - 560
     - 0
   * - V4.M5.AUX.2
     - 0
     - 112
     - 1,980
   * - V5.M6.AUX.2
     - 1,204
     - 441
     - 813
   * - M5.S.5
     - 0
     - 2
     - 2

``make check-drc-antenna-fault`` runs the target on a file that is not a
layout and with a deck file that does not exist, reads the report cut short,
and moves one M4.W.3 marker 1 um off its pin. Each of the four fails, as it
must (15 s).

DRC deck over the whole die
...........................

The sign-off run checks the DRC deck in windows of 10 um, 36 of them or a
fifth of the die's, whichever is more, so at the top it reads about a fifth
of the die. ``make check-drc-metal`` runs the flow's deck over each level's
whole final GDS, on the layers that the router and the power grid draw:
metal and cuts from M2 up to M6 at the partition and to M9 at the top. The
cells' device layers and M1 are left out, so the deck's 30 um latch-up rule,
which did not finish on the whole partition, has nothing to read. The
markers are placed through every cell instance as in the partition's check
above. A marker of any rule fails the check, except those of the rules
below, which are counted and printed. ``make check-macro-pins`` then holds
every M4.W.3 marker to a pin shape of a kit SRAM.

.. list-table:: Counted rules
   :header-rows: 1

   * - Rules
     - Reason
   * - M4.S.3 to M7.S.5
     - tip-to-tip and parallel-run spacing between adjacent tracks, which
       the technology LEF gives the router only as an end-of-line keep-out;
       the sign-off command also counts them among the rules that stock
       blocks break
   * - V2.M3.AUX.2 to V7.M8.AUX.2
     - the cuts of a supply grid via array, each narrower than the grid
       metal above it
   * - M4.W.3
     - the 0.096 um M4 supply pins of the kit's fakeram7 abstracts

.. list-table:: Whole-die DRC, final-9
   :header-rows: 1

   * - Level
     - Markers of counted rules
     - Other markers
     - Time
   * - ``rbf_antenna``
     - 109,422: M4.S.3 84, M4.S.4 42, M4.S.5 1,690, M5.S.5 96,
       V2.M3.AUX.2 72,788, V4.M5.AUX.2 9,372, V5.M6.AUX.2 23,030, M4.W.3
       2,320 (all on SRAM pins)
     - none, pass
     - 20 min at six cores
   * - ``rbf_tx``
     - 796,419: M4.S.3 355, M4.S.4 177, M4.S.5 8,698, M5.S.5 808,
       V2.M3.AUX.2 300,387, V4.M5.AUX.2 58,586, V5.M6.AUX.2 117,760,
       V6.M7.AUX.2 77,456, V7.M8.AUX.2 222,912, M4.W.3 9,280 (all on SRAM
       pins)
     - none, pass; no M7.AUX.3
     - about 45 min at six cores, beside other runs

On final-8's top the run failed on 264 M4.S.2 markers, every one at a
partition edge pin, the first at (217.500, 60.912) um on ``u_antenna0``'s
``out_data[12]``. The DEF's pins reach the GDS on the pin purpose only, the
partition's router ends its M4 wire 36 nm inside such a pin, and the top's
wire joins the pin from outside, so the two levels' metal left a gap under
40 nm on the pin's track. The flow now draws each level's own pin shapes as
metal (``flow/scripts/pin_metal.py``).

``make check-drc-metal-fault`` draws an M5 wire with one bend beside a 6 um
clip of the partition and runs the check on it, reads the partition's report
cut short, and moves one M4.W.3 marker 1 um off its pin. Each fails, as it
must; on the clip, M5.AUX.3 is among the failing rules (the wires cut by the
clip add width and area markers).

Spacing by edge length
......................

The design rule manual gives the spacing of M1 to M3 by the lengths of the
two facing edges: 18 nm between edges over 36 nm (S.1), 25 nm between an
edge of 36 nm or less and a longer one (S.2), 27 nm between two edges of 24
to 36 nm (S.3), 31 nm when both are under 24 nm or one is under 24 nm and
the other 24 to 36 nm (S.4, S.5), and 20 nm from corner to corner (S.6). M8
and M9 have eight such classes, from 40 nm between edges of 80 nm or more
to 1 um beside an edge of 1 um or more. The deck codes each class as a
spacing check and keeps a marker only if it touches no edge of another
class. At a line end the marker also touches the wire's long sides, so
nearly every gap at a short edge is dropped: two M2 line ends 28 nm apart,
and a line end 22 nm from the side of a wire, both pass the deck.

``make check-metal-spacing`` measures these gaps on each level's whole final
GDS, M1 to M3 at both levels and M8 and M9 at the top. For each class it
takes the facing parts of two edges of the given lengths, and for S.6 the
corners whose edges do not face each other. M1 holds the cells' own metal,
so a gap that the kit's cells show alone, inside a cell or between abutting
cells, is listed apart and does not fail the check. Every other gap is
written to ``build/scripts/metal_spacing/LEVEL.txt`` (rule, box in um, gap in
nm) and fails it.

.. list-table:: Gaps under the rule, final-9 (the top's whole GDS, its four partition copies included)
   :header-rows: 1

   * - Rule
     - ``rbf_antenna``
     - ``rbf_tx``
   * - M1.S.2 (25 nm)
     - 3,598, smallest 18.0 nm
     - 15,330 (938 outside the partitions), smallest 18.0 nm
   * - M1.S.4 (31 nm)
     - 200, smallest 25.0 nm
     - 840 (40), smallest 25.0 nm
   * - M1.S.5 (31 nm)
     - 10, smallest 18.0 nm
     - 40 (0), smallest 18.0 nm
   * - M1.S.6 (20 nm)
     - 682, smallest 19.2 nm
     - 2,866 (138), smallest 19.2 nm
   * - M3.S.2 (25 nm)
     - none
     - none
   * - every other class of M1 to M3, M8 and M9
     - none
     - none
   * - in the kit's cells alone (M1)
     - none
     - none

The technology LEF keeps 18 nm at the end of an M3 line under 25 nm wide and
has no end-of-line rule on M1. The route stage therefore sets M3's rule to
25 nm for every edge under 37 nm and adds an M1 rule of 31 nm for such
edges, in the database's technology, which carries them to the ECO rounds.
With them the partition has no M3 gap. Of its M1 gaps, 2,826 of the S.2,
190 of the S.4, all 10 S.5 and 341 of the S.6 touch the router's V1 via pads
where they stand outside a cell's pin: an end-of-line rule covers the pad's
ends but not its sides, and M1 has no corner rule that the router keeps. The
other 772 S.2, 8 S.4 and 341 S.6 gaps touch only cell metal beside such pads,
and their cause was not traced. The top's own area shows the same kinds.
The gaps stand in the pending list. Final-8, routed without these rules, had
415 M3 and 16,157 M1 gaps in the partition and 6,806 in the top's own area.

``make check-metal-spacing-fault`` reads a file that is not a layout, and
draws two M2 line ends 28 nm apart and a line end 22 nm from a wire's side
below the partition's die. The check must fail and list exactly those two
gaps, and does.

RTL freeze
----------

The RTL is frozen from commit 43ee2d0, the last change that the first full
pass called for (a copy of the configuration and group-sample registers for
each partition, after the top's global route). Coverage has run in CI since
then, on both levels, against 90% of lines and branches. After the freeze, a
change to the RTL needs a reason from a report, a review or a failing test,
and its commit states that reason.

One such change was made. Commit f39ef07 writes the skid slot of the output
alignment on every valid beat, so that ``m_duc_tready`` reaches only the
output register (design review R33), on the top's timing of final-1. The
proof of ``make check-skid-equivalence`` assumes that the skid never takes a
fourth beat, which the output credits ensure and the bench's long stalls of
``m_duc_tready`` exercise. The SRAM model of the proof returns the write data
of its last access, a free input, so the proof holds for any data through the skid
and says nothing about the alignment buffer's addressing, which did not
change.
