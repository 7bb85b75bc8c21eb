RBF_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ASAP7 = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = rbf_antenna
export DESIGN_NICKNAME = rbf_antenna
export PLATFORM = asap7

# sources
export VERILOG_FILES = $(RBF_ROOT)/rtl/common/rbf_pkg.sv \
                       $(filter-out %/rbf_pkg.sv,$(sort $(wildcard $(RBF_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(RBF_ROOT)/rtl/antenna/*.sv))
export SDC_FILE = $(RBF_ROOT)/flow/sdc/rbf_antenna_flow.sdc

# memories
export ADDITIONAL_LEFS = $(ASAP7)/lef/fakeram_256x64.lef \
                         $(ASAP7)/lef/fakeram7_256x32.lef \
                         $(ASAP7)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7)/lib/NLDM/fakeram_256x64.lib \
                         $(ASAP7)/lib/NLDM/fakeram7_256x32.lib \
                         $(ASAP7)/lib/NLDM/fakeram7_128x64.lib
export SYNTH_BLACKBOXES = fakeram_256x64 fakeram7_256x32 fakeram7_128x64

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 904.22
export ADDER_MAP_FILE :=
export RBF_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# timing
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SRAM_DERATE = 0.10
export CELL_DERATE = 0.05

# floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.5
# The die was sized at the RTL freeze, 352 rows at 53% of the area synthesized
# then (194.4 x 97.2 um), and keeps that size: the wider modulator sum after
# the freeze would otherwise add a row to every partition and push both dies
# past their area goals.
export CORE_ROWS = 352
export CORE_MARGIN = 1.08
export MACRO_HALO = 1.08
export MIN_ROW_WIDTH = 14
export RESERVED_M6_PERIOD = 3

# power grid
export M6_SUPPLY_PERIODS = 6
export M5_STRAP_WIDTH = 0.12
export M5_STRAP_PITCH = 5.4
export M5_CLUSTER_WIDTH = 0.216
export M5_CLUSTER_PITCH = 2.16

# placement and routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MAX_FANOUT = 24
export SLVT_LIMIT = 22
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 8
export SCAN_SKIP = *sync/stage_q?0?*
export PORT_BUFFER = BUFx4_ASAP7_75t_L
export UTILIZATION_LIMIT = 65

# clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
# leaves split over this slew (ps) at the slow corner on placement parasitics,
# against 60 ps at the typical corner at sign-off
export CTS_LEAF_SLEW = 60
export CTS_STRAP_LAYER = M5
export CTS_STRAP_REACH = 6
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_CLK_ROUTING_LAYER = M4
# M2 and M3 carry the pin access of the dense clusters and held most of the
# first detailed-routing markers while M5 was 7% used, so they keep more in reserve.
export ROUTING_LAYER_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.25 M5 0.15 M6 0.25
# flat timing across the hierarchy reads hold inside a partition 4 to 6 ps worse
export ROUTE_HOLD_SLACK_MARGIN = 16
# extracted slew came out up to 12% over the global-route estimate
export SLEW_MARGIN = 20
export DETAILED_ROUTE_END_ITERATION = 64

# fill
export FILLER_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
# ECO on the routed database: slew repair, on the extracted wires, for the
# few pins that routing puts over the limit (7 in lane 3, up to 338 ps
# against 320, in final-1). Setup and hold already meet, so their repair
# changes nothing at a margin of 0. The port buffer on wb_valid
# (ECO_PORT_BUFFERS) stays off, since together with a clock leaf split it
# once left 5 markers on the split clock nets. New cells move at most this
# far (microns, across and up)
export ECO_TIMING = 1
export ECO_SLEW_MARGIN = 5
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 0
export ECO_MAX_DISPLACEMENT = 40 20
# Repair judges slew at the driver and estimates the nets that it visits from
# placement, so it left two group-store loads at 335 ps in final-3. A wire
# whose load slew on the extracted wires exceeds ECO_LOAD_SLEW gets a
# repeater halfway along instead, and the length test is kept out of reach.
export ECO_REPEATER_BUFFER = BUFx4f_ASAP7_75t_SL
export ECO_LOAD_SLEW = 256
export ECO_REPEATER_LENGTH = 1000
export ECO_REPEATER_SLACK = 0
export ECO_REPEATER_DETOUR = 20
# a group-store leaf of final-3 reached 74 ps at the typical corner
export ECO_CLOCK_SLEW = 55
# routing rounds, each after destroying the wires at pins left without access
export ECO_ROUTE_ROUNDS = 3
# second round, on the wires that the first round routed: margins (ps)
export ECO_SIZING_SETUP_MARGIN = 0
export ECO_SIZING_HOLD_MARGIN = 0
