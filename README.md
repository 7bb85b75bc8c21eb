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

![routed partition rbf_antenna (run final-1): three group buffers along the north edge, the coefficient table in the south half, the sine/cosine table and delay line to the east](doc/images/rbf_antenna_final.png)

## Status

The partition is signed off and the top is not, so the design is **not
signed off**. It cannot be while any row of `signoff/pending` stands open,
and two do. At the top, the DRC deck's rule M4.W.3 flags the M4 supply pins
of the kit SRAM abstracts, and the sign-off command judges these markers
beyond a stock block's, so the row stands as a fault of the command
(`tool:`). The other row, one of the project's own, lists the surviving
mutants. Release 1.0 is not marked: it waits for the top of the run of
record.

The run of record is final-1, `make signoff` from an empty build folder
(runs/final1.rst). Its partition gives **SIGNOFF PASS** in its whole run,
again with `--record` and again with `--release` (29 checks, release bars
applied, every figure equal to the record), at commit b5ea7b2 on the
database built at adde773. Its top had reached the ECO when this was
written: the ECO's routing left three M6 shorts at the west edges of the
north-row partitions, and the ECO is running again with a marker step that
keeps M7 off those edges and routes every wire again (eae6195, design
review R32). Until it ends, the top's figures stay those of clean-4, `make
signoff` in a clean clone of commit 1c16a70, whose flow is that of 8f088cc.
The RTL is frozen from commit 43ee2d0. The table of runs, the record of
each and the history that led to them are in [runs/index.rst](runs/index.rst).

| target | bar | `rbf_antenna`, final-1 (adde773, signed at b5ea7b2) | `rbf_tx`, clean-4 (1c16a70) | check |
|---|---|---|---|---|
| setup slack, SS with OCV, every mode | 0 ps or more | +22.9 ps | +3.8 ps (`m_duc_tready` to `u_output_align/credits[1]`, func and mbist); flat +10.9 ps | sign-off `slack`; `make check-flat-timing` |
| hold slack, FF (and SS) | 0 ps or more | +9.5 ps | +3.4 ps (FF, `s_grp_tdata[45]` to `u_deframer/beat_data[45]`), met in every mode and corner; flat +4.9 ps at FF | sign-off `slack`; `make check-flat-timing` |
| SLVT share of cells | 25% at most | 20.1% | 18.5% | `make check-slvt` (final-1's partition: scratch run of the same script) |
| clock skew | 80 ps in a partition, 100 ps across | 63.3 ps (sign-off); 73.5 ps (own check, scratch run on final-1) | 91.8 ps across the hierarchy (flat, func, SS); 78.9 ps inside a partition in place; port registers within 40.0 ps of the mean (bound 45.2 ps) | sign-off `clocks`; `make check-skew` |
| clock slew at TT | 60 ps | 46.8 ps | 31.2 ps | sign-off `clocks` |
| static IR drop | 0.8% partition, 1.6% top | 0.45% VDD, 0.44% VSS | 1.43% VDD, 1.41% VSS (map doc/images/rbf_tx_ir_vdd_clean4.png) | sign-off `ir`; `make ir-maps` draws the VDD and VSS maps |
| IR drop in place, every cell 2.4% and clock cells 2.0% at measured power | as stated | own drop 0.40% VDD, 0.31% VSS (share 0.8%); clock cells 0.30%, 0.25% (share 0.4%): scratch estimate under clean-4's placement with the new grid | worst 1.28% (VDD, u_antenna2), clock cells 1.28%; the top's share to the partition pins 0.84% VDD, 0.94% VSS (map doc/images/rbf_tx_ir_in_place_vdd_clean4.png) | `make check-ir-in-place` |
| cells | 27,000 and 14,000 planned | 52,143 after synthesis at `GROUPS` = 4 | 21,524 after the ECO, less fill and taps | sign-off `size`; flow report |
| cycles per output sample | 9.0 at most | 9 | 9 | bench, workload run |
| wideband latency beyond programmed delays | 12 cycles at most | 8 | 8 | bench, workload run |
| testbench | every run passes | 14 of 14 items | 16 of 16 items | sign-off `bench` |
| coverage | 90% of lines and branches | 100% and 99.6% | 99.3% and 97.7% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | passes, control survivors 90, 95 and 98 | sign-off `mutants` |
| routing | no DRC, LVS clean | 0 router markers, DRC deck and LVS pass | 0 router markers; DRC deck M4.W.3 x1,120, all on kit SRAM pins; LVS (traced) passes | sign-off `routing`, `drc`, `lvs`; `make check-macro-pins` |
| die area | 18,900 and 98,400 um2 at most | 18,895.68 um2 | 98,256.17 um2 | sign-off `goals` |
| whole sign-off | SIGNOFF PASS | **PASS**, 29 checks with the release bars | OPEN: 30 checks pass, `drc` open on its `tool:` row | runs/signoff.csv |

## Closed and open

The partition is closed. In final-1 it was rebuilt from an empty build
folder by `make signoff`, and its whole sign-off run passes, also with the
release bars. Both levels are built to GDS with their views by make, and in
clean-4 `make signoff` ran to its end with no failed item: the top's whole
run passed every check but the DRC deck's `tool:` row, and every own check
passed on the pair of levels (flat timing, skew across the hierarchy, scan
shift, SLVT, reset X, IR drop in place and the SRAM pin markers). The
testbench also passes at 6 and 8 groups, CI runs coverage and mutants, and
memory BIST is seen to fail on a faulty SRAM model.

Open, each with its figure in `signoff/pending`:

| item | figure | stand-in |
|---|---|---|
| DRC deck, `tool:` row | 1,120 M4.W.3 markers in clean-4, on the M4 supply pins of the fakeram7_256x32 abstracts, which the design cannot change. The partition's own sign-off DRC passes only because its sampled windows miss those pins: the flow's deck around every kit SRAM of route-4 finds 2,320 such markers (256x32 and 128x64) | `make check-macro-pins` and `make check-drc-antenna` pass |
| surviving mutants | top 90, 95 and 98, partition 97, and partition 8 when its equivalence proof does not finish in time; none changes a port or register (the argument for each is in the verification chapter), and 90 is caught by `make check-reset-x`, which the mutant check does not count | reasons in the verification chapter |

Open in the run of record (runs/final1.rst):

* The top of final-1 has not ended. Its global route after repair stood at
  -59.1 ps of setup (clean-4: -37.6 ps), on the dispatch paths from the
  staging buffer in the west strip to the group registers west of
  `u_antenna3` and on `m_duc_tready` to the skid registers, and the ECO's
  estimate after its repair is -1.6 ps of setup and +12.0 ps of hold. A
  scratch run of the marker step and the final stage at six threads read
  -20.0 ps of setup, all 20 worst endpoints on `m_duc_tready` to the skid
  registers, and port registers 54.2 ps off the mean against a bound of
  45.2 ps, so final-1's top is expected to fail its sign-off; the cause of
  each class is in runs/final1.rst. The 10 ps of margin that closure aims
  at is not reached.
* The ECO's first routing left three M6 shorts where top wires came down
  from M7 at the west edges of the north-row partitions, whose M6 the top
  blocks whole. The band that clean-4's ECO kept along those edges had
  guarded against this, not only against the former M7 straps (R32); the
  marker step now puts it back when markers remain.
* Not done: placing the port registers at their pins (the lane-2/3 input
  registers stand about 220 um from their ports), planning the port
  registers' clock latency in the tree, and repeaters for the long buses
  at placement.
* The maps after the hot spots were cleared and the top's in-place IR
  figures come with final-1's top. The partition's own drop under the new
  top grid is within its shares in a scratch analysis (clock cells 0.30%
  against 0.4%, route-4 0.58%).

Known weaknesses, not yet mended:

* The ECO estimates on the old wires, and routing every wire again moves
  paths over the partitions by up to 20 ps either way.
* The ECO takes out a repeater that it cannot place near its point (11 of
  123 in final-1's first ECO), and repeaters stay off their path where every point back
  onto it lies over a partition.
* The side strips lie under bumps of one rail only, so the east strip's VDD
  and the west strip's VSS come 33 to 50 um from their nearest bump, and the
  256x128 SRAMs there see the top's worst drop (1.43% and 1.41% in clean-4).
  Own M5 pairs over them cost their read paths up to 100 ps and were taken
  out again (R31).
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
| `make signoff` | both levels from this checkout to GDS, the whole sign-off of each (writing its figures to the record, runs/signoff.csv, which CI and release runs compare with), and every own check below but `check-floorplan` and `check-groups` |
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
minutes in the fresh clones of the run history and passed on commits 2d77866,
e7e24b8, d0a3f82 and e8f95be in 20 to 27 minutes (fresh clone, empty HOME);
later commits change documents only. Every OpenROAD stage runs at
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
