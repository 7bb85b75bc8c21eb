# Second ECO round, on the database that the first round routed again.
# The first round repairs on wires extracted before it routes every net again,
# and estimates the nets that it changes from placement. Its routing then
# gave some of those nets far longer wires than the estimate: in final-5 a
# NAND2x1 (u_deframer/_4024_) drove 27.9 fF to a hold buffer that the first
# round had added, and the top missed setup by 59 ps. This round repairs slew,
# then setup by sizing and hold by buffers, on the wires extracted from that
# routing, and routes only the nets that it touches. With nothing to mend,
# the database passes on unchanged.
#
# ECO_STEP=measure extracts the wires in a session of its own, so that the
# extraction stays out of the database; ECO_STEP=edit makes the repairs.
# When the edit's routing leaves markers, ECO_STEP=markers routes the nets
# that hold them once more, in a session of its own on the written database.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] back_end.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set input [stage_path 5_3_eco.odb]
set output [stage_path 5_4_sizing.odb]
set reports [stage_path reports]
file mkdir $reports
set routed_spef $reports/5_4_sizing_routed.spef

if { $::env(ECO_STEP) eq "measure" } {
  set_thread_count $::env(THREADS)
  source $::env(PLATFORM_TCL)
  read_db $input
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $routed_spef
  exit
}

# nets with markers routed again
if { $::env(ECO_STEP) eq "markers" } {
  set markers [route_marker_nets $output $reports/5_4_sizing_drc.rpt $reports/5_4_sizing_markers]
  if { $markers > 0 } {
    error "sizing: routing the nets with markers again left $markers markers, see $reports/5_4_sizing_markers_drc.rpt"
  }
  exit
}
if { $::env(ECO_STEP) ne "edit" } {
  error "sizing: ECO_STEP is measure, edit or markers"
}

read_corners
read_db $input
set block [ord::get_db_block]

# port budgets against the extracted wires, as in the first round
foreach corner {slow fast} {
  read_spef -corner $corner $routed_spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_timing "sizing before repair"

# The global router follows every edit from here on, since resizing a cell
# before it has started ends the session with a segmentation fault.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach { layer adjustment } $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# repairs
# Nets that repair changes are estimated from placement, the rest keep their
# extracted wires.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $routed_spef
}
dont_use_cells
set masters {}
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
repair_design -slew_margin [expr { [info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : $::env(SLEW_MARGIN) }]
repair_timing -setup -hold -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -setup_margin $::env(ECO_SIZING_SETUP_MARGIN) -hold_margin $::env(ECO_SIZING_HOLD_MARGIN)

lassign [changed_cells $block $masters] new_insts touched_nets added resized
foreach inst $new_insts {
  puts "sizing: [$inst getName] [[$inst getMaster] getName]"
}
report_stage_timing "sizing after repair"
puts "sizing: added $added cells and resized $resized"
if { [llength $new_insts] == 0 } {
  puts "sizing: nothing to mend"
  file copy -force $input $output
  exit
}

# placement of the new and resized cells only
place_only $block $new_insts
check_placement -verbose
global_connect
check_supplies

# routing of the touched nets, among the wires of every other net
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "sizing: [llength $touched_nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/5_4_sizing_congestion.rpt
set markers [route_eco $block $reports/5_4_sizing]
check_antennas -report_file $reports/5_4_sizing_antenna.rpt

name_port_nets $block
write_db $output
if { $markers > 0 } {
  error "sizing: detailed routing left $markers markers, see $reports/5_4_sizing_drc.rpt"
}
