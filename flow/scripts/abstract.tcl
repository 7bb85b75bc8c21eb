source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing_view.tcl]

# One corner a session, since with both loaded the fast view gets the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
set_thread_count $::env(THREADS)
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set routed [expr { $::env(ABSTRACT_SOURCE) eq "final" }]
read_db [stage_path [dict get {place 3_place.odb global 3_1_global.odb final final.odb} $::env(ABSTRACT_SOURCE)]]

# views leave the clock port undriven, or every arc would carry its driver
set ::view_timing 1
set ::SIGNOFF_MODE func
# routed views carry the built tree, so that the top balances against its insertion delay
set ::clock_tree_built $routed
read_sdc [file join [file dirname $::env(SDC_FILE)] $::env(DESIGN_NAME).sdc]
if { $routed } {
  read_spef [stage_path $::env(DESIGN_NAME)_$corner.spef]
  set_propagated_clock [all_clocks]
} else {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set view $::env(DESIGN_NAME)_[dict get {slow ss typical tt fast ff} $corner]
write_timing_model -library_name $view -cell_name $::env(DESIGN_NAME) [stage_path $view.lib]

# clock-to-output arcs of the fast view from the earliest arrival
if { $corner eq "fast" } {
  earliest_clock_to_output [stage_path $view.lib]
}
if { $corner ne "slow" } {
  exit
}

# abstract
set lef [stage_path $::env(DESIGN_NAME).lef]
write_abstract_lef -bloat_occupied_layers $lef
if { $::env(LEVEL) ne "rbf_antenna" } {
  exit
}

# The M6 obstruction is cut back to the bands over the partition's own tracks,
# so the top sees every third track open for its buses. A second abstract has
# no M6 obstruction at all, for the top, which draws the bands as blockages of
# its own: the global router closes a macro's layer wherever the macro has an
# obstruction on it, but can lift the top's blockages.
source [file join [file dirname [info script]] reserved_m6.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bands {}
foreach band [partition_m6_bands [$die yMax] $dbu] {
  lassign $band bottom top
  lappend bands [format "      RECT %.3f %.3f %.3f %.3f ;" 0.0 [expr { double($bottom) / $dbu }] \
    [expr { double([$die xMax]) / $dbu }] [expr { double($top) / $dbu }]]
}
set file [open $lef]
set lines [split [read $file] "\n"]
close $file

# The supply pins are written in pieces of at most 11 um along each M6 wire.
# The IR analysis at the top draws a partition's current from the middle of
# each pin shape, while the partition takes it along the whole wire from its
# M5 straps. The pieces keep the wire's own outline.
set piece_dbu [expr { round(11.0 * $dbu) }]
set output {}
set open_output {}
set in_obs 0
set in_m6 0
set supply_pin 0
set pin_layer ""
foreach line $lines {
  set word [string trim $line]
  if { $word in {"PIN VDD" "PIN VSS"} } {
    set supply_pin 1
  } elseif { $word in {"END VDD" "END VSS"} } {
    set supply_pin 0
  } elseif { $supply_pin && [regexp {^LAYER (\S+)} $word -> layer] } {
    set pin_layer $layer
  } elseif { $supply_pin && $pin_layer eq "M6" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $word -> x0 y0 x1 y1] } {
    set left [expr { round($x0 * $dbu) }]
    set right [expr { round($x1 * $dbu) }]
    set pieces [expr { ($right - $left + $piece_dbu - 1) / $piece_dbu }]
    set indent [string range $line 0 [expr { [string first RECT $line] - 1 }]]
    for { set k 0 } { $k < $pieces } { incr k } {
      set piece_left [expr { $left + ($right - $left) * $k / $pieces }]
      set piece_right [expr { $left + ($right - $left) * ($k + 1) / $pieces }]
      set rect [format "%sRECT %.3f %s %.3f %s ;" $indent [expr { double($piece_left) / $dbu }] $y0 \
        [expr { double($piece_right) / $dbu }] $y1]
      lappend output $rect
      lappend open_output $rect
    }
    continue
  }
  if { $word eq "OBS" } {
    set in_obs 1
  } elseif { $in_obs && $word eq "END" } {
    set in_obs 0
    set in_m6 0
  } elseif { $in_obs && [string match "LAYER *" $word] } {
    set in_m6 [string match "LAYER M6 *" $word]
    lappend output $line
    if { $in_m6 } {
      lappend output {*}$bands
    } else {
      lappend open_output $line
    }
    continue
  }
  if { $in_m6 && [string match "RECT *" $word] } {
    continue
  }
  lappend output $line
  lappend open_output $line
}
foreach { name text } [list $lef $output [stage_path $::env(DESIGN_NAME)_m6_open.lef] $open_output] {
  set file [open $name w]
  puts -nonewline $file [join $text "\n"]
  close $file
}
puts "abstract: M6 obstruction in [llength $bands] bands, supply pins in pieces of at most 11 um"
