source [file join [file dirname [info script]] libraries.tcl]

read_corners
read_db [stage_path 2_floorplan.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]

# supplies, the partitions' M6 wires among them
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the top's own rows and straps, with the bump landings as its terminals
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 pairs on the partition middles, clear of the partition edges
# M7 crosses every M6 supply wire of a partition wherever it stands over it.
# The pitch divides the distance between the columns of partitions, so that
# every copy gets the same landings, and a pair stands on each partition's
# middle, where the abstract's M6 pieces meet. Of those pitches, the one nearest
# M7_STRAP_PITCH that keeps every pair M7_EDGE_CLEARANCE um from each
# partition's east and west edge is taken: a pair close outside an edge leaves
# no M7 track there from which a route can come down to M6 without its via
# reaching into the partition's M6 blockage (runs top-12 to top-14, at 10.863
# um). Pairs placed for the largest clearance instead put two landings of each
# copy over its 256x32 SRAMs, which then drew 3.2 mA each (scratch in-place
# analysis of the clean-4 placement).
set edges {}
set columns {}
set middles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rbf_antenna" } {
    set box [$inst getBBox]
    lappend edges [expr { double([$box xMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }]
    lappend columns [expr { double([$box xMin]) / $dbu }]
    lappend middles [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  }
}
set columns [lsort -real -unique $columns]
set m7_width $::env(M7_STRAP_WIDTH)
set m7_half_pair [expr { ($m7_width + $::env(M7_STRAP_SPACING)) / 2 }]
set m7_pair [expr { 2 * $m7_half_pair + $m7_width }]
set span [expr { [lindex $columns end] - [lindex $columns 0] }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set nominal [expr { round($span / $::env(M7_STRAP_PITCH)) }]
set m7_pitch 0
foreach count [list $nominal [expr { $nominal + 1 }] [expr { $nominal - 1 }] [expr { $nominal + 2 }] [expr { $nominal - 2 }]] {
  set pitch [expr { $span / $count }]
  set offset [expr { fmod([lindex $middles 0] - $m7_half_pair - $core_x0, $pitch) }]
  if { $offset < $m7_width } {
    set offset [expr { $offset + $pitch }]
  }
  set clearance 1e9
  for { set x [expr { $core_x0 + $offset }] } { $x + $m7_pair < $core_x1 } { set x [expr { $x + $pitch }] } {
    foreach edge $edges {
      set clearance [expr { min($clearance, max($x - $edge, $edge - $x - $m7_pair)) }]
    }
  }
  puts [format "pdn: M7 pitch %.4f um leaves %.2f um between a pair and a partition edge" $pitch $clearance]
  if { $clearance >= $::env(M7_EDGE_CLEARANCE) } {
    set m7_pitch $pitch
    set m7_offset $offset
    break
  }
}
if { $m7_pitch == 0 } {
  error "pdn: no M7 pitch near $::env(M7_STRAP_PITCH) um keeps $::env(M7_EDGE_CLEARANCE) um from the partition edges"
}
foreach middle $middles {
  set off_pattern [expr { fmod($middle - $m7_half_pair - $core_x0 - $m7_offset, $m7_pitch) }]
  if { min($off_pattern, $m7_pitch - $off_pattern) > 0.01 } {
    error "pdn: the M7 pitch of $m7_pitch um does not meet every partition middle of $middles"
  }
}
puts [format "pdn: M7 pairs of %.3f um at %.4f um, over the partition middles" $m7_width $m7_pitch]
# The straps run to the die edge. pdngen otherwise cuts a strap at its last
# via, and the M7 cover of a via onto a partition's M6 wire reaches 11 nm past
# that cut, which leaves the strap with a bend.
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $::env(M7_STRAP_SPACING) -pitch $m7_pitch \
  -offset $m7_offset -starts_with POWER -extend_to_boundary

add_pdn_stripe -grid core -layer M8 -width $::env(M8_STRAP_WIDTH) -spacing $::env(M8_STRAP_SPACING) \
  -pitch $::env(M8_STRAP_PITCH) -offset 2.0

# M9 straps in a group under each column of bumps
# pdngen drops a strap that comes within about 2 um of a strap of another
# add_pdn_stripe, so each net's groups are one add_pdn_stripe with the net
# repeated.
source [file join [file dirname [info script]] bumps.tcl]
set bump $::env(BUMP_PITCH)
set m9_width $::env(M9_STRAP_WIDTH)
set m9_spacing $::env(M9_STRAP_SPACING)
set m9_straps $::env(M9_STRAPS)
set group [expr { $m9_straps * ($m9_width + $m9_spacing) - $m9_spacing }]
set first_column [expr { double([lindex [bump_sites $block] 0 1]) / $dbu }]
foreach net_name {VDD VSS} column [list $first_column [expr { $first_column + $bump }]] {
  set first_strap [expr { $column - $group / 2 + $m9_width / 2 }]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch [expr { 2 * $bump }] \
    -offset [expr { $first_strap - $core_x0 }] -nets [lrepeat $m9_straps $net_name]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# cut pitches within the deck's spacing, 45 nm on V6 and V7 and 57 nm on V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions joined from the M7 straps to their M6 supply wires
define_pdn_grid -name partition -voltage_domains CORE -macro -cells rbf_antenna \
  -orient {R0 MX} -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAMs from their M4 pins
# Only the core grid's M5 and M7 cross the 256x128 SRAMs, which are the only
# vertical layers over them. M5 pairs every 2.16 um of their own lowered the
# SRAMs' drop by a tenth, but with them the staging buffer's read paths missed
# setup by up to 100 ps after global route (a scratch run that also held the
# other grid and tree changes, so the share of the pairs is not measured).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY} -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M9 stacked on the M8 straps
# A rail's bump columns stand 96 um apart and M8 is the only layer across them,
# so every M8 strap gets an M9 strap over it, held 1 um off the other rail's
# groups. pdngen builds no strap across M9's direction, so these and their V8
# arrays are drawn here. An array stays within 0.74 um, below the IR solver's
# 0.8 um node pitch on M8 and M9, which takes a larger via cut by cut.
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set v8 [[ord::get_db_tech] findLayer V8]
set cut [$v8 getWidth]
set cut_pitch [expr { round(0.114 * $dbu) }]
set cuts 6
set half_size [expr { round(0.37 * $dbu) }]
set stack_via [odb::dbVia_create $block rbf_v8_stack]
odb::dbBox_create $stack_via $m8 -$half_size -$half_size $half_size $half_size
odb::dbBox_create $stack_via $m9 -$half_size -$half_size $half_size $half_size
for { set row 0 } { $row < $cuts } { incr row } {
  for { set column 0 } { $column < $cuts } { incr column } {
    set x [expr { ($column - ($cuts - 1) / 2.0) * $cut_pitch - $cut / 2 }]
    set y [expr { ($row - ($cuts - 1) / 2.0) * $cut_pitch - $cut / 2 }]
    odb::dbBox_create $stack_via $v8 [expr { round($x) }] [expr { round($y) }] \
      [expr { round($x) + $cut }] [expr { round($y) + $cut }]
  }
}

set groups {}
foreach net_name {VDD VSS} {
  set spans {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $m9 } {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if { [llength $merged] > 0 && $low - [lindex $merged end 1] <= round($m9_spacing * $dbu) } {
      lset merged end 1 [expr { max($high, [lindex $merged end 1]) }]
    } else {
      lappend merged [list $low $high]
    }
  }
  dict set groups $net_name $merged
}

set clearance [expr { round($m9_spacing * $dbu) }]
set via_pitch [expr { round($::env(M9_STACK_VIA_PITCH) * $dbu) }]
set stacked 0
foreach net_name {VDD VSS} other {VSS VDD} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $m8 } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    set pieces {}
    set start $x0
    foreach group [dict get $groups $other] {
      lassign $group low high
      if { $high + $clearance <= $start || $low - $clearance >= $x1 } {
        continue
      }
      if { $low - $clearance > $start } {
        lappend pieces [list $start [expr { $low - $clearance }]]
      }
      set start [expr { max($start, $high + $clearance) }]
    }
    if { $start < $x1 } {
      lappend pieces [list $start $x1]
    }
    set middle [expr { ($y0 + $y1) / 2 }]
    foreach piece $pieces {
      lassign $piece low high
      if { $high - $low < 2 * $clearance } {
        continue
      }
      odb::dbSBox_create $wire $m9 $low $y0 $high $y1 STRIPE
      incr stacked
      # pdngen's own V8 arrays already join the strap where it crosses its rail's group
      for { set x [expr { $low + $clearance }] } { $x <= $high - $clearance } { incr x $via_pitch } {
        set own 0
        foreach group [dict get $groups $net_name] {
          if { $x + $half_size + $clearance > [lindex $group 0] && $x - $half_size - $clearance < [lindex $group 1] } {
            set own 1
          }
        }
        if { !$own } {
          odb::dbSBox_create $wire $stack_via $x $middle STRIPE
        }
      }
    }
  }
}
puts "pdn: $stacked M9 straps stacked on the M8 straps"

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
