# top level of the RBF transmit filter, holding four antenna partitions
kind = "block"
kit = "asap7"

# twice the top's own planned 14,000, as a ceiling
cells = 28000

# 3% per rail at 1.25 times power-virus power is 2.4% at the measured power,
# shared as 1.6% here (bumps to partition pins) and 0.8% in each partition
[limits]
ir_drop_pct = 1.6

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis, every macro accessed every cycle
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 5.0

# longest bound on a crossing or an asynchronous input
[timing]
max_delay_ns = 0.9

# test clock, 25 MHz and asynchronous, in every mode
[[timing.clock]]
name = "tck"
period_ns = 40.0
uncertainty_ns = [0.008, 0.027]

# core clock, 1.10592 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.90422
uncertainty_ns = [0.008, 0.027]

# AXI4-Lite clock, 552.96 MHz, synchronous 2:1 with the core clock
[[timing.clock]]
name = "axil_clk"
modes = ["func", "mbist"]
period_ns = 1.80844
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# test access port, in every mode
[[timing.port]]
name = "tap_*"
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# modulator, wideband stream
[[timing.port]]
name = "s_wb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# modulator, group stream
[[timing.port]]
name = "s_grp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# digital upconverter
[[timing.port]]
name = "m_duc_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# AXI4-Lite, against the AXI4-Lite clock
[[timing.port]]
name = "s_axil_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# one summed output sample every nine core cycles
[[goal]]
figure = "bench_cycles_per_sample"
max = 9.0

# wideband path, top input to top output, beyond the programmed delays
[[goal]]
figure = "bench_wideband_fixed_latency_cycles"
max = 12.0

# outline at RTL freeze: four partitions at 53% utilization, 12 um channels,
# and side strips at the width of a 256x128 SRAM with its halos (447.07 x 219.78 um)
[[goal]]
figure = "die_area_um2"
max = 98400
