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

The partition is **signed off** and the top is **not**, so the design is not
signed off.

* Partition (`rbf_antenna`): run route-4, built by `make abstract-antenna`
  from commit de15f4d, gives **SIGNOFF PASS** in its whole sign-off run (28
  checks passed, every mode and corner, recorded in runs/signoff.csv). It
  mends route-2's two misses: every input port now has a buffer, and the
  clock cells and registers are held while repair cells are legalized, so
  that no leaf net is routed again below the clock's M4 floor (clock slew at
  TT 47.1 ps, from 69.6 ps). Commit c2b20a9 changed scripts that the
  partition's stages read, without changing what they do there. A rebuild
  at commit bea32d2 in a folder of its own, at 4 threads, matched route-4's
  placement and clock tree figures exactly and reached global route 0.7 ps
  better; it was stopped in detailed routing for time. Route-4's views were
  written again at bea32d2, with the supply pins in pieces; its GDS is
  unchanged.
* Top (`rbf_tx`): runs top-4 to top-15 take top-3's routed database
  (commit bea32d2's placement, clock tree and routing, which rebuilds from
  clean clones reproduced exactly) through the ECO stage: the clock taps
  balanced again on the extracted wires, slew and timing repair, repeaters
  halfway along long or slow wires, later clocks for registers left short
  (each register on a port path kept within the port skew bound), M7 kept
  off the east and west edges of the north-row partitions, and every wire
  routed again. Top-15 ran the ECO of commit 8f088cc, the flow as
  committed. Its whole sign-off passes every check but the DRC deck's
  `tool:` row and `routing`, which failed only on the stale pending row of
  top-13's short, since removed. Earlier runs each missed one item: clean-2
  setup by 5.2 ps, top-12 port skew, top-13 one M6 short where the top's M7
  straps stand within 0.11 um of a north-row partition's edge
  (runs/top_build6.rst, runs/top_build7.rst).
* `make signoff` ran to its end in clean-4 (runs/clean4.rst): a clean clone
  of commit 1c16a70, whose flow is that of 8f088cc, at 12 threads, with the
  build folder of the earlier clean runs. Clean-1 had rebuilt the partition
  and the top through global routing from an empty folder, and clean-2 the
  top's detailed routing, so the command found those stages up to date by
  content. It ran the top's ECO,
  final stage, GDS and views, both whole sign-off runs and every own check
  in 2 h 13 min, and no item failed. The partition gives SIGNOFF PASS. The
  top comes out byte for byte as top-15 (final DEF, netlist and views) and
  gives SIGNOFF OPEN: 30 checks pass, and only the DRC deck's `tool:` row
  is open. It meets setup (+3.8 ps) and hold (+3.4 ps) in every mode and
  corner, slew, clock and port skew (port registers within 40.0 ps of the
  mean arrival, against 45.2 ps), routing with no marker, IR drop (1.43%),
  LVS and the rest.

The figures below come from those runs (runs/index.rst names each; the
top's from clean-4, equal to top-15's); the RTL is frozen
from commit 43ee2d0 (see the verification chapter).

| target | bar | `rbf_antenna` (route-4) | `rbf_tx` (clean-4, as top-15) | source |
|---|---|---|---|---|
| setup slack, SS with OCV, every mode | 0 ps or more | +24.1 ps | +3.8 ps (`m_duc_tready` to `u_output_align/credits[1]`, func and mbist); flat +10.9 ps; top-13 +4.1 ps; clean-2 -5.2 ps on 3 endpoints | sign-off `slack`; `make check-flat-timing` |
| hold slack, FF (and SS) | 0 ps or more | +8.8 ps | met in every mode and corner (+3.4 ps, FF, `s_grp_tdata[45]` to `u_deframer/beat_data[45]`); flat +4.9 ps at FF | sign-off `slack`; `make check-flat-timing` |
| SLVT share of cells | 25% at most | 20.1% | 18.5% | `make check-slvt` |
| clock skew | 80 ps in a partition, 100 ps across | 68.9 ps (sign-off); 79.6 ps (own check) | 91.8 ps across the hierarchy (flat, func, SS); 78.9 ps inside a partition in place; port registers within 40.0 ps of the mean (bound 45.2 ps) | sign-off `clocks`; `make check-skew` |
| clock slew at TT | 60 ps | 47.1 ps | 31.2 ps | sign-off `clocks` |
| static IR drop | 0.8% partition, 1.6% top | 0.51% | 1.43% VDD, 1.41% VSS (maps: doc/images/rbf_tx_ir_vdd_top15.png, rbf_tx_ir_vss_top15.png) | sign-off `ir` |
| IR drop in place, every cell 2.4% and clock cells 2.0% at measured power | as stated | checked in place in the top (right) | worst 1.28% (VDD, u_antenna2), clock cells 1.28%; the top's share to the partition pins 0.84% VDD and 0.94% VSS | `make check-ir-in-place` |
| cells | 27,000 and 14,000 planned | 52,143 after synthesis at `GROUPS` = 4 | 21,524 after the ECO, less fill and taps | sign-off `size`; flow report |
| cycles per output sample | 9.0 at most | 9 | 9 | bench, workload run |
| wideband latency beyond programmed delays | 12 cycles at most | 8 | 8 | bench, workload run |
| testbench | every run passes | 14 of 14 items | 16 of 16 items | sign-off `bench` |
| coverage | 90% of lines and branches | 100% and 99.6% | 99.3% and 97.7% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | passes, control survivors 90, 95 and 98 | sign-off `mutants` |
| routing | no DRC, LVS clean | 0 router markers, DRC deck and LVS pass | 0 router markers (top-13: 1 M6 short); DRC deck M4.W.3 x1,120, all on the kit SRAM abstracts' pins (`tool:` row, `make check-macro-pins` passes); LVS (traced) passes | sign-off `routing`, `drc`, `lvs`; `make check-macro-pins` |
| whole sign-off | SIGNOFF PASS | **PASS** (route-4, again in clean-4) | OPEN (clean-4): 30 checks pass, drc open (`tool:` row) | runs/signoff.csv, runs/clean4.rst |

Closed: the partition, signed off by its whole run on route-4, with timing,
clock slew, skew, IR drop, DRC, LVS, gate-level bench, equivalence, coverage
and mutants all passing, and rebuilt by `make signoff` from a clean clone
with the same routed database; both levels built to GDS with their views by
make; `make signoff` run to its end on the committed flow with no failed
item (clean-4); in the top's whole run in clean-4, every check but the DRC
deck's `tool:` row: setup and hold in every mode and corner, slew, routing
with no marker, IR drop, clock slew and port skew, equivalence, parasitics,
RTL, structure, crossings, macros, LVS (traced), gate-level bench, coverage
and mutants; on the pair of top and partition in clean-4, flat timing (`make
check-flat-timing`), skew across the hierarchy (`make check-skew`), the scan
chains shifting (`make check-scan`), the SLVT shares (`make check-slvt`),
reset X (`make check-reset-x`), the in-place IR drop (`make
check-ir-in-place`) and the SRAM pin markers (`make check-macro-pins`); the
testbench with its figures, also at 6 and 8 groups; coverage and mutants in
CI; memory BIST seen to fail on a faulty SRAM model; RTL freeze.

Open (each with its figure in `signoff/pending`): the DRC deck on the kit
SRAM abstracts' pins, which is a fault of the sign-off command's list of
stock rules (`tool:` row; `make check-macro-pins` stands in and passes); the
surviving mutants listed in the verification chapter. Clean-4 began with
the partition's and the top's routed databases of earlier clean runs up to
date. From an empty folder, clean-1 rebuilt the partition and the top
through global routing, and clean-2 then routed the top again, each byte for
byte as before, but no single run has gone from an empty folder to the end.
Clean-5 rebuilt the partition from an empty folder at ten threads: it passes
its sign-off, but with other figures than route-4 (setup +32.3 ps, hold
+7.7 ps), so the flow now pins eight threads.

Known weaknesses, not yet mended: the top's M7 supply straps stand within
0.11 um of the east and west edges of the north-row partitions, so no M7
track there can come down to M6 without reaching into the partition's
blockage; the ECO keeps M7 off a band along those edges instead of moving
the straps, which would mean building the top again from its power grid.
The ECO's estimate is made on the old wires, and routing every wire again
moves paths over the partitions by up to 20 ps either way, so the margin is
known only after routing; top-13 and top-15 share their edits and ended
0.3 ps apart, with 3.8 ps of setup and 3.4 ps of hold margin in top-15 and
clean-4, and a change that routes differently can miss again. A last pass
that keeps the routed wires did not settle in routing. The ECO takes out a repeater that it
cannot place near its point (5 of 86), which leaves that wire unsplit, and
143 repeaters stay off their path where every point back onto it lies over
a partition. The flow's final report reads hold at input ports about 9 ps
worse at FF than the sign-off (-3.0 ps against
+3.4 ps in top-15), because with two corners loaded the SDC helper takes
another register as the ports' reference (runs/top_build7.rst). The
partition's own drop at one of its 188 clock cells (the leaf buffer
`clkbuf_leaf_60_clk_regs`) is 0.58%, over the 0.4% that the plan sets aside
for them, while its drop in place (1.28% at worst) meets 2.0%. The sign-off IR analysis draws a partition copy's current at the
middle of each pin shape, so the abstract writes each M6 supply wire in 18
pieces; the figure rests on that model. Sign-off counts each SRAM's stated
power on top of its Liberty power (52.5 mW a partition against the 33.8 mW
that the in-place check draws). The M4.W.3 markers lie on the M4 supply
pins of the fakeram7_256x32 abstracts, which the design cannot change, and
the partition's own run sampled no window over them. The channels between
the partitions are full; the north row's reserved M6 tracks cannot line up
with the top's tracks, so the top's buses cross the south row only; a partition
takes a group sample only about every eight cycles; the testbench waits a
fixed time for dispatch in two places; mutant 8 of the partition survives
when its equivalence proof does not finish in time, and mutant 90 would be
caught by a check of the clock gates during reset that the bench, kept at
the ports, cannot make.

![routed top rbf_tx (run top-15): four partitions (hatched), the side strips and channels of the top's cells (dark), the M9 straps](doc/images/rbf_tx_final.png)

## Building and testing

The project needs the installed EDA set of its machine: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and
the sign-off command `signoff`. `signoff` is the project's sign-off and a
required tool; it is installed on the build machine and is not part of this
repository. Only its verdict SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command (below) |
| `make place-antenna`, `make place-top` | synthesis, floorplan, power grid and placement of a level, with scan |
| `make check-floorplan` | holds the placed partition to its floorplan and scan targets |
| `make check-scan` | scan shift simulation through every chain of the latest netlist of both levels |
| `make check-reset-x` | four-state reset simulation of the top RTL in Icarus (and of the netlists given as `NETLIST`) |
| `make check-skew` | clock skew inside the partition, and flat across the hierarchy |
| `make check-flat-timing` | flat timing of both levels' final netlists and SPEFs, every mode and corner |
| `make check-ir-in-place` | static IR drop in place: the top's drop at each landing plus each partition cell's own |
| `make final-antenna`, `make abstract-antenna` | the partition to GDS, and its abstract and timing views |
| `make final-top`, `make abstract-top` | the top to GDS, and its abstract and timing views |
| `make check-slvt` | SLVT share of each level's latest database, against 25% |
| `make check-groups` | short runs of the RTL at 4, 6 and 8 groups against the model's cases |
| `make signoff` | both levels from this checkout to GDS, the whole sign-off of each and the checks above |
| `python3 tests/test_model.py` | self-check of the reference model |
| `python3 model/gen_cases.py` | regenerates the directed cases in tests/cases |

`make ci` runs the reference model's self-check, `signoff run --only
lock,design,bench,mutants,coverage` on `rbf_tx` (whose bench also tests the four
partition copies in place) and on `rbf_antenna`, the
partition's flow through global placement with the floorplan check, and
`signoff run --early` on the partition's placed database and on the top's
synthesized netlist. `.ci/run` installs what it needs and runs `make ci`.
`make ci` ran in fresh clones of commits 912d368, 34a6135, e37f332, 1b85e55,
5945d06, 1431cca and b2212a1 with an empty HOME in 20 to 23 minutes each,
exit status 0 (the commits after b2212a1 change only the README). Every OpenROAD stage runs at eight threads
(`FLOW_THREADS`), because global routing and the repair after it come out
differently at other counts (runs/clean5.rst). `THREADS` sets the project's
checks alone. `make signoff` took 2 h 13 min when the partition and the
top's routed database before its ECO were up to date (clean-4, whose stages
ran at 12 threads before the count was pinned), and takes more from an empty
build folder. A sign-off run reads the build folders named by the `[vars]`
of its configuration, which `-D antenna_dir=...` or `-D top_dir=...` can
point elsewhere. `build/` holds every result and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL: common wrappers, the antenna partition, the top |
| tb/ | the top-level testbench and the SRAM models |
| model/ | the bit-exact reference model and the generator of the directed cases |
| tests/cases/ | directed cases written by the generator |
| flow/ | constraints by mode, synthesis settings and the OpenROAD stages |
| scripts/ | the project's own checks and the layout picture |
| designs/, signoff/ | the design descriptions and sign-off configurations, with the locked limits |
| doc/ | the reference manual: specification, interface, integration notes, constraints, floorplan, verification plan and design review |
| runs/ | the table of runs and a record of each run that decided something |
