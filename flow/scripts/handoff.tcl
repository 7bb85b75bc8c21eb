source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing_view.tcl]

# One session a corner and view, as in abstract.tcl. The views are read from
# the level's final results and written into the hand-off folder only.
set step $::env(HANDOFF_STEP)
set output $::env(HANDOFF_OUTPUT)
set_thread_count $::env(THREADS)
source $::env(PLATFORM_TCL)

if { $step eq "netlist" } {
  read_db [stage_path final.odb]
  write_verilog $output
  exit
}

set corner $::env(HANDOFF_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db [stage_path final.odb]
read_spef [stage_path $::env(DESIGN_NAME)_$corner.spef]
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set sdc [file join [file dirname $::env(SDC_FILE)] $::env(DESIGN_NAME).sdc]

# constraints of one mode, resolved
# The mode SDC places its port delays against the register nearest the mean
# clock arrival of this corner, through a helper of the sign-off installation.
# write_sdc keeps the result (delay, clock, reference pin) and none of the Tcl.
if { $step eq "sdc" } {
  read_strict_sdc $sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 6 $output
  exit
}

# timing model, with the clock ports undriven as in abstract.tcl
set ::view_timing 1
read_strict_sdc $sdc

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $output]] -cell_name $::env(DESIGN_NAME) $output
if { $corner eq "fast" } {
  earliest_clock_to_output $output
}
