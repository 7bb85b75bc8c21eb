# Routing markers that the ECO's detailed routing leaves, routed again.
#
# The ECO stage writes its database and then fails when detailed routing has
# left markers. This step, run by the ECO stage only after such a failure,
# reads that database, keeps M7 off a band along the east and west edges of
# every partition whose M6 the top blocks whole, destroys every signal and
# clock wire and routes again from the global routes that the database keeps.
# It fails if any marker remains.
#
# In final-1 the ECO's routing held three markers from its 19th iteration to
# its 64th: M6 shorts with the M6 blockage over u_antenna3 and u_antenna1, at
# their west edges, where a wire came down from M7 and its via's M6 enclosure
# reached 0.075 um into the blockage. The ECO of clean-4 had the same band
# and ended with no marker. It had been put in for the M7 supply straps that
# then stood 0.1 um outside those edges, and was taken out when the straps
# moved 3.65 um clear of them; final-1 shows that the router comes down at
# those edges without the straps too. Routing around the kept wires instead
# is no remedy: a scratch run of it on final-1 stood at 87 markers after its
# first pass, as top-3's had.

source [file join [file dirname [info script]] libraries.tcl]

set_thread_count $::env(THREADS)
read_db [stage_path 5_3_eco.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [stage_path reports]
set report $reports/5_3_eco_drc.rpt

proc count_markers { report } {
  set file [open $report]
  set count [llength [lsearch -all [split [read $file] "\n"] "violation type:*"]]
  close $file
  return $count
}

set markers [count_markers $report]
puts "eco markers: $markers markers after the ECO's detailed routing"
if { $markers == 0 } {
  error "eco markers: the ECO's marker report holds no marker, so its failure had another cause"
}
if { ![grt::have_routes] } {
  error "eco markers: 5_3_eco.odb holds no global routes"
}

# M7 off the east and west edges of the partitions whose M6 is blocked whole,
# from two M7 pitches outside each edge to ECO_EDGE_BAND um inside it
set m6 [[ord::get_db_tech] findLayer M6]
set m7 [[ord::get_db_tech] findLayer M7]
set outside [expr { 2 * [$m7 getPitch] }]
set inside [expr { round($::env(ECO_EDGE_BAND) * $dbu) }]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(PARTITION_MASTERS) } {
    lappend partitions [$inst getBBox]
  }
}
set edge_blocks 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] ne $m6 } {
    continue
  }
  foreach partition $partitions {
    if { [$box xMin] != [$partition xMin] || [$box xMax] != [$partition xMax] \
        || [$box yMin] != [$partition yMin] || [$box yMax] != [$partition yMax] } {
      continue
    }
    odb::dbObstruction_create $block $m7 [expr { [$partition xMin] - $outside }] [$partition yMin] \
      [expr { [$partition xMin] + $inside }] [$partition yMax]
    odb::dbObstruction_create $block $m7 [expr { [$partition xMax] - $inside }] [$partition yMin] \
      [expr { [$partition xMax] + $outside }] [$partition yMax]
    incr edge_blocks 2
  }
}
puts "eco markers: $edge_blocks M7 blockages along the edges of partitions with M6 blocked whole"
if { $edge_blocks == 0 } {
  error "eco markers: no partition has its M6 blocked whole, so the band has no edge to keep"
}

# every signal and clock wire routed again from the global routes
set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco markers: wires of $destroyed nets destroyed"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
tee -file $reports/5_3_eco_markers_route.log [list detailed_route \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -output_drc $report -verbose 1]
set markers [count_markers $report]
puts "eco markers: $markers markers after detailed routing"
check_antennas -report_file $reports/5_3_eco_antenna.rpt

name_port_nets $block
write_db [stage_path 5_3_eco.odb]
if { $markers > 0 } {
  error "eco markers: $markers markers left, see $report"
}
