source [file join [file dirname [info script]] .. flow scripts libraries.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]

set top rbf_tx
set partition rbf_antenna
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set checks $::env(FLAT_CHECKS)
set label "flat $mode $corner"
set summary [open [file join $::env(FLAT_WORK) ${mode}_$corner.txt] w]
set failures {}

proc note { line } {
  puts "$::label: $line"
  puts $::summary "$::label: $line"
  flush $::summary
}

# an input that can't be timed stops the session
proc fail { message } {
  note "FAIL, $message"
  exit 1
}

proc miss { message } {
  note "FAIL, $message"
  lappend ::failures $message
}

# warnings of a command, printed and returned
proc warnings_of { script } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if { $failed } {
    error $message
  }
  return [lsearch -all -inline -regexp [split $report "\n"] {^Warning}]
}

foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_SDC} {
  if { ![file isfile $::env($name)] } {
    fail "$::env($name) is missing"
  }
}
set started [clock seconds]
sta::set_thread_count $::env(FLAT_THREADS)

# libraries of the corner, without the partition's timing view
sta::suppress_msg 1212
set cell_libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($cell_libraries) [lsearch -all -inline -glob $::env(ADDITIONAL_LIBS) */fakeram*]] {
  read_liberty $library
}

# netlists
foreach netlist [list $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if { [catch { read_verilog $netlist } message] } {
    fail "cannot read $netlist ($message)"
  }
}
if { [catch { warnings_of { link_design -no_black_boxes $top } } found] } {
  fail "the netlist does not link ($found)"
}
if { [llength $found] > 0 } {
  fail "the netlist does not link cleanly ([lindex $found 0])"
}
set instances [lmap cell [get_cells -quiet -filter "ref_name == $partition" *] { get_full_name $cell }]
if { [llength $instances] != 4 } {
  fail "[llength $instances] instances of $partition in the top netlist instead of 4"
}
note "[llength [get_cells -hierarchical *]] cells, partitions [join $instances {, }]"

# The top goes first, since its nets own the networks that the partition
# ports stitch into.
set found [warnings_of { read_spef $::env(FLAT_TOP_SPEF) }]
foreach instance $instances {
  lappend found {*}[warnings_of { read_spef -path $instance $::env(FLAT_PARTITION_SPEF) }]
}
if { [llength $found] > 0 } {
  fail "the parasitics do not match the netlist, [llength $found] warnings ([lindex $found 0])"
}

# a pin or a top port by the name that a report gives
proc find_pin { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" && [get_ports -quiet $name] ne "" } {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  return $pin
}

# A driver without a load has no wire to annotate.
proc has_load { name } {
  set pin [find_pin $name]
  if { $pin eq "" } {
    return 1
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      if { [[$edges next] role] eq "wire" } {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated {}
set section ""
foreach line [split $report "\n"] {
  if { [regexp {^Found \d+ (partially )?unannotated} $line -> partial] } {
    set section [expr { $partial eq "" ? "whole" : "partial" }]
  } elseif { [regexp {^ (\S+)$} $line -> driver] } {
    if { $section eq "partial" || [has_load $driver] } {
      lappend unannotated $driver
    }
  }
}
if { [llength $unannotated] > 0 } {
  set levels {}
  foreach driver $unannotated {
    set level [expr { [lindex [split $driver /] 0] in $instances ? [lindex [split $driver /] 0] : $top }]
    dict incr levels $level
  }
  set counts [lmap {level count} $levels { format "%s %d" $level $count }]
  fail "parasitics are not fully annotated, [llength $unannotated] driven nets ([join $counts {, }]), first [lindex $unannotated 0]"
}
note "parasitics annotated on every driven net"

# constraints
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
if { [catch { read_strict_sdc $::env(FLAT_SDC) } message] } {
  fail "constraints: $message"
}
set_propagated_clock [all_clocks]

if { "timing" in $checks } {
  if { [catch { check_constraints } message] } {
    regsub {^timing setup is incomplete: } $message {} message
    set items [split $message ","]
    miss "[llength $items] unconstrained items, first [string trim [lindex $items 0]]"
  }

  # every register sees its active clock edge, in shift too
  set idle {}
  foreach pin [sta::all_registers -clock_pins] {
    set active rise
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while { [$edges has_next] } {
      set edge [$edges next]
      if { [$edge role] eq "Reg Clk to Q" } {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
      }
    }
    $edges finish
    if { ![has_arrival [get_property $pin arrival_max_$active]] } {
      lappend idle [get_full_name [$pin instance]]
    }
  }
  if { [llength $idle] > 0 } {
    miss "[llength $idle] registers see no active clock edge, first [lindex $idle 0]"
  }

  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  set hold_tns [total_negative_slack -min]
  note [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $setup_wns $setup_tns $hold_wns $hold_tns]

  # paths that start and end in one partition instance, to compare with the partition alone
  set inside {}
  foreach {side name} {max setup min hold} {
    set worst ""
    foreach instance $instances {
      set cells [get_cells $instance/*]
      foreach path [find_timing_paths -path_delay $side -from $cells -to $cells -group_path_count 1] {
        set slack [get_property $path slack]
        if { $worst eq "" || $slack < [lindex $worst 0] } {
          set worst [list $slack $instance]
        }
      }
    }
    if { $worst ne "" } {
      lappend inside [format "%s WNS %.1f ps (%s)" $name {*}$worst]
    }
  }
  note "paths inside a partition: [join $inside {, }]"

  set report [file join $::env(FLAT_WORK) ${mode}_$corner.rpt]
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  if { $setup_wns < 0 } {
    miss [format "negative setup slack, WNS %.1f ps" $setup_wns]
  }
  if { $hold_wns < 0 } {
    miss [format "negative hold slack, WNS %.1f ps" $hold_wns]
  }
}

# skew of core_clk across both levels and inside each partition instance
if { "skew" in $checks } {
  lassign [clock_sink_arrivals core_clk] arrivals unclocked
  if { $unclocked > 0 } {
    miss "$unclocked register clock pins see no clock"
  }
  puts "$label: [llength $arrivals] register and SRAM clock pins of core_clk ([sram_count] SRAMs)"
  set hierarchy [report_spread "$label core_clk across the hierarchy" $arrivals]

  # The port budgets count from the mean arrival, which here takes in the
  # partition registers too, so the top's ports are timed against another
  # reference than at the top alone.
  set own {}
  foreach entry $arrivals {
    if { [lindex [split [lindex $entry 0] /] 0] ni $instances } {
      lappend own [lindex $entry 1]
    }
  }
  set all [lmap entry $arrivals { lindex $entry 1 }]
  puts [format "%s: mean core_clk arrival %.1f ps over both levels, %.1f ps over the top's own registers" $label \
    [expr { [tcl::mathop::+ {*}$all] / [llength $all] }] [expr { [tcl::mathop::+ {*}$own] / [llength $own] }]]
  set inside 0.0
  foreach instance $instances {
    set entries [lsearch -all -inline -glob -index 0 $arrivals "$instance/*"]
    set inside [expr { max($inside, [report_spread "$label core_clk in $instance" $entries]) }]
  }
  foreach {what skew target} [list "across the hierarchy" $hierarchy $::env(SKEW_HIERARCHY_TARGET) \
      "inside a partition" $inside $::env(SKEW_PARTITION_TARGET)] {
    set verdict [expr { $skew <= $target ? "pass" : "FAIL" }]
    note [format "clock skew %s %.1f ps, target %s ps: %s" $what $skew $target $verdict]
    if { $verdict ne "pass" } {
      lappend failures "clock skew $what"
    }
  }
}

note "run time [format %.0f [expr { [clock seconds] - $started }]] s"
close $summary
if { [llength $failures] > 0 } {
  exit 1
}
