source [file join [file dirname [info script]] libraries.tcl]

set_thread_count $::env(THREADS)
read_db [stage_path 5_1_grt.odb]
if { ![grt::have_routes] } {
  error "route: 5_1_grt.odb holds no global routes"
}

set reports [stage_path reports]
file mkdir $reports

# partitions' M6 bands as strips on the partitions' own tracks
# The top draws each band of a partition's M6 as one obstruction, 0.096 um
# tall. The kit's M6 spacing table asks 0.072 um next to metal wider than
# 0.033 um, so a top wire on a reserved track broke the rule on both sides
# (300 of 310 markers after ten iterations in one trial), while the partition's
# own 0.032 um wires there need only 0.032 um. Each band is drawn again as one
# 0.032 um strip on each partition track inside it.
if { [info exists ::env(PARTITION_MASTERS)] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m6 [[ord::get_db_tech] findLayer M6]
  set width [$m6 getWidth]
  set pitch [$m6 getPitch]
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $::env(PARTITION_MASTERS) } {
      lappend partitions [$inst getBBox]
    }
  }
  set redrawn 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] ne $m6 || [$box getDY] <= $width } {
      continue
    }
    foreach partition $partitions {
      if { [$box xMin] >= [$partition xMin] && [$box xMax] <= [$partition xMax] \
          && [$box yMin] >= [$partition yMin] && [$box yMax] <= [$partition yMax] \
          && [$box getDY] < [$partition getDY] } {
        set x_min [$box xMin]
        set x_max [$box xMax]
        set y_min [$box yMin]
        set y_max [$box yMax]
        odb::dbObstruction_destroy $obstruction
        for { set y $y_min } { $y + $width <= $y_max } { incr y $pitch } {
          odb::dbObstruction_create $block $m6 $x_min $y [expr { $x_max }] [expr { $y + $width }]
        }
        incr redrawn
        break
      }
    }
  }
  puts "route: $redrawn M6 bands over the partitions drawn again as strips on their tracks"
}

# end-of-line rules of the design rule manual's spacing by edge length
# The technology LEF keeps 18 nm at the end of an M3 line under 25 nm wide and
# has no end-of-line rule on M1, while the manual asks 25 nm between an edge of
# 36 nm or less and any other, and 31 nm between two such edges. The router
# takes both rules from the database, which carries them to the ECO stages.
set tech [ord::get_db_tech]
set nm [expr { [$tech getDbUnitsPerMicron] / 1000.0 }]
set m3 [$tech findLayer M3]
foreach rule [$m3 getTechLayerSpacingEolRules] {
  $rule setEolSpace [expr { round(25 * $nm) }]
  $rule setEolWidth [expr { round(37 * $nm) }]
  $rule setParallelEdgeValid 0
}
set m1 [$tech findLayer M1]
if { [llength [$m1 getTechLayerSpacingEolRules]] == 0 } {
  set rule [odb::dbTechLayerSpacingEolRule_create $m1]
  $rule setEolSpace [expr { round(31 * $nm) }]
  $rule setEolWidth [expr { round(37 * $nm) }]
  $rule setEolWithin 0
}
foreach layer [list $m1 $m3] {
  foreach rule [$layer getTechLayerSpacingEolRules] {
    puts "route: [$layer getName] end of line [$rule getEolSpace] for edges under [$rule getEolWidth] (database units)"
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -output_drc $reports/5_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

set file [open $reports/5_route_drc.rpt]
set markers [llength [lsearch -all [split [read $file] "\n"] "violation type:*"]]
close $file
puts "route: $markers markers after detailed routing"

# Markers left here stay in the database for sign-off's routing check, which
# fails on them, so the build goes on to the views and the sign-off run.
write_db [stage_path 5_route.odb]
if { $markers > 0 } {
  puts "route: WARNING detailed routing left $markers markers, see $reports/5_route_drc.rpt"
}
