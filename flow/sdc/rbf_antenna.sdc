set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set timing_mode $::SIGNOFF_MODE
}
if {$timing_mode ni {func shift mbist}} {
  error "rbf_antenna.sdc: unknown mode $timing_mode"
}
if {![info exists ::flow_timing]} {
  set flow_timing 0
}
if {![info exists ::view_timing]} {
  set view_timing 0
}
set shift_mode [expr {$timing_mode eq "shift"}]

# core clock
if {$shift_mode} {
  set core_period 10000.0
} else {
  set core_period 904.22
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# test controls
if {!$flow_timing} {
  # test_mode is static within a mode, high in shift and low in func and mbist. In shift it is left
  # free, because with a constant on a clock gate's test enable the timer stops the clock at the gate
  # and the registers behind it go untimed. scan_en is held low outside shift and is timed in shift,
  # where it switches between shift and capture.
  if {!$shift_mode} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
}

# drivers and loads
if {$view_timing} {
  # the timing views leave the clock port undriven, because write_timing_model would add its driver to every arc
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

# partition boundary
# rst_n arrives registered from the top's reset tree, so it gets the same budget as the data ports.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set boundary [expr {0.55 * $core_period}]
set_input_delay {*}$outside -max $boundary [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $boundary [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
