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

![routed partition rbf_antenna (run route-2): three group buffers along the north edge, the coefficient table in the south half, the sine/cosine table and delay line to the east](doc/images/rbf_antenna_final.png)

## Status

The design is **not signed off**. Both levels now have a GDS and a whole
sign-off run, and both runs fail.

* Partition (`rbf_antenna`): run route-2 (scripts of commit 64b6193), built
  in place by `make abstract-antenna`. Its whole sign-off run passes 26 checks and fails
  clocks (TT clock slew 69.6 ps against 60 ps at 6 pins of lane 3) with
  electrical open (`wb_valid` has no input buffer). The ECO stage that was to
  mend both (run route-3) left 5 router markers at the split clock nets and
  is off in the partition; with it off, commit 45b0ceb rebuilds route-2's
  netlist, DEF, LEFs and Liberty views byte for byte.
* Top (`rbf_tx`): run top-1, its first build to GDS (commits 38941d1,
  3f8ec7e and 51cf1f3, with the partition views of route-2), taken past a
  detailed route that left 3 markers. Its whole sign-off run (every mode and
  corner, recorded in runs/signoff.csv) fails: see the table and
  `signoff/pending`.

The figures below come from those runs (runs/index.rst names each); the RTL
is frozen from commit 43ee2d0 (see the verification chapter).

| target | bar | `rbf_antenna` (route-2) | `rbf_tx` (top-1) | source |
|---|---|---|---|---|
| setup slack, SS with OCV, every mode | 0 ps or more | +38.9 ps | **-382.3 ps** (`s_wb_tdata[109]` to `wb_data[109]`; 214 endpoints at SS, 2 at TT and FF) | sign-off `slack` |
| hold slack, FF (and SS) | 0 ps or more | +10.1 ps | +1.1 ps, met in every mode and corner; flat across the hierarchy -2.9 ps at FF | sign-off `slack`; `make check-flat-timing` |
| SLVT share of cells | 25% at most | 20.0% | 17.8% | `make check-slvt` |
| clock skew | 80 ps in a partition, 100 ps across | 69.9 ps | 95.9 ps across the hierarchy (flat, func, SS); 85.4 ps at the top's own registers | `make check-skew`; top's final report |
| clock slew at TT | 60 ps | **69.6 ps at 6 pins** | **173.6 ps, 260 of 2,981 pins** | sign-off `clocks` |
| static IR drop | 0.8% partition, 1.6% top | 0.52% | **6.59% VDD, 7.87% VSS** at the north-row partitions | sign-off `ir` |
| IR drop in place, every cell 2.4% and clock cells 2.0% at measured power | as stated | checked in place in the top (right) | pass on the final pair: worst 2.18% VSS in u_antenna3, clock cells 1.95% (top share 2.29% VSS against 1.6%) | `make check-ir-in-place` |
| cells after synthesis | 27,000 and 14,000 planned | 52,149 at `GROUPS` = 4 | 20,775 after routing | place-1, top-1 |
| cycles per output sample | 9.0 at most | 9 | | bench, workload run |
| wideband latency beyond programmed delays | 12 cycles at most | 8 | | bench, workload run |
| testbench | every run passes | 14 of 14 items | 16 of 16 items | sign-off `bench` |
| coverage | 90% of lines and branches | 100% and 99.6% | 99.3% and 97.7% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 30 of 30, 17 of 20 | sign-off `mutants` |
| routing | no DRC, LVS clean | 0 router markers, DRC deck and LVS pass | **3 router markers** at the north-row partitions' edges; LVS (traced) passes | sign-off `routing`, `lvs` |
| whole sign-off | SIGNOFF PASS | FAIL: 26 passed; clocks failed, electrical open | FAIL: 8 passed, 12 open; 12 failed only on pending rows that their passing items made stale (removed since) | runs/signoff.csv, runs/top_build.rst |

Closed: both levels built to GDS with their views by make, and a whole
sign-off run of each; the partition with timing met in every mode and corner,
skew within 80 ps, gate-level bench, equivalence, DRC and LVS passing; the top
with hold met, its skew within 100 ps across the hierarchy, its scan
chains shifting on the final netlists (`make check-scan`), the in-place IR
check passing on the final pair, and the gate-level bench (with `bist` and
`bist_fault`), LVS by tracing, antenna, power and parasitics passing; the testbench with
its figures, also at 6 and 8 groups; coverage and mutants in CI; memory BIST
seen to fail on a faulty SRAM model; RTL freeze.

Open (each with its figure in `signoff/pending`): the top's setup (a
repeater on the `s_wb_tdata` paths that legalization took 134 um off its path,
and the `m_duc_tready` input through a hold buffer); the top's clock slew;
the top's static IR drop at the north-row partitions; the top's 3 router
markers where wires meet the north-row partitions' edges; the top's 96 input
ports without a buffer; the partition's TT clock slew and `wb_valid`; the
top's DRC (M4.W.3 at 1,120 places, and the 12 um bump landings against M9's
2 um maximum width); the top's equivalence at the partitions' scan inputs, its
structure and crossings entries and the M6 bands of its partition abstract;
flat timing across the hierarchy (setup, and hold -2.9 ps at FF); the
surviving mutants listed in the verification chapter; `make signoff` from a
clean checkout, which would stop where the top's detailed routing leaves its
markers (top-1 went on with `make abstract-top -o route-top -o
abstract-antenna`) and was not run whole this time.

Known weaknesses, not yet mended: repair at the top's global route places
repeaters over the partitions, and legalizing them can take one far off its
path (the ECO stage can move them back, but an ECO routes the whole die again,
so the move belongs in global routing); the channels between the partitions
are full; the north row's reserved M6 tracks cannot line up with the top's
tracks when its pins do, so the top's buses cross the south row only, and the
north row's edges hold the top's last router markers; sign-off adds each
SRAM's stated power to its Liberty power, so SRAM power is counted above the
stated figures; the floorplan check's scan-chain trace fails on a routed
database; a partition takes a group sample only about every eight cycles; the
testbench waits a fixed time for dispatch in two places; mutant 8 of the
partition survives when its equivalence proof does not finish in time; the
ECO stage's repeated code for a port buffer resembles the clock stage's
scan-out buffer.

![routed top rbf_tx (run top-1): four partitions (hatched), the side strips and channels of the top's cells (dark), the M9 bump landings](doc/images/rbf_tx_final.png)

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
`make ci` ran to its end in a fresh clone of commit 45b0ceb with an empty
HOME in 28 minutes on a loaded machine, with no failing target (its exit
status was not captured). `build/` holds every result and is not
committed.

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
