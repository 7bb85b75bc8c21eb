source [file join [file dirname [info script]] libraries.tcl]

read_technology
read_corners
read_verilog [stage_path 1_synth.v]
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  return [expr { round($value * $::dbu) }]
}

proc snap { value grid } {
  return [expr { int(floor(double($value) / $grid)) * $grid }]
}

# die from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_target [expr { ($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0) }]

# die is W = 2H and the core sits CORE_MARGIN inside it, so (2H - 2m)(H - 2m) = A
set margin $::env(CORE_MARGIN)
set ratio [expr { 1.0 / $::env(CORE_ASPECT_RATIO) }]
set a $ratio
set b [expr { -2.0 * $margin * ($ratio + 1.0) }]
set c [expr { 4.0 * $margin * $margin - $core_target }]
set die_height [expr { (-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a) }]
set rows [expr { int(ceil(($die_height - 2.0 * $margin) / 0.27)) }]
if { [info exists ::env(CORE_ROWS)] } {
  set rows $::env(CORE_ROWS)
}
set die_height [expr { $rows * 0.27 + 2.0 * $margin }]
set die_width [expr { $ratio * $die_height }]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, %d rows, %.1f%% utilization" \
  $cell_area $macro_area $die_width $die_height $rows \
  [expr { 100.0 * ($cell_area + $macro_area) / (($die_width - 2.0 * $margin) * ($die_height - 2.0 * $margin)) }]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]

# macros by master
set buffers {}
set tables {}
set coefficients {}
foreach inst [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend buffers $inst }
    fakeram7_256x32 { lappend tables $inst }
    fakeram7_128x64 { lappend coefficients $inst }
    default {
      if { [[$inst getMaster] isBlock] } {
        error "floorplan: unexpected macro [$inst getName]"
      }
    }
  }
}
if { [llength $buffers] != 3 || [llength $tables] != 2 || [llength $coefficients] != 1 } {
  error "floorplan: expected 3 group buffers, 2 256x32 tables and 1 coefficient table"
}
set delay {}
set sincos {}
foreach inst $tables {
  if { [string match -nocase *delay* [$inst getName]] } {
    set delay $inst
  } else {
    set sincos $inst
  }
}
if { $delay eq {} || $sincos eq {} } {
  error "floorplan: cannot tell the delay SRAM from the sine/cosine table"
}

set halo [um $::env(MACRO_HALO)]
set row_min [um $::env(MIN_ROW_WIDTH)]
set x_grid [um 0.432]
set y_grid [um 0.048]
proc macro_width { inst } { return [[$inst getMaster] getWidth] }
proc macro_height { inst } { return [[$inst getMaster] getHeight] }

# delay SRAM and sine/cosine table in the south-east corner
# The delay SRAM faces east into a column of logic that holds the sum, the
# rounding and the output registers, so the column is kept wider than a short row.
set east_column [expr { $row_min + $halo + [um 2.0] }]
set delay_x [snap [expr { $x1 - $east_column - [macro_width $delay] }] $x_grid]
set sincos_x [snap [expr { $delay_x - 2 * $halo - [macro_width $sincos] }] $x_grid]
set south_y [expr { int(ceil(double($y0) / $y_grid)) * $y_grid }]
set placements [list \
  [list $delay $delay_x $south_y MY] \
  [list $sincos $sincos_x $south_y R0]]

# group buffers along the north edge, each followed east by its multiplier cluster
set buffer_y [snap [expr { $y1 - [macro_height [lindex $buffers 0]] }] $y_grid]
set west_column [expr { $row_min + $halo + [um 2.0] }]
set band_x [expr { $x0 + $west_column }]
set pitch [expr { ($x1 - $band_x) / 3 }]
set buffer_width [macro_width [lindex $buffers 0]]
# where the north band and the south-east pair share rows, the last cluster must
# end west of the pair with a full row width, else short rows lose their taps
set shared_rows [expr { $buffer_y - $halo < $south_y + [macro_height $sincos] + $halo }]
if { $shared_rows } {
  set limit [expr { ($sincos_x - 2 * $halo - $row_min - $buffer_width - $band_x) / 2 }]
  if { $limit < $pitch } {
    set pitch $limit
  }
}
set clusters {}
for { set i 0 } { $i < 3 } { incr i } {
  set x [snap [expr { $band_x + $i * $pitch }] $x_grid]
  lappend placements [list [lindex $buffers $i] $x $buffer_y MY]
  lappend clusters [list [expr { $x + $buffer_width + $halo }] [expr { $band_x + ($i + 1) * $pitch - $halo }]]
}
lset clusters end 1 [expr { $shared_rows ? $sincos_x - $halo : $x1 }]

# coefficient table in the middle of the south half
set coefficient [lindex $coefficients 0]
set coefficient_x [snap [expr { ($x0 + $x1 - [macro_width $coefficient]) / 2 }] $x_grid]
set coefficient_y [snap [expr { $y0 + ($y1 - $y0) / 4 - [macro_height $coefficient] / 2 }] $y_grid]
lappend placements [list $coefficient $coefficient_x $coefficient_y R0]

foreach placement $placements {
  lassign $placement inst x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  # an instance halo is stored as the margin on each side
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-16s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    $orient [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}

# no two macros may touch
foreach first $placements {
  foreach second $placements {
    set a [[lindex $first 0] getBBox]
    set b [[lindex $second 0] getBBox]
    if { [lindex $first 0] ne [lindex $second 0] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      error "floorplan: [[lindex $first 0] getName] overlaps [[lindex $second 0] getName]"
    }
  }
}

# cluster spans for the power grid
set cluster_file [open [stage_path clusters.txt] w]
foreach span $clusters {
  puts $cluster_file [format "%.3f %.3f" [expr { double([lindex $span 0]) / $dbu }] [expr { double([lindex $span 1]) / $dbu }]]
}
close $cluster_file

# taps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(MIN_ROW_WIDTH)

# pins
set die_w [um $die_width]
set die_h [um $die_height]
set west {}
foreach prefix {grp_ cfg_ bist_ rst_ scan_ test_ sum_ wb_} {
  foreach bterm [$block getBTerms] {
    if { [string match ${prefix}* [$bterm getName]] } {
      lappend west [$bterm getName]
    }
  }
}
set east {}
foreach bterm [$block getBTerms] {
  if { [string match out_* [$bterm getName]] } {
    lappend east [$bterm getName]
  }
}
set_io_pin_constraint -region left:* -pin_names $west -group -order
set_io_pin_constraint -region right:* -pin_names $east -group -order
place_pin -pin_name clk -layer M5 -location [list [expr { $die_width / 2 }] $die_height] \
  -pin_size {0.024 0.192} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    error "floorplan: pin [$bterm getName] is not placed"
  }
}

# reserved M6 tracks
# Every third M6 track, counted from the die origin, is left to the top's sample
# buses. A blockage of one wire width over each keeps the router and the grid off it.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_pitch [um 0.064]
set m6_offset [um 0.016]
set m6_half [expr { [$m6 getWidth] / 2 }]
set reserved 0
for { set y $m6_offset } { $y < $die_h } { incr y [expr { $::env(RESERVED_M6_PERIOD) * $m6_pitch }] } {
  odb::dbObstruction_create $block $m6 0 [expr { $y - $m6_half }] $die_w [expr { $y + $m6_half }]
  incr reserved
}
puts "floorplan: $reserved reserved M6 tracks"

write_db [stage_path 2_floorplan.odb]
