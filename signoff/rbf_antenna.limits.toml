# antenna partition of the RBF transmit filter, one of four identical copies
kind = "block"
kit = "asap7"

# twice the planned 27,000, as a ceiling, since synthesis settings alone move the count by half
cells = 54000

# 3% per rail at 1.25 times power-virus power is 2.4% at the measured power,
# shared as 1.6% for the top (bumps to partition pins) and 0.8% here (pins to cells)
[limits]
ir_drop_pct = 0.8

# every third M6 track stays free for the top's buses
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis, every macro accessed every cycle
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram7_128x64 = 1.6

# core clock, 1.10592 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.90422
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# one summed output sample every nine core cycles
[[goal]]
figure = "bench_cycles_per_sample"
max = 9.0

# outline at RTL freeze: the synthesized cell and SRAM area at 53% utilization,
# on a 2:1 die of 194.40 x 97.20 um
[[goal]]
figure = "die_area_um2"
max = 18900
