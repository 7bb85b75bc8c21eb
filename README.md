# rbf_tx: resource-block filtered OFDM transmit filter

`rbf_tx` is the resource-block filtered OFDM transmit filter of a 4T4R NR
radio unit, in ASAP7 at 1.10592 GHz. For each of four antennas it interpolates
the narrowband edge groups of a 100 MHz carrier by 64 with one polyphase
prototype, shifts each group to its center, adds the delay-aligned wideband
stream and rounds, delivering one 122.88 Msps sample per antenna every nine
core cycles. The top level holds the AXI4-Lite register block, the
group-burst deframer, the output alignment buffer and the TAP with the memory
BIST controller, and four identical hardened antenna partitions
(`rbf_antenna`), with 26 SRAMs in all.

![routed partition rbf_antenna (run route-4): three group buffers along the north edge, the coefficient table in the south half, the sine/cosine table and delay line to the east](doc/images/rbf_antenna_final.png)

## Status

The partition is signed off and the top is not, so the design is **not
signed off**. It cannot be while any row of `signoff/pending` stands open,
and two do. At the top, the DRC deck's rule M4.W.3 flags the M4 supply pins
of the kit SRAM abstracts, and the sign-off command judges these markers
beyond a stock block's, so the row stands as a fault of the command
(`tool:`). The other row, one of the project's own, lists the surviving
mutants. Closure work is in progress on the hot spots of IR drop, the top's
M7 supply straps and the port timing, and the figures below stay those of
route-4 and clean-4 until the next run of record. The flow changes for it
are committed (d80d0a3 to adde773, runs/closure1.rst), and `make signoff`
with them, started from an empty build folder (run final-1), had not ended
at commit time. Its partition gives **SIGNOFF PASS** (29 checks): setup
+22.9 ps, hold +9.5 ps, skew 63.3 ps, IR drop 0.45% VDD and 0.44% VSS, die
18,895.68 um2 within its goal of 18,900 (runs/closure1.rst). A scratch
in-place analysis under the new top grid puts its clock cells' own drop at
0.30% (0.4% share; route-4 0.58%), an estimate until final-1's top is routed.

The partition's figures come from run route-4, built by `make
abstract-antenna` from commit de15f4d (views written again at bea32d2). The
top's come from clean-4, `make signoff` in a clean clone of commit 1c16a70,
whose flow is that of 8f088cc. The RTL is frozen from commit 43ee2d0.
The table of runs, the record of each and the history that led to these two
are in [runs/index.rst](runs/index.rst).

| target | bar | `rbf_antenna`, route-4 (de15f4d) | `rbf_tx`, clean-4 (1c16a70) | check |
|---|---|---|---|---|
| setup slack, SS with OCV, every mode | 0 ps or more | +24.1 ps | +3.8 ps (`m_duc_tready` to `u_output_align/credits[1]`, func and mbist); flat +10.9 ps | sign-off `slack`; `make check-flat-timing` |
| hold slack, FF (and SS) | 0 ps or more | +8.8 ps | +3.4 ps (FF, `s_grp_tdata[45]` to `u_deframer/beat_data[45]`), met in every mode and corner; flat +4.9 ps at FF | sign-off `slack`; `make check-flat-timing` |
| SLVT share of cells | 25% at most | 20.1% | 18.5% | `make check-slvt` |
| clock skew | 80 ps in a partition, 100 ps across | 68.9 ps (sign-off); 79.6 ps (own check, clean-4) | 91.8 ps across the hierarchy (flat, func, SS); 78.9 ps inside a partition in place; port registers within 40.0 ps of the mean (bound 45.2 ps) | sign-off `clocks`; `make check-skew` |
| clock slew at TT | 60 ps | 47.1 ps | 31.2 ps | sign-off `clocks` |
| static IR drop | 0.8% partition, 1.6% top | 0.51% (map doc/images/rbf_antenna_ir_vdd_route4.png) | 1.43% VDD, 1.41% VSS (map doc/images/rbf_tx_ir_vdd_clean4.png) | sign-off `ir`; `make ir-maps` draws the VDD and VSS maps |
| IR drop in place, every cell 2.4% and clock cells 2.0% at measured power | as stated | checked in place in the top (right) | worst 1.28% (VDD, u_antenna2), clock cells 1.28%; the top's share to the partition pins 0.84% VDD, 0.94% VSS (map doc/images/rbf_tx_ir_in_place_vdd_clean4.png) | `make check-ir-in-place` |
| cells | 27,000 and 14,000 planned | 52,143 after synthesis at `GROUPS` = 4 | 21,524 after the ECO, less fill and taps | sign-off `size`; flow report |
| cycles per output sample | 9.0 at most | 9 | 9 | bench, workload run |
| wideband latency beyond programmed delays | 12 cycles at most | 8 | 8 | bench, workload run |
| testbench | every run passes | 14 of 14 items | 16 of 16 items | sign-off `bench` |
| coverage | 90% of lines and branches | 100% and 99.6% | 99.3% and 97.7% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | passes, control survivors 90, 95 and 98 | sign-off `mutants` |
| routing | no DRC, LVS clean | 0 router markers, DRC deck and LVS pass | 0 router markers; DRC deck M4.W.3 x1,120, all on kit SRAM pins; LVS (traced) passes | sign-off `routing`, `drc`, `lvs`; `make check-macro-pins` |
| whole sign-off | SIGNOFF PASS | **PASS**, 28 checks (again in clean-4) | OPEN: 30 checks pass, `drc` open on its `tool:` row | runs/signoff.csv |

## Closed and open

The partition is closed. Its whole sign-off run passes on route-4 and again
in clean-4, and clean-1 rebuilt it byte for byte from a clean clone. Both
levels are built to GDS with their views by make, and `make signoff` ran to
its end on the committed flow with no failed item in clean-4. There the
top's whole run passes every check but the DRC deck's `tool:` row, and every
own check passes on the pair of levels (flat timing, skew across the
hierarchy, scan shift, SLVT, reset X, IR drop in place and the SRAM pin
markers). The testbench also passes at 6 and 8 groups, CI runs coverage and
mutants, and memory BIST is seen to fail on a faulty SRAM model.

Open, each with its figure in `signoff/pending`:

| item | figure | stand-in |
|---|---|---|
| DRC deck, `tool:` row | 1,120 M4.W.3 markers in clean-4, on the M4 supply pins of the fakeram7_256x32 abstracts, which the design cannot change. The partition's own sign-off DRC passes only because its sampled windows miss those pins: the flow's deck around every kit SRAM of route-4 finds 2,320 such markers (256x32 and 128x64) | `make check-macro-pins` and `make check-drc-antenna` pass |
| surviving mutants | top 90, 95 and 98, partition 97, and partition 8 when its equivalence proof does not finish in time; none changes a port or register (the argument for each is in the verification chapter), and 90 is caught by `make check-reset-x`, which the mutant check does not count | reasons in the verification chapter |

No single run has gone from an empty folder to the end. Clean-4 began with
routed databases of earlier clean runs up to date, and clean-5, a partition
rebuild from an empty folder at ten threads, passes its sign-off with other
figures (setup +32.3 ps, hold +7.7 ps), so the flow pins eight threads.

Known weaknesses, not yet mended:

* In clean-4 the top's M7 supply straps stand within 0.11 um of the east and
  west edges of the north-row partitions, and the ECO keeps M7 off a band
  along those edges. Commits 2d77866 and ccbadf1 move the pairs 3.65 um
  clear (10.32 um pitch) and take the band out; no routed run has them yet.
* The ECO estimates on the old wires, and routing every wire again moves
  paths over the partitions by up to 20 ps either way. Top-13 and top-15
  share their edits and ended 0.3 ps apart, so with 3.8 ps of setup and
  3.4 ps of hold margin a change that routes differently can miss again. A
  last pass that keeps the routed wires did not settle in routing.
* The ECO takes out a repeater that it cannot place near its point (5 of 86),
  and 143 repeaters stay off their path where every point back onto it lies
  over a partition.
* The flow's final report reads hold at the input ports 6.4 ps worse at FF
  than the sign-off (-3.0 ps against +3.4 ps in clean-4), because global
  route, the ECO and the final report read the SDC before their wires and
  took a port reference register about 10 ps off the mean. Commits cd35882
  and 224c282 read it again on the wires; no routed run has them yet.
* The partition's own drop at one of its 188 clock cells
  (`clkbuf_leaf_60_clk_regs`) is 0.58%, over the 0.4% set aside for them,
  while its drop in place (1.28% at worst) meets 2.0%. Commit d80d0a3 puts
  every clock cell on an M5 strap pair (runs/closure1.rst); its IR figure
  comes with final-1.
* The side strips lie under bumps of one rail only, so the east strip's VDD
  and the west strip's VSS come 33 to 50 um from their nearest bump, and the
  256x128 SRAMs there see the top's worst drop (1.43% and 1.41% in clean-4).
  Own M5 pairs over them cost their read paths up to 100 ps and were taken
  out again.
* The sign-off IR analysis draws a partition copy's current at the middle of
  each pin shape, so the abstract writes each M6 supply wire in 18 pieces and
  the figure rests on that model. Sign-off counts each SRAM's stated power on
  top of its Liberty power (52.5 mW a partition against 33.8 mW in the
  in-place check).
* The channels between the partitions are full, and the north row's reserved
  M6 tracks cannot line up with the top's, so the top's buses cross the south
  row only. A partition takes a group sample only about every eight cycles,
  and the testbench waits a fixed time for dispatch in two places.

## Building and testing

The project needs the installed EDA set of its machine: Yosys with
`read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts (`$FLOW_HOME`)
with the ASAP7 platform, Verilator, Icarus Verilog, KLayout, Python 3.11 or
later with NumPy, and the sign-off command `signoff`. `signoff` is a
required tool. It is installed on the build machine, is not part of this
repository, and only its verdict SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `make ci` | model self-check, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the partition's flow through global placement with `check-floorplan`, and `signoff run --early` on the partition's placed database and the top's synthesized netlist |
| `make signoff` | both levels from this checkout to GDS, the whole sign-off of each, and every own check below but `check-floorplan` and `check-groups` |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC by mode and corner, power-virus SAIF and IR maps of both levels into build/handoff, with a manifest; it rebuilds no stage |
| `make ir-maps IR_MAP_RUN=name` | IR maps of a build's sign-off and in-place results into doc/images |
| `make place-antenna`, `final-antenna`, `abstract-antenna` | the partition to placement, to GDS, and its abstract and timing views (`place-top`, `final-top`, `abstract-top` for the top) |
| `make check-floorplan` | placed partition against its floorplan and scan targets |
| `make check-scan` | scan shift through every chain of both levels' latest netlists |
| `make check-reset-x` | four-state reset simulation of the top RTL in Icarus (netlists given as `NETLIST`) |
| `make check-skew` | clock skew in the partition and flat across the hierarchy |
| `make check-flat-timing` | flat timing of both final netlists and SPEFs, every mode and corner |
| `make check-ir-in-place` | static IR drop in place, the top's drop at each landing plus each partition cell's own |
| `make check-slvt` | SLVT share of each level's latest database |
| `make check-groups` | short RTL runs at 4, 6 and 8 groups against the model's cases |
| `make check-macro-pins` | every M4.W.3 marker of the top's DRC run lies on a kit SRAM pin shape |
| `make check-drc-antenna` | the flow's DRC deck around every kit SRAM of the partition's GDS, each M4.W.3 marker held to an SRAM pin shape |

Each check has a `-fault` target (`make check-skew-fault`, `make
handoff-fault`) that passes only when the check fails on a bad input.
`.ci/run` installs what CI needs and runs `make ci`, which took 20 to 23
minutes in the fresh clones of the run history and passed on commits 2d77866
and e7e24b8 in 25 and 27 minutes (fresh clone, empty HOME). Every OpenROAD stage runs at
eight threads (`FLOW_THREADS`), because global routing and the repair after
it come out differently at other counts. `THREADS` sets the project's
checks alone. `make signoff` took 2 h 13 min in clean-4 with the partition
and the top's routed database up to date. A sign-off run reads the build
folders named in the `[vars]` of its configuration (`-D antenna_dir=...`,
`-D top_dir=...`). `build/` is not committed.

| folder | contents |
|---|---|
| rtl/, tb/ | SystemVerilog RTL (wrappers, partition, top), the testbench and SRAM models |
| model/, tests/ | the bit-exact reference model, its case generator and the directed cases |
| flow/, scripts/ | constraints by mode, flow settings and stages, the project's own checks |
| designs/, signoff/ | design descriptions, sign-off configurations and locked limits |
| doc/ | the reference manual, from the specification to the design review |
| runs/ | the table of runs, their records and the run history |
