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

The design is **not signed off**. The partition gives SIGNOFF PASS, and the
top fails its sign-off on setup slack, port skew and slew, and two own
checks (flat timing and skew across the hierarchy), so release 1.0 is not
marked. A level is signed off only by the sign-off command's SIGNOFF
PASS, and the design cannot be while any row of `signoff/pending` stands
open.

The run of record is final-1 (runs/final1.rst), `make signoff` from an
empty build folder at eight threads. Its partition was built at adde773 and
signed at b5ea7b2 and again at eae6195, and its top was built and signed at
eae6195. The RTL is frozen from commit 43ee2d0, with one change after the
freeze (f39ef07, the output alignment's skid write enable, design review
R33), which final-2 is building (runs/final2.rst).

| target | bar | `rbf_antenna`, final-1 | `rbf_tx`, final-1 | check |
|---|---|---|---|---|
| setup slack, SS with OCV, every mode | 0 ps or more | +22.9 ps | **-21.5 ps** (`m_duc_tready` to `u_output_align/skid[110]`, 45 endpoints); flat **-15.9 ps** | sign-off `slack`; `make check-flat-timing` |
| hold slack, FF (and SS) | 0 ps or more | +9.5 ps | +8.5 ps (FF, `u_antenna2` to the alignment buffer's SRAM); the flow's final report reads the same +8.54 ps; flat +1.5 ps at FF | sign-off `slack`; `make check-flat-timing` |
| SLVT share of cells | 25% at most | 20.1% | 19.5% | `make check-slvt` |
| clock skew | 80 ps in a partition, 100 ps across | 73.5 ps alone and 72.9 ps in place (own check) | **108.9 ps** across the hierarchy (flat, func, SS); port registers **54.2 ps** off the mean (bound 45.2 ps) | sign-off `clocks`; `make check-skew` |
| clock slew at TT | 60 ps | 46.8 ps | 38.8 ps | sign-off `clocks` |
| slew and capacitance | the kit's limits | met | **34 pins** over 320 ps (worst 744 ps), one load at 53.5 fF against 46.1 fF | sign-off `electrical` |
| static IR drop | 0.8% partition, 1.6% top | 0.45% VDD, 0.44% VSS | 1.38% VDD, 1.35% VSS (at the ends of the channel between the rows) | sign-off `ir`; `make ir-maps` |
| IR drop in place, every cell 2.4% and clock cells 2.0% | as stated | own drop 0.40% VDD, 0.31% VSS (share 0.8%); clock cells 0.30% and 0.25% (share 0.4%) | worst cell 1.06% and clock cell 1.02% (VSS); the top's share to the partition pins 0.84% VDD, 0.89% VSS | `make check-ir-in-place` |
| cycles per output sample | 9.0 at most | 9 | 9 | bench, workload run |
| wideband latency beyond programmed delays | 12 cycles at most | 8 | 8 | bench, workload run |
| testbench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% caught | 14 of 14; 100% and 99.6%; 30 of 30 and 19 of 20 | 16 of 16; 99.3% and 97.7%; control survivors 90, 95 and 98 | sign-off `bench`, `coverage`, `mutants` |
| routing, DRC, LVS | no marker, clean | 0 markers; DRC deck passes on its sampled windows, which miss the kit SRAM pins that carry M4.W.3 markers in every copy at the top (`make check-drc-antenna`); LVS passes | 0 markers; DRC deck M4.W.3 x1,120, all on kit SRAM pins; LVS (traced) passes | sign-off `routing`, `drc`, `lvs`; `make check-macro-pins` |
| die area | 18,900 and 98,400 um2 at most | 18,895.68 um2 | 98,256.17 um2 | sign-off `goals` |
| whole sign-off | SIGNOFF PASS | **PASS** (28 checks; 29 with the release bars at b5ea7b2) | **FAIL** on `slack`, `clocks`, `electrical`; `drc` on its `tool:` row | runs/signoff.csv |

## Closed and open

Closed: the partition, rebuilt from an empty folder and signed off three
times on the same database, once with the release bars; the IR hot spots of
the partition (its clock cells within their share); the top's M7 straps
3.65 um clear of every partition edge (the ECO's marker step still keeps M7
off a band at the north row's edges, design review R32); the flow's port delays read against the same
reference as the sign-off; the partition's DRC on its kit SRAM pins; the
hand-off views of both levels, written by `make handoff` from final-1 (the
integration notes list them); and `make ci`, which passed on ab7d8dd in a
fresh clone with an empty HOME.

Open, each a row of `signoff/pending` with its figure:

| item | figure | next step |
|---|---|---|
| top setup slack | -21.5 ps on `m_duc_tready` to the skid registers | the skid write enable (f39ef07), in final-2 |
| top port skew | port registers 54.2 ps off the mean against 45.2 ps | the same change takes the skid registers out of the port set; the ECO plans the port registers' clocks on the wires of the routing before its own |
| top slew and capacitance | 34 pins over 320 ps, one load over 46.1 fF | the ECO repairs slew on wires that its marker step then routes again |
| flat timing (own check) | setup -15.9 ps, the same `m_duc_tready` paths | as top setup slack |
| skew across the hierarchy (own check) | 108.9 ps against 100 ps, up to a skid register that the ECO clocked later | as top port skew |
| DRC deck, `tool:` row | M4.W.3 markers on the M4 supply pins of the kit's 256x32 SRAM abstracts, which the design cannot change | `make check-macro-pins` and `make check-drc-antenna` pass |
| surviving mutants | top 90, 95 and 98, partition 97, and partition 8 when its proof times out; none changes a port or register | reasons in the verification chapter |

The known weaknesses of the flow and the grid (repair cells legalized off
their wires, the ECO's repair on wires that its routing replaces, the side
strips' distance from their bumps, the north row's reserved M6 tracks that
the top cannot use) are listed with their figures in runs/final1.rst.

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
| `make check-skid-equivalence` | k-induction proof (SymbiYosys) that the output alignment's ports equal those of the module at the RTL freeze |

Each check has a `-fault` target (`make check-skew-fault`, `make
handoff-fault`) that passes only when the check fails on a bad input.
`.ci/run` installs what CI needs and runs `make ci`. It passed in fresh
clones with an empty HOME on commits d0a3f82 and e8f95be (20 to 27 minutes)
and on ab7d8dd (30 minutes, beside two routing runs). Every OpenROAD stage runs at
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
