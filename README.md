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

![routed top rbf_tx (run final-9): four antenna partitions in two rows, the staging and alignment SRAMs in the side strips, the register block, TAP and BIST controller in the south strip, M9 supply straps over all](doc/images/rbf_tx_final9.png)

## Status

Neither the top nor, so, the design is signed off. The figures below are
run final-9's (runs/final9.rst): both levels built from a clean checkout by
the flow as committed at 75e602f, and signed off with `signoff run
--record`.

The partition `rbf_antenna` passes the sign-off command (SIGNOFF PASS).
Final-9 routes both levels with the design rule manual's end-of-line spacing
on M1 and M3, draws each level's own pin shapes as metal in its GDS, gives
the fast timing view's clock-to-output arcs from the earliest arrival, and
lets the top's ECO balance the top's clock against the partitions'. Skew
across the hierarchy (80.4 ps) and flat hold at FF (+6.7 ps) now pass, and
no level has a gap at short edges on M3. `make check-metal-spacing` still
fails on M1 (4,490 gaps in the partition, 1,116 more in the top's own area),
most of them at the sides of the router's V1 via pads where they stand out
of a cell pin.

The top `rbf_tx` misses two sign-off bars that final-8 met: setup at SS by
4.5 ps on one input port path (`s_wb_tdata[95]` to its lane register), and
static IR drop on VSS, 1.657% against 1.6%, at a clock delay buffer that the
ECO's tap balance put in the channel between the partition columns. Both
need another ECO round, which this run did not make. Its sign-off fails on `ir` and `slack`, and is open on `drc`, whose 1,120 M4.W.3 markers all lie on kit SRAM pins (the `tool:` row). The flow's deck over the whole die passes on the top, with no M4.S.2 and no M7.AUX.3, and the sign-off's `drc` drawn with `--seed 1`, whose windows cover the customer's first M7 bend, shows no M7.AUX.3 either.

| target | bar | `rbf_antenna`, final-9 | `rbf_tx`, final-9 | check |
|---|---|---|---|---|
| setup slack, SS with OCV, every mode | 0 ps or more | +7.1 ps; every register behind a clock gate timed in `shift` | **-4.5 ps** (func, mbist; one input port path); flat **-4.5 ps** | sign-off `slack`; `make check-flat-timing` |
| hold slack, FF (and SS) | 0 ps or more | +7.1 ps | +7.0 ps; flat +6.7 ps at FF, +15.6 ps at SS | sign-off `slack`; `make check-flat-timing` |
| SLVT share of cells | 25% at most | 20.4% | 15.2% | `make check-slvt` |
| clock skew | 80 ps in a partition, 100 ps across | 63.2 ps; 68.3 ps in the own check, alone; port skew 38.4 ps | 80.4 ps across the hierarchy, 68.3 ps inside a copy (flat, func, SS); sign-off 61.5 ps; port skew 38.6 ps | sign-off `clocks`; `make check-skew` |
| clock slew at TT | 60 ps | 52.7 ps | 41.4 ps | sign-off `clocks` |
| slew and capacitance | the kit's limits | met | met | sign-off `electrical` |
| static IR drop | 0.8% partition, 1.6% top | 0.45% (2.85 mV) | **1.657% VSS** (10.4 mV) | sign-off `ir` |
| IR drop in place, every cell 2.4% and clock cells 2.0% | as stated | own drop up to 0.25% (share 0.8%); clock cells up to 0.23% (share 0.4%) | worst top cell and clock cell 1.42% (VSS); the top's share to the partition pins 0.88% (1.6%) | `make check-ir-in-place` |
| cycles per output sample | 9.0 at most | 9 | 9 | bench, workload run |
| wideband latency beyond programmed delays | 12 cycles at most | 8 | 8 | bench, workload run |
| testbench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% caught | 15 of 15; 100% and 99.6%; 100% and 95% | 17 of 17; 99.3% and 97.8%; 100% and 80% | sign-off `bench`, `coverage`, `mutants` |
| gate-level simulation | every run passes | 24 of 24 | passes | sign-off `gatesim` |
| routing, DRC, LVS | no marker, clean | 0 markers; DRC deck passes on its sampled windows (`make check-drc-antenna`: all M4.W.3 markers around the kit SRAMs lie on their pins); LVS passes | 0 markers; DRC deck M4.W.3 x1,120, all on kit SRAM pins (its `tool:` row); LVS passes | sign-off `routing`, `drc`, `lvs`; `make check-macro-pins` |
| die area | 18,900 and 98,400 um2 at most | 18,895.7 um2 (352 rows, 194.4 by 97.2 um) | 98,256.2 um2 (447.066 by 219.78 um) | sign-off `goals` |
| DRC deck over the whole die, metal from M2 up | no marker beyond the counted rules | pass (M4.W.3 x2,320, all on kit SRAM pins) | pass, no M4.S.2 and no M7.AUX.3 (M4.W.3 x9,280, all on kit SRAM pins) | `make check-drc-metal` |
| spacing by edge length, M1 to M3 (and M8, M9) | the design rule manual's | **4,490 gaps**, all on M1 (18.0 to 25.0 nm); M3 none | **19,076 gaps**, 1,116 of them outside the partition copies, all on M1 | `make check-metal-spacing` |
| whole sign-off | SIGNOFF PASS | **PASS** (final-9) | **FAIL** on `ir` and `slack`; `drc` open (its `tool:` row) | runs/signoff.csv |

The flat hold miss of final-8 (-2.6 ps at FF) came from the partition's
views: `write_timing_model` gives one clock-to-output arc from the latest
arrival, which the top also used for hold. Final-9's fast view gives the
earliest, and the flat check passes hold in every mode.

IR maps of final-6 are in doc/images (`*_ir_*_final6.png`), beside those of
the earlier runs; final-9's in-place figures were not drawn as maps. `make
handoff` collected final-6's views of both levels at 3fd3e70, and Release
1.0 is that hand-off, made with the top not signed off. The hand-off of
final-8 and final-9 was not collected.

## Closed and open

Closed in final-9: skew across the hierarchy (80.4 ps), flat hold at FF
(+6.7 ps), the whole-die deck at the top (final-8: 264 M4.S.2 at the
partitions' edge pins, now drawn as metal), the gaps at short edges on M3 at both levels, and the partition's
sign-off on a layout routed with the new end-of-line rules. Closed in
final-8: the top's M7 straps run to the die edge. Closed in final-6 and
final-5 and held here: `shift` times every register behind a clock gate, the
die areas, the top's routing and port skew.

Open, each a row of `signoff/pending` with its figure:

| item | figure | cause |
|---|---|---|
| top setup at SS | -4.5 ps in `func` and `mbist`, `s_wb_tdata[95]` to `u_wideband_ingress/wb_data[95]` (the flat check reads the same) | the path was not among the first ECO round's endpoints, and the second round's routing left it short; no third round was run |
| top static IR drop, VSS | 1.657% against 1.6% at `eco_clkbuf_tap_column_north_regs_delay_0` | a BUFx16f delay buffer of the ECO's tap balance in the channel between the partition columns |
| DRC deck, `tool:` row | M4.W.3 markers on the M4 supply pins of the kit's SRAM abstracts, which the design cannot change | `make check-macro-pins` and `make check-drc-antenna` pass |
| surviving mutants | top 90, 95, 97 and 99, partition 97; none changes a port or register | reasons in the verification chapter |
| spacing by edge length | partition 4,490 M1 gaps; top 19,076 with its partition copies, 1,116 outside them | most touch the sides of the router's V1 via pads outside a cell pin, which no end-of-line rule reaches, or are corner gaps, for which M1 has no router rule |
The known weaknesses of the flow and the design are listed with their
figures in runs/final6.rst, runs/final5.rst, runs/final3.rst and
runs/final1.rst. Among them: at 8 groups the bench's `resets` run with
seed 3 fails on the RTL; and the partitions' timing views are written in
`func` only, so the top does not time `scan_en` into the partitions' pins
in `shift` (the flat check does).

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
| `make check-drc-metal` | the flow's DRC deck over each level's whole GDS, on the metal and cuts from M2 up, failing on any rule but the counted ones |
| `make check-metal-spacing` | the gaps of M1 to M3 (and M8 and M9 at the top) by the lengths of the two facing edges, over each level's whole GDS |
| `make check-skid-equivalence` | k-induction proof (SymbiYosys) that the output alignment's ports equal those of the module at the RTL freeze |

Each check has a `-fault` target (`make check-skew-fault`, `make
handoff-fault`) that passes only when the check fails on a bad input.
`.ci/run` installs what CI needs and runs `make ci`. It passed in fresh
clones with an empty HOME on commits d0a3f82 and e8f95be (20 to 27 minutes),
ab7d8dd (30 minutes, beside two routing runs), 32592bb (11 minutes),
0659e36 (20 minutes, beside a routing run and a mutation run), a40bdc6
(26 minutes, beside a routing run and a sign-off), 1423f30 (22 minutes,
beside a routing run) and 3fd3e70 (26 minutes, beside a release run). Every OpenROAD stage runs at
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
