set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set timing_mode $::SIGNOFF_MODE
}
if {$timing_mode ni {func shift mbist}} {
  error "rbf_tx.sdc: unknown mode $timing_mode"
}
if {![info exists ::flow_timing]} {
  set flow_timing 0
}
if {![info exists ::view_timing]} {
  set view_timing 0
}
set shift_mode [expr {$timing_mode eq "shift"}]

# clocks
if {$shift_mode} {
  set core_period 10000.0
  set axil_period 10000.0
} else {
  set core_period 904.22
  set axil_period 1808.44
}
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]
create_clock -name tck -period 40000.0 [get_ports tck]
set_clock_uncertainty -setup 27.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# test controls
if {!$flow_timing} {
  # test_mode is static within a mode, high in shift and low in func and mbist. In shift it is left
  # free, because with a constant on a clock gate's test enable the timer stops the clock at the gate
  # and the registers behind it go untimed. scan_en is held low outside shift and is timed in shift,
  # where it switches between shift and capture.
  if {!$shift_mode} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # scan_in feeds only the scan muxes, which scan_en holds closed outside shift
    set_case_analysis 0 [get_ports {scan_in[*]}]
  }
}

# drivers and loads
if {$view_timing} {
  # the timing views leave the clock ports undriven, because write_timing_model would add their driver to every arc
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 10.0 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The srams have a typical view only, so they take 10% at every corner. Their setup and hold
# times grow by 10% both, so the check arcs take the late factor on both sides.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]
set test_outside [at_mean_arrival tck]

proc set_port_budget {outside delay inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay [get_ports $inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay [get_ports $outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
  }
}

if {$shift_mode} {
  set modulator_budget 2000.0
  set upconverter_budget 2000.0
  set control_budget 2000.0
} else {
  set modulator_budget 400.0
  set upconverter_budget 450.0
  set control_budget 720.0
}

# wideband input
set_port_budget $core_outside $modulator_budget {s_wb_tdata[*] s_wb_tvalid} {s_wb_tready}

# group input
set_port_budget $core_outside $modulator_budget {s_grp_tdata[*] s_grp_tdest[*] s_grp_tlast s_grp_tvalid} {s_grp_tready}

# output to the upconverter
set_port_budget $core_outside $upconverter_budget {m_duc_tready} {m_duc_tdata[*] m_duc_tvalid}

# axi4-lite
set_port_budget $axil_outside $control_budget {
  s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready
} {
  s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
  s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid
}

# test access port
set_port_budget $test_outside 16000.0 {tap_tms tap_tdi} {tap_tdo tap_tdo_en}

# scan
set core_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set core_chain_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
if {$shift_mode} {
  set_port_budget $core_outside 2000.0 [concat {scan_en test_mode} $core_chains] $core_chain_outputs
  set_port_budget $axil_outside 2000.0 {scan_in[8]} {scan_out[8]}
} else {
  set_port_budget $core_outside 0.0 [concat {scan_en test_mode} $core_chains] $core_chain_outputs
  set_port_budget $axil_outside 0.0 {scan_in[8]} {scan_out[8]}
  # scan_out is read only in shift, where it has its 2 ns budget. Chains 0 to 7 end in antenna 3, far from
  # the south pins, so outside shift their setup is cut and only the hold check is kept.
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# resets
set reset_bound 900.0
foreach reset {rst_n axil_rst_n trst_n} {
  # each reset enters its own synchronizer, so it is bounded as an asynchronous input and has no hold check
  set_max_delay -ignore_clock_latency $reset_bound -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# tck crossings
set crossing_bound 900.0
# tck is asynchronous. The bist start request, its mirror, busy and done pass synchronizers, and the fail bits are
# qualified by the synchronized done, so these paths are bounded to the longest allowed delay and have no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
