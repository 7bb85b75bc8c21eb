include = "signoff/rbf_antenna.limits.toml"
design = "designs/rbf_antenna.json"

# build folders, which a run may name with -D
[vars]
antenna_dir = "build/rbf_antenna"

[files]
synth = "$antenna_dir/1_synth.v"
odb = "$antenna_dir/final.odb"
gds = "$antenna_dir/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rbf_antenna.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rbf_antenna.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/rbf_antenna.sdc"]

# every port is registered beside its pin, so the top takes 55% of the cycle outside
[[timing.port]]
name = "*"
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the physical flow swaps in scan flops and stitches the chains after placement"

# the credit port is as wide as the largest group count, and groups 4 to 7 do not exist at GROUPS = 4
[[allow]]
what = "constant_output"
names = ["grp_credit[4]", "grp_credit[5]", "grp_credit[6]", "grp_credit[7]"]
reason = "credit returns of the groups that GROUPS = 4 leaves out are tied low"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# the top's SRAMs, for the top-level bench that tests the partition in place
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# power on the power-virus window of the workload run
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
