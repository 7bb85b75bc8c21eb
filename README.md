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

![routed top rbf_tx (run final-6): four antenna partitions in two rows, the staging and alignment SRAMs in the side strips, the register block, TAP and BIST controller in the south strip, M9 supply straps over all](doc/images/rbf_tx_final6.png)

## Status

Neither level, and so not the design, is signed off.

The partition `rbf_antenna` passes the sign-off command: run final-7
(runs/final7.rst) rebuilt it from an empty folder with the committed flow at
eight threads, and `signoff run --record` gave SIGNOFF PASS at c33d92b,
with final-6's figures. The project's new check of spacing by edge length
(`make check-metal-spacing`) fails on it, though. The design rule manual
asks 25 to 31 nm at line ends on M1 to M3, the flow's deck does not report
such gaps, and the partition's GDS has 16,157 on M1, at the router's via
pads on cell pins, and 415 on M3, beside the power grid's via stacks. Its
whole-die DRC (`make check-drc-metal`) passes.

The top `rbf_tx` of final-6 breaks the deck's M7.AUX.3 (M7 may not bend)
where pdngen cut an M7 strap at its last via. Its M7 straps now run to the
die edge (c33d92b), and the top's power grid stage has no bend. Final-7's
top did not reach its GDS: the second ECO round's routing left 78 spacing
markers between clock nets and rails. The step that routes those nets
again without their double-spacing rule then left 0 markers, but the final
stage, GDS and sign-off of the top were not run. The top's figures below are final-6's, from its sign-off at
f8753c8 and the own checks on its databases, and final-6's layout has the
M7 bends and was not measured by the two new checks.

| target | bar | `rbf_antenna`, final-7 | `rbf_tx`, final-6 | check |
|---|---|---|---|---|
| setup slack, SS with OCV, every mode | 0 ps or more | +11.8 ps; `shift` +3.71 ns, every register behind a clock gate timed | +10.4 ps; flat +10.4 ps | sign-off `slack`; `make check-flat-timing` |
| hold slack, FF (and SS) | 0 ps or more | +8.1 ps | +8.2 ps; flat +0.5 ps at FF | sign-off `slack`; `make check-flat-timing` |
| SLVT share of cells | 25% at most | 20.4% | 15.4% | `make check-slvt` |
| clock skew | 80 ps in a partition, 100 ps across | 64.4 ps alone (69.5 ps in the own check); port registers 19.7 ps off the mean | 95.8 ps across the hierarchy (flat, func, SS); port registers 26.3 ps off the mean against 45.2 ps | sign-off `clocks`; `make check-skew` |
| clock slew at TT | 60 ps | 51.7 ps | 39.3 ps | sign-off `clocks` |
| slew and capacitance | the kit's limits | met, worst slew 252 ps at SS | met, worst slew 276.7 ps at SS | sign-off `electrical` |
| static IR drop | 0.8% partition, 1.6% top | 0.45% | 1.37% (8.64 mV) | sign-off `ir` |
| IR drop in place, every cell 2.4% and clock cells 2.0% | as stated | own drop up to 0.25% (share 0.8%); clock cells up to 0.24% (share 0.4%) | worst cell and clock cell 1.12% (VSS, `eco_clkbuf_tap_column_north_regs_delay_0`); the top's share to the partition pins 0.83% VDD and 0.88% VSS (1.6%) | `make check-ir-in-place` |
| cycles per output sample | 9.0 at most | 9 | 9 | bench, workload run |
| wideband latency beyond programmed delays | 12 cycles at most | 8 | 8 | bench, workload run |
| testbench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% caught | 15 of 15; 100% and 99.6%; 100% and 95% | 17 of 17; 99.3% and 97.8%; 100% and 80% | sign-off `bench`, `coverage`, `mutants` |
| gate-level simulation | every run passes | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| routing, DRC, LVS | no marker, clean | 0 markers; DRC deck passes on its sampled windows (`make check-drc-antenna`: all M4.W.3 markers around the kit SRAMs lie on their pins); LVS passes | 0 markers; DRC deck M4.W.3 x1,120, all on kit SRAM pins (its `tool:` row); LVS (traced) passes | sign-off `routing`, `drc`, `lvs`; `make check-macro-pins` |
| die area | 18,900 and 98,400 um2 at most | 18,895.7 um2 (352 rows, 194.4 by 97.2 um) | 98,256.2 um2 (447.066 by 219.78 um) | sign-off `goals` |
| DRC deck over the whole die, metal from M2 up | no marker beyond the counted rules | pass (M4.W.3 x2,320, all on kit SRAM pins) | not run; final-6's grid has four M7.AUX.3 bends | `make check-drc-metal` |
| spacing by edge length, M1 to M3 (and M8, M9) | the design rule manual's | **16,572 gaps**: M1 16,157 (18.0 to 19.2 nm), M3 415 (21.0 nm) | not run | `make check-metal-spacing` |
| whole sign-off | SIGNOFF PASS | **PASS** | **OPEN** on `drc` alone (its `tool:` row) | runs/signoff.csv |

In the partition's column the sign-off, SLVT and final-stage figures are
final-7's; the own checks of skew and in-place IR ran on final-6, whose
partition layout is the same.

IR maps of final-6 are in doc/images (`*_ir_*_final6.png`), beside those of
the earlier runs. `make handoff` collected final-6's views of both levels
at 3fd3e70 (79 files, the manifest check and every SDC read-back passed),
and the partition also passes the release bars (`signoff run --release`,
SIGNOFF PASS at 3fd3e70). The top's release run at 3fd3e70 ends in
SIGNOFF FAIL on `drc` alone (30 passed, `record` among them), since the
release bars allow no open item and the DRC `tool:` row is open. Release 1.0
is that hand-off, made with the top not signed off.

## Closed and open

Closed in final-7, at the power grid stage only: the top's M7 straps run
to the die edge, so no V6 cover sticks out of a cut strap. Closed in final-6: the top's setup (+10.4 ps, final-5 -59.3 ps) and slew
(no pin over the limit, final-5 six), and the flat timing check. Half the
top's west and east pins now stand on M6, so that their wires cross over the
side strips' SRAMs instead of detouring round them. A second ECO round
repairs on the wires that the first round's routing made and routes only
what it changes. The flat check reads the top's resolved port constraints,
which count from the top's own registers as its sign-off does. Closed in
final-5 and held here: `shift` times every register behind a clock gate,
and the partition's and top's die areas, the top's routing, port skew and
skew across the hierarchy meet their targets.

Open, each a row of `signoff/pending` with its figure:

| item | figure | cause |
|---|---|---|
| DRC deck, `tool:` row | M4.W.3 markers on the M4 supply pins of the kit's SRAM abstracts (1,120 at the top), which the design cannot change | `make check-macro-pins` and `make check-drc-antenna` pass |
| surviving mutants | top 90, 95, 97 and 99, partition 97; none changes a port or register | reasons in the verification chapter |
| spacing by edge length | partition: 16,157 M1 gaps (M1.S.2, S.4, S.5, S.6) and 415 M3 gaps (M3.S.2); top not measured | M1 at the router's V1 via pads on cell pins, M3 at the ends of the M3 pads of pdngen's via stacks; the router keeps the LEF's 18 nm |
| top of final-7 | no final database, GDS or sign-off; the second ECO round's 78 M1 and M2 spacing markers between clock nets and rails were routed away (0 markers) | the tree's double-spacing rule beside rails at pins; the final stage was not run |

The known weaknesses of the flow and the design are listed with their
figures in runs/final6.rst, runs/final5.rst, runs/final3.rst and
runs/final1.rst. Among them: the skew across the hierarchy rose to 95.8 ps
in final-6, 4.2 ps inside its target, because the tree stage put a delay
buffer on the partition trunk that the routed tree does not need; at 8
groups the bench's `resets` run with seed 3 fails on the RTL; and the
partitions' timing views are written in `func` only, so the top does not
time `scan_en` into the partitions' pins in `shift` (the flat check does).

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
