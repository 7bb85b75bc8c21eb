Design review
=============

The plan was reviewed against the requirements alone before any design
work, and was later read a second time. Each fault below was shown with a
concrete failing case. R1 to R18 come from the review and R19 to R22 from the
second reading, R23 to R25 from the first runs of the testbench, R26 to
R34 from the closure runs, and R35 from a review of the repairs to the
alignment delay write, the AXI4-Lite handshake, the BIST result crossing,
the underflow bit and the modulator width. Every fix is written into the Specification or the
Interface chapter. The last
column names the testbench run, flow step or script that covers each case.
The Verification chapter says which of them have been run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One group-buffer SRAM for each pair of groups gives 22 SRAMs at 4
       groups and 30 at 7, and the BIST fail vector changes width with them.
     - high
     - Three 256x64 group buffers at every value of ``GROUPS``, used as one
       768-word store divided equally among the pairs (``DEPTH``).
     - ``vectors`` built at 4, 6 and 8 groups, and the SRAM count in the
       synthesis record
   * - R2
     - A slot pause of 12 cycles or more, from upconverter backpressure or a
       late wideband beat, lets the group path overwrite its one waiting
       sum, and a sample is lost.
     - high
     - Group sums wait in a queue of four entries, and a slot starts only
       when every partition has a sum queued.
     - ``traffic``
   * - R3
     - A lane whose clock gate is closed keeps its phase and history through
       a core reset, so once it is enabled again it is off in phase or
       unknown.
     - high
     - Every clock gate is open while its domain is in reset, and while a
       disabled lane is cleared.
     - ``resets``, ``groups``
   * - R4
     - With 1.4% for the top, the SRAM power alone (68.4 mW on about
       0.07 mm2, 4,608 um2 for each bump of a rail) scales to about 1.46% of
       drop in the top.
     - high
     - 1.6% for the top and 0.8% for a partition, wide M8 and M9 straps, and
       the top's analysis fed at the bump landings.
     - sign-off ``ir`` of both levels (0.51% in route-4, 1.43% in top-15),
       and ``make check-ir-in-place``
   * - R5
     - A clock buffer at an SRAM clock pin can see 0.9% in its partition and
       1.3% from the top. Both levels pass, and the cell sees 2.2% against
       2.0%.
     - medium
     - A partition's clock cells get 0.4% of their own, so that with the
       top's 1.6% they stay within 2.0%, and the in-place script checks
       every clock cell against 2.0%.
     - ``make check-ir-in-place``: 1.28% at worst in place, but the
       partition's own clock-cell drop is 0.58%, over its 0.4% share
   * - R6
     - With every third M6 track reserved, only the minimum width fits
       between reserved tracks, so a wide M6 strap covers reserved tracks.
     - medium
     - Minimum-width M6 supply wires on free tracks, the grid's width in M5,
       and many V6 cuts from the top's M7 straps.
     - CI floorplan check, which fails on a partition M6 shape on a reserved
       track
   * - R7
     - A top port accepts a transfer in the first cycles after reset while
       the partitions are still in reset, and the transfer is lost.
     - medium
     - The core-side ready signals wait for a reset-done flag registered
       after the deepest partition leaf, and the minimum reset length covers
       the tree.
     - ``resets``
   * - R8
     - After a core reset alone the partitions' settings are cleared while
       the register file still reads the old values.
     - medium
     - The register file holds the master copy and replays every setting
       after a core reset before ``core_ready`` rises. A core access pending
       at the reset ends with ``SLVERR``.
     - ``resets``, ``registers``
   * - R9
     - With D or A at 255 the first 255 slots after reset read words never
       written since reset, and raising D repeats old samples.
     - medium
     - Fill counters, cleared by reset and by every write of the delay, force
       the delayed sample to zero until the delay line has filled.
     - ``delays``
   * - R10
     - During a long upconverter stall the group buffers fill, and later
       group samples are dropped.
     - medium
     - Credits for each group from each partition to the deframer. A burst
       waits in the staging buffer, and ``s_grp_tready`` falls when that is
       full.
     - ``traffic``
   * - R11
     - A one-cycle ``s_wb_tready`` pulse every nine cycles makes a beat that
       arrives just after it wait up to eight cycles, so the latency reaches
       16.
     - medium
     - ``s_wb_tready`` stays high from nine cycles after the last acceptance
       until the next one, and a slot also needs a free output entry.
     - ``workload``, latency figure over every arrival phase
   * - R12
     - A power-virus prototype that alternates in table order makes every
       filter output zero, because 64k is even, and leaves the modulators and
       adder tree idle.
     - medium
     - The prototype alternates in the order of summation,
       h[64k + p] = (-1)^k times the largest value.
     - ``workload``, ``vectors`` (``saturation``)
   * - R13
     - A 12-bit AXI4-Lite address cannot reach the tables of four partitions
       (2,048 words), and a 32-bit write would overwrite half of a 64-bit
       coefficient word.
     - medium
     - A 16-bit address with a window for each antenna and a broadcast
       window. A coefficient word is staged and written whole.
     - ``registers``
   * - R14
     - The clock, reset and scan ports have no limit entry in ``func`` and
       ``mbist``, and the partition ports none at all, so the constraint
       check finds no driver or load.
     - medium
     - The sign-off configuration adds them, with ``scan_in`` held by case
       analysis and ``scan_out`` given a budget or a false path with its
       reason.
     - early sign-off check of both levels in CI
   * - R15
     - A March address of 128 or more aliases onto the 128-word coefficient
       table, so a good SRAM fails BIST.
     - medium
     - Each collar skips broadcast addresses beyond its SRAM's depth.
     - ``bist``, and ``bist_fault`` with read faults in the SRAM models.
       The sign-off fault ``sram_stuck_bit`` makes ``bist`` fail.
   * - R16
     - Top chains that run through the partitions' core-clock chains leave
       the ``axil_clk`` registers no chain of their own domain.
     - low
     - Nine top chains, the ninth holding the ``axil_clk`` registers alone.
     - scan shift simulation
   * - R17
     - The ``cells`` limits of 54,000 and 28,000 let synthesis reach 1.5
       times that, three times the estimate.
     - medium
     - No change. The limit is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. ``GROUPS`` holds the
       size, and the count is reported against 27,000 and 14,000.
     - synthesis count in the run table
   * - R18
     - Side strips of 22 um hold the 16.72 um wide 256x128 SRAMs only with
       halos of 2.6 um or less.
     - low
     - Halos sized to fit, or wider strips within the die.
     - floorplan script and the first top placement
   * - R19
     - A group disabled while its burst waits for credits leaves that burst
       at the head of the deframer's list, and the group input of all four
       antennas stops.
     - high
     - On disable the deframer drops the rest of the burst, the partition
       empties the group's buffer and history, and the credits return to
       ``DEPTH``. A group enabled again starts at the next slot with p = 0,
       and ``START_INDEX`` tells which sample it started with.
     - ``groups``
   * - R20
     - A group sample that arrives after its read time either leaks a credit
       or shifts the group by one sample for good.
     - high
     - The buffer is read by sample index. A late sample is dropped, flagged
       and its credit returned. The group path starts only on ``RUN``, after
       the first bursts are loaded, and ``s_wb_tready`` stays low until every
       partition has a sum queued.
     - ``groups``, ``workload``
   * - R21
     - The drop along a partition's M6 supply wires is counted at neither
       level. 75 VDD wires crossed by four M7 straps at 40 um give 300 cuts,
       and the SRAM current of 14.6 mW / 0.63 V = 23 mA is 1.9 uA for each um
       of wire. Minimum-width M6 at about 10 ohm/um drops
       1.9 uA x 10 x 40 x 40 / 8 = 3.8 mV (0.6%) at midspan before any logic
       current.
     - high
     - The top's M7 pitch is the column pitch divided by 19, so all four
       copies have the same landings, about 6,800 V6 cuts a rail over each.
       The in-place check feeds each partition only at those landings and
       adds the top's drop at each.
     - ``make check-ir-in-place`` (top-15 with route-4: 1.28% at worst)
   * - R22
     - A burst longer than its group's buffer waits for credits that only
       the filter's reads return. Nothing reads before ``RUN``, so that burst
       and every burst behind it stay in the deframer and transmission cannot
       start.
     - high
     - A burst is at most ``DEPTH``/2 beats, checked by the deframer. The
       modulator sends the groups in turn by sample index, none more than
       ``DEPTH`` samples ahead of ``READ_INDEX``.
     - ``bursts``, ``traffic``
   * - R23
     - A write that enables a group was answered once the partitions had the
       new enable, while the deframer took it 16 cycles later. A burst sent
       right after the response was discarded as one for a disabled group,
       and the group started without its first samples.
     - medium
     - A write that enables a group answers only once the deframer uses the
       new enable as well. A write that only disables answers as before,
       since the deframer drops the group at once.
     - ``groups``
   * - R24
     - After a register reset alone, the replay wrote ``RUN`` near its end,
       so the core ran on the old settings (``ALIGN_DELAY`` among them) for
       about 45 slots while the register file already read its reset values.
     - medium
     - The replay first writes ``RUN`` = 0 to every partition, within 64
       ``clk`` cycles after the register reset ends.
     - ``resets``
   * - R25
     - Two sections of the Interface chapter disagreed on a table write that
       a core reset cuts: one said it has no effect, the other that it may
       have taken effect although it answers ``SLVERR``.
     - low
     - The Interface chapter now says once that such a table entry holds its
       old or its new value and should be written again.
     - ``resets``
   * - R26
     - A partition's clock buffers and clock gates draw ten to twenty times a
       register's current, and the followpin rails between such a cell and
       its nearest M5 strap set most of its drop. In route-4 a leaf buffer at
       a row end beside group buffer 0, 4.4 um from its strap, saw 0.58% of
       the supply against the clock cells' 0.4% share, while the median cell
       saw 0.06%.
     - medium
     - After the tree, every clock buffer and clock gate is centred on its
       nearest free M5 strap pair in its own row and held there, at both
       levels. The partition grid adds a strap pair outside each SRAM halo
       edge that rows meet with no pair within a cluster pitch.
     - ``make check-ir-in-place`` on the run of record
   * - R27
     - The top's M7 pairs, centred on the partition middles at 10.863 um,
       stood 0.10 and 0.11 um outside the east edge of ``u_antenna3`` and the
       west edge of ``u_antenna1``, so no route could come down from M7 to M6
       beside those edges without its via reaching into the north-row
       partition's M6 blockage, and the ECO kept M7 off a band along them.
     - medium
     - The pitch is the column spacing divided by the count nearest 10.8 um
       that keeps every pair 1 um or more from each partition edge (20, so
       10.32 um and 3.65 um), with a pair still on each partition middle.
       The band was taken out of the ECO's first routing. Placing the pairs
       for the largest clearance instead put a landing of every copy over
       its 256x32 SRAMs, which then drew 3.2 mA each in the in-place
       analysis. R32 found that the band was needed for another reason.
     - ``routing`` of the top's sign-off on the run of record
   * - R28
     - The port delays take the register nearest the mean clock arrival as
       their reference. Global route, the ECO and the final report read the
       SDC before their wires and took a register about 10 ps off the mean:
       the flow's final hold at the input ports read 6.4 ps worse than the
       sign-off, global-route repair added a 37.6 ps hold buffer on the worst
       setup path, and the ECO passed input paths that the sign-off held by
       3.4 ps.
     - medium
     - Each stage reads the SDC again once its wires are known (global route
       reads it before the routes too, since the router takes the clock nets
       from it). The ECO plans a register's later clock with each corner's
       own buffer delay.
     - flow's final report against the top's sign-off on the run of record
   * - R29
     - The partition's sign-off DRC checks a sample of windows that misses
       the M4 pins of its kit SRAMs, so it passes while the top's run of the
       same deck finds M4.W.3 markers on those pins in every copy.
     - low
     - ``make check-drc-antenna`` runs the flow's deck around every kit SRAM
       of the partition's GDS and holds every M4.W.3 marker to an SRAM pin
       shape (2,320 markers on route-4, all on pins). The top keeps its
       ``tool:`` row.
     - ``make check-drc-antenna``, ``make check-drc-antenna-fault``
   * - R30
     - Mutants 19 and 105 (a table access repeated, ``cfg_ready`` pulsed up
       to four times) were caught only by the partition's own bench, which
       does not count at a release, and mutant 90 changes only a lane clock
       gate during reset.
     - low
     - The top's bench drives a fifth partition copy at its own pins and
       holds every request to one ``cfg_ready`` pulse. The four-state reset
       run asserts on the RTL that every clock gate is open during reset.
     - ``mutants`` of both levels; ``make check-reset-x``
   * - R31
     - Each side strip lies under a bump column of one rail only, so the
       east strip's VDD and the west strip's VSS come 33 to 50 um from the
       nearest bump of their rail over the M8 and M9 straps, which are
       already at the deck's width and spacing. The 256x128 SRAMs there
       (5 mW each) had three M5 pairs across their pins and saw the worst
       drop of the top (1.43% VDD and 1.41% VSS in clean-4).
     - medium
     - None yet. M5 pairs every 2.16 um of the SRAMs' own lowered their drop
       by a tenth in the in-place analysis but cost the staging buffer's read
       paths up to 100 ps at global route, since M5 and M7 are the only
       vertical layers over them, and were taken out again. The strip's
       distance from its bumps would need another bump pattern. The drop
       stays listed with its figure.
     - ``ir`` of the top's sign-off on the run of record
   * - R32
     - With the M7 pairs 3.65 um clear of the partition edges and no M7
       band, the top's routing in final-1 still brought wires down from M7
       to M6 at the west edges of ``u_antenna3`` and ``u_antenna1``, whose M6
       the top blocks whole, and each via's M6 enclosure reached 0.075 um
       into the blockage: 2 markers after detailed routing and 3 after the
       ECO's, held from its 19th iteration to its 64th. So the band of R27
       guarded against the router's descent at a blocked edge, not only
       against the straps.
     - medium
     - When the ECO's routing leaves markers, its marker step keeps M7 off a
       band from two M7 pitches outside to 1.2 um inside the east and west
       edges of each partition whose M6 is blocked whole and routes every
       wire again from the stored global routes. Routing only around the
       kept wires was tried and stood at 87 markers after its first pass.
     - ``routing`` of the top's sign-off on the run of record (final-1, not
       ended when this was written)
   * - R33
     - ``m_duc_tready`` enabled the 384 skid registers of the output
       alignment through ``push`` as well as the 128 output registers, so
       the port's path fanned out over the east strip. In final-1 the tree
       stage read -69.9 ps on this class, and the preview of its final
       stage -20.0 ps on all 20 worst endpoints
       (``m_duc_tready`` to ``u_output_align/skid[*]``).
     - medium
     - RTL change after the freeze: every valid beat is written at
       ``skid_write``, which is free whenever the beat is not pushed, and the
       output register takes the skid whenever it holds a beat. The pointers
       still move on ``push`` and ``pop``. The ports, the latency and the skid
       depth are unchanged.
     - ``make check-skid-equivalence`` (k-induction against the frozen
       module); ``bench`` and ``mutants`` of the top's sign-off
   * - R34
     - Global-route repair puts repeaters on wires over a partition, where
       the top has no rows, and legalizing moves them up to 95 um into a
       strip or channel. The repair's estimate does not see the move: final-1
       lost 20 ps between the estimate and the stage's report, and trial-rtl1
       read -199 ps on a reset path (``u_reset_tree/ingress_rst_n`` to
       ``u_wideband_ingress/wb_data[123]``) against an estimate of -1.1 ps.
     - medium
     - None in the flow yet. The ECO sizes the cells again on the extracted
       wires of the routed database, which see the repeaters where they
       stand. Repeaters planned in the channels at placement would remove the
       cause.
     - ECO and final report of the run of record
   * - R35
     - At a slow or stretched ``tck`` (100 kHz, or two edges more than a
       run of about 2,600 core cycles after the Update-DR that starts a
       run), the new run ends while the TAP still sees the last run's done,
       and the controller holds the new result back until the TAP has seen
       done low. A capture straight after the start showed done with the
       last run's fail bits (0x0000000 where the new run had 0x0000008).
     - medium
     - The TAP reads a start as busy, with no done or fail bits, from the
       Update-DR that raises it until the request and its acknowledge are
       both low.
     - unit bench of the TAP and BIST controller at 100 kHz and 25 MHz
       (outside the project); ``bist_slow_tck`` run of the bench
