# A placed partition copy maps a point of the top into its own coordinates.
proc to_partition { inst x y } {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] x0 y0
  set dx [expr { $x - $x0 }]
  set dy [expr { $y - $y0 }]
  switch [$inst getOrient] {
    R0 { return [list $dx $dy] }
    MX { return [list $dx [expr { $height - $dy }]] }
    MY { return [list [expr { $width - $dx }] $dy] }
    R180 { return [list [expr { $width - $dx }] [expr { $height - $dy }]] }
    default { error "ir: [$inst getName] is placed in [$inst getOrient], which the check does not map" }
  }
}

# the top's V6 vias on the M6 wires of one net of a partition copy, each with
# its landing in the copy's own coordinates
proc landing_vias { inst net_name } {
  set block [$inst getBlock]
  set wires {}
  foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] eq "M6" } {
        lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if { [llength $wires] == 0 } {
    error "ir: [[$inst getMaster] getName] has no $net_name pin on M6"
  }
  set bbox [$inst getBBox]
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getBlockVia]
      if { $via eq "NULL" } {
        set via [$box getTechVia]
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { [[$via getBottomLayer] getName] ne "M6" || $x <= [$bbox xMin] || $x >= [$bbox xMax] \
             || $y <= [$bbox yMin] || $y >= [$bbox yMax] } {
        continue
      }
      lassign [to_partition $inst [$box xMin] [$box yMin]] ax ay
      lassign [to_partition $inst [$box xMax] [$box yMax]] bx by
      set x0 [expr { min($ax, $bx) }]
      set x1 [expr { max($ax, $bx) }]
      set y0 [expr { min($ay, $by) }]
      set y1 [expr { max($ay, $by) }]
      foreach wire $wires {
        lassign $wire wx0 wy0 wx1 wy1
        if { $y0 < $wy1 && $y1 > $wy0 && $x0 < $wx1 && $x1 > $wx0 } {
          lappend vias [list $box [list [expr { max($x0, $wx0) }] [expr { max($y0, $wy0) }] \
                                    [expr { min($x1, $wx1) }] [expr { min($y1, $wy1) }]]]
          break
        }
      }
    }
  }
  return $vias
}

proc read_table { file_name } {
  set file [open $file_name]
  set header [split [gets $file] \t]
  set rows {}
  while { [gets $file line] >= 0 } {
    set row {}
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $file
  return $rows
}

# The solver feeds a net at its pins, so the pins become plain wires and the
# given boxes become the only pins.
proc feed_at { net layer boxes } {
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if { $bterm eq "" } {
    set bterm [odb::dbBTerm_create $net [$net getName]]
  }
  set pin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $pin $layer {*}$box
  }
  $pin setPlacementStatus FIRM
}

proc set_cell_power { cells } {
  set total 0.0
  foreach cell [read_table $cells] {
    set watts [dict get $cell watts]
    if { $watts > 0 } {
      set_pdnsim_inst_power -inst [dict get $cell db_name] -power $watts
      set total [expr { $total + $watts }]
    }
  }
  return $total
}

proc analyze { net_name stem } {
  foreach net [[ord::get_db_block] getNets] {
    switch [$net getSigType] {
      POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $::supply }
      GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
  }
  analyze_power_grid -net $net_name -voltage_file $stem.voltage.csv
}

source [file join [file dirname [info script]] .. flow scripts bumps.tcl]

# A fault script sources this file for its procs alone.
if { ![info exists ::env(IR_STEP)] } {
  return
}
set step $::env(IR_STEP)
set work $::env(IR_WORK)
set partition_master $::env(IR_PARTITION)
set supply $::env(IR_SUPPLY)

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

if { $step eq "landings" } {
  set out [open [file join $work landings.tsv] w]
  puts $out [join {instance net index x0 y0 x1 y1 x y} \t]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $partition_master } {
      continue
    }
    foreach net_name {VDD VSS} {
      set count 0
      foreach via [landing_vias $inst $net_name] {
        lassign $via box landing
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        puts $out [join [list [$inst getName] $net_name $count {*}$landing $x $y] \t]
        incr count
      }
      puts "ir: [$inst getName] $net_name has $count landings"
      if { $count == 0 } {
        error "ir: no V6 landing of the top reaches the $net_name wires of [$inst getName]"
      }
    }
  }
  close $out
}

if { $step eq "cells" } {
  # Sign-off's power of each instance, except the SRAMs, which draw the figure
  # that the specification gives for a macro accessed in every cycle.
  set macro_watts $::env(IR_MACRO_WATTS)
  set power [dict create]
  set file [open $::env(IR_POWER)]
  gets $file
  while { [gets $file line] >= 0 } {
    set fields [split $line \t]
    dict set power [lindex $fields 0] [lindex $fields end]
  }
  close $file

  set out [open [file join $work [$block getName].cells.tsv] w]
  puts $out [join {instance db_name master kind clock orient x0 y0 x1 y1 watts} \t]
  set found 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    set kind cell
    if { [dict exists $macro_watts $master] } {
      set kind sram
      set watts [dict get $macro_watts $master]
    } elseif { [[$inst getMaster] getType] eq "BLOCK" } {
      set kind block
      set watts 0
    } elseif { [dict exists $power $name] } {
      set watts [dict get $power $name]
      incr found
    } else {
      set watts 0
    }
    set clock [string match ICG* $master]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK" } {
        set clock 1
      }
    }
    set box [$inst getBBox]
    puts $out [join [list $name [$inst getName] $master $kind $clock [$inst getOrient] \
                       [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
                       [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }] $watts] \t]
  }
  close $out
  if { $found == 0 } {
    error "ir: $::env(IR_POWER) gives the power of no cell of [$block getName]"
  }
  puts "ir: [$block getName] has the power of $found cells from $::env(IR_POWER)"
}

if { $step eq "partition" } {
  # one copy's landings are its only supply
  set net_name $::env(IR_NET)
  set total [set_cell_power [file join $work $partition_master.cells.tsv]]
  set boxes {}
  foreach landing [read_table [file join $work landings.tsv]] {
    if { [dict get $landing instance] eq $::env(IR_INSTANCE) && [dict get $landing net] eq $net_name } {
      lappend boxes [list [dict get $landing x0] [dict get $landing y0] [dict get $landing x1] [dict get $landing y1]]
    }
  }
  set net [$block findNet $net_name]
  set wires {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if { [[$box getTechLayer] getName] eq "M6" } {
          lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set landed 0
    foreach wire $wires {
      lassign $wire wx0 wy0 wx1 wy1
      if { $x0 >= $wx0 && $x1 <= $wx1 && $y0 >= $wy0 && $y1 <= $wy1 } {
        set landed 1
        break
      }
    }
    if { !$landed } {
      error "ir: the landing ($box) of the top's abstract is on no $net_name pin wire of $::env(IR_DB)"
    }
  }
  # The solver feeds a pin at the nodes inside its box, and merges nodes less
  # than five M6 pitches apart into one that can lie outside a landing. Each
  # landing is therefore fed over that distance either side of its middle.
  set m6 [$tech findLayer M6]
  set reach [expr { 5 * [$m6 getPitch] + [$m6 getWidth] }]
  set feeds {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set middle [expr { ($x0 + $x1) / 2 }]
    lappend feeds [list [expr { min($x0, $middle - $reach) }] $y0 [expr { max($x1, $middle + $reach) }] $y1]
  }
  feed_at $net $m6 $feeds
  puts [format "ir: %s %s fed at %d landings, %.2f mW" $::env(IR_INSTANCE) $net_name [llength $boxes] [expr { 1e3 * $total }]]
  analyze $net_name [file join $work $::env(IR_INSTANCE).$net_name]
}

if { $step eq "top" } {
  set net_name $::env(IR_NET)
  set net [$block findNet $net_name]

  # The kit gives M8 and M9 no sheet resistance, and the extraction rules'
  # figures for them are about 50 times below M7's. Both take M7's, which is
  # also what the sign-off analysis uses.
  set m7_ohms [[$tech findLayer M7] getResistance]
  if { $m7_ohms <= 0 } {
    error "ir: M7 has no resistance in $::env(IR_DB)"
  }
  foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance $m7_ohms
  }
  puts [format "ir: M8 and M9 taken at M7's %.3f ohm per square, since the kit gives them none" $m7_ohms]

  set total [set_cell_power [file join $work [$block getName].cells.tsv]]

  # Each partition copy draws its current at its landings, through cells of
  # one M6 pin each, so that the top sees no path through the copy's own grid.
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $partition_master } {
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {POWER GROUND} } {
          $iterm disconnect
        }
      }
    }
  }
  set size 0.032
  set lef [file join $work ir_landing_$net_name.lef]
  set file [open $lef w]
  puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  puts $file "MACRO ir_landing_$net_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $size BY $size ;"
  puts $file "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [string tolower [$net getSigType]] ;"
  puts $file "    PORT\n      LAYER M6 ;\n        RECT 0 0 $size $size ;\n    END\n  END $net_name"
  puts $file "END ir_landing_$net_name\nEND LIBRARY"
  close $file
  read_lef -library $lef
  set master [[ord::get_db] findMaster ir_landing_$net_name]
  set side [$master getWidth]
  set drawn 0.0
  foreach landing [read_table [file join $work landings.$net_name.tsv]] {
    set name ir_landing_[dict get $landing instance]_[dict get $landing index]
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation [expr { [dict get $landing x] - $side / 2 }] [expr { [dict get $landing y] - $side / 2 }]
    $cell setPlacementStatus FIRM
    [$cell findITerm $net_name] connect $net
    set watts [expr { [dict get $landing amps] * $supply }]
    set_pdnsim_inst_power -inst $name -power $watts
    set drawn [expr { $drawn + $watts }]
  }

  # a square as wide as the strap on every M9 strap under each bump
  set half [expr { round($::env(BUMP_LANDING) * $dbu / 2) }]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M9" } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set bumps {}
  foreach site [bump_sites $block] {
    lassign $site site_net x y
    if { $site_net ne $net_name } {
      continue
    }
    set landed 0
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if { $sx0 >= $x - $half && $sx1 <= $x + $half && $sy0 <= $y && $sy1 >= $y } {
        set width [expr { $sx1 - $sx0 }]
        lappend bumps [list $sx0 [expr { $y - $width / 2 }] $sx1 [expr { $y + $width / 2 }]]
        incr landed
      }
    }
    if { $landed == 0 } {
      error "ir: the $net_name bump at ([expr { $x / double($dbu) }], [expr { $y / double($dbu) }]) has no M9 strap under it"
    }
  }
  feed_at $net [$tech findLayer M9] $bumps
  puts [format "ir: top %s fed on %d bump straps, own cells %.2f mW, partition landings %.2f mW" \
          $net_name [llength $bumps] [expr { 1e3 * $total }] [expr { 1e3 * $drawn }]]
  analyze $net_name [file join $work rbf_tx.$net_name]
}
