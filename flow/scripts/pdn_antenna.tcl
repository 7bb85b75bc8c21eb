source [file join [file dirname [info script]] libraries.tcl]

read_corners
read_db [stage_path 2_floorplan.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set margin $::env(CORE_MARGIN)

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# pdngen makes the supply terminals on M5 here, and they move to the M6 wires below.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps, wider and denser over the multiplier clusters
set spans {}
set cluster_file [open [stage_path clusters.txt]]
foreach line [split [string trim [read $cluster_file]] "\n"] {
  lappend spans $line
}
close $cluster_file
set cursor $core_x0
set strap_spans {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span start end
  if { $start > $cursor } {
    lappend strap_spans [list $cursor $start $::env(M5_STRAP_WIDTH) $::env(M5_STRAP_PITCH)]
  }
  lappend strap_spans [list $start $end $::env(M5_CLUSTER_WIDTH) $::env(M5_CLUSTER_PITCH)]
  set cursor $end
}
lappend strap_spans [list $cursor $core_x1 $::env(M5_STRAP_WIDTH) $::env(M5_STRAP_PITCH)]
# strap pairs at the row ends beside the SRAMs
# A row that ends against an SRAM's halo is fed only from its last strap, up to
# a strap pitch away. A pair stands just outside each halo edge that rows meet,
# unless another pair is within a cluster pitch of it.
set pairs {}
foreach span $strap_spans {
  lassign $span start end width pitch
  set pair [expr { 2 * $width + 0.072 }]
  set count [expr { int(floor(($end - $start - $pair - 0.3) / $pitch)) + 1 }]
  set offset [expr { round(($start - $core_x0 + 0.3) / 0.048) * 0.048 }]
  for { set k 0 } { $k < $count } { incr k } {
    lappend pairs [expr { $core_x0 + $offset + $k * $pitch }]
  }
}
set edge_offsets {}
set halo $::env(MACRO_HALO)
set edge_pair [expr { 2 * $::env(M5_STRAP_WIDTH) + 0.072 }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set halo_x0 [expr { double([$box xMin]) / $dbu - $halo }]
  set halo_x1 [expr { double([$box xMax]) / $dbu + $halo }]
  foreach x [list [expr { $halo_x0 - 0.1 - $edge_pair }] [expr { $halo_x1 + 0.1 }]] {
    if { $x < $core_x0 + 0.3 || $x + $edge_pair > $core_x1 - 0.3 } {
      continue
    }
    # a pair over the halo is cut there and feeds no row beside it
    set near 0
    foreach other $pairs {
      if { abs($other - $x) < $::env(M5_CLUSTER_PITCH) && ($other + $edge_pair < $halo_x0 || $other > $halo_x1) } {
        set near 1
      }
    }
    if { $near } {
      continue
    }
    set offset [expr { floor(($x - $core_x0) / 0.048) * 0.048 }]
    lappend pairs [expr { $core_x0 + $offset }]
    lappend edge_offsets $offset
  }
}
puts "pdn: [llength $edge_offsets] M5 pairs at SRAM halo edges"

foreach span $strap_spans {
  lassign $span start end width pitch
  set spacing 0.072
  set pair [expr { 2 * $width + $spacing }]
  set count [expr { int(floor(($end - $start - $pair - 0.3) / $pitch)) + 1 }]
  if { $count < 1 } {
    continue
  }
  # start on an M5 track
  set offset [expr { round(($start - $core_x0 + 0.3) / 0.048) * 0.048 }]
  puts [format "pdn: M5 %.3f to %.3f, %d pairs of %.3f um at %.3f um" $start $end $count $width $pitch]
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -number_of_straps $count
}

foreach offset $edge_offsets {
  add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing 0.072 \
    -pitch $::env(M5_STRAP_PITCH) -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macro grids from the SRAMs' M4 pins
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} \
  -orient {R0 MY} -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M6 supply wires of minimum width on the free tracks
# pdngen keeps more than the spacing rule from a blockage and finds no legal via
# from a wide M5 strap to a minimum-width M6 wire, so the M6 wires, their cuts
# (the VIA56 shapes) and the supply pins are drawn here. A VDD and VSS pair takes the two free
# tracks between reserved tracks k and k + 3, once every M6_SUPPLY_PERIODS periods,
# which leaves the other free tracks to signals.
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [odb::dbVia_create $block m5_m6_supply]
odb::dbBox_create $via $m5 -12 -27 12 27
odb::dbBox_create $via [$tech findLayer V5] -12 -16 12 16
odb::dbBox_create $via $m6 -23 -16 23 16
set m6_pitch [expr { round(0.064 * $dbu) }]
set m6_offset [expr { round(0.016 * $dbu) }]
set half [expr { [$m6 getWidth] / 2 }]
set period [expr { $::env(RESERVED_M6_PERIOD) * $m6_pitch }]
set wire_x0 [expr { round($margin * $dbu) }]
set wire_x1 [expr { [[$block getDieArea] xMax] - $wire_x0 }]
set wire_y1 [expr { [[$block getDieArea] yMax] - $wire_x0 }]
set first [expr { int(ceil(double($wire_x0 - $m6_offset + $half) / $period)) }]
set supply_pitch [expr { $::env(M6_SUPPLY_PERIODS) * $period }]

foreach net_name {VDD VSS} shift [list $m6_pitch [expr { 2 * $m6_pitch }]] {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $m5 } {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [$block findBTerm $net_name]
  set wires 0
  set cuts 0
  for { set y [expr { $m6_offset + $first * $period + $shift }] } { $y + $half < $wire_y1 } { incr y $supply_pitch } {
    odb::dbSBox_create $swire $m6 $wire_x0 [expr { $y - $half }] $wire_x1 [expr { $y + $half }] STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m6 $wire_x0 [expr { $y - $half }] $wire_x1 [expr { $y + $half }]
    $pin setPlacementStatus FIRM
    incr wires
    foreach strap $straps {
      lassign $strap sx0 sx1 sy0 sy1
      if { $y - $half < $sy0 || $y + $half > $sy1 } {
        continue
      }
      set width [expr { $sx1 - $sx0 }]
      set columns [expr { $width >= 200 ? 2 : 1 }]
      for { set column 0 } { $column < $columns } { incr column } {
        set x [expr { $sx0 + ($column + 1) * $width / ($columns + 1) }]
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr cuts
      }
    }
  }
  puts "pdn: $net_name has $wires M6 wires and $cuts M5 to M6 cuts"
  foreach pin [$bterm getBPins] {
    if { [[lindex [$pin getBoxes] 0] getTechLayer] eq $m5 } {
      odb::dbBPin_destroy $pin
    }
  }
}

# reserved tracks stay free
set reserved_pitch $period
set offset_dbu $m6_offset
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] ne $m6 } {
        continue
      }
      set first_track [expr { int(floor(double([$box yMin] - $offset_dbu) / $reserved_pitch)) }]
      set last_track [expr { int(ceil(double([$box yMax] - $offset_dbu) / $reserved_pitch)) }]
      for { set k $first_track } { $k <= $last_track } { incr k } {
        set track [expr { $offset_dbu + $k * $reserved_pitch }]
        if { [$box yMax] > $track - $half && [$box yMin] < $track + $half } {
          error "pdn: [$net getName] has an M6 wire on the reserved track at y [expr { double($track) / $dbu }]"
        }
      }
    }
  }
}

# every supply pin on its net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      incr open
    }
  }
}
if { $open > 0 } {
  error "pdn: $open supply pins are not connected"
}
write_db [stage_path 2_pdn.odb]
check_power_grid -net VDD
check_power_grid -net VSS
