RBF_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ASAP7 = $(FLOW_HOME)/platforms/asap7
ANTENNA_DIR ?= $(RBF_ROOT)/build/rbf_antenna

export DESIGN_NAME = rbf_tx
export DESIGN_NICKNAME = rbf_tx
export PLATFORM = asap7

# sources
# The partition is known from its timing view alone, since slang turns the body
# of a black box into parameters that the instances then lack.
export VERILOG_FILES = $(RBF_ROOT)/rtl/common/rbf_pkg.sv \
                       $(filter-out %/rbf_pkg.sv,$(sort $(wildcard $(RBF_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(RBF_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(RBF_ROOT)/flow/sdc/rbf_tx_flow.sdc

# memories and the hardened partition
export ADDITIONAL_LEFS = $(ASAP7)/lef/fakeram_256x128.lef \
                         $(ANTENNA_DIR)/rbf_antenna_m6_open.lef
# The SRAM wrapper names every macro size in its generate branches, so the
# partition's macros are read here too, for elaboration only.
export ADDITIONAL_LIBS = $(ASAP7)/lib/NLDM/fakeram_256x128.lib \
                         $(ASAP7)/lib/NLDM/fakeram_256x64.lib \
                         $(ASAP7)/lib/NLDM/fakeram7_256x32.lib \
                         $(ASAP7)/lib/NLDM/fakeram7_128x64.lib \
                         $(ANTENNA_DIR)/rbf_antenna_ss.lib
export SYNTH_BLACKBOXES = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64 rbf_antenna
export PARTITION_MASTERS = rbf_antenna
export ADDITIONAL_GDS = $(ANTENNA_DIR)/final.gds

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
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(ANTENNA_DIR)/rbf_antenna_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(ANTENNA_DIR)/rbf_antenna_ff.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(ANTENNA_DIR)/rbf_antenna_tt.lib

# floorplan
export CORE_UTILIZATION = 53
export CORE_MARGIN = 1.08
export PARTITION_CHANNEL = 12
export SIDE_STRIP_MIN = 22
export SOUTH_STRIP_MIN = 10.8
export MACRO_HALO = 2.16
export MIN_ROW_WIDTH = 14
export RESERVED_M6_PERIOD = 3

# power grid
export BUMP_PITCH = 48
# 12 um bumps let ten columns fit the core, one over each side strip
export BUMP_LANDING = 12
export M7_STRAP_WIDTH = 0.416
export M7_STRAP_SPACING = 0.096
export M7_STRAP_PITCH = 10.8
# fifteen M7 tracks between a pair and a partition edge
export M7_EDGE_CLEARANCE = 1.0
# M8 and M9 straps are as wide as the deck allows (2 um) and 1 um apart, the
# spacing it asks between long wires. Each column of bumps lands on its four
# M9 straps, and every M8 strap has an M9 strap stacked on it.
export M8_STRAP_WIDTH = 2
export M8_STRAP_SPACING = 1
export M8_STRAP_PITCH = 6
export M9_STRAP_WIDTH = 2
export M9_STRAP_SPACING = 1
export M9_STRAPS = 4
export M9_STACK_VIA_PITCH = 3

# placement and routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MAX_FANOUT = 24
export SLVT_LIMIT = 22
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 8
export SCAN_SKIP = *sync/stage_q?0?*
export PORT_BUFFER = BUFx4_ASAP7_75t_L
# input port buffers stand among their loads, off the crowded west ports
export PORT_BUFFERS_AT_LOADS = 1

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
export CTS_TRUNK_SPACING = 100
# taps (name, x and y in um) where the placement puts the top's registers:
# the side strips, the channels and the south strip
export CTS_TAPS = west_south 12 50 west_north 12 170 \
                  channel_1 55 115 channel_2 115 115 channel_3 175 115 channel_4 300 115 channel_5 390 115 \
                  column_south 223 60 column_north 223 165 \
                  east_south 436 50 east_north 436 170 \
                  south_1 70 6 south_2 180 6 south_3 290 6 south_4 390 6
# taps in the side strips, fed through a repeater beside the partitions
export CTS_TAP_FEEDS = west_south west_north east_south east_north
# axil_clk has a tree of its own, a quarter the depth of core_clk's
export CTS_BALANCE_CLOCKS = axil_clk core_clk
# one BUFx16f driving the next, at the slow corner on placement parasitics
# (20.0 ps a stage in a thirteen-buffer chain of one build; 17 overshot the
# lane gates by up to 37 ps)
export CTS_BALANCE_STEP = 20
export CTS_MAX_DISPLACEMENT = 2000 400
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_CLK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.25 M5 0.15 M6 0.25 M7 0.15
export ROUTE_HOLD_SLACK_MARGIN = 12
# the channels between the partitions are full, so repeaters that repair puts
# over a partition may have to go far (microns, across and up)
export ROUTE_MAX_DISPLACEMENT = 8000 1000
export ROUTE_MAX_WIRE_LENGTH = 1000
# repeaters that legalizing takes this far (um) off their path go back onto it
export ROUTE_DETOUR = 20
export SLEW_MARGIN = 20
export DETAILED_ROUTE_END_ITERATION = 64

# fill
export FILLER_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
# ECO on the routed database
# Routing moved the taps of the clock tree apart and left setup, slew and
# hold misses that timing repair at global route did not see. The ECO balances
# the taps on the extracted wires, repairs slew and timing by sizing and hold
# buffers (5 ps margins on top-3 gave -21.9 ps in its estimate), and routes
# every wire again from the global routes, since routing around the kept wires
# of top-3 stopped at 87 markers.
export ECO_TIMING = 1
export ECO_TAP_BALANCE = 1
# The ECO plans the spread of core_clk over both levels to 12 ps inside the
# 100 ps target, for the routing after it, and times a partition's registers
# from its view's clock tree paths, which carry none of the constraints' 5%
# late derate.
export ECO_HIERARCHY_SKEW = 88
export ECO_VIEW_DERATE = 1.05
export ECO_SETUP_MARGIN = 10
# Routed again, two paths over the west partitions came out 21 ps below the
# estimate and one input 10 ps short of hold (top-4), so the registers under
# 25 ps are clocked later where their other paths allow it.
export ECO_HOLD_MARGIN = 12
export ECO_SKEW_TARGET = 25
export ECO_SKEW_BUFFER = BUFx4_ASAP7_75t_L
# one BUFx4 driving a register's clock pin at the slow corner: 22.5 to 22.8 ps
# with the early derate in top-12's sign-off (15 had been assumed)
export ECO_SKEW_STEP = 23
# and 13.4 ps at the fast corner (clean-4)
export ECO_SKEW_FAST_STEP = 13.4
# the sign-off's port skew bound (percent of the period) and a margin (ps)
# for the mean's own shift and for routing
# In final-3 the ECO planned its port registers within 40.0 ps of the mean and
# sign-off measured 58.1 ps (u_output_align/m_duc_tdata[63]): routed, the
# east tap's delay buffers and the register's two skew buffers came out 18 ps
# slower than planned.
export ECO_PORT_SKEW = 5
export ECO_PORT_SKEW_MARGIN = 19
# Repair left four loads at the far end of long wires over the slew limit
# (320 ps less SLEW_MARGIN), and top-6's worst path ran on a 186 um wire
# without a repeater, so such wires get one halfway along. Split, a wire of
# 140 um or more saves more than the repeater's own delay.
export ECO_REPEATER_BUFFER = BUFx12f_ASAP7_75t_SL
export ECO_LOAD_SLEW = 256
export ECO_REPEATER_LENGTH = 140
export ECO_REPEATER_SLACK = 40
# a repeater whose legal place lengthens its wire by more than this (um) is taken out again
export ECO_REPEATER_DETOUR = 20
# the worst tenth of the nets routed again go onto the layers of least resistance
export ECO_CRITICAL_NETS = 10
export ECO_ROUTE_MARKERS = 1
export ECO_REROUTE_ALL = 1
# new cells move at most this far (microns, across and up)
# Repair may put a cell over the middle of a partition, 194.4 x 97.2 um, and
# the nearest row then lies up to half the partition's width or height away
# (final-2's first ECO could not place u_config_forwarder/wire7547 within
# 40 x 20 um).
export ECO_MAX_DISPLACEMENT = 100 50
# routing rounds, each after destroying the wires at pins left without access
export ECO_ROUTE_ROUNDS = 3
# When the ECO's routing leaves markers, the marker step keeps M7 off a band
# this far (um) inside the east and west edges of the north-row partitions,
# whose M6 the top blocks whole, and routes every wire again (final-1 held
# three M6 shorts at those edges; clean-4's ECO had the band and none)
export ECO_EDGE_BAND = 1.2
# second round, on the wires that the first round routed: margins (ps)
export ECO_SIZING_SETUP_MARGIN = 5
export ECO_SIZING_HOLD_MARGIN = 3
