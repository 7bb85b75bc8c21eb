# Legalizes with the search range that the named setting gives, if the level
# has one. The top's strips are full beside their SRAMs, and buffers that repair
# puts on long wires over a partition lie far from any row.
proc legalize { setting } {
  if { [info exists ::env($setting)] } {
    detailed_placement -max_displacement $::env($setting)
  } else {
    detailed_placement
  }
}

# Every cell on a clock net, driver or register, is set FIRM, so that
# legalizing repair cells moves none of them. A register moved there leaves its
# leaf net dirty, and the incremental global router takes such a net down to M2
# and M3 against the clock's layer range: one partition leaf routed so saw 70
# ps of slew at the typical corner against 35 ps estimated at the slow one.
proc hold_clock_tree {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
        incr open
      }
    }
  }
  if { $open > 0 } {
    error "$open supply pins are not connected"
  }
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  return [list $slvt $cells [expr { 100.0 * $slvt / $cells }]]
}

# Clock arrivals are the sign-off's own measure from the SDC's helper, midway
# between early and late, at the registers alone.
proc clock_arrivals {} {
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if { [get_full_name $port] ni {scan_en test_mode} } {
      lappend inputs $port
    }
  }
  set port_pins {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path_end endpoint]]
    dict set port_pins [string range $pin 0 [string last / $pin]]CLK 1
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    dict set port_pins [get_full_name [get_property $path_end startpoint]] 1
  }
  set result {}
  dict for {clock pins} $arrivals {
    set by_corner {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend by_corner $corner [list [get_full_name $pin] [expr { $time * 1e12 }]]
      }
    }
    dict for {corner entries} $by_corner {
      set times [lmap entry $entries { lindex $entry 1 }]
      set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      set port_offset 0.0
      set port_pin ""
      foreach entry $entries {
        lassign $entry name time
        if { [dict exists $port_pins $name] && abs($time - $mean) > $port_offset } {
          set port_offset [expr { abs($time - $mean) }]
          set port_pin $name
        }
      }
      lappend result [list $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] $mean \
        [tcl::mathfunc::max {*}$times] $port_offset $port_pin]
    }
  }
  return $result
}

proc report_stage_timing { label } {
  set figures {}
  foreach side {max min} {
    lappend figures [sta::format_time [sta::worst_slack_cmd $side] 2] \
      [sta::format_time [sta::total_negative_slack_cmd $side] 1]
  }
  puts "$label: setup WNS [lindex $figures 0] ps TNS [lindex $figures 1] ps, hold WNS [lindex $figures 2] ps TNS [lindex $figures 3] ps"
}

proc report_stage { name } {
  set reports [stage_path reports]
  file mkdir $reports
  report_stage_timing $name
  foreach scene {slow fast} {
    puts [format "%s: %s setup %s ps, hold %s ps" $name $scene \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] max] 2] \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] min] 2]]
  }
  foreach entry [clock_arrivals] {
    lassign $entry clock corner count earliest mean latest port_offset port_pin
    puts [format "%s: %s at %s, %d registers, latency %.1f to %.1f ps (mean %.1f), skew %.1f ps, port registers within %.1f ps of the mean (%s)" \
      $name $clock $corner $count $earliest $latest $mean [expr { $latest - $earliest }] $port_offset $port_pin]
  }
  lassign [slvt_share] slvt cells share
  puts [format "%s: %d of %d cells (%.1f%%) are SLVT" $name $slvt $cells $share]
  report_design_area

  set timing $reports/${name}_timing.txt
  report_worst_slack -max > $timing
  report_tns -max >> $timing
  report_worst_slack -min >> $timing
  report_tns -min >> $timing
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $timing
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $timing
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} \
    > $reports/${name}_setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} \
    > $reports/${name}_hold_paths.txt
  report_clock_skew -setup > $reports/${name}_skew.txt
  report_clock_skew -hold >> $reports/${name}_skew.txt
  report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${name}_electrical.txt
  report_cell_usage -file $reports/${name}_cells.txt
  sta::redirect_file_begin $reports/${name}_area.txt
  report_design_area
  sta::redirect_file_end
}

# repeaters off their path
# Legalizing the repeaters that repair puts over a partition can take one far
# off its net's path: in one top build 100 um north to the die's edge and back,
# for -430 ps. A placed signal buffer farther than detour_um outside the box of
# its driver and loads goes back to the nearest point of that box, or else to
# the middle between them, if that point is off the macros. Buffers in skip
# stay. The buffers moved are returned, for legalizing and routing again.
proc pin_points { net side } {
  set points {}
  foreach iterm [$net getITerms] {
    if { ($side eq "driver" && [$iterm isOutputSignal]) || ($side eq "loads" && [$iterm isInputSignal]) } {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    if { ($side eq "driver") == ([$bterm getIoType] eq "INPUT") } {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  return $points
}
proc return_detours { detour_um skip } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set detour [expr { $detour_um * $dbu }]
  set moves {}
  set block_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  set left 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match BUF* [$master getName]] || [$inst getPlacementStatus] ne "PLACED" || $inst in $skip } {
      continue
    }
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if { $in eq "NULL" || $out eq "NULL" || [$in getSigType] ne "SIGNAL" || [$out getSigType] ne "SIGNAL" } {
      continue
    }
    set drivers [pin_points $in driver]
    set loads [pin_points $out loads]
    if { [llength $drivers] != 1 || [llength $loads] == 0 } {
      continue
    }
    set xs [lmap point [concat $drivers $loads] { lindex $point 0 }]
    set ys [lmap point [concat $drivers $loads] { lindex $point 1 }]
    lassign [$inst getLocation] x y
    set x [expr { $x + [$master getWidth] / 2 }]
    set y [expr { $y + [$master getHeight] / 2 }]
    set outside [expr { max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs]) \
      + max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys]) }]
    if { $outside <= $detour } {
      continue
    }
    # the nearest point of the box, else the middle between driver and loads,
    # whichever first lies off the partitions and macros
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    lassign [lindex $drivers 0] driver_x driver_y
    set load_x [expr { [tcl::mathop::+ {*}[lrange $xs 1 end]] / double([llength $loads]) }]
    set load_y [expr { [tcl::mathop::+ {*}[lrange $ys 1 end]] / double([llength $loads]) }]
    set target {}
    foreach point [list [list [expr { min(max($x, $x_min), $x_max) }] [expr { min(max($y, $y_min), $y_max) }]] \
        [list [expr { ($driver_x + $load_x) / 2.0 }] [expr { ($driver_y + $load_y) / 2.0 }]]] {
      lassign $point target_x target_y
      set covered 0
      foreach box $block_boxes {
        lassign $box box_x_min box_y_min box_x_max box_y_max
        if { $target_x > $box_x_min && $target_x < $box_x_max && $target_y > $box_y_min && $target_y < $box_y_max } {
          set covered 1
          break
        }
      }
      if { !$covered } {
        set target $point
        break
      }
    }
    if { $target eq {} } {
      incr left
      puts [format "detour: %s is %.1f um off its net's box, and its path lies over a macro: left" \
        [$inst getName] [expr { $outside / double($dbu) }]]
      continue
    }
    lassign $target target_x target_y
    $inst setLocation [expr { round($target_x - [$master getWidth] / 2.0) }] \
      [expr { round($target_y - [$master getHeight] / 2.0) }]
    lappend moves $inst
    incr moved
    puts [format "detour: %s was %.1f um off its net's box, moved back to (%.1f, %.1f) um" \
      [$inst getName] [expr { $outside / double($dbu) }] [expr { $target_x / $dbu }] [expr { $target_y / $dbu }]]
  }
  puts "detour: $moved repeaters moved back onto their path, $left left where their path lies over a macro"
  return $moves
}

# clock leaf split around its farthest sink
# The sinks within radius_um of the sink farthest from the driver, and nearer
# to it than to the driver, move to a copy of the driver, placed among them and
# fed from the driver's own input net, so that they keep the depth of the tree.
# Returns the copy, the input net and the copy's net.
proc split_clock_leaf { net radius_um copy_name net_name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr { $radius_um * $dbu }]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    error "clock net [$net getName] has no buffer driver to copy"
  }
  set driver_inst [$driver getInst]
  set parent [[$driver_inst findITerm A] getNet]
  lassign [$driver getAvgXY] found dx dy
  set sinks {}
  set far ""
  set far_distance -1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
    set distance [expr { abs($x - $dx) + abs($y - $dy) }]
    if { $distance > $far_distance } {
      set far_distance $distance
      set far [list $x $y]
    }
  }
  lassign $far fx fy
  set group {}
  set sx 0
  set sy 0
  foreach sink $sinks {
    lassign $sink iterm x y
    set to_far [expr { abs($x - $fx) + abs($y - $fy) }]
    set to_driver [expr { abs($x - $dx) + abs($y - $dy) }]
    if { $to_far <= $radius && $to_far < $to_driver } {
      lappend group $iterm
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
  }
  if { [llength $group] == 0 || [llength $group] == [llength $sinks] } {
    error "clock net [$net getName] can't be split around its farthest sink"
  }
  set master [$driver_inst getMaster]
  set copy [odb::dbInst_create $block $master $copy_name]
  set copy_net [odb::dbNet_create $block $net_name]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $copy_net
  }
  set n [llength $group]
  $copy setLocation [expr { round($sx / $n - [$master getWidth] / 2.0) }] \
    [expr { round($sy / $n - [$master getHeight] / 2.0) }]
  $copy setPlacementStatus PLACED
  puts "clock net [$net getName] split, $n of [llength $sinks] sinks to $copy_name\
    ([$master getName]) [format %.1f [expr { $far_distance / double($dbu) }]] um from the driver"
  return [list $copy $parent $copy_net]
}

# clock cells on the supply straps
# A clock buffer draws ten to twenty times the current of a register, and most
# of its drop is on the followpin rails between it and the nearest strap pair of
# layer: in partition run route-4 a leaf buffer 4.4 um from its strap saw 0.58%
# of the supply, against a median of 0.06% for the other cells. Each clock
# buffer and clock gate, largest first, is centred on the nearest free strap pair
# within reach_um in its own row and set FIRM, and the other cells are
# legalized around it.
proc strap_pairs { layer_name } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set boxes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > [$box getDX] } {
          lappend boxes [list $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set pairs {}
  foreach power $boxes {
    lassign $power net_a x0_a x1_a y0_a y1_a
    if { $net_a ne "VDD" } {
      continue
    }
    set gap_limit [expr { 2 * ($x1_a - $x0_a) }]
    foreach ground $boxes {
      lassign $ground net_b x0_b x1_b y0_b y1_b
      set y0 [expr { max($y0_a, $y0_b) }]
      set y1 [expr { min($y1_a, $y1_b) }]
      if { $net_b ne "VSS" || $y1 <= $y0 } {
        continue
      }
      if { ($x0_b >= $x1_a && $x0_b - $x1_a < $gap_limit) || ($x0_a >= $x1_b && $x0_a - $x1_b < $gap_limit) } {
        lappend pairs [list [expr { (min($x0_a, $x0_b) + max($x1_a, $x1_b)) / 2 }] $y0 $y1]
      }
    }
  }
  return $pairs
}

proc clock_cells_on_straps { layer_name reach_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round($reach_um * $dbu) }]
  set pairs [strap_pairs $layer_name]

  # rows and the fixed cells in each
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$box xMin]]
  }
  set taken {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { [$inst getPlacementStatus] in {FIXED FIRM LOCKED} } {
      dict lappend taken $y [list $x [expr { $x + [$master getWidth] }]]
      continue
    }
    set name [$master getName]
    set output [$inst findITerm [expr { [string match ICG* $name] ? "GCLK" : "Y" }]]
    if { ![string match BUF* $name] && ![string match ICG* $name] || $output eq "NULL" \
        || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" } {
      continue
    }
    lappend cells [list [$master getWidth] $inst]
  }

  set moved 0
  set left 0
  foreach entry [lsort -integer -decreasing -index 0 $cells] {
    lassign $entry width inst
    lassign [$inst getLocation] x y
    set centre [expr { $x + $width / 2 }]
    set row_y [expr { $y + [[$inst getMaster] getHeight] / 2 }]
    set candidates {}
    foreach pair $pairs {
      lassign $pair pair_x pair_y0 pair_y1
      if { abs($pair_x - $centre) <= $reach && $row_y > $pair_y0 && $row_y < $pair_y1 } {
        lappend candidates [list [expr { abs($pair_x - $centre) }] $pair_x]
      }
    }
    set placed 0
    foreach candidate [lsort -integer -index 0 $candidates] {
      set pair_x [lindex $candidate 1]
      foreach row [expr { [dict exists $rows $y] ? [dict get $rows $y] : {} }] {
        lassign $row row_x0 row_x1 site origin
        set new_x [expr { $origin + round(double($pair_x - $width / 2 - $origin) / $site) * $site }]
        if { $new_x < $row_x0 || $new_x + $width > $row_x1 } {
          continue
        }
        set free 1
        foreach span [expr { [dict exists $taken $y] ? [dict get $taken $y] : {} }] {
          if { $new_x < [lindex $span 1] && $new_x + $width > [lindex $span 0] } {
            set free 0
            break
          }
        }
        if { $free } {
          $inst setLocation $new_x $y
          $inst setPlacementStatus FIRM
          dict lappend taken $y [list $new_x [expr { $new_x + $width }]]
          set placed 1
          break
        }
      }
      if { $placed } {
        break
      }
    }
    if { $placed } {
      incr moved
    } else {
      incr left
    }
  }
  puts "clock cells: $moved centred on $layer_name strap pairs, $left with no free pair within $reach_um um"
  detailed_placement
}
