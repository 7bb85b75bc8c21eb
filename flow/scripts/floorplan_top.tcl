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

proc snap_up { value grid } {
  return [expr { int(ceil(double($value) / $grid)) * $grid }]
}

proc microns { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}

# the top's own area and the partitions
set cell_area 0.0
set sram_area 0.0
set partitions {}
set srams {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  switch [$master getName] {
    rbf_antenna { lappend partitions $inst }
    fakeram_256x128 {
      lappend srams $inst
      set sram_area [expr { $sram_area + $area }]
    }
    default { set cell_area [expr { $cell_area + $area }] }
  }
}
if { [llength $partitions] != 4 || [llength $srams] != 2 } {
  error "floorplan: expected 4 partitions and 2 SRAMs"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_w [$partition_master getWidth]
set partition_h [$partition_master getHeight]
set channel [um $::env(PARTITION_CHANNEL)]
set rows_h [expr { 2 * $partition_h + $channel }]
set columns_w [expr { 2 * $partition_w + $channel }]

# strips
# The side strips start at the SRAM's width with its halos and grow with the south
# strip (half their width) until the strips and channels hold the top's area at the
# planned utilization.
set needed [expr { ($cell_area + $sram_area) / ($::env(CORE_UTILIZATION) / 100.0) }]
set channels [expr { (double($channel) * $rows_h + double($channel) * $columns_w) / $dbu / $dbu }]
set side [snap_up [um $::env(SIDE_STRIP_MIN)] [um 0.432]]
while { 1 } {
  set south [snap_up [expr { max([um $::env(SOUTH_STRIP_MIN)], $side / 2) }] [um 0.27]]
  set strips [expr { (2.0 * $side * $rows_h + double($south) * ($columns_w + 2 * $side)) / $dbu / $dbu }]
  if { $strips + $channels >= $needed } {
    break
  }
  incr side [um 0.432]
}
puts [format "floorplan: top cells %.1f um2, SRAMs %.1f um2, needs %.1f um2; side strips %s um, south strip %s um" \
  $cell_area $sram_area $needed [microns $side] [microns $south]]

# die
set margin [um $::env(CORE_MARGIN)]
set core_x0 $margin
set core_y0 $margin
# The partitions' M5 tracks, on which their clk pins stand, meet the top's
# 48 nm M5 tracks only when the west edge lies on a multiple of the pitch. At
# 23.112 um they missed by 24 nm, and the router reached the north row's pins
# through the M6 blocked over it, with 3 markers left.
set partition_x0 [snap_up [expr { $core_x0 + $side }] [um 0.048]]
set partition_y0 [snap_up [expr { $core_y0 + $south }] [um 0.192]]
set partition_y1 [expr { $partition_y0 + $partition_h + $channel }]
# A mirrored partition's M4 pins fall on the top's 48 nm M4 tracks when its top
# edge lies 24 nm above a multiple of the pitch, so the channel gives up to 48
# nm. Its reserved M6 tracks then miss the top's M6 tracks by 16 nm: the pins
# sit 12 nm and the tracks 16 nm above their grids, and mirroring cannot bring
# both back into phase.
set misalign [expr { ($partition_y1 + $partition_h - [um 0.024]) % [um 0.048] }]
set partition_y1 [expr { $partition_y1 - $misalign }]
set core_x1 [expr { $partition_x0 + $columns_w + $side }]
set core_y1 [expr { $partition_y1 + $partition_h }]
# rows in the core come in whole sites and rows
set core_x1 [expr { $core_x0 + [snap_up [expr { $core_x1 - $core_x0 }] [um 0.054]] }]
set core_y1 [expr { $core_y0 + [snap_up [expr { $core_y1 - $core_y0 }] [um 0.27]] }]
set die_w [expr { $core_x1 + $margin }]
set die_h [expr { $core_y1 + $margin }]
puts "floorplan: die [microns $die_w] x [microns $die_h] um, partitions [microns $partition_w] x [microns $partition_h] um"

initialize_floorplan \
  -die_area [list 0 0 [microns $die_w] [microns $die_h]] \
  -core_area [list [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# partitions in two rows of two, antenna 0 south-west, the north row mirrored
set partition_x1 [expr { $partition_x0 + $partition_w + $channel }]
set placements [list \
  [list u_antenna0 $partition_x0 $partition_y0 R0] \
  [list u_antenna1 $partition_x0 $partition_y1 MX] \
  [list u_antenna2 $partition_x1 $partition_y0 R0] \
  [list u_antenna3 $partition_x1 $partition_y1 MX]]

# staging buffer in the west strip facing east, alignment buffer in the east strip facing west
set halo [um $::env(MACRO_HALO)]
set sram_middle [expr { $partition_y0 + $partition_h + $channel / 2 }]
foreach sram $srams {
  set height [[$sram getMaster] getHeight]
  set width [[$sram getMaster] getWidth]
  set y [expr { ($sram_middle - $height / 2) / [um 0.048] * [um 0.048] }]
  if { [string match *u_staging_buffer* [$sram getName]] } {
    lappend placements [list [$sram getName] [expr { $core_x0 + $halo }] $y MY]
  } elseif { [string match *u_align_buffer* [$sram getName]] } {
    set x [expr { ($core_x1 - $halo - $width) / [um 0.054] * [um 0.054] }]
    lappend placements [list [$sram getName] $x $y R0]
  } else {
    error "floorplan: unexpected SRAM [$sram getName]"
  }
}

foreach placement $placements {
  lassign $placement name x y orient
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts "floorplan: $name $orient at [microns $x] [microns $y]"
}

# reserved M6 tracks over the partitions
# The partitions' abstract has no M6 obstruction, so that global routing can
# use the reserved tracks, and the top draws the bands of the partitions' own
# tracks as blockages instead. The mirrored north row, whose reserved tracks
# are off the top's grid, is blocked whole, so the top's buses cross the
# south row.
source [file join [file dirname [info script]] reserved_m6.tcl]
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst $partitions {
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" } {
    odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    continue
  }
  foreach band [partition_m6_bands [$box getDY] $dbu] {
    lassign $band bottom top
    odb::dbObstruction_create $block $m6 [$box xMin] [expr { [$box yMin] + $bottom }] [$box xMax] [expr { [$box yMin] + $top }]
  }
}
puts "floorplan: [llength [$block getObstructions]] M6 blockages over the partitions"

# taps
# Rows in the channel between the columns are under 14 um, so they are kept with
# a tap added to any row that tapcell leaves without one.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $tap_master } {
    dict lappend taps [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if { [dict exists $taps [$box yMin]] } {
    foreach x [dict get $taps [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set has_tap 1
        break
      }
    }
  }
  if { !$has_tap && [$box dx] >= [$tap_master getWidth] } {
    set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [expr { [$box xMin] + ([$box dx] / 2) / [um 0.054] * [um 0.054] }] [$box yMin]
    $tap setPlacementStatus FIXED
    incr added
  }
}
puts "floorplan: $added taps added in short rows"

# pins
proc ports { patterns } {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set_io_pin_constraint -region left:* -pin_names [ports {s_wb_* s_grp_*}]
set_io_pin_constraint -region right:* -pin_names [ports {m_duc_*}]
set_io_pin_constraint -region bottom:* -pin_names \
  [ports {s_axil_* tap_* scan_* test_mode axil_clk axil_rst_n tck trst_n}]
place_pin -pin_name clk -layer M4 -location [list 0 [expr { [microns $die_h] / 2 }]] \
  -pin_size {0.192 0.024} -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list 0 [expr { [microns $die_h] / 2 - 2.0 }]] \
  -pin_size {0.192 0.024} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# every second west and east pin on M6
# The SRAMs in the side strips face these pins and block M1 to M4, so pins on
# M4 alone had to climb to M6 in the 3.2 um between the die edge and the
# staging buffer's halo. In final-5 eight wideband inputs found no room there
# and were routed 100 um round the SRAM's south end (43 fF, 490 ps at their
# port buffers). The placer keeps to the layer nearest its cost, so the pins
# are moved here, each to the M6 track nearest its M4 place.
set m4 [[ord::get_db_tech] findLayer M4]
set die [$block getDieArea]
foreach edge {west east} {
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr { $edge eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax] }]
        if { [$box getTechLayer] eq $m4 && $x && [$bterm getName] ni {clk rst_n} } {
          lappend pins [list [expr { ([$box yMin] + [$box yMax]) / 2 }] [$bterm getName]]
        }
      }
    }
  }
  set x [microns [expr { $edge eq "west" ? [$die xMin] : [$die xMax] }]]
  set moved 0
  set count 0
  foreach pin [lsort -integer -index 0 $pins] {
    incr count
    if { $count % 2 } {
      continue
    }
    lassign $pin y name
    set track [expr { round(($y - [um 0.016]) / double([um 0.064])) * [um 0.064] + [um 0.016] }]
    place_pin -pin_name $name -layer M6 -location [list $x [microns $track]] -pin_size {0.096 0.032} \
      -force_to_die_boundary
    incr moved
  }
  puts "floorplan: $moved of [llength $pins] $edge pins on M6"
}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    error "floorplan: pin [$bterm getName] is not placed"
  }
}

write_db [stage_path 2_floorplan.odb]
