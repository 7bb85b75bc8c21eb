source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] back_end.tcl]

read_corners
read_db [stage_path 3_place.odb]
read_constraints $::env(SDC_FILE)
dont_use_cells

set block [ord::get_db_block]

# scan outputs through a buffer
# The last flop of each chain drives its scan_out port directly after
# stitching, and every switching port needs a buffer of its own.
set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  regexp {\[([0-9]+)\]} [$bterm getName] -> chain
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
detailed_placement

# SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own and clock them
# well ahead of the flops around them, so they are taken off before the tree and
# hung on its leaves after it. The clk pins of hardened partitions (masters in
# PARTITION_MASTERS) are taken off too and get a trunk of their own below.
set partition_masters {}
if { [info exists ::env(PARTITION_MASTERS)] } {
  set partition_masters $::env(PARTITION_MASTERS)
}
set macro_clocks {}
set partition_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { [$master getName] in $partition_masters } {
    lappend partition_clocks $pin
  } else {
    lappend macro_clocks [list $pin [[$pin getNet] getName]]
  }
  $pin disconnect
}

set dbu [$block getDbUnitsPerMicron]
set clearance [expr { round(($::env(MACRO_HALO) + 1.0) * $dbu) }]
set die [$block getDieArea]
set tree_args [list -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets]

# channel between the partition rows
# The partitions' clk pins face this channel from both rows.
if { [llength $partition_clocks] > 0 } {
  set pin_x 0
  set pin_y 0
  set west [$die xMax]
  set east 0
  foreach pin $partition_clocks {
    lassign [$pin getAvgXY] found x y
    set pin_x [expr { $pin_x + $x }]
    set pin_y [expr { $pin_y + $y }]
    set west [expr { min($west, [[[$pin getInst] getBBox] xMin]) }]
    set east [expr { max($east, [[[$pin getInst] getBBox] xMax]) }]
  }
  set centre_x [expr { $pin_x / [llength $partition_clocks] }]
  set channel_y [expr { $pin_y / [llength $partition_clocks] }]
}

# A buffer of master from net, placed at x y, whose output net is returned.
proc clock_buffer { block master name net x y } {
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# clock taps of the top
# The top's registers lie in the side strips, the south strip and the channels
# around the partitions, and the tree builder's H-tree over the whole die spread
# them by over 200 ps. Each register and clock gate is hung instead on the
# nearest tap of CTS_TAPS, the taps are fed from a trunk along the channel
# between the rows, and the tree builder clocks each tap alone.
set taps {}
if { [info exists ::env(CTS_TAPS)] } {
  set trunk_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
  set clock_net [[$block findBTerm clk] getNet]
  set sinks [$clock_net getITerms]

  # trunk from the west end of the channel to the east strip
  set spacing [expr { round($::env(CTS_TRUNK_SPACING) * $dbu) }]
  set trunk_west [expr { $west + $clearance }]
  set trunk_east [expr { $east + $clearance }]
  set stages [expr { max(1, int(ceil(double($trunk_east - $trunk_west) / $spacing))) }]
  set trunk_nodes {}
  set net $clock_net
  for { set k 0 } { $k <= $stages } { incr k } {
    set x [expr { $trunk_west + $k * ($trunk_east - $trunk_west) / $stages }]
    set net [clock_buffer $block $trunk_master top_trunk_$k $net $x $channel_y]
    lappend trunk_nodes [list $net $x]
  }

  # each sink to its nearest tap
  set tap_sinks {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set nearest_distance 1e18
    foreach {name tap_x tap_y} $::env(CTS_TAPS) {
      set distance [expr { abs($tap_x * $dbu - $x) + abs($tap_y * $dbu - $y) }]
      if { $distance < $nearest_distance } {
        set nearest $name
        set nearest_distance $distance
      }
    }
    dict lappend tap_sinks $nearest [list $iterm $x $y]
  }

  # tap buffers at the centre of their sinks, fed from the nearest trunk node
  dict for {name entries} $tap_sinks {
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
      lassign $entry iterm x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set x [expr { $sum_x / [llength $entries] }]
    set y [expr { $sum_y / [llength $entries] }]
    lassign [lindex [lsort -integer -index 1 [lmap trunk_node $trunk_nodes {
      list [lindex $trunk_node 0] [expr { abs([lindex $trunk_node 1] - $x) }] [lindex $trunk_node 1] }]] 0] \
      node distance node_x

    # feed repeater beside the partitions
    # A tap in CTS_TAP_FEEDS is fed through a repeater at its own height, beside
    # the nearest partition edge, so that its feed runs up beside the partition
    # and never has to cross the side strip's SRAM, whose tracks the input buses
    # fill. Without it the feed of the west_north tap went 330 um round through
    # the south strip, mostly on M4 and M5, and came 175 ps late at the fast
    # corner (hold -99 ps at the staging SRAM, final-4).
    if { [info exists ::env(CTS_TAP_FEEDS)] && $name in $::env(CTS_TAP_FEEDS) } {
      set feed_x $node_x
      foreach pin $partition_clocks {
        set box [[$pin getInst] getBBox]
        if { $feed_x > [$box xMin] && $feed_x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
          if { $feed_x - [$box xMin] < [$box xMax] - $feed_x } {
            set feed_x [expr { [$box xMin] - $clearance }]
          } else {
            set feed_x [expr { [$box xMax] + $clearance }]
          }
        }
      }
      set node [clock_buffer $block $trunk_master top_trunk_feed_$name $node $feed_x $y]
      puts [format "cts: tap %s fed through a repeater at (%.1f, %.1f) um" $name [expr { double($feed_x) / $dbu }] \
        [expr { double($y) / $dbu }]]
    }
    set tap_net [clock_buffer $block $trunk_master tap_$name $node $x $y]
    foreach entry $entries {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend taps $tap_net
    puts [format "cts: tap %s at (%.1f, %.1f) um clocks %d sinks" $name [expr { double($x) / $dbu }] \
      [expr { double($y) / $dbu }] [llength $entries]]
  }
  detailed_placement

  # A gated branch gets a tree only when it is listed.
  set tree_nets [lmap net $taps { $net getName }]
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  foreach clock [all_clocks] {
    set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    if { [get_name $clock] ne "core_clk" && $port ne "NULL" && [$port getNet] ne "NULL" } {
      lappend tree_nets [[$port getNet] getName]
    }
  }
  # names go as one plain string, since braces around escaped brackets would stay in them
  lappend tree_args -clk_nets [join $tree_nets " "]
}

# clock tree
clock_tree_synthesis {*}$tree_args

# tree buffers off the macros
# The tree builder can drop a buffer outside the core, over a hardened partition
# or over an SRAM in a side strip, farther from a row than the legalizer
# searches. Each one is moved into the core and off the macro.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc covering_macro { macros x y { margin 0 } } {
  foreach box $macros {
    lassign $box x_min y_min x_max y_max
    if { $x > $x_min - $margin && $x < $x_max + $margin && $y > $y_min - $margin && $y < $y_max + $margin } {
      return $box
    }
  }
  return {}
}

# Buffers are taken leaves first, so that each one is placed among loads that
# already stand where they belong.
proc stages_from_root { inst } {
  set stages 0
  set input [$inst findITerm A]
  set net [expr { $input eq "NULL" ? "NULL" : [$input getNet] }]
  while { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    incr stages
    set net [[$driver findITerm A] getNet]
  }
  return $stages
}
set tree_buffers {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED" } {
    lappend tree_buffers [list [stages_from_root $inst] $inst]
  }
}

foreach entry [lsort -integer -decreasing -index 0 $tree_buffers] {
  set inst [lindex $entry 1]
  lassign [$inst getLocation] x y
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set outside [expr { $x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] - [$master getWidth] \
    || $y > [$core yMax] - [$master getHeight] }]
  if { !$outside && [covering_macro $macros $x $y] eq {} } {
    continue
  }

  # a misplaced buffer starts again from the centre of its loads
  set output [$inst findITerm Y]
  if { $output ne "NULL" && [$output getNet] ne "NULL" } {
    set load_x 0
    set load_y 0
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found load_x_one load_y_one
        if { $found } {
          set load_x [expr { $load_x + $load_x_one }]
          set load_y [expr { $load_y + $load_y_one }]
          incr loads
        }
      }
    }
    if { $loads > 0 } {
      set x [expr { $load_x / $loads }]
      set y [expr { $load_y / $loads }]
      $inst setLocation $x $y
    }
  }
  set inside_x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set inside_y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  if { $inside_x != $x || $inside_y != $y } {
    puts [format "cts: %s moved into the core from (%.1f, %.1f) um" [$inst getName] \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    set x $inside_x
    set y $inside_y
    $inst setLocation $x $y
  }
  set box [covering_macro $macros $x $y]
  if { $box eq {} } {
    continue
  }
  lassign $box x_min y_min x_max y_max
  set moves {}
  foreach point [list [list [expr { $x_min - $clearance }] $y] [list [expr { $x_max + $clearance }] $y] \
      [list $x [expr { $y_min - $clearance }]] [list $x [expr { $y_max + $clearance }]]] {
    lassign $point new_x new_y
    if { $new_x <= [$die xMin] || $new_x >= [$die xMax] || $new_y <= [$die yMin] || $new_y >= [$die yMax] \
        || [covering_macro $macros $new_x $new_y $clearance] ne {} } {
      continue
    }
    lappend moves [list [expr { abs($new_x - $x) + abs($new_y - $y) }] $new_x $new_y]
  }
  if { [llength $moves] == 0 } {
    continue
  }
  lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
  $inst setLocation $new_x $new_y
  puts [format "cts: %s moved %.1f um off a macro" [$inst getName] [expr { double($distance) / $dbu }]]
}

# leaf buffers among their registers
# The tree builder can leave a leaf buffer at a branch point of its H-tree far
# from the registers it clocks: in the top's channel between the rows, leaves of
# 16 registers around x = 120 um were driven from the column channel at 219 um,
# and their clock pins saw 170 ps of slew at the typical corner. Each leaf buffer
# farther than CTS_CLUSTER_DIAMETER from the middle of its registers is moved
# there, unless a macro covers that point. The builder's dummy loads (clkload)
# stay where they are.
set leaf_reach [expr { $::env(CTS_CLUSTER_DIAMETER) * $dbu }]
set leaf_moves 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set registers 0
  set others 0
  foreach iterm [$net getITerms] {
    if { $iterm eq $driver } {
      continue
    }
    set load [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[$load getMaster] getName]] } {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr registers
    } elseif { ![string match clkload* [$load getName]] } {
      incr others
    }
  }
  if { $registers == 0 || $others > 0 } {
    continue
  }
  set x [expr { $sum_x / $registers }]
  set y [expr { $sum_y / $registers }]
  lassign [$driver getAvgXY] found driver_x driver_y
  if { abs($driver_x - $x) + abs($driver_y - $y) <= $leaf_reach || [covering_macro $macros $x $y] ne {} } {
    continue
  }
  set buffer [$driver getInst]
  $buffer setLocation [expr { $x - [[$buffer getMaster] getWidth] / 2 }] [expr { $y - [[$buffer getMaster] getHeight] / 2 }]
  puts [format "cts: %s moved %.1f um to the middle of its %d registers" [$buffer getName] \
    [expr { double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu }] $registers]
  incr leaf_moves
}
puts "cts: $leaf_moves leaf buffers moved among their registers"
detailed_placement

# leaves over the slew target split
# With CTS_LEAF_SLEW (ps), a leaf whose slowest register clock pin sees more
# than that at the slow corner on placement parasitics is split around its
# farthest register, and each half checked again. The sign-off limit of 60 ps
# holds at the typical corner on extracted wires.
if { [info exists ::env(CTS_LEAF_SLEW)] } {
  set_propagated_clock [all_clocks]
  set splits 0
  for { set round 0 } { $round < 3 } { incr round } {
    estimate_parasitics -placement
    set over {}
    foreach pin [get_pins -quiet -hierarchical */CLK] {
      set slew [get_property $pin slew_max]
      if { [string is double -strict $slew] && $slew > $::env(CTS_LEAF_SLEW) } {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if { $net ne "NULL" && [$net getSigType] eq "CLOCK" && ![dict exists $over [$net getName]] } {
          set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
          dict set over [$net getName] [list $net [get_property $driver_pin slew_max]]
        }
      }
    }
    if { [dict size $over] == 0 } {
      break
    }
    dict for { name entry } $over {
      lassign $entry net driver_slew
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        puts "cts: $name is over the slew target and has no buffer driver to copy: left"
        continue
      }
      # a copy keeps the leaf's name pattern, so that the balancing below finds it
      set copy_net [regsub {^clknet_(leaf_[0-9]+)_} $name "clknet_\\1_split_${splits}_"]
      if { $copy_net eq $name } {
        set copy_net clknet_split_${splits}_$name
      }
      if { $driver_slew > $::env(CTS_LEAF_SLEW) / 2.0 } {
        puts "cts: $name is over the slew target with a slow input: left"
        continue
      }
      if { [catch { split_clock_leaf $net [expr { $::env(CTS_CLUSTER_DIAMETER) / 2.0 }] \
                      [regsub {^clknet_} $copy_net clkbuf_] $copy_net } message] } {
        puts "cts: $message: left"
        continue
      }
      incr splits
    }
    detailed_placement
  }
  puts "cts: $splits leaves split for clock slew over $::env(CTS_LEAF_SLEW) ps"
}

# leaves of the tree
# A leaf drives register clock pins and no buffer. Each is filed under the net
# at the top of its buffer chain, the clock port or a clock gate's output, so
# that a lane's leaves never clock an SRAM or a flop of another domain.
set leaves {}
set trunk_registers {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]] } {
      lappend registers $iterm
    } elseif { [[$iterm getMTerm] getName] eq "A" && [string match BUF* [$master getName]] } {
      # a dummy load of the tree builder drives nothing and leaves the net a leaf
      set output [[[$iterm getInst] findITerm Y] getNet]
      if { $output ne "NULL" && [llength [$output getITerms]] > 1 } {
        incr buffers
      }
    }
  }
  if { [llength $registers] == 0 } {
    continue
  }
  set top $net
  while { [llength [$top getBTerms]] == 0 } {
    set top_driver [$top getFirstOutput]
    if { $top_driver eq "NULL" || ![string match BUF* [[[$top_driver getInst] getMaster] getName]] } {
      break
    }
    set top [[[$top_driver getInst] findITerm A] getNet]
  }
  if { $buffers == 0 && $top ne $net } {
    lassign [[$driver getInst] getLocation] x y
    dict lappend leaves [$top getName] [list $net $x $y]
  } elseif { $buffers > 0 } {
    foreach iterm $registers {
      lappend trunk_registers [list $iterm [$top getName]]
    }
  }
}

proc nearest_leaf { leaves top x y } {
  set nearest {}
  set nearest_distance 1e18
  foreach leaf [dict get $leaves $top] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance < $nearest_distance } {
      set nearest $net
      set nearest_distance $distance
    }
  }
  return [list $nearest $nearest_distance]
}

# flops left on the trunk move to the nearest leaf of their own tree
# The tree builder hangs a stray flop on a branch net now and then, where it is
# clocked some 40 ps ahead of the rest.
foreach entry $trunk_registers {
  lassign $entry iterm top
  if { ![dict exists $leaves $top] } {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set leaf [lindex [nearest_leaf $leaves $top $x $y] 0]
  $iterm disconnect
  $iterm connect $leaf
  puts "cts: [[$iterm getInst] getName] moved from the trunk to [$leaf getName]"
}

# SRAM clock pins on leaf buffers of their own
# Each SRAM gets a copy of its nearest leaf buffer, driven from that buffer's
# input and placed at its clock pin, so that it is clocked with the flops
# around it without a long leaf wire.
set count 0
foreach entry $macro_clocks {
  lassign $entry pin root_name
  if { ![dict exists $leaves $root_name] } {
    error "cts: $root_name has no leaf for [[$pin getInst] getName]"
  }
  lassign [$pin getAvgXY] found x y
  lassign [nearest_leaf $leaves $root_name $x $y] nearest nearest_distance
  set leaf_buffer [[$nearest getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s beside %s, which is %.1f um away" [[$pin getInst] getName] \
    [$buffer getName] [$leaf_buffer getName] [expr { double($nearest_distance) / $dbu }]]
  incr count
}
detailed_placement

# spaced wires on the clock trunk
# Branch nets reach up to 19 leaf buffers over as much as 67 um, so their
# wires set much of the skew between branches. They keep twice the spacing on
# M4 and M5. Twice the width as well left 162 rect-only markers at the
# wide wires' vias that detailed routing could not clear in 15 iterations.
# With CTS_TAPS, only the nets of the trunk and of each tap's root keep the
# rule: the taps' branch nets in the 12 um channel, once their leaf buffers
# stand among their registers, overflowed global routing with it.
create_ndr -name clock_trunk -spacing {M4:M5 0.048}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  if { [llength $taps] > 0 && ($driver eq "NULL" || ![string match clkbuf_tap_* [[$driver getInst] getName]] \
      && ![string match clkbuf_top_trunk_* [[$driver getInst] getName]]) } {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [string match *DF* [$master getName]] || [$master isBlock] } {
      set leaf 1
      break
    }
  }
  if { !$leaf } {
    $net setNonDefaultRule $trunk_rule
  }
}

# partition clock trunk
# The partitions' own trees take 150 to 300 ps from their clk pins, so the pins
# are fed from the clock port by a short trunk along the channel between the
# rows, with a repeater every CTS_TRUNK_SPACING um to a point between the four
# pins and a branch buffer beside each pin. The pins then lead the top's
# registers by about that insertion delay.
set partition_trunk ""
if { [llength $partition_clocks] > 0 } {
  set trunk_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
  set entry_x [expr { $west + $clearance }]
  set spacing [expr { round($::env(CTS_TRUNK_SPACING) * $dbu) }]
  set stages [expr { max(1, int(ceil(double($centre_x - $entry_x) / $spacing))) }]

  set net [[$block findBTerm clk] getNet]
  for { set k 0 } { $k <= $stages } { incr k } {
    set net [clock_buffer $block $trunk_master partition_trunk_$k $net \
      [expr { $entry_x + $k * ($centre_x - $entry_x) / $stages }] $channel_y]
    $net setNonDefaultRule $trunk_rule
  }
  set partition_trunk [[$block findInst clkbuf_partition_trunk_0] findITerm A]
  foreach pin $partition_clocks {
    lassign [$pin getAvgXY] found x y
    $pin connect [clock_buffer $block $trunk_master partition_[[$pin getInst] getName] $net $x $channel_y]
  }
  puts "cts: [llength $partition_clocks] partition clock pins on a trunk of [expr { $stages + 1 }] buffers"
  detailed_placement
}

# A chain of count buffers from net, placed at x y, whose last net is returned.
proc delay_chain { block master name net count x y } {
  for { set k 0 } { $k < $count } { incr k } {
    set net [clock_buffer $block $master ${name}_$k $net $x $y]
  }
  return $net
}

# Delays the input pin of a buffer or clock gate by count buffers.
proc delay_input { block master name pin count } {
  if { $count <= 0 } {
    return
  }
  lassign [$pin getAvgXY] found x y
  set net [delay_chain $block $master $name [$pin getNet] $count $x $y]
  $pin disconnect
  $pin connect $net
}

# mean slow-corner arrival of each clock's registers, filed by the clock port or
# clock gate output at the top of their buffer chain, or by the first net on the
# way up whose name matches stop
proc register_arrivals { { stop "" } } {
  set groups {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if { ![dict exists $corners slow] } {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      while { [llength [$net getBTerms]] == 0 && ($stop eq "" || ![string match $stop [$net getName]]) } {
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      dict lappend groups $clock [$net getName] [expr { [dict get $corners slow] * 1e12 }]
    }
  }
  set means {}
  dict for {clock roots} $groups {
    set all {}
    dict for {root times} $roots {
      dict set means $clock $root [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      lappend all {*}$times
    }
    dict set means $clock "" [expr { [tcl::mathop::+ {*}$all] / [llength $all] }]
  }
  return $means
}

# Middle of a hardened partition's register clock arrivals after its clk pin,
# from the clock tree paths of its slow timing view.
proc view_insertion { master } {
  set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) */${master}_*.lib]
  set file [open $view]
  set text [read $file]
  close $file
  set insertion {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
    if { ![regexp $pattern $text -> time] } {
      error "cts: $view has no ${side}_clock_tree_path"
    }
    lappend insertion $time
  }
  return [expr { ([lindex $insertion 0] + [lindex $insertion 1]) / 2.0 }]
}

# taps and partitions balanced
# Each tap is delayed to meet the latest tap. Then either the top's trunk or
# the partitions' trunk is delayed, until the top's registers meet the middle
# of the partitions' registers, so that the hierarchy's spread is smallest.
if { [llength $taps] > 0 } {
  set delay_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
  set step $::env(CTS_BALANCE_STEP)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set tap_means [dict filter [dict get [register_arrivals clknet_tap_*] core_clk] key clknet_tap_*]
  set latest [tcl::mathfunc::max {*}[dict values $tap_means]]
  dict for {name mean} $tap_means {
    set count [expr { int(round(($latest - $mean) / $step)) }]
    puts [format "cts: %s registers at %.1f ps, %.1f ps before the latest tap, %d buffers added" \
      $name $mean [expr { $latest - $mean }] $count]
    set tap [[[$block findNet $name] getFirstOutput] getInst]
    delay_input $block $delay_master [string range $name 7 end]_delay [$tap findITerm A] $count
  }
  detailed_placement

  # A tap's mean can hide a wide spread between its own leaves: where the
  # tree builder's branch points over a partition are moved off it, a whole
  # branch comes early (110 ps in one build). Each leaf of a tap whose registers
  # come a step or more before the latest tap is delayed at its input.
  estimate_parasitics -placement
  set leaf_means [dict filter [dict get [register_arrivals clknet_leaf_*] core_clk] key clknet_leaf_*_clknet_tap_*]
  set delayed 0
  set added 0
  dict for {name mean} $leaf_means {
    set count [expr { int(round(($latest - $mean) / $step)) }]
    if { $count <= 0 } {
      continue
    }
    set leaf [[[$block findNet $name] getFirstOutput] getInst]
    delay_input $block $delay_master [string range $name 7 end]_delay [$leaf findITerm A] $count
    incr delayed
    incr added $count
  }
  puts [format "cts: %d of %d tap leaves delayed by %d buffers in all to meet the latest tap at %.1f ps" \
    $delayed [dict size $leaf_means] $added $latest]
  detailed_placement

  estimate_parasitics -placement
  set top_mean [dict get [register_arrivals] core_clk clk]
  set partition_means {}
  foreach pin $partition_clocks {
    set vertex [lindex [[get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] vertices] 0]
    set arrival [expr { [dict get [::clock_arrival::at_vertex $vertex rise] core_clk slow] * 1e12 }]
    lappend partition_means [expr { $arrival + [view_insertion [[[$pin getInst] getMaster] getName]] }]
  }
  set partition_mean [expr { [tcl::mathop::+ {*}$partition_means] / [llength $partition_means] }]
  set gap [expr { $partition_mean - $top_mean }]
  set count [expr { int(round(abs($gap) / $step)) }]
  if { $gap > 0 } {
    delay_input $block $delay_master top_delay [[$block findInst clkbuf_top_trunk_0] findITerm A] $count
  } else {
    delay_input $block $delay_master partition_delay $partition_trunk $count
  }
  puts [format "cts: top registers at %.1f ps, partition registers at %.1f ps, %d buffers added to the %s trunk" \
    $top_mean $partition_mean $count [expr { $gap > 0 ? "top" : "partition" }]]
  detailed_placement

  estimate_parasitics -placement
  set tap_means [dict filter [dict get [register_arrivals clknet_tap_*] core_clk] key clknet_tap_*]
  puts [format "cts: taps now at %.1f to %.1f ps" [tcl::mathfunc::min {*}[dict values $tap_means]] \
    [tcl::mathfunc::max {*}[dict values $tap_means]]]
}

# clocks and gated branches balanced
# The tree builder balances each clock alone, and can leave the branches behind
# the clock gates ahead of the free-running registers. With
# CTS_BALANCE_CLOCKS, each gate's clock input, and then the port of the first
# clock named, are delayed by buffers of about CTS_BALANCE_STEP ps each until
# their registers' mean arrival meets that of the free-running registers.
if { [info exists ::env(CTS_BALANCE_CLOCKS)] } {
  lassign $::env(CTS_BALANCE_CLOCKS) late_clock reference_clock
  set delay_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
  set step $::env(CTS_BALANCE_STEP)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set means [register_arrivals]
  set reference_port [get_full_name [lindex [get_property [get_clocks $reference_clock] sources] 0]]
  set free [dict get $means $reference_clock $reference_port]

  # A gate whose registers come late takes its clock from the trunk node above
  # its tap, ahead of the tap's delay and tree, and is delayed from there.
  set moved 0
  dict for {root mean} [dict get $means $reference_clock] {
    set gate_net [$block findNet $root]
    if { $root eq "" || $root eq $reference_port || $gate_net eq "NULL" || $mean <= $free + $step } {
      continue
    }
    set clock_pin [[[$gate_net getFirstOutput] getInst] findITerm CLK]
    set net [$clock_pin getNet]
    while { [llength [$net getBTerms]] == 0 } {
      set driver [[$net getFirstOutput] getInst]
      if { [string match clkbuf_top_trunk_* [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts [format "cts: %s comes %.1f ps late and is clocked from %s" [[$clock_pin getInst] getName] \
      [expr { $mean - $free }] [$net getName]]
    incr moved
  }
  if { $moved > 0 } {
    estimate_parasitics -placement
    set means [register_arrivals]
    set free [dict get $means $reference_clock $reference_port]
  }

  dict for {root mean} [dict get $means $reference_clock] {
    set gate_net [$block findNet $root]
    if { $root eq "" || $root eq $reference_port || $gate_net eq "NULL" } {
      continue
    }
    set gate [[$gate_net getFirstOutput] getInst]
    set count [expr { int(round(($free - $mean) / $step)) }]
    puts [format "cts: registers behind %s arrive %.1f ps before the free-running ones, %d buffers added" \
      [$gate getName] [expr { $free - $mean }] [expr { max(0, $count) }]]
    if { $count <= 0 } {
      continue
    }
    delay_input $block $delay_master gate_[$gate getId] [$gate findITerm CLK] $count
  }

  set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $late_clock] sources] 0]]]
  set gap [expr { $free - [dict get $means $late_clock ""] }]
  set count [expr { int(round($gap / $step)) }]
  puts [format "cts: %s is %.1f ps ahead of %s, %d buffers added at its port" \
    $late_clock $gap $reference_clock [expr { max(0, $count) }]]
  if { $count > 0 } {
    set port_net [$port getNet]
    set loads [$port_net getITerms]
    lassign [$port getFirstPinLocation] found x y
    set net [delay_chain $block $delay_master balance_$late_clock $port_net $count $x [expr { $y + $clearance }]]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
  }
  detailed_placement
}

if { [info exists ::env(CTS_STRAP_LAYER)] } {
  clock_cells_on_straps $::env(CTS_STRAP_LAYER) $::env(CTS_STRAP_REACH)
}

# port budgets against the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing "cts before repair"

# repair at both corners
# In the top's full channels, legalizing the hold buffers pushed clock buffers
# up to 100 um away, out to the south strip and a die corner.
hold_clock_tree
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -hold -skip_buffer_removal \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN)
legalize CTS_MAX_DISPLACEMENT
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_constraints
name_port_nets $block
write_db [stage_path 4_cts.odb]

estimate_parasitics -placement
report_stage 4_cts
