# Legalizes the given cells with every other placed cell locked.
proc place_only { block insts } {
  set keep {}
  foreach inst $insts {
    dict set keep $inst 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if { [dict exists $keep $inst] } {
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
}

# Detailed routing of an ECO, logged under prefix, and the number of markers
# that it leaves.
# The router can stop on a pin of a net that was not touched, finding no access
# point for it among the wires already there (DRT-1231). That net's wire is
# then destroyed too and the routing run again, at most ECO_ROUTE_ROUNDS times.
proc route_eco { block prefix } {
  set routed 0
  for { set round 1 } { $round <= $::env(ECO_ROUTE_ROUNDS) } { incr round } {
    set log ${prefix}_route_$round.log
    set command [list detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
      -output_drc ${prefix}_drc.rpt -verbose 1]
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
  set file [open ${prefix}_drc.rpt]
  set markers [llength [lsearch -all [split [read $file] "\n"] "violation type:*"]]
  close $file
  puts "eco: $markers markers after detailed routing"
  return $markers
}

# The cells added or resized since masters (each instance's master name) was
# taken, and the signal and clock nets on their pins, as
# {cells nets added resized}.
proc changed_cells { block masters } {
  set cells {}
  set nets {}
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
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK} } {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [list $cells $nets $added $resized]
}

# The nets that hold a marker of the router's report get their wires
# destroyed for another routing run. A clock net's double spacing cannot
# always be kept beside a rail at a pin, so a net with a marker on M1 or M2
# also loses its non-default rule.
proc free_marker_nets { block report } {
  set file [open $report]
  set text [read $file]
  close $file
  set freed {}
  foreach { match sources layer } [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $text] {
    foreach source $sources {
      if { ![string match net:* $source] } {
        continue
      }
      set net [$block findNet [string map {\\ {}} [string range $source 4 end]]]
      if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      if { $layer in {M1 M2} && [$net getNonDefaultRule] ne "NULL" } {
        $net setNonDefaultRule NULL
        puts "eco: [$net getName] routed again without its non-default rule"
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      dict set freed $net 1
    }
  }
  return [dict size $freed]
}

# Routes the nets that hold the markers of report once more, on the database
# db in a session of its own, since inside the session that routed them the
# router left every marker where it was. Writes db back and returns the
# markers left, with the run logged under prefix.
proc route_marker_nets { db report prefix } {
  set_thread_count $::env(THREADS)
  read_db $db
  set block [ord::get_db_block]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  puts "eco: [free_marker_nets $block $report] nets with markers routed again"
  set markers [route_eco $block $prefix]
  check_antennas -report_file ${prefix}_antenna.rpt
  name_port_nets $block
  write_db $db
  return $markers
}

# Late arrival of clock at the slow corner, in ps, over the top's own register
# and SRAM clock pins and over each partition's registers. A partition's
# registers follow the arrival at its clock pin by the clock tree paths of its
# slow view, which carry no derate, so they take the late derate given.
# Returns {top_earliest top_latest partition_earliest partition_latest}.
proc hierarchy_arrivals { block clock derate } {
  set top {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_name [[$pin instance] cell]]
    if { [string match ICG* $cell] || $cell in $::env(PARTITION_MASTERS) } {
      continue
    }
    if { $clock ni [lmap found [get_property $pin clocks] { get_name $found }] } {
      continue
    }
    lappend top [get_property $pin arrival_max_rise]
  }
  set partition {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { $master ni $::env(PARTITION_MASTERS) } {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    foreach path [view_clock_tree_paths $master] {
      lappend partition [expr { $arrival + $derate * $path }]
    }
  }
  if { [llength $top] == 0 || [llength $partition] == 0 } {
    error "eco: no arrival of $clock at the top's registers or at the partitions"
  }
  return [list [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] \
    [tcl::mathfunc::min {*}$partition] [tcl::mathfunc::max {*}$partition]]
}

# the min and max clock tree paths of a partition's slow view, in ps
proc view_clock_tree_paths { master } {
  set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) */${master}_*.lib]
  set file [open $view]
  set text [read $file]
  close $file
  set paths {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
    if { ![regexp $pattern $text -> time] } {
      error "eco: $view has no ${side}_clock_tree_path"
    }
    lappend paths $time
  }
  return $paths
}
