# ECO on the routed database: the last electrical misses that routing leaves,
# mended with new or moved cells only, every other cell locked, and only the nets that
# the edits touch routed again. With nothing to mend, the database passes on
# unchanged.
#
# - Input ports: with ECO_PORT_BUFFERS = 1, each input port whose net reaches
#   any cell other than a buffer gets a PORT_BUFFER of its own beside the port.
# - Repeaters off their path: with ECO_DETOUR set, a signal buffer that
#   legalization left more than ECO_DETOUR um outside the box of its driver
#   and loads is moved back onto it.
# - Clock slew: with ECO_CLOCK_SLEW set, the clock tree is timed at the typical corner on wires
#   extracted from the routing. A clock net with a sink over ECO_CLOCK_SLEW
#   (ps) is split: its sinks around the sink farthest from the driver move to
#   a copy of the driver, placed among them and fed from the driver's own
#   input net, so that they keep the same depth of the tree.
# - Routing markers: with ECO_ROUTE_MARKERS = 1, every net named in the
#   routing stage's marker report is routed again.
# - Setup and hold: with ECO_TIMING = 1, timing repair runs at the slow and
#   fast corners on the extracted wires, to ECO_SETUP_MARGIN and
#   ECO_HOLD_MARGIN (ps). Its new and resized cells are placed and routed
#   like the other edits.
#
# The stage runs twice: ECO_STEP=measure extracts the routed wires and lists
# the clock nets over the target, in a session of its own so that the
# extraction stays out of the database; ECO_STEP=edit makes the edits.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] back_end.tcl]

set timing_repair [expr { [info exists ::env(ECO_TIMING)] && $::env(ECO_TIMING) }]
if { $::env(ECO_STEP) eq "edit" && $timing_repair } {
  read_corners
} else {
  set_thread_count $::env(THREADS)
  source $::env(PLATFORM_TCL)
  foreach lib $::env(TYPICAL_LIB_FILES) {
    read_liberty $lib
  }
}
read_db [stage_path 5_route.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set reports [stage_path reports]
file mkdir $reports
set clock_list $reports/5_3_eco_clock_nets.txt

# clock slew on the extracted wires
# The kit has one set of extraction rules, so the corners share one extraction.
set routed_spef $reports/5_3_eco_routed.spef
if { $::env(ECO_STEP) eq "measure" } {
  if { [info exists ::env(ECO_CLOCK_SLEW)] || $timing_repair } {
    define_process_corner -ext_model_index 0 rules
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $routed_spef
  }
  if { ![info exists ::env(ECO_CLOCK_SLEW)] } {
    set file [open $clock_list w]
    puts $file "# clock slew not checked: ECO_CLOCK_SLEW is not set"
    close $file
    puts "eco: clock slew not checked: ECO_CLOCK_SLEW is not set"
    exit
  }
  read_spef $routed_spef
  set clock_pins [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]]
  if { [llength $clock_pins] == 0 } {
    error "eco: no clock pins found"
  }
  set over {}
  set worst 0
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if { $slew eq "" } {
      continue
    }
    set worst [expr { max($worst, $slew) }]
    if { $slew > $::env(ECO_CLOCK_SLEW) } {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
        dict set over [$net getName] 1
      }
    }
  }
  set file [open $clock_list w]
  puts $file "# [llength $clock_pins] clock pins, worst slew [format %.2f $worst] ps at the typical corner,\
    [dict size $over] nets over $::env(ECO_CLOCK_SLEW) ps"
  foreach name [dict keys $over] {
    puts $file $name
  }
  close $file
  puts "eco: [llength $clock_pins] clock pins, worst slew [format %.2f $worst] ps at the typical corner,\
    [dict size $over] nets over $::env(ECO_CLOCK_SLEW) ps"
  exit
}
if { $::env(ECO_STEP) ne "edit" } {
  error "eco: ECO_STEP is measure or edit"
}
set over {}
set file [open $clock_list]
foreach line [split [read $file] "\n"] {
  if { $line eq "" || [string match "#*" $line] } {
    continue
  }
  set net [$block findNet $line]
  if { $net eq "NULL" } {
    error "eco: clock net $line of the measure step is not in the database"
  }
  dict set over $line $net
}
close $file

set new_insts {}
set touched_nets {}

proc is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc safe_name { name } {
  return [regsub -all {[^A-Za-z0-9_]} $name _]
}

# input ports
set ports {}
if { [info exists ::env(ECO_PORT_BUFFERS)] && $::env(ECO_PORT_BUFFERS) } {
  set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
  if { $port_buffer eq "NULL" } {
    error "eco: PORT_BUFFER $::env(PORT_BUFFER) is not in the libraries"
  }
  set ports [$block getBTerms]
}
foreach bterm $ports {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set loads {}
  set bare {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      if { ![is_buffer [$iterm getInst]] } {
        lappend bare $iterm
      }
    }
  }
  if { [llength $bare] == 0 } {
    continue
  }
  set name [safe_name [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer eco_${name}_input_buffer]
  set inner [odb::dbNet_create $block eco_${name}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  lappend touched_nets $net $inner
  puts "eco: input port [$bterm getName] buffered, [llength $loads] loads of which [llength $bare] were not buffers"
}

set radius [expr { $::env(CTS_CLUSTER_DIAMETER) / 2.0 }]
set split 0
dict for { name net } $over {
  lassign [split_clock_leaf $net $radius eco_clkbuf_$split eco_clknet_$split] copy parent copy_net
  lappend new_insts $copy
  lappend touched_nets $net $parent $copy_net
  incr split
}

# repeaters off their path
if { [info exists ::env(ECO_DETOUR)] } {
  foreach inst [return_detours $::env(ECO_DETOUR) $new_insts] {
    lappend new_insts $inst
    lappend touched_nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
  }
}

# nets that detailed routing left a marker on
if { [info exists ::env(ECO_ROUTE_MARKERS)] && $::env(ECO_ROUTE_MARKERS) } {
  set file [open [stage_path reports/5_route_drc.rpt]]
  foreach { match name } [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "eco: net $name of a routing marker is not in the database"
    }
    lappend touched_nets $net
    puts "eco: net $name has a routing marker and is routed again"
  }
  close $file
}

if { [llength $new_insts] == 0 && [llength $touched_nets] == 0 && !$timing_repair } {
  puts "eco: nothing to mend"
  write_db [stage_path 5_3_eco.odb]
  exit
}

# The global router follows every edit from here on: resizing a cell before
# it has started ends the session with a segmentation fault in its callback.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach { layer adjustment } $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# setup and hold
if { $timing_repair } {
  # repair estimates the nets that it changes from placement
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $routed_spef
  }
  report_stage_timing "eco before timing repair"
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
  }
  # Pin swaps and clones would rewire cells that stay locked, and rebuffering
  # builds its trees from global routes, which the routed database holds only
  # in part (RSZ-0074 on top-3), so setup repair only sizes cells. Hold repair
  # adds its buffers.
  repair_timing -setup -hold -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    if { ![dict exists $masters $inst] } {
      incr added
    } elseif { [dict get $masters $inst] ne [[$inst getMaster] getName] } {
      incr resized
    } else {
      continue
    }
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK} } {
        lappend touched_nets [$iterm getNet]
      }
    }
  }
  report_stage_timing "eco after timing repair"
  puts "eco: timing repair added $added cells and resized $resized"
}

if { [llength $new_insts] == 0 && [llength $touched_nets] == 0 } {
  puts "eco: nothing to mend"
  write_db [stage_path 5_3_eco.odb]
  exit
}

# placement of the new cells only
set held {}
foreach inst [$block getInsts] {
  if { $inst in $new_insts } {
    continue
  }
  set status [$inst getPlacementStatus]
  if { $status in {PLACED FIRM} } {
    lappend held [list $inst $status]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
foreach pair $held {
  lassign $pair inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts "eco: [$inst getName] at [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]"
}
global_connect
check_supplies

# routing of the touched nets
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength [lsort -unique $touched_nets]] nets routed again"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# The router can stop on a pin of a net that was not touched, finding no access
# point for it among the wires already there (DRT-1231). That net's wire is
# then destroyed too and the routing run again, at most ECO_ROUTE_ROUNDS times.
set routed 0
for { set round 1 } { $round <= $::env(ECO_ROUTE_ROUNDS) } { incr round } {
  set log $reports/5_3_eco_route_$round.log
  set command [list detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $reports/5_3_eco_drc.rpt -verbose 1]
  if { ![catch { tee -file $log $command } message] } {
    set routed 1
    break
  }
  if { ![string match *DRT-1231* $message] } {
    error $message
  }
  set file [open $log]
  set text [read $file]
  close $file
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if { [llength $pins] == 0 } {
    error "eco: detailed routing stopped with DRT-1231 and $log names no pin"
  }
  foreach { match pin } $pins {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $cut - 1 }]]]
    if { $inst eq "NULL" } {
      error "eco: pin $pin of DRT-1231 is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr { $cut + 1 }] end]] getNet]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    puts "eco: round $round: no access point at $pin, wire of net [$net getName] destroyed"
  }
}
if { !$routed } {
  error "eco: detailed routing still stopped after $::env(ECO_ROUTE_ROUNDS) rounds"
}
set file [open $reports/5_3_eco_drc.rpt]
set markers [llength [lsearch -all [split [read $file] "\n"] "violation type:*"]]
close $file
puts "eco: $markers markers after detailed routing"
check_antennas -report_file $reports/5_3_eco_antenna.rpt

name_port_nets $block
write_db [stage_path 5_3_eco.odb]
if { $markers > 0 } {
  error "eco: detailed routing left $markers markers, see $reports/5_3_eco_drc.rpt"
}
