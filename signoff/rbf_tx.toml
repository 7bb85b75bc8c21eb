include = "signoff/rbf_tx.limits.toml"
design = "designs/rbf_tx.json"
patience = 4

# axil_clk is divided from the source of core_clk with rising edges aligned
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/rbf_tx/1_synth.v"
odb = "build/rbf_tx/final.odb"
gds = "build/rbf_tx/final.gds"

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
reason = "fail is loaded in the cycle that done rises and holds until the next run ends, and the tap takes it only while the synchronized done is high"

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
lef = "build/rbf_antenna/rbf_antenna_m6_open.lef"
gds = "build/rbf_antenna/final.gds"
lib = { slow = "build/rbf_antenna/rbf_antenna_ss.lib", typical = "build/rbf_antenna/rbf_antenna_tt.lib", fast = "build/rbf_antenna/rbf_antenna_ff.lib" }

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
# bumps; the lines of sources are written by scripts/bump_sources.tcl.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
sources.VDD = [["M9", 7.533, 13.890], ["M9", 7.533, 61.890], ["M9", 7.533, 109.890], ["M9", 7.533, 157.890], ["M9", 7.533, 205.890], ["M9", 103.533, 13.890], ["M9", 103.533, 61.890], ["M9", 103.533, 109.890], ["M9", 103.533, 157.890], ["M9", 103.533, 205.890], ["M9", 199.533, 13.890], ["M9", 199.533, 61.890], ["M9", 199.533, 109.890], ["M9", 199.533, 157.890], ["M9", 199.533, 205.890], ["M9", 295.533, 13.890], ["M9", 295.533, 61.890], ["M9", 295.533, 109.890], ["M9", 295.533, 157.890], ["M9", 295.533, 205.890], ["M9", 391.533, 13.890], ["M9", 391.533, 61.890], ["M9", 391.533, 109.890], ["M9", 391.533, 157.890], ["M9", 391.533, 205.890]]
sources.VSS = [["M9", 55.533, 13.890], ["M9", 55.533, 61.890], ["M9", 55.533, 109.890], ["M9", 55.533, 157.890], ["M9", 55.533, 205.890], ["M9", 151.533, 13.890], ["M9", 151.533, 61.890], ["M9", 151.533, 109.890], ["M9", 151.533, 157.890], ["M9", 151.533, 205.890], ["M9", 247.533, 13.890], ["M9", 247.533, 61.890], ["M9", 247.533, 109.890], ["M9", 247.533, 157.890], ["M9", 247.533, 205.890], ["M9", 343.533, 13.890], ["M9", 343.533, 61.890], ["M9", 343.533, 109.890], ["M9", 343.533, 157.890], ["M9", 343.533, 205.890], ["M9", 439.533, 13.890], ["M9", 439.533, 61.890], ["M9", 439.533, 109.890], ["M9", 439.533, 157.890], ["M9", 439.533, 205.890]]
