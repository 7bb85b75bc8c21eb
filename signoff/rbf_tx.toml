include = "signoff/rbf_tx.limits.toml"
design = "designs/rbf_tx.json"
patience = 4

# axil_clk is divided from the source of core_clk with rising edges aligned
related_clocks = [["core_clk", "axil_clk"]]

# build folders, which a run may name with -D
[vars]
antenna_dir = "build/rbf_antenna"
top_dir = "build/rbf_tx"

[files]
synth = "$top_dir/1_synth.v"
odb = "$top_dir/final.odb"
gds = "$top_dir/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rbf_tx.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rbf_tx.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/rbf_tx.sdc"]

# clocks
[[timing.port]]
name = "clk"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "axil_clk"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "tck"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# resets, bounded by set_max_delay into their synchronizers
[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "axil_rst_n"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "trst_n"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan, held by case analysis outside shift; scan_out is false-pathed there
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "test_mode"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
stages = 3
reason = "core reset from outside, three-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["axil_rst_n"]
stages = 3
reason = "register reset from outside, three-stage synchronizer on axil_clk"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
stages = 2
reason = "test reset from outside, asserts asynchronously and releases through two stages on tck"

# tck and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap*bist_start_request*"]
stages = 3
reason = "bist start request, a level held by the tap until the controller mirrors it back"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_controller*u_start_sync*stage_q*2*", "u_bist_controller*busy*", "u_bist_controller*done*"]
stages = 2
reason = "start mirror, busy and done from the bist controller into the tap"

[[crossing]]
scheme = "qualified"
from = ["u_bist_controller*fail*"]
gated_by = ["u_tap*u_done_sync*stage_q*1*"]
reason = "fail is loaded only as the done toward the tap rises, and only while the tap's synchronized done, mirrored back, is low; no reset clears it, so it holds whenever the tap takes it under the synchronized done"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap*u_done_sync*stage_q*1*"]
stages = 3
reason = "the tap's synchronized done, mirrored back so that the bist controller loads new fail bits only while the tap sees done low"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the physical flow swaps in scan flops and stitches the chains after placement"

[[inserted]]
hold = { "u_antenna0/scan_in" = 0 }
stage = "layout"
reason = "the place stage ends top chains 0 to 7 on antenna 0's scan inputs, which the partition reads only through scan muxes that scan_en holds closed in function"

# interface ports that the specification leaves fixed or unused
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the control port answers only OKAY or SLVERR (Interface, Control port), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb"]
reason = "wstrb is ignored and every write writes the whole register (Interface, Control port)"

# antenna partition, hardened
# The top is placed and routed against the abstract without M6 obstructions,
# because the global router closes a macro's layer wherever it has one. The
# floorplan draws the partition's own M6 bands as the top's blockages instead,
# so this is the abstract that the layout holds.
[[macro]]
name = "rbf_antenna"
lef = "$antenna_dir/rbf_antenna_m6_open.lef"
gds = "$antenna_dir/final.gds"
lib = { slow = "$antenna_dir/rbf_antenna_ss.lib", typical = "$antenna_dir/rbf_antenna_tt.lib", fast = "$antenna_dir/rbf_antenna_ff.lib" }

# memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# memory BIST must report a faulty SRAM model
[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench:run/test=bist"

# Power on the power-virus window of the workload run. The top is fed at its
# bumps, one point on each M9 strap under a bump, as printed by
# scripts/bump_sources.tcl.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
sources.VDD = [["M9", 3.533, 13.890], ["M9", 6.533, 13.890], ["M9", 9.533, 13.890], ["M9", 12.533, 13.890], ["M9", 3.533, 61.890], ["M9", 6.533, 61.890], ["M9", 9.533, 61.890], ["M9", 12.533, 61.890], ["M9", 3.533, 109.890], ["M9", 6.533, 109.890], ["M9", 9.533, 109.890], ["M9", 12.533, 109.890], ["M9", 3.533, 157.890], ["M9", 6.533, 157.890], ["M9", 9.533, 157.890], ["M9", 12.533, 157.890], ["M9", 3.533, 205.890], ["M9", 6.533, 205.890], ["M9", 9.533, 205.890], ["M9", 12.533, 205.890], ["M9", 99.533, 13.890], ["M9", 102.533, 13.890], ["M9", 105.533, 13.890], ["M9", 108.533, 13.890], ["M9", 99.533, 61.890], ["M9", 102.533, 61.890], ["M9", 105.533, 61.890], ["M9", 108.533, 61.890], ["M9", 99.533, 109.890], ["M9", 102.533, 109.890], ["M9", 105.533, 109.890], ["M9", 108.533, 109.890], ["M9", 99.533, 157.890], ["M9", 102.533, 157.890], ["M9", 105.533, 157.890], ["M9", 108.533, 157.890], ["M9", 99.533, 205.890], ["M9", 102.533, 205.890], ["M9", 105.533, 205.890], ["M9", 108.533, 205.890], ["M9", 195.533, 13.890], ["M9", 198.533, 13.890], ["M9", 201.533, 13.890], ["M9", 204.533, 13.890], ["M9", 195.533, 61.890], ["M9", 198.533, 61.890], ["M9", 201.533, 61.890], ["M9", 204.533, 61.890], ["M9", 195.533, 109.890], ["M9", 198.533, 109.890], ["M9", 201.533, 109.890], ["M9", 204.533, 109.890], ["M9", 195.533, 157.890], ["M9", 198.533, 157.890], ["M9", 201.533, 157.890], ["M9", 204.533, 157.890], ["M9", 195.533, 205.890], ["M9", 198.533, 205.890], ["M9", 201.533, 205.890], ["M9", 204.533, 205.890], ["M9", 291.533, 13.890], ["M9", 294.533, 13.890], ["M9", 297.533, 13.890], ["M9", 300.533, 13.890], ["M9", 291.533, 61.890], ["M9", 294.533, 61.890], ["M9", 297.533, 61.890], ["M9", 300.533, 61.890], ["M9", 291.533, 109.890], ["M9", 294.533, 109.890], ["M9", 297.533, 109.890], ["M9", 300.533, 109.890], ["M9", 291.533, 157.890], ["M9", 294.533, 157.890], ["M9", 297.533, 157.890], ["M9", 300.533, 157.890], ["M9", 291.533, 205.890], ["M9", 294.533, 205.890], ["M9", 297.533, 205.890], ["M9", 300.533, 205.890], ["M9", 387.533, 13.890], ["M9", 390.533, 13.890], ["M9", 393.533, 13.890], ["M9", 396.533, 13.890], ["M9", 387.533, 61.890], ["M9", 390.533, 61.890], ["M9", 393.533, 61.890], ["M9", 396.533, 61.890], ["M9", 387.533, 109.890], ["M9", 390.533, 109.890], ["M9", 393.533, 109.890], ["M9", 396.533, 109.890], ["M9", 387.533, 157.890], ["M9", 390.533, 157.890], ["M9", 393.533, 157.890], ["M9", 396.533, 157.890], ["M9", 387.533, 205.890], ["M9", 390.533, 205.890], ["M9", 393.533, 205.890], ["M9", 396.533, 205.890]]
sources.VSS = [["M9", 51.533, 13.890], ["M9", 54.533, 13.890], ["M9", 57.533, 13.890], ["M9", 60.533, 13.890], ["M9", 51.533, 61.890], ["M9", 54.533, 61.890], ["M9", 57.533, 61.890], ["M9", 60.533, 61.890], ["M9", 51.533, 109.890], ["M9", 54.533, 109.890], ["M9", 57.533, 109.890], ["M9", 60.533, 109.890], ["M9", 51.533, 157.890], ["M9", 54.533, 157.890], ["M9", 57.533, 157.890], ["M9", 60.533, 157.890], ["M9", 51.533, 205.890], ["M9", 54.533, 205.890], ["M9", 57.533, 205.890], ["M9", 60.533, 205.890], ["M9", 147.533, 13.890], ["M9", 150.533, 13.890], ["M9", 153.533, 13.890], ["M9", 156.533, 13.890], ["M9", 147.533, 61.890], ["M9", 150.533, 61.890], ["M9", 153.533, 61.890], ["M9", 156.533, 61.890], ["M9", 147.533, 109.890], ["M9", 150.533, 109.890], ["M9", 153.533, 109.890], ["M9", 156.533, 109.890], ["M9", 147.533, 157.890], ["M9", 150.533, 157.890], ["M9", 153.533, 157.890], ["M9", 156.533, 157.890], ["M9", 147.533, 205.890], ["M9", 150.533, 205.890], ["M9", 153.533, 205.890], ["M9", 156.533, 205.890], ["M9", 243.533, 13.890], ["M9", 246.533, 13.890], ["M9", 249.533, 13.890], ["M9", 252.533, 13.890], ["M9", 243.533, 61.890], ["M9", 246.533, 61.890], ["M9", 249.533, 61.890], ["M9", 252.533, 61.890], ["M9", 243.533, 109.890], ["M9", 246.533, 109.890], ["M9", 249.533, 109.890], ["M9", 252.533, 109.890], ["M9", 243.533, 157.890], ["M9", 246.533, 157.890], ["M9", 249.533, 157.890], ["M9", 252.533, 157.890], ["M9", 243.533, 205.890], ["M9", 246.533, 205.890], ["M9", 249.533, 205.890], ["M9", 252.533, 205.890], ["M9", 339.533, 13.890], ["M9", 342.533, 13.890], ["M9", 345.533, 13.890], ["M9", 348.533, 13.890], ["M9", 339.533, 61.890], ["M9", 342.533, 61.890], ["M9", 345.533, 61.890], ["M9", 348.533, 61.890], ["M9", 339.533, 109.890], ["M9", 342.533, 109.890], ["M9", 345.533, 109.890], ["M9", 348.533, 109.890], ["M9", 339.533, 157.890], ["M9", 342.533, 157.890], ["M9", 345.533, 157.890], ["M9", 348.533, 157.890], ["M9", 339.533, 205.890], ["M9", 342.533, 205.890], ["M9", 345.533, 205.890], ["M9", 348.533, 205.890], ["M9", 435.533, 13.890], ["M9", 438.533, 13.890], ["M9", 441.533, 13.890], ["M9", 444.533, 13.890], ["M9", 435.533, 61.890], ["M9", 438.533, 61.890], ["M9", 441.533, 61.890], ["M9", 444.533, 61.890], ["M9", 435.533, 109.890], ["M9", 438.533, 109.890], ["M9", 441.533, 109.890], ["M9", 444.533, 109.890], ["M9", 435.533, 157.890], ["M9", 438.533, 157.890], ["M9", 441.533, 157.890], ["M9", 444.533, 157.890], ["M9", 435.533, 205.890], ["M9", 438.533, 205.890], ["M9", 441.533, 205.890], ["M9", 444.533, 205.890]]
