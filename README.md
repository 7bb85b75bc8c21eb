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

![routed top rbf_tx (run final-8): four antenna partitions in two rows, the staging and alignment SRAMs in the side strips, the register block, TAP and BIST controller in the south strip, M9 supply straps over all](doc/images/rbf_tx_final8.png)

## Status

Neither level, and so not the design, is signed off. The figures below are
run final-8's (runs/final8.rst), built by `make abstract-top` at 86e1555.

The partition `rbf_antenna` passes the sign-off command: final-8 rebuilt it
from its ECO stage with a DEF and views identical to final-7's, which
`signoff run --record` passed (SIGNOFF PASS at c33d92b). The project's
check of spacing by edge length (`make check-metal-spacing`) fails on it.
The design rule manual asks 25 to 31 nm at short edges on M1 to M3, the
flow's deck does not report such gaps, and the partition's GDS has 16,157
on M1, at the router's via pads on cell pins, and 415 on M3, beside the
power grid's via stacks.

The top `rbf_tx` reached its GDS with its M7 straps running to the die
edge. Its sign-off at 86e1555 is open on `drc` alone, whose 1,120 M4.W.3
markers all lie on kit SRAM pins (the `tool:` row); the deck shows no
M7.AUX.3 in its windows. Three of the project's own checks fail on it:
spacing by edge length (the partitions' gaps four times over and 6,806 in
the top's own area, of the same two kinds), skew across the hierarchy
(101.8 ps against 100 ps) and flat timing (hold -2.6 ps at FF on one path).

| target | bar | `rbf_antenna`, final-8 | `rbf_tx`, final-8 | check |
|---|---|---|---|---|
| setup slack, SS with OCV, every mode | 0 ps or more | +11.8 ps; `shift` +3.71 ns, every register behind a clock gate timed | +12.1 ps; flat +12.1 ps | sign-off `slack`; `make check-flat-timing` |
| hold slack, FF (and SS) | 0 ps or more | +8.1 ps | +5.4 ps; **flat -2.6 ps at FF** | sign-off `slack`; `make check-flat-timing` |
| SLVT share of cells | 25% at most | 20.4% | 15.6% | `make check-slvt` |
| clock skew | 80 ps in a partition, 100 ps across | 64.4 ps alone (69.5 ps in the own check); port registers 19.7 ps off the mean | **101.8 ps across the hierarchy** (flat, func, SS) | sign-off `clocks`; `make check-skew` |
| clock slew at TT | 60 ps | 51.7 ps | 37.4 ps | sign-off `clocks` |
| slew and capacitance | the kit's limits | met | met | sign-off `electrical` |
| static IR drop | 0.8% partition, 1.6% top | 0.45% | 1.37% (8.64 mV) | sign-off `ir` |
| IR drop in place, every cell 2.4% and clock cells 2.0% | as stated | own drop up to 0.25% (share 0.8%); clock cells up to 0.24% (share 0.4%) | worst top cell and clock cell 1.13% (VSS); the top's share to the partition pins 0.83% VDD and 0.88% VSS (1.6%) | `make check-ir-in-place` |
| cycles per output sample | 9.0 at most | 9 | 9 | bench, workload run |
| wideband latency beyond programmed delays | 12 cycles at most | 8 | 8 | bench, workload run |
| testbench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% caught | 15 of 15; 100% and 99.6%; 100% and 95% | every run; 99.3% and 97.8%; 100% and 80% | sign-off `bench`, `coverage`, `mutants` |
| gate-level simulation | every run passes | 24 of 24 | passes | sign-off `gatesim` |
| routing, DRC, LVS | no marker, clean | 0 markers; DRC deck passes on its sampled windows (`make check-drc-antenna`: all M4.W.3 markers around the kit SRAMs lie on their pins); LVS passes | 0 markers; DRC deck M4.W.3 x1,120, all on kit SRAM pins (its `tool:` row); LVS passes | sign-off `routing`, `drc`, `lvs`; `make check-macro-pins` |
| die area | 18,900 and 98,400 um2 at most | 18,895.7 um2 (352 rows, 194.4 by 97.2 um) | 98,256.2 um2 (447.066 by 219.78 um) | sign-off `goals` |
| DRC deck over the whole die, metal from M2 up | no marker beyond the counted rules | pass (M4.W.3 x2,320, all on kit SRAM pins) | not finished on final-8 (the deck's sign-off windows show no M7.AUX.3) | `make check-drc-metal` |
| spacing by edge length, M1 to M3 (and M8, M9) | the design rule manual's | **16,572 gaps**: M1 16,157 (18.0 to 19.2 nm), M3 415 (21.0 nm) | **73,094 gaps**, 6,806 of them outside the partitions (M1 6,044, M3 762) | `make check-metal-spacing` |
| whole sign-off | SIGNOFF PASS | **PASS** (c33d92b, same layout) | **OPEN** on `drc` alone (its `tool:` row) | runs/signoff.csv |

The partition's own checks of skew and in-place IR ran on final-8 through
the top's check. The flat timing check of final-8 fails on one hold path at
FF, from a partition's output register to the top's alignment buffer SRAM,
by 2.6 ps, while the top's sign-off on the partition's views reads +5.4 ps at worst.
The scan shift check passes.

IR maps of final-6 are in doc/images (`*_ir_*_final6.png`), beside those of
the earlier runs; final-8's in-place figures are within 0.01% of them. `make
handoff` collected final-6's views of both levels at 3fd3e70, and Release
1.0 is that hand-off, made with the top not signed off. The hand-off of
final-8 was not collected.

## Closed and open

Closed in final-8: the top's M7 straps run to the die edge, and its routed
GDS reached sign-off with no M7.AUX.3 in the deck's windows. The second ECO
round routes the nets that hold markers once more, in a session of its own.
Closed in final-6 and held here: the top's setup and slew. Closed in final-5 and held here: `shift` times every register
behind a clock gate, and the die areas, the top's routing and port skew.

Open, each a row of `signoff/pending` with its figure:

| item | figure | cause |
|---|---|---|
| DRC deck, `tool:` row | M4.W.3 markers on the M4 supply pins of the kit's SRAM abstracts (1,120 at the top), which the design cannot change | `make check-macro-pins` and `make check-drc-antenna` pass |
| surviving mutants | top 90, 95, 97 and 99, partition 97; none changes a port or register | reasons in the verification chapter |
| spacing by edge length | partition 16,157 M1 and 415 M3 gaps; top 73,094 with its partition copies, 6,806 outside them | M1 at the router's V1 via pads on cell pins, M3 at the ends of the M3 pads of pdngen's via stacks; the router keeps the LEF's 18 nm. A trial with stricter end-of-line rules for the router left no M3 gap and 72% fewer M1 gaps (runs/final8.rst) |
| skew across the hierarchy | 101.8 ps against 100 ps (final-6: 95.8 ps) | not traced yet |
| flat timing | hold -2.6 ps at FF, `u_antenna2` `out_data[31]` to the alignment buffer SRAM (final-6: +0.5 ps) | the top's sign-off reads the partition's views, whose worst hold there is +5.4 ps; not traced further |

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
