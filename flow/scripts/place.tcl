source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] back_end.tcl]

read_corners
read_db [stage_path 2_pdn.odb]
read_constraints $::env(SDC_FILE)
dont_use_cells

set block [ord::get_db_block]
file mkdir [stage_path reports]

# scan flops
# In a partition every flop is scanned. At the top, core_clk flops lead chains 0
# to 7 into the same chain of antenna 0, axil_clk flops form chain 8 alone, and
# the TAP's tck flops stay off the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set partition [$block findInst u_antenna0]
set groups {}
foreach flop [plain_flops $block] {
  set root [expr { $partition eq "NULL" ? "clk" : [clock_root $flop] }]
  if { $root in {clk axil_clk} } {
    dict lappend groups $root $flop
  }
}
set core_flops [swap_scan_flops $block [dict get $groups clk] $scan_enable]
set axil_flops {}
if { [dict exists $groups axil_clk] } {
  set axil_flops [swap_scan_flops $block [dict get $groups axil_clk] $scan_enable]
}
puts "place: [llength $core_flops] core_clk and [llength $axil_flops] axil_clk flops swapped to scan flops"

# global placement
# A fanout limit makes the repair build trees for scan_en and the slot counters,
# which it otherwise strings into one long chain of slew buffers.
set_max_fanout $::env(MAX_FANOUT) [current_design]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# scan chains by location
set chains $::env(SCAN_CHAINS)
set orders [stitch_scan_chains $block $core_flops $chains]
if { $partition ne "NULL" } {
  lappend orders [lindex [stitch_scan_chains $block $axil_flops 1] 0]
}
for { set k 0 } { $k < [llength $orders] } { incr k } {
  set scan_in [[$block findBTerm "scan_in\[$k\]"] getNet]
  set chain_end [$block findBTerm "scan_out\[$k\]"]
  if { $partition ne "NULL" && $k < $chains } {
    set chain_end [$partition findITerm "scan_in\[$k\]"]
  }
  connect_scan_chain $block [lindex $orders $k] $scan_in $chain_end
  set length [scan_chain_length $block "scan_in\[$k\]"]
  puts "place: scan chain $k holds $length flops"
  if { $length != [llength [lindex $orders $k]] } {
    error "place: scan chain $k is broken"
  }
}
check_constraints

# the scan flops are new instances, so they reach the supplies only here
global_connect
check_supplies

name_port_nets $block
write_db [stage_path 3_1_global.odb]
if { [info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global" } {
  exit
}

# input ports through a buffer of their own
# Timing repair would remove a port buffer that it finds redundant, so every
# stage runs it with -skip_buffer_removal.
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)
puts "place: [check_port_buffers [ord::get_db_block]] input ports buffered"

# With PORT_BUFFERS_AT_LOADS, each port buffer goes to the middle of its loads.
# At the top, buffer_ports put 200 of them in the mouth of the channel between
# the rows, beside the west ports that the staging buffer faces, and global
# routing no longer converged there.
if { [info exists ::env(PORT_BUFFERS_AT_LOADS)] && $::env(PORT_BUFFERS_AT_LOADS) } {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match input* [$buffer getName]] } {
        continue
      }
      set sum_x 0
      set sum_y 0
      set loads 0
      foreach load [[[$buffer findITerm Y] getNet] getITerms] {
        if { [$load isInputSignal] } {
          lassign [$load getAvgXY] found x y
          set sum_x [expr { $sum_x + $x }]
          set sum_y [expr { $sum_y + $y }]
          incr loads
        }
      }
      if { $loads > 0 } {
        $buffer setLocation [expr { $sum_x / $loads }] [expr { $sum_y / $loads }]
      }
    }
  }
  detailed_placement
}

# electrical repair and legalization
estimate_parasitics -placement
repair_design
# the scan_en tree starts 55% of a period late and needs sizing beyond slew repair
repair_timing -setup -skip_buffer_removal

# threshold-voltage mix
# Synthesis leaves about 30% of the cells in SLVT against a limit of 25%, so SLVT
# cells with slack are swapped to LVT (same footprint) in rounds of falling slack,
# with the timing updated between rounds, until the share is under SLVT_LIMIT.
set cells 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]] } {
    incr cells
  }
}
foreach margin {200 120 80 50} {
  set candidates {}
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![string match *_ASAP7_75t_SL $name] } {
      continue
    }
    incr slvt
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set value [get_property [sta::find_pin [$iterm getName]] slack_max]
        if { [string is double -strict $value] && $value < $slack } {
          set slack $value
        }
      }
    }
    if { $slack > $margin } {
      lappend candidates [list $inst $slack]
    }
  }
  set excess [expr { $slvt - int($::env(SLVT_LIMIT) / 100.0 * $cells) }]
  if { $excess <= 0 } {
    break
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    if { $swapped >= $excess } {
      break
    }
    set inst [lindex $entry 0]
    set master [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    if { $master ne "NULL" } {
      $inst swapMaster $master
      incr swapped
    }
  }
  puts "place: $swapped SLVT cells with over $margin ps of slack swapped to LVT"
  estimate_parasitics -placement
}
set slvt 0
foreach inst [$block getInsts] {
  if { [string match *_ASAP7_75t_SL [[$inst getMaster] getName]] } {
    incr slvt
  }
}
puts [format "place: %d of %d cells (%.1f%%) are SLVT" $slvt $cells [expr { 100.0 * $slvt / $cells }]]

detailed_placement
optimize_mirroring
check_placement -verbose

# new cells on the supplies
global_connect
check_supplies

name_port_nets $block
write_db [stage_path 3_place.odb]
write_verilog [stage_path 3_place.v]

# reports
# Setup is judged at the slow corner and hold at the fast one, so the worst
# slack over both scenes is the figure of each.
estimate_parasitics -placement
set reports [stage_path reports]
sta::redirect_file_begin $reports/3_place_area.txt
report_design_area
sta::redirect_file_end
report_worst_slack -max > $reports/3_place_timing.txt
report_tns -max >> $reports/3_place_timing.txt
report_worst_slack -min >> $reports/3_place_timing.txt
report_tns -min >> $reports/3_place_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $reports/3_place_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} \
  > $reports/3_place_paths.txt
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators \
  > $reports/3_place_electrical.txt
report_cell_usage -file $reports/3_place_cells.txt
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
