# Routing markers that the ECO's detailed routing leaves, routed again.
#
# The ECO stage writes its database and then fails when detailed routing has
# left markers. In final-1 the top's ECO routing held three markers from its
# 19th iteration to its last (64th). This step, run by the ECO stage only
# after such a failure, reads that database, destroys the wires of every
# signal net that the marker report names, gives them new global routes and
# runs detailed routing again around the kept wires, at most ECO_MARKER_ROUNDS
# times. A pin without an access point (DRT-1231) has its net's wire destroyed
# as well before the next round. The step fails if any marker remains.

source [file join [file dirname [info script]] libraries.tcl]

set_thread_count $::env(THREADS)
read_db [stage_path 5_3_eco.odb]
set block [ord::get_db_block]
set reports [stage_path reports]
set report $reports/5_3_eco_drc.rpt

# {count nets}: markers in a report and the signal nets that they name
proc read_markers { block report } {
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach { match name } [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "eco markers: net $name of a routing marker is not in the database"
    }
    if { ![$net isSpecial] && $net ni $nets } {
      lappend nets $net
    }
  }
  return [list [llength [lsearch -all [split $text "\n"] "violation type:*"]] $nets]
}

proc destroy_wire { net why } {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts "eco markers: wire of net [$net getName] destroyed ($why)"
}

lassign [read_markers $block $report] markers nets
puts "eco markers: $markers markers after the ECO's detailed routing"
if { $markers == 0 } {
  error "eco markers: the ECO's marker report holds no marker, so its failure had another cause"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach { layer adjustment } $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set stopped_pins {}
for { set round 1 } { $markers > 0 && $round <= $::env(ECO_MARKER_ROUNDS) } { incr round } {
  if { [llength $nets] == 0 && [llength $stopped_pins] == 0 } {
    error "eco markers: the $markers markers name no signal net"
  }
  global_route -start_incremental
  foreach net $nets {
    destroy_wire $net "marker, round $round"
  }
  foreach pin $stopped_pins {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $cut - 1 }]]]
    if { $inst eq "NULL" } {
      error "eco markers: pin $pin of DRT-1231 is not in the database"
    }
    destroy_wire [[$inst findITerm [string range $pin [expr { $cut + 1 }] end]] getNet] \
      "no access point at $pin, round $round"
  }
  global_route -end_incremental -congestion_report_file $reports/5_3_eco_markers_congestion_$round.rpt

  set log $reports/5_3_eco_markers_route_$round.log
  set stopped_pins {}
  if { [catch { tee -file $log [list detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
      -output_drc $report -verbose 1] } message] } {
    if { ![string match *DRT-1231* $message] } {
      error $message
    }
    set file [open $log]
    foreach { match pin } [regexp -all -inline {Pin (\S+) does not have access point} [read $file]] {
      lappend stopped_pins $pin
    }
    close $file
    if { [llength $stopped_pins] == 0 } {
      error "eco markers: detailed routing stopped with DRT-1231 and $log names no pin"
    }
    puts "eco markers: round $round stopped on [llength $stopped_pins] pins without an access point"
    continue
  }
  lassign [read_markers $block $report] markers nets
  puts "eco markers: $markers markers after round $round"
}
if { [llength $stopped_pins] > 0 } {
  error "eco markers: detailed routing still stopped after $::env(ECO_MARKER_ROUNDS) rounds"
}
check_antennas -report_file $reports/5_3_eco_antenna.rpt

name_port_nets $block
write_db [stage_path 5_3_eco.odb]
if { $markers > 0 } {
  error "eco markers: $markers markers left after $::env(ECO_MARKER_ROUNDS) rounds, see $report"
}
