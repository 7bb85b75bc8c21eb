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
# - Clock taps: with ECO_TAP_BALANCE = 1, the top's clock taps are balanced
#   again on the extracted wires.
# - Setup and hold: with ECO_TIMING = 1, slew repair (to ECO_SLEW_MARGIN
#   percent, or SLEW_MARGIN) and then timing repair run at the slow and fast
#   corners on the extracted wires, to ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps). Their new and resized cells
#   are placed and routed like the other edits.
# - Long wires: with ECO_REPEATER_BUFFER set, a wire whose load slew exceeds
#   ECO_LOAD_SLEW (ps), or which runs more than ECO_REPEATER_LENGTH (um) on a
#   path under ECO_REPEATER_SLACK (ps), gets a repeater halfway along.
# - Routing: only the touched nets are routed again, or with
#   ECO_REROUTE_ALL = 1 every net from its global route.
#
# The stage runs twice: ECO_STEP=measure extracts the routed wires and lists
# the clock nets over the target, in a session of its own so that the
# extraction stays out of the database; ECO_STEP=edit makes the edits. When
# the edit's routing leaves markers, ECO_STEP=markers routes the nets that
# hold them once more, in a session of its own on the written database.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] back_end.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# nets with markers routed again
if { $::env(ECO_STEP) eq "markers" } {
  set reports [stage_path reports]
  set markers [route_marker_nets [stage_path 5_3_eco.odb] $reports/5_3_eco_drc.rpt $reports/5_3_eco_markers]
  if { $markers > 0 } {
    error "eco: routing the nets with markers again left $markers markers, see $reports/5_3_eco_markers_drc.rpt"
  }
  exit
}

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
set reports [stage_path reports]
file mkdir $reports
set clock_list $reports/5_3_eco_clock_nets.txt
set routed_spef $reports/5_3_eco_routed.spef

# port budgets against the extracted wires
# The SDC takes the register nearest the mean clock arrival as the reference of
# every port delay. Read before the wires, it took a register 9 to 11 ps after
# the mean (clean-4), and hold repair then passed input port paths that the
# sign-off held by 3.4 ps.
if { $::env(ECO_STEP) eq "edit" && $timing_repair } {
  foreach corner {slow fast} {
    read_spef -corner $corner $routed_spef
  }
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# clock slew on the extracted wires
# The kit has one set of extraction rules, so the corners share one extraction.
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
  error "eco: ECO_STEP is measure, edit or markers"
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

# Puts a chain of count buffers of master between pin and its net, and
# returns the buffers.
proc delay_pin { block master name pin count } {
  lassign [$pin getAvgXY] found x y
  set net [$pin getNet]
  set buffers {}
  for { set k 0 } { $k < $count } { incr k } {
    # a net named like an instance breaks its SPEF nodes (name:index reads as a pin)
    set buffer [odb::dbInst_create $block $master eco_clkbuf_${name}_$k]
    set output [odb::dbNet_create $block eco_clknet_${name}_$k]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set net $output
  }
  $pin disconnect
  $pin connect $net
  return $buffers
}

# The point halfway along an L-shaped path from (x0, y0) to (x1, y1), taking
# whichever of the two paths puts it off the macros, or else the first one
# moved just past the nearest edge of the macro under it that lies inside
# the core. Coordinates in DBU.
proc halfway_point { boxes margin core x0 y0 x1 y1 } {
  set half [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / 2.0 }]
  set step_x [expr { $x1 >= $x0 ? 1 : -1 }]
  set step_y [expr { $y1 >= $y0 ? 1 : -1 }]
  set span_x [expr { abs($x1 - $x0) }]
  set span_y [expr { abs($y1 - $y0) }]
  set across [expr { $half <= $span_x ? [list [expr { $x0 + $step_x * $half }] $y0] \
    : [list $x1 [expr { $y0 + $step_y * ($half - $span_x) }]] }]
  set up [expr { $half <= $span_y ? [list $x0 [expr { $y0 + $step_y * $half }]] \
    : [list [expr { $x0 + $step_x * ($half - $span_y) }] $y1] }]
  foreach point [list $across $up] {
    if { [covering_box $boxes $margin {*}$point] eq {} } {
      return $point
    }
  }
  lassign $across x y
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set box [covering_box $boxes $margin $x $y]
    if { $box eq {} } {
      break
    }
    lassign $box x_min y_min x_max y_max
    set moves [list [list [expr { $x_min - $margin }] $y] [list [expr { $x_max + $margin }] $y] \
      [list $x [expr { $y_min - $margin }]] [list $x [expr { $y_max + $margin }]]]
    lassign $core core_x0 core_y0 core_x1 core_y1
    set inside {}
    foreach move $moves {
      lassign $move move_x move_y
      if { $move_x > $core_x0 + $margin && $move_x < $core_x1 - $margin \
          && $move_y > $core_y0 + $margin && $move_y < $core_y1 - $margin } {
        lappend inside [list [expr { abs($move_x - $x) + abs($move_y - $y) }] $move_x $move_y]
      }
    }
    if { [llength $inside] == 0 } {
      break
    }
    lassign [lindex [lsort -real -index 0 $inside] 0] distance x y
  }
  return [list $x $y]
}

proc covering_box { boxes margin x y } {
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if { $x > $x_min - $margin && $x < $x_max + $margin && $y > $y_min - $margin && $y < $y_max + $margin } {
      return $box
    }
  }
  return {}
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

# clock taps balanced on the extracted wires
# The tree step balances the top's taps on placement parasitics. Routing then
# spread the mean arrivals of their registers from 441 to 480 ps at the slow
# corner (top-3), and the early taps in the side strips cost the port paths
# up to 40 ps. With ECO_TAP_BALANCE = 1, each tap whose registers come a step
# or more before the latest tap is delayed at its input by a chain of
# CTS_ROOT_BUF buffers of about CTS_BALANCE_STEP ps each.
if { [info exists ::env(ECO_TAP_BALANCE)] && $::env(ECO_TAP_BALANCE) } {
  if { !$timing_repair } {
    error "eco: ECO_TAP_BALANCE needs ECO_TIMING, which reads the extracted wires"
  }
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $routed_spef
  }
  set tap_times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      while { ![string match clknet_tap_* [$net getName]] } {
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" || ![is_buffer [$driver getInst]] } {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if { [string match clknet_tap_* [$net getName]] } {
        dict lappend tap_times [$net getName] [expr { [dict get $corners slow] * 1e12 }]
      }
    }
  }
  if { [dict size $tap_times] == 0 } {
    error "eco: ECO_TAP_BALANCE found no register below a clknet_tap_* net"
  }
  set tap_means [dict map {name times} $tap_times { expr { [tcl::mathop::+ {*}$times] / [llength $times] } }]
  set latest [tcl::mathfunc::max {*}[dict values $tap_means]]
  set delay_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
  set step $::env(CTS_BALANCE_STEP)
  dict for {name mean} $tap_means {
    set count [expr { int(round(($latest - $mean) / $step)) }]
    puts [format "eco: %s registers at %.1f ps, %.1f ps before the latest tap, %d buffers added" \
      $name $mean [expr { $latest - $mean }] $count]
    if { $count <= 0 } {
      continue
    }
    set pin [[[[$block findNet $name] getFirstOutput] getInst] findITerm A]
    lappend touched_nets [$pin getNet]
    foreach buffer [delay_pin $block $delay_master [string range $name 7 end]_delay $pin $count] {
      lappend new_insts $buffer
      lappend touched_nets [[$buffer findITerm Y] getNet]
    }
  }
}

# clock skew across the hierarchy on the extracted wires
# The tree step sets the partitions' trunk against the top's registers on
# placement parasitics, and routing then moves the two levels apart again: in
# final-6 the partitions' registers came 32 to 40 ps later once routed, and
# skew across the hierarchy rose to within 4 ps of its target. With
# ECO_HIERARCHY_SKEW (ps), the trunk of the earlier level is delayed by
# CTS_ROOT_BUF buffers of about CTS_BALANCE_STEP ps each where that narrows
# the spread from the earliest to the latest core_clk sink of both levels,
# and the registers clocked later for setup below stay within that spread's
# ECO_HIERARCHY_SKEW of the earliest sink.
set hierarchy_skew [expr { [info exists ::env(ECO_HIERARCHY_SKEW)] ? $::env(ECO_HIERARCHY_SKEW) : "" }]
if { $hierarchy_skew ne "" } {
  if { !$timing_repair } {
    error "eco: ECO_HIERARCHY_SKEW needs ECO_TIMING, which reads the extracted wires"
  }
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $routed_spef
  }
  lassign [hierarchy_arrivals $block core_clk $::env(ECO_VIEW_DERATE)] top_early top_late partition_early partition_late
  set step $::env(CTS_BALANCE_STEP)
  set best {0 0}
  set best_spread [expr { max($top_late, $partition_late) - min($top_early, $partition_early) }]
  for { set count 1 } { $count <= 4 } { incr count } {
    set shift [expr { $count * $step }]
    set top_spread [expr { max($top_late + $shift, $partition_late) - min($top_early + $shift, $partition_early) }]
    set partition_spread [expr { max($top_late, $partition_late + $shift) - min($top_early, $partition_early + $shift) }]
    foreach {level spread} [list top $top_spread partition $partition_spread] {
      if { $spread < $best_spread - $step / 2.0 } {
        set best [list $level $count]
        set best_spread $spread
      }
    }
  }
  puts [format "eco: core_clk at the top's sinks %.1f to %.1f ps, at the partitions' registers %.1f to %.1f ps" \
    $top_early $top_late $partition_early $partition_late]
  lassign $best level count
  if { $count > 0 } {
    set pin [[$block findInst clkbuf_${level}_trunk_0] findITerm A]
    lappend touched_nets [$pin getNet]
    foreach buffer [delay_pin $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)] ${level}_trunk_delay $pin $count] {
      lappend new_insts $buffer
      lappend touched_nets [[$buffer findITerm Y] getNet]
    }
  }
  puts [format "eco: %d buffers added to the %s trunk, spread across the hierarchy about %.1f ps" \
    $count [expr { $count > 0 ? $level : "top or partition" }] $best_spread]
}

# setup and hold
if { $timing_repair } {
  # repair estimates the nets that it changes from placement
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $routed_spef
  }
  report_stage_timing "eco before timing repair"
  dont_use_cells
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
  }
  # slew first, since the extracted wires put 20 pins of top-3 over the limit
  repair_design -slew_margin [expr { [info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : $::env(SLEW_MARGIN) }]

  # repeaters halfway along long wires
  # Repair judges slew at the driver and left 4 of top-3's load pins over the
  # limit at the far end of a long wire (place3490/A at 445 ps). A wire on a
  # path under ECO_REPEATER_SLACK (ps) whose farthest load lies more than
  # ECO_REPEATER_LENGTH (um) from its driver is split too: top-6's worst path
  # crossed the row channel on one 186 um wire with no repeater. The repeater
  # goes halfway along the wire, off the partitions and macros, and takes the
  # loads nearer to it than to the driver.
  if { [info exists ::env(ECO_REPEATER_BUFFER)] } {
    set repeater_master [[ord::get_db] findMaster $::env(ECO_REPEATER_BUFFER)]
    if { $repeater_master eq "NULL" } {
      error "eco: ECO_REPEATER_BUFFER $::env(ECO_REPEATER_BUFFER) is not in the libraries"
    }
    set macro_boxes {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    # A point inside a halo has no free site. Top-8's eco_repeater_62, asked for
    # 2.1 um beside the staging buffer, was legalized 133 um away, and its
    # detour put the worst path 13 ps short.
    set halo [expr { [info exists ::env(MACRO_HALO)] ? round($::env(MACRO_HALO) * $dbu) : 0 }]
    set clearance [expr { $halo + [$repeater_master getWidth] }]
    set core_box [$block getCoreArea]
    set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
    set length_limit [expr { $::env(ECO_REPEATER_LENGTH) * $dbu }]
    set splits {}
    foreach net [$block getNets] {
      if { [$net getSigType] ne "SIGNAL" } {
        continue
      }
      # a wire fed straight from an input port starts at the port
      set driver [$net getFirstOutput]
      if { $driver ne "NULL" } {
        lassign [$driver getAvgXY] found driver_x driver_y
      } else {
        set port {}
        foreach bterm [$net getBTerms] {
          if { [$bterm getIoType] eq "INPUT" } {
            set port $bterm
          }
        }
        if { $port eq {} } {
          continue
        }
        set box [$port getBBox]
        set driver_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set driver_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      set farthest {}
      set distance 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        set span [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
        if { $span > $distance } {
          set distance $span
          set farthest $iterm
        }
        set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
        if { $slew ne "" && $slew > $::env(ECO_LOAD_SLEW) && ![dict exists $splits $net] } {
          dict set splits $net [list $iterm $driver_x $driver_y [format "load %s at %.0f ps" [$iterm getName] $slew]]
        }
      }
      if { $distance > $length_limit && ![dict exists $splits $net] } {
        set slack [get_property [sta::find_pin [$farthest getName]] slack_max]
        if { [string is double -strict $slack] && $slack < $::env(ECO_REPEATER_SLACK) } {
          dict set splits $net [list $farthest $driver_x $driver_y [format "%.0f um, path slack %.1f ps" \
            [expr { $distance / double($dbu) }] $slack]]
        }
      }
    }
    set repeaters 0
    set inserted {}
    dict for { net split } $splits {
      lassign $split target driver_x driver_y reason
      lassign [$target getAvgXY] found target_x target_y
      lassign [halfway_point $macro_boxes $clearance $core $driver_x $driver_y $target_x $target_y] x y
      set repeater [odb::dbInst_create $block $repeater_master eco_repeater_$repeaters]
      set output [odb::dbNet_create $block eco_repeater_net_$repeaters]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        lassign [$iterm getAvgXY] found load_x load_y
        if { $iterm eq $target || abs($load_x - $x) + abs($load_y - $y) < abs($load_x - $driver_x) + abs($load_y - $driver_y) } {
          $iterm disconnect
          $iterm connect $output
        }
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output
      $repeater setLocation [expr { round($x - [$repeater_master getWidth] / 2.0) }] \
        [expr { round($y - [$repeater_master getHeight] / 2.0) }]
      $repeater setPlacementStatus PLACED
      lappend inserted [list $repeater $net $output $x $y $driver_x $driver_y $target_x $target_y]
      puts [format "eco: net %s (%s) split by %s at (%.1f, %.1f) um" [$net getName] $reason \
        [$repeater getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
      incr repeaters
    }

    # legal places before timing repair
    # Timing repair then sees each repeater where it stays. One whose legal
    # place makes the path from driver to farthest load longer than its own
    # point did by more than ECO_REPEATER_DETOUR (um) is taken out again, since
    # that detour costs more than the split saves.
    place_only $block [lmap record $inserted { lindex $record 0 }]
    set limit [expr { $::env(ECO_REPEATER_DETOUR) * $dbu }]
    foreach record $inserted {
      lassign $record repeater net output point_x point_y driver_x driver_y target_x target_y
      set box [$repeater getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
      set detour [expr { abs($x - $driver_x) + abs($y - $driver_y) + abs($target_x - $x) + abs($target_y - $y) \
        - abs($point_x - $driver_x) - abs($point_y - $driver_y) - abs($target_x - $point_x) - abs($target_y - $point_y) }]
      if { $detour > $limit } {
        foreach iterm [$output getITerms] {
          if { [$iterm getInst] ne $repeater } {
            $iterm disconnect
            $iterm connect $net
          }
        }
        puts [format "eco: %s legalized at (%.1f, %.1f) um, %.1f um longer, taken out" [$repeater getName] \
          [expr { $x / $dbu }] [expr { $y / $dbu }] [expr { $detour / $dbu }]]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $output
        incr repeaters -1
        set split_nets [list $net]
      } else {
        set split_nets [list $net $output]
      }
      # the split net would keep its extracted wire, and the new one none
      foreach split_net $split_nets {
        est::estimate_parasitic_net [sta::find_net [$split_net getName]]
      }
    }
    puts "eco: $repeaters repeaters on long wires"
  }

  # Pin swaps and clones would rewire cells that stay locked, and rebuffering
  # builds its trees from global routes, which the routed database holds only
  # in part (RSZ-0074 on top-3), so setup repair only sizes cells. Hold repair
  # adds its buffers.
  repair_timing -setup -hold -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)

  # late clocks for the registers that sizing leaves short
  # Routing every wire again moves the slack of paths over the partitions by
  # up to 20 ps, so a register whose setup slack stays under ECO_SKEW_TARGET
  # (ps) gets its clock pin behind a chain of ECO_SKEW_BUFFER cells of about
  # ECO_SKEW_STEP ps each, as long as the paths that it launches keep that
  # target and every data input keeps ECO_HOLD_MARGIN. The scan input does not
  # limit the delay: in clean-2 the output skid registers stayed 5 ps short
  # of setup from m_duc_tready because the scan path from their neighbor in
  # the chain held 22 ps, and hold repair afterwards buffers any scan input
  # that the later clock leaves short.
  # A small buffer keeps the leaf's load: BUFx16f chains beside 421
  # registers slowed whole leaves and spread the top's registers to 98 ps
  # (top-5).
  if { [info exists ::env(ECO_SKEW_TARGET)] } {
    set target $::env(ECO_SKEW_TARGET)
    # a chain buffer adds ECO_SKEW_STEP ps at the slow corner and ECO_SKEW_FAST_STEP at the fast one
    set step $::env(ECO_SKEW_STEP)
    set corner_steps [dict create slow $step fast $::env(ECO_SKEW_FAST_STEP)]
    set skew_master [[ord::get_db] findMaster $::env(ECO_SKEW_BUFFER)]
    # Each edit invalidates the timer's path ends, so every register is
    # measured before the first chain goes in.
    set plans {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $target -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set db_pin [sta::sta_to_db_pin [get_property $path_end endpoint]]
      if { $db_pin ne "NULL" } {
        lappend plans [list $db_pin [get_property $path_end slack]]
      }
    }
    # A register on a port path keeps its clock within ECO_PORT_SKEW percent
    # of the period of the mean arrival, the sign-off's port skew bound, less
    # ECO_PORT_SKEW_MARGIN (ps). In top-12 the input register
    # u_wideband_ingress/wb_data[106] was delayed by three buffers and came
    # 58.9 ps after the mean, against 45.2 ps.
    set port_inputs {}
    foreach port [all_inputs -no_clocks] {
      if { [get_full_name $port] ni {scan_en test_mode} } {
        lappend port_inputs $port
      }
    }
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set means {}
    dict for {clock pins} $latencies {
      set by_corner {}
      dict for {pin corners} $pins {
        dict for {corner time} $corners {
          dict lappend by_corner $corner $time
        }
      }
      dict for {corner times} $by_corner {
        dict set means $clock $corner [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      }
    }
    # earliest sink of both levels, with the trunk delays above in place
    if { $hierarchy_skew ne "" } {
      set hierarchy_start [tcl::mathfunc::min {*}[hierarchy_arrivals $block core_clk $::env(ECO_VIEW_DERATE)]]
    }
    set measured {}
    foreach plan $plans {
      lassign $plan db_pin setup
      set register [$db_pin getInst]
      set clock_pin [$register findITerm CLK]
      if { [[$register getMaster] isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
        continue
      }
      set launched [find_timing_paths -path_delay max -from [sta::find_pin [$clock_pin getName]] -group_path_count 1]
      set outgoing [expr { [llength $launched] ? [get_property [lindex $launched 0] slack] : 1e6 }]
      set hold 1e6
      set data_inputs {}
      foreach input [$register getITerms] {
        if { $input eq $clock_pin || ![$input isInputSignal] || [$input getNet] eq "NULL" \
            || [[$input getMTerm] getName] eq "SI" } {
          continue
        }
        lappend data_inputs [sta::find_pin [$input getName]]
        set held [find_timing_paths -path_delay min -to [lindex $data_inputs end] -group_path_count 1]
        if { [llength $held] } {
          set hold [expr { min($hold, [get_property [lindex $held 0] slack]) }]
        }
      }
      set room_steps 1000000
      set sta_clock_pin [sta::find_pin [$clock_pin getName]]
      set from_port [expr { [llength $data_inputs] \
        && [llength [find_timing_paths -path_delay max -from $port_inputs -to $data_inputs -group_path_count 1]] }]
      if { $from_port || [llength [find_timing_paths -path_delay max -from $sta_clock_pin -to [all_outputs] \
          -group_path_count 1]] } {
        set measured_clocks 0
        dict for {clock pins} $latencies {
          if { ![dict exists $pins $sta_clock_pin] } {
            continue
          }
          incr measured_clocks
          set bound [expr { $::env(ECO_PORT_SKEW) / 100.0 * [[sta::find_clock $clock] period] }]
          dict for {corner time} [dict get $pins $sta_clock_pin] {
            set room [expr { ([dict get $means $clock $corner] + $bound - $time) * 1e12 - $::env(ECO_PORT_SKEW_MARGIN) }]
            set room_steps [expr { min($room_steps, int(floor($room / [dict get $corner_steps $corner]))) }]
          }
        }
        if { $measured_clocks == 0 } {
          error "eco: no clock arrival at [$clock_pin getName], a register on a port path"
        }
      }
      if { $hierarchy_skew ne "" && "core_clk" in [lmap found [get_property $sta_clock_pin clocks] { get_name $found }] } {
        set room [expr { $hierarchy_start + $hierarchy_skew - [get_property $sta_clock_pin arrival_max_rise] }]
        set room_steps [expr { min($room_steps, int(floor($room / $step))) }]
      }
      set count [expr { min(int(ceil(($target - $setup) / $step)), int(floor(($outgoing - $target) / $step)), \
        int(floor(($hold - $::env(ECO_HOLD_MARGIN)) / [dict get $corner_steps fast])), $room_steps) }]
      puts [format "eco: %s setup %.1f ps, launches at %.1f ps, hold %.1f ps, skew room %d buffers: clock delayed by %d buffers" \
        [$register getName] $setup $outgoing $hold $room_steps [expr { max(0, $count) }]]
      if { $count > 0 } {
        lappend measured [list $clock_pin $count]
      }
    }
    set skewed 0
    foreach entry $measured {
      lassign $entry clock_pin count
      delay_pin $block $skew_master skew_$skewed $clock_pin $count
      incr skewed
    }
    puts "eco: $skewed registers clocked later"
    repair_timing -hold -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_buffering \
      -hold_margin $::env(ECO_HOLD_MARGIN)
    foreach entry [clock_arrivals] {
      lassign $entry clock corner count earliest mean latest port_offset port_pin
      puts [format "eco: %s at %s, mean %.1f ps, port registers within %.1f ps of it (%s)" \
        $clock $corner $mean $port_offset $port_pin]
    }
  }
  lassign [changed_cells $block $masters] cells nets added resized
  lappend new_insts {*}$cells
  lappend touched_nets {*}$nets
  report_stage_timing "eco after timing repair"
  report_checks -path_delay max -group_path_count 5 -format end
  puts "eco: timing repair added $added cells and resized $resized"
}

if { [llength $new_insts] == 0 && [llength $touched_nets] == 0 } {
  puts "eco: nothing to mend"
  write_db [stage_path 5_3_eco.odb]
  exit
}

# placement of the new cells only
place_only $block $new_insts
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
# With ECO_CRITICAL_NETS (percent), the worst nets are routed on the layers
# of least resistance: routed again among the kept wires, top-6's worst wire
# went from the upper layers of top-3 to M2 and M3 (4.7 to 5.7 kilohm).
set layer_args {}
if { [info exists ::env(ECO_CRITICAL_NETS)] } {
  set layer_args [list -resistance_aware -critical_nets_percentage $::env(ECO_CRITICAL_NETS)]
}
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt {*}$layer_args

# every wire routed again
# Detailed routing that kept the other wires of top-3 stopped at 87 markers,
# 57 of them on clock nets against the M1 and M2 rails beside resized cells,
# and a pass over the kept wires took as long as one over a bare design. With
# ECO_REROUTE_ALL = 1 every signal and clock wire is destroyed, and detailed
# routing starts again from the global routes.
if { [info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) } {
  set destroyed 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets destroyed, detailed routing starts from the global routes"
}

set markers [route_eco $block $reports/5_3_eco]
check_antennas -report_file $reports/5_3_eco_antenna.rpt

name_port_nets $block
write_db [stage_path 5_3_eco.odb]
if { $markers > 0 } {
  error "eco: detailed routing left $markers markers, see $reports/5_3_eco_drc.rpt"
}
