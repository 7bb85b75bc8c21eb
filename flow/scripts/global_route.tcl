source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] back_end.tcl]

read_corners
read_db [stage_path 4_cts.odb]
# The router takes the clock nets from the SDC, so it is read before the
# routes as well, with the port delays still on the ideal clock.
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
dont_use_cells

set reports [stage_path reports]
file mkdir $reports

# layers and capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach { layer adjustment } $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# reserved M6 tracks over the partitions
# The global router would close M6 over a partition wherever the top's bands
# lie, so they are lifted until the global routes are final, and the capacity
# over each partition is cut to its reserved tracks instead. A partition
# blocked whole stays blocked.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set partitions {}
if { [info exists ::env(PARTITION_MASTERS)] } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $::env(PARTITION_MASTERS) } {
      lappend partitions [$inst getBBox]
    }
  }
}
set lifted {}
set opened {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] ne $m6 } {
    continue
  }
  foreach partition $partitions {
    if { [$box xMin] >= [$partition xMin] && [$box xMax] <= [$partition xMax] \
        && [$box yMin] >= [$partition yMin] && [$box yMax] <= [$partition yMax] \
        && [$box getDY] < [$partition getDY] } {
      dict set opened $partition 1
      lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
      break
    }
  }
}
foreach partition [dict keys $opened] {
  set_global_routing_region_adjustment [lmap value [list [$partition xMin] [$partition yMin] \
    [$partition xMax] [$partition yMax]] { expr { double($value) / $dbu }}] \
    -layer M6 -adjustment [expr { 1.0 - 1.0 / $::env(RESERVED_M6_PERIOD) }]
}
puts "route: [llength $lifted] M6 blockages lifted over [dict size $opened] partitions"

global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# port budgets against the routed estimate
# The SDC takes the register nearest the mean clock arrival as the reference of
# every port delay, so it is read again once the wires are known. Read before
# them only, it took a register about 10 ps off the mean, and hold repair here
# buffered port paths that held (hold7300 on m_duc_tready in clean-4, 37.6 ps).
# Read after them only, the router treated the clock nets as signals, and the
# top's registers came 200 ps later.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_timing "global route before repair"

# clock tree held in place
# Legalizing the repair cells would otherwise move clock buffers, and the
# incremental router takes the dirty trunk nets down to M2 and M3 against their
# layer range, which added 80 ps to one lane's branch.
hold_clock_tree

# repair on routed parasitics
# repair_design legalizes its own repeaters within 500 sites and 100 rows
# before it routes them again. At the top a repeater on a wire over a
# partition's middle lies farther than that from any row, so that step stops
# with DPL-0036 after the repeaters are in. The stop is then logged and the
# repeaters are legalized below within ROUTE_MAX_DISPLACEMENT; check_placement
# at the end of the stage fails the run if any cell is still not legal.
set wire_args {}
if { [info exists ::env(ROUTE_MAX_WIRE_LENGTH)] } {
  set wire_args [list -max_wire_length $::env(ROUTE_MAX_WIRE_LENGTH)]
}
proc repair_then_legalize { name command } {
  if { [catch { uplevel 1 $command } message] } {
    if { ![string match "*DPL-0036*" $message] } {
      error $message
    }
    puts "route: $name stopped at its own legalization ($message); legalized below"
  }
}
# With ROUTE_DETOUR (um), repeaters that legalizing took that far off their
# path go back onto it, and only they are legalized again.
proc return_detours_and_legalize {} {
  if { ![info exists ::env(ROUTE_DETOUR)] } {
    return
  }
  set moved [return_detours $::env(ROUTE_DETOUR) {}]
  if { [llength $moved] == 0 } {
    return
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $moved } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  legalize ROUTE_MAX_DISPLACEMENT
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
repair_then_legalize repair_design { repair_design -slew_margin $::env(SLEW_MARGIN) {*}$wire_args }
global_route -start_incremental
legalize ROUTE_MAX_DISPLACEMENT
return_detours_and_legalize
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_then_legalize repair_timing { repair_timing -setup -hold -skip_buffer_removal \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(ROUTE_HOLD_SLACK_MARGIN) }
global_route -start_incremental
legalize ROUTE_MAX_DISPLACEMENT
return_detours_and_legalize
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt
check_placement -verbose

foreach box $lifted {
  odb::dbObstruction_create $block $m6 {*}$box
}

global_connect
check_supplies
check_port_buffers $block
name_port_nets $block
write_db [stage_path 5_1_grt.odb]

estimate_parasitics -global_routing
report_stage 5_1_grt
