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

![routed partition rbf_antenna (run final-5): three group buffers along the north edge, the coefficient table in the south half, the sine/cosine table and delay line to the east](doc/images/rbf_antenna_final5.png)

## Status

The partition `rbf_antenna` is **signed off**: run final-5 (runs/final5.rst)
laid it out from an empty build folder at eight threads with the committed
flow, and `signoff run --record` gave SIGNOFF PASS at 024080c. The top
`rbf_tx`, and so the design, is **not signed off**, and release 1.0 is not
marked. A level is signed off only by the sign-off command's SIGNOFF PASS.

The top of final-5 was built at 024080c from the same partition views.
Its sign-off (`signoff run --record` at 52ca50d) ends in SIGNOFF OPEN:
setup misses by 59.3 ps at four data pins of the staging SRAM and six pins
exceed the slew limit, each an open row of `signoff/pending`, and the DRC
deck's M4.W.3 markers on the kit SRAMs' pins stand on their `tool:` row.
The figures below come from those two sign-offs and from the own
checks run beside them at 52ca50d.

| target | bar | `rbf_antenna`, final-5 | `rbf_tx`, final-5 | check |
|---|---|---|---|---|
| setup slack, SS with OCV, every mode | 0 ps or more | +11.8 ps; `shift` +3.71 ns, every register behind a clock gate timed | **-59.3 ps** at 4 endpoints (the staging SRAM's `wd_in`, through a NAND2x1 on a 27.9 fF wire and a far hold buffer); `shift` met; flat **-59.3 ps** on the same path | sign-off `slack`; `make check-flat-timing` |
| hold slack, FF (and SS) | 0 ps or more | +8.1 ps | met; flat **-10.8 ps** at SS and **-3.1 ps** at FF on group input ports (`s_grp_tdata[46]`), whose port delays the flat netlists count from the mean over both levels | sign-off `slack`; `make check-flat-timing` |
| SLVT share of cells | 25% at most | 20.4% | 15.4% | `make check-slvt` |
| clock skew | 80 ps in a partition, 100 ps across | 64.4 ps alone; port registers 19.7 ps off the mean | 86.8 ps across the hierarchy (flat, func, SS); port registers within the 45.2 ps bound (43.4 ps at SS in the flow's final timing) | sign-off `clocks`; `make check-skew` |
| clock slew at TT | 60 ps | 51.7 ps | met | sign-off `clocks` |
| slew and capacitance | the kit's limits | met, worst slew 252 ps at SS | **6 pins** over 320 ps at SS (worst `input5205/A` 489.8 ps) | sign-off `electrical` |
| static IR drop | 0.8% partition, 1.6% top | 0.45% | 1.37% (8.64 mV) | sign-off `ir` |
| IR drop in place, every cell 2.4% and clock cells 2.0% | as stated | own drop up to 0.25% (share 0.8%); clock cells up to 0.24% (share 0.4%) | worst cell 1.09% and clock cell 1.09% (VDD, the top's `clkbuf_regs_1_`); the top's share to the partition pins 0.83% VDD and 0.88% VSS (1.6%) | `make check-ir-in-place` |
| cycles per output sample | 9.0 at most | 9 | 9 | bench, workload run |
| wideband latency beyond programmed delays | 12 cycles at most | 8 | 8 | bench, workload run |
| testbench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% caught | 15 of 15; 100% and 99.6%; 100% and 95% | 17 of 17; 99.3% and 97.8%; 100% and 80% | sign-off `bench`, `coverage`, `mutants` |
| gate-level simulation | every run passes | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| routing, DRC, LVS | no marker, clean | 0 markers; DRC deck passes on its sampled windows (`make check-drc-antenna`: all M4.W.3 markers around the kit SRAMs lie on their pins); LVS passes | 0 markers; DRC deck M4.W.3 x1,120, all on kit SRAM pins (its `tool:` row); LVS (traced) passes | sign-off `routing`, `drc`, `lvs`; `make check-macro-pins` |
| die area | 18,900 and 98,400 um2 at most | 18,895.7 um2 (352 rows, 194.4 by 97.2 um) | 98,256.2 um2 (447.066 by 219.78 um) | sign-off `goals` |
| whole sign-off | SIGNOFF PASS | **PASS** | **OPEN** on `slack`, `electrical` and `drc` (its `tool:` row) | runs/signoff.csv |

## Closed and open

Closed in final-5: `shift` times every register behind a clock gate at both
levels and in the flat check, since `test_mode` is no longer held there by
case analysis (the flat check now fails on any register that sees no clock
edge); the partition's die area, clock slew and slew, which final-3 missed;
the top's die area (447.066 by 219.78 um, 98,256 um2), its routing (no
short at the clock pin of `u_antenna3`), its port registers' skew and the
skew across the hierarchy (86.8 ps); and the detour of the top's west clock
taps, which had started final-4's global route 99 ps short of hold.

Open, each a row of `signoff/pending` with its figure:

| item | figure | cause |
|---|---|---|
| top setup | -59.3 ps at SS at 4 data pins of the staging SRAM | the NAND2x1 `u_deframer/_4024_` drives a 27.9 fF wire to a far hold buffer (218.5 and 159.9 ps); the ECO estimated the wires it changed from placement (+17.1 ps) |
| top slew | 6 pins over 320 ps at SS, worst 489.8 ps | weak drivers on wires that the ECO estimated from placement and then routed |
| flat timing (own check) | setup -59.3 ps (the top's path above); hold -10.8 ps at SS and -3.1 ps at FF on group input ports | the flat netlists count port delays from the mean arrival over both levels, where the top's sign-off, which meets hold there, counts from the top's own |
| DRC deck, `tool:` row | M4.W.3 markers on the M4 supply pins of the kit's SRAM abstracts, which the design cannot change | `make check-macro-pins` and `make check-drc-antenna` pass |
| surviving mutants | top 90, 95, 97 and 99, partition 97; none changes a port or register | reasons in the verification chapter |

The known weaknesses of the flow and the design are listed with their
figures in runs/final5.rst, runs/final3.rst and runs/final1.rst. Among them:
at 8 groups the bench's `resets` run with seed 3 fails on the RTL before and
after the repairs, and the partitions' timing views are written in `func`
only, so the top does not time `scan_en` into the partitions' pins in
`shift` (the flat check does).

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
ab7d8dd (30 minutes, beside two routing runs), 32592bb (11 minutes),
0659e36 (20 minutes, beside a routing run and a mutation run) and a40bdc6
(26 minutes, beside a routing run and a sign-off). Every OpenROAD stage runs at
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
