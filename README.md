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

![routed partition rbf_antenna (run final-3): three group buffers along the north edge, the coefficient table in the south half, the sine/cosine table and delay line to the east](doc/images/rbf_antenna_final3.png)

## Status

The design is **not signed off**, and release 1.0 is not marked. A level is
signed off only by the sign-off command's SIGNOFF PASS, and the design
cannot be while any row of `signoff/pending` stands open.

The run of record is final-3 (runs/final3.rst): both levels laid out from
an empty build folder at eight threads from the RTL with the repairs of
commits e8dd4e8, 0b99480 and 7fefc5e, the partition built at e8dd4e8 and
the top at 7fefc5e, each signed with `signoff run --record` at 7ac9d71
(partition) and 32592bb (top). Its figures below come from those runs and
from the own checks run beside them at 32592bb. The top's ECO stage ended
on two routing markers, and its final stage, GDS and views were run by hand
from the ECO's database. Commit 32592bb also changes the partition's
floorplan and ECO for the partition's three misses, so the committed flow
has not yet run at full length, and the next `make signoff` rebuilds both
levels.

| target | bar | `rbf_antenna`, final-3 | `rbf_tx`, final-3 | check |
|---|---|---|---|---|
| setup slack, SS with OCV, every mode | 0 ps or more | +25.1 ps; `shift` +3.51 ns with `scan_en` timed | +11.8 ps; flat +13.9 ps | sign-off `slack`; `make check-flat-timing` |
| hold slack, FF (and SS) | 0 ps or more | +9.1 ps | +3.2 ps (FF); flat **-4.2 ps** at FF (partition output to the alignment SRAM's data pins, whose hold time the 10% check derate raises to 55 ps) and **-6.1 ps** in `shift` at SS (`scan_in[6]`) | sign-off `slack`; `make check-flat-timing` |
| SLVT share of cells | 25% at most | 20.3% | 16.0% | `make check-slvt` |
| clock skew | 80 ps in a partition, 100 ps across | 45.4 ps alone, 53.1 ps in place | **108.3 ps** across the hierarchy (flat, func, SS); port registers **58.1 ps** off the mean (bound 45.2 ps) | sign-off `clocks`; `make check-skew` |
| clock slew at TT | 60 ps | **74.2 ps** (6 pins of one group-store leaf) | 44.8 ps | sign-off `clocks` |
| slew and capacitance | the kit's limits | **2 pins** at 334.8 ps against 320 | **3 pins** over 320 ps (worst 388.8 ps, hold buffers) | sign-off `electrical` |
| static IR drop | 0.8% partition, 1.6% top | 0.45% | 1.46% (9.20 mV) | sign-off `ir` |
| IR drop in place, every cell 2.4% and clock cells 2.0% | as stated | own drop 0.27% VDD and 0.29% VSS (share 0.8%); clock cells 0.20% and 0.25% (share 0.4%) | worst cell 1.07% (VDD, a top cell) and clock cell 0.98%; the top's share to the partition pins 0.86% VDD and 0.88% VSS (1.6%) | `make check-ir-in-place` |
| cycles per output sample | 9.0 at most | 9 | 9 | bench, workload run |
| wideband latency beyond programmed delays | 12 cycles at most | 8 | 8 | bench, workload run |
| testbench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% caught | 15 of 15; 100% and 99.6%; 100% and 95% | 17 of 17; 99.3% and 97.8%; 96.7% and 80% | sign-off `bench`, `coverage`, `mutants` |
| gate-level simulation | every run passes | passes | 24 of 24 | sign-off `gatesim` |
| routing, DRC, LVS | no marker, clean | 0 markers; DRC deck passes on its sampled windows (`make check-drc-antenna`: 2,376 M4.W.3 markers around the kit SRAMs, all on their pins); LVS passes | **2 shorts** on the clock net into `u_antenna3`; DRC deck M4.W.3 x888, all on kit SRAM pins; LVS (traced) passes | sign-off `routing`, `drc`, `lvs`; `make check-macro-pins` |
| die area | 18,900 and 98,400 um2 at most | **19,000.8 um2** (353 rows) | **98,735.5 um2** (follows the partition) | sign-off `goals` |
| whole sign-off | SIGNOFF PASS | **FAIL** on `clocks`, `electrical`, `goals` | **FAIL** on `routing`, `goals`, `levels` (the partition's verdict) and `slack` (a stale pending row, since removed); `clocks` and `electrical` open; `drc` on its `tool:` row | runs/signoff.csv |

## Closed and open

Closed in final-3: the five RTL repairs, each with a bench test that fails on
the RTL before it (the ALIGN_DELAY write, the AXI4-Lite handshake, the
modulator's full range, the underflow bit against a disable, the BIST
result under a core reset and at a slow `tck`); `scan_en` timed in `shift`;
the SRAMs' setup and hold times derated by 10%; the supplies checked before
the placed database that CI reads; the top's setup and hold in every mode
and corner; scan, reset X, SLVT, the skid proof and the partition's DRC
around its SRAMs.

Open, each a row of `signoff/pending` with its figure:

| item | figure | next step |
|---|---|---|
| partition die area | 19,000.8 um2 against 18,900 | the floorplan keeps the freeze's 352 rows (32592bb) |
| partition slew and clock slew | 2 pins at 334.8 ps; one leaf at 74.2 ps | the partition's ECO splits long wires by load slew and clock leaves over 55 ps (32592bb); on a copy of final-3 both checks pass |
| top die area | 98,735.5 um2 against 98,400 | follows the partition's size |
| top routing | 2 shorts on the clock net into `u_antenna3` at its pin (x = 327.5 um) | final-1 routed the same pin at the freeze's partition width without a marker |
| top port skew | port registers 58.1 ps off the mean against 45.2 ps (`m_duc_tdata`, clocked later by the ECO) | the ECO plans the port registers' clocks on the wires of the routing before its own |
| top slew | 3 pins over 320 ps | the ECO repairs slew on wires that its marker step routes again |
| skew across the hierarchy (own check) | 108.3 ps against 100 ps, up to `m_duc_tdata[63]` | as top port skew |
| flat timing (own check) | hold -4.2 ps at FF and -6.1 ps in `shift` | the top's hold repair sees the SRAM's derated hold time only through the partition's view |
| DRC deck, `tool:` row | M4.W.3 markers on the M4 supply pins of the kit's 256x32 SRAM abstracts, which the design cannot change | `make check-macro-pins` and `make check-drc-antenna` pass |
| surviving mutants | top 90, 95, 97 and 99, partition 97, and partition 8 when its proof times out; none changes a port or register | reasons in the verification chapter; final-3's survivor 1 is caught since a2f93bf |

The known weaknesses of the flow and the design are listed with their
figures in runs/final3.rst and runs/final1.rst. Among them: at 8 groups the
bench's `resets` run with seed 3 fails on the RTL before and after the
repairs, and the registers behind clock gates are idle in `shift` timing.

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
| `make check-groups` | short RTL runs at 4, 6 and 8 groups against the model's cases, and the bench's `full_scale` and `disable_load` at each count |
| `make check-macro-pins` | every M4.W.3 marker of the top's DRC run lies on a kit SRAM pin shape |
| `make check-drc-antenna` | the flow's DRC deck around every kit SRAM of the partition's GDS, each M4.W.3 marker held to an SRAM pin shape |
| `make check-skid-equivalence` | k-induction proof (SymbiYosys) that the output alignment's ports equal those of the module at the RTL freeze |

Each check has a `-fault` target (`make check-skew-fault`, `make
handoff-fault`) that passes only when the check fails on a bad input.
`.ci/run` installs what CI needs and runs `make ci`. It passed in fresh
clones with an empty HOME on commits d0a3f82 and e8f95be (20 to 27 minutes),
ab7d8dd (30 minutes, beside two routing runs), 32592bb (11 minutes) and
0659e36 (20 minutes, beside a routing run and a mutation run). Every OpenROAD stage runs at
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
