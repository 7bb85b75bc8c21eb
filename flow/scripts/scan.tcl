# names are matched without the escapes that the database keeps before brackets
proc scan_skipped { inst } {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::env(SCAN_SKIP) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc plain_flops { block } {
  set flops {}
  foreach inst [$block getInsts] {
    if { [regexp {^DFFHQNx[0-9]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]] && ![scan_skipped $inst] } {
      lappend flops $inst
    }
  }
  return $flops
}

# the port that clocks a flop, through clock gates and buffers
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set input [$driver findITerm CLK]
    if { $input eq "NULL" } {
      set input [$driver findITerm A]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Yosys maps every flop to DFFHQN, whose pins SDFH keeps (D, CLK, QN), so the
# swap leaves the function alone while SE is low.
proc swap_scan_flops { block flops scan_enable } {
  set db [ord::get_db]
  set swapped {}
  foreach inst $flops {
    regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    set location [$inst getLocation]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    foreach { pin net } $nets {
      if { $net ne "NULL" } {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setLocation {*}$location
    if { $status ne "NONE" } {
      $scan_flop setPlacementStatus $status
    }
    lappend swapped $scan_flop
  }
  return $swapped
}

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Chains are cut by location into bands of equal length from south to north.
# Each band runs east along its lower half and back west along its upper half,
# so that a chain starts and ends at the west edge where its ports are.
proc stitch_scan_chains { block flops chains } {
  set by_y [lsort -integer -index 1 [lmap flop $flops {
    list $flop [lindex [$flop getLocation] 1] [lindex [$flop getLocation] 0]
  }]]
  set count [llength $by_y]
  set orders {}
  for { set k 0 } { $k < $chains } { incr k } {
    set band [lrange $by_y [expr { $k * $count / $chains }] [expr { ($k + 1) * $count / $chains - 1 }]]
    set half [expr { [llength $band] / 2 }]
    set east [lsort -integer -index 2 [lrange $band 0 [expr { $half - 1 }]]]
    set west [lsort -integer -decreasing -index 2 [lrange $band $half end]]
    lappend orders [lmap entry [concat $east $west] { lindex $entry 0 }]
  }
  return $orders
}

# The chain ends on a port or on the scan input of a partition.
proc connect_scan_chain { block flops scan_in_net chain_end } {
  set previous $scan_in_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block $flop]
  }
  set old [$chain_end getNet]
  if { $old ne "NULL" } {
    $chain_end disconnect
    set iterms [$old getITerms]
    # the tie cell that held the port low goes once nothing else uses it
    if { [llength [$old getBTerms]] == 0 && [llength $iterms] <= 1 } {
      foreach iterm $iterms {
        if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $chain_end connect $previous
}

proc scan_chain_length { block bterm_name } {
  set net [[$block findBTerm $bterm_name] getNet]
  set length 0
  while { $net ne "NULL" } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" } {
        set next [output_net $block [$iterm getInst]]
        incr length
        break
      }
    }
    set net $next
  }
  return $length
}
