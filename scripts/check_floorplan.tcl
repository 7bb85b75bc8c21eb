read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

proc um { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}

# utilization and shape
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    lappend macros $inst
  }
}
set core_area [expr { double([$core dx]) * [$core dy] }]
set utilization [expr { 100.0 * $cell_area / $core_area }]
puts [format "utilization %.1f%% (plan %s%%, at most %s%% after placement)" \
  $utilization $::env(CORE_UTILIZATION) $::env(UTILIZATION_LIMIT)]
if { $utilization < $::env(CORE_UTILIZATION) - 1.0 || $utilization > $::env(UTILIZATION_LIMIT) } {
  fail [format "utilization %.1f%% is away from the plan" $utilization]
}
set aspect [expr { double([$die dy]) / [$die dx] }]
if { abs($aspect - $::env(CORE_ASPECT_RATIO)) > 0.005 } {
  fail [format "die is %s x %s um, not 2:1" [um [$die dx]] [um [$die dy]]]
}

# macros
# Each SRAM faces its pins (on its left edge) toward the logic that uses it.
set expected {
  *u_group_store/* MY
  *u_coefficient_table/* R0
  *u_sincos_table/* R0
  *u_wideband_delay/* MY
}
set grid [$tech getManufacturingGrid]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
if { [llength $macros] != 6 } {
  fail "[llength $macros] macros instead of 6"
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "$name is off the manufacturing grid"
  }
  # the SRAM pins lie on M4 tracks only when the macro sits on the 48 nm grid
  if { $y % round(0.048 * $dbu) != 0 } {
    fail "$name is off the M4 track grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] - $grid \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "$name is outside the core"
  }
  set orient ""
  foreach { pattern wanted } $expected {
    if { [string match $pattern $name] } {
      set orient $wanted
    }
  }
  if { $orient eq "" } {
    fail "$name has no planned place"
  } elseif { [$macro getOrient] ne $orient } {
    fail "$name is [$macro getOrient], planned $orient"
  }
  set macro_halo [$macro getHalo]
  if { $macro_halo eq "NULL" || [$macro_halo xMin] < $halo || [$macro_halo yMin] < $halo \
      || [$macro_halo xMax] < $halo || [$macro_halo yMax] < $halo } {
    fail "$name has no halo of $::env(MACRO_HALO) um"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo \
        && [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo } {
      fail "row [$row getName] enters the halo of $name"
      break
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "$name overlaps [$other getName]"
    }
  }
}

# taps in every row
set tapped {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]] } {
    dict set tapped [lindex [$inst getLocation] 1] 1
  }
}
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if { ![dict exists $tapped $row_y] } {
    fail "row [$row getName] has no tap"
  }
}

# pin sides
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if { [$box xMin] <= [$die xMin] } {
    set side west
  } elseif { [$box xMax] >= [$die xMax] } {
    set side east
  } elseif { [$box yMax] >= [$die yMax] } {
    set side north
  } else {
    set side south
  }
  if { $name eq "clk" } {
    set wanted north
    set middle [expr { ([$box xMin] + [$box xMax]) / 2 - [$die xMin] }]
    if { abs($middle - [$die dx] / 2) > [$die dx] / 6 } {
      fail "clk is not in the middle of the north edge"
    }
  } elseif { [string match out_* $name] } {
    set wanted east
  } else {
    set wanted west
  }
  if { $side ne $wanted } {
    fail "pin $name is on the $side edge, planned $wanted"
  }
}

# reserved M6 tracks
set m6 [$tech findLayer M6]
set m6_pitch [expr { round(0.064 * $dbu) }]
set m6_offset [expr { round(0.016 * $dbu) }]
set period [expr { $::env(RESERVED_M6_PERIOD) * $m6_pitch }]
set half [expr { [$m6 getWidth] / 2 }]
proc on_reserved_track { box } {
  if { [$box yMax] - [$box yMin] < 2 * $::half && [$box xMax] - [$box xMin] < 2 * $::half } {
    return 0
  }
  set first [expr { int(floor(double([$box yMin] - $::m6_offset) / $::period)) }]
  set last [expr { int(ceil(double([$box yMax] - $::m6_offset) / $::period)) }]
  for { set k $first } { $k <= $last } { incr k } {
    set track [expr { $::m6_offset + $k * $::period }]
    if { [$box yMax] > $track - $::half && [$box yMin] < $track + $::half } {
      return 1
    }
  }
  return 0
}
set blocked 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] eq $m6 && [$box getDX] == [$die dx] && [$box getDY] == [$m6 getWidth] } {
    incr blocked
  }
}
set reserved [expr { int(ceil(double([$die dy] - $m6_offset) / $period)) }]
if { $blocked < $reserved } {
  fail "$blocked of $reserved reserved M6 tracks carry a routing blockage"
}
set crossing 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $m6 && [on_reserved_track $box] } {
        incr crossing
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [$box getTechLayer] eq $m6 && [on_reserved_track $box] } {
        incr crossing
      }
    }
  }
}
if { $crossing > 0 } {
  fail "$crossing partition shapes lie on reserved M6 tracks"
}

# routing layers
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if { [$layer getRoutingLevel] > $top_level } {
        incr high
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        incr high
      }
    }
  }
}
if { $high > 0 } {
  fail "$high shapes above $::env(MAX_ROUTING_LAYER)"
}

# scan chains
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
proc scan_successors { net scan_out } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { [lsearch -exact [$net getBTerms] $scan_out] >= 0 } {
      lappend found port
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SI" } {
        lappend found $inst
      } elseif { $pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chained 0
for { set k 0 } { $k < $::env(SCAN_CHAINS) } { incr k } {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    fail "scan chain $k has no ports"
    continue
  }
  # Repair buffers and inverters may sit between a flop and the next scan
  # input or the port, and may also drive functional loads, so each step
  # searches the buffer tree below a net for the one scan input or port.
  set net [$scan_in getNet]
  set length 0
  set ended 0
  while { $net ne "NULL" && $length <= $scan_flops } {
    set found [scan_successors $net $scan_out]
    if { [llength $found] != 1 } {
      if { [llength $found] > 1 } {
        fail "scan chain $k forks after $length flops at net [$net getName]"
      }
      break
    }
    set next [lindex $found 0]
    if { $next eq "port" } {
      set ended 1
      break
    }
    foreach pattern $::env(SCAN_SKIP) {
      if { [string match $pattern [$next getName]] } {
        fail "scan chain $k holds [$next getName]"
      }
    }
    set net [[$next findITerm QN] getNet]
    incr length
  }
  if { !$ended || $length == 0 } {
    fail "scan chain $k does not run from scan_in\[$k\] to scan_out\[$k\]"
  }
  puts "scan chain $k: $length flops"
  incr chained $length
}
if { $chained != $scan_flops } {
  fail "$chained of $scan_flops scan flops are on a chain"
}

if { [llength $failures] > 0 } {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: pass"
