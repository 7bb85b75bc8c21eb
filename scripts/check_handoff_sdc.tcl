set sdc $::env(HANDOFF_SDC)
set label [file tail $sdc]

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# the file must stand alone
set file [open $sdc]
set text [read $file]
close $file
set faults {}
if { [regexp -line {^\s*(source|read_sdc|include)\s.*$} $text line] } {
  lappend faults "reads another file ([string trim $line])"
}

# Every message of the read counts as a fault, since OpenSTA only warns where a
# name matches nothing and then drops the constraint.
set messages [file rootname $::env(HANDOFF_SESSION_LOG)].read.log
log_begin $messages
set failed [catch { read_sdc $sdc } error]
log_end
if { $failed } {
  lappend faults "read_sdc: $error"
}
set file [open $messages]
foreach line [split [read $file] "\n"] {
  if { [regexp {^(Warning|Error)} $line] } {
    lappend faults $line
  }
}
close $file

set clocks [llength [all_clocks]]
if { $clocks == 0 } {
  lappend faults "no clock"
}
if { [llength $faults] > 0 } {
  foreach fault $faults {
    puts "  $fault"
  }
  puts "sdc read-back: $label: FAIL, [llength $faults] faults"
  exit 1
}

# without parasitics, only to show that the constraints time the netlist
set slack [format %.1f [expr { [sta::worst_slack_cmd max] * 1e12 }]]
puts "sdc read-back: $label: pass, $clocks clocks, worst setup slack without parasitics $slack ps"
