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
