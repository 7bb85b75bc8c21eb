# Moves each clock-to-output arc of the timing view in lib to the earliest
# arrival at its output, and leaves the session without derates or output
# loads. write_timing_model writes one clock-to-output arc, from the latest
# arrival, and the top times hold with it too. The earliest arrival comes
# sooner, by the smaller pin capacitances of the min analysis (10 ps at
# out_data[31] on the partition's clock tree stage), so the top's hold through
# the views read 8 ps better than flat timing in final-8. The fast view, where
# hold binds, takes each arc moved back by that difference, measured on the
# paths from registers as the model measures them, without derates or output
# loads.
proc earliest_clock_to_output { lib } {
  foreach type {-cell_delay -net_delay} {
    foreach side {-early -late} {
      set_timing_derate $side 1.0 $type
    }
  }
  set_load 0 [all_outputs]
  set registers [all_registers -clock_pins]
  set earlier {}
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set arrivals {}
      foreach side {max min} {
        set found [find_timing_paths -from $registers -${edge}_to $port -path_delay $side]
        if { [llength $found] > 0 } {
          lappend arrivals [get_property [lindex [get_property [lindex $found 0] points] end] arrival]
        }
      }
      if { [llength $arrivals] == 2 } {
        dict set earlier [get_full_name $port] $edge [expr { [lindex $arrivals 0] - [lindex $arrivals 1] }]
      }
    }
  }
  set file [open $lib]
  set lines [split [read $file] "\n"]
  close $file
  set output {}
  set port ""
  set clocked 0
  set table ""
  set moved 0
  set largest 0.0
  foreach line $lines {
    if { [regexp {^\s*pin\("(.+)"\)} $line -> name] } {
      set port $name
      set clocked 0
    } elseif { [regexp {^\s*timing\(\)} $line] } {
      set clocked 0
    } elseif { [regexp {timing_type : (rising_edge|falling_edge);} $line] } {
      set clocked 1
    } elseif { [regexp {^\s*(cell_rise|cell_fall)\(} $line -> group] } {
      set table [string range $group 5 end]
    } elseif { $clocked && $table ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail] } {
      if { ![dict exists $earlier $port $table] } {
        error "view: no arrival at $port for its clock-to-output arc"
      }
      set shift [dict get $earlier $port $table]
      set values [lmap value [split $values ,] { format %.5f [expr { [string trim $value] - $shift }] }]
      set line "$head[join $values ,]$tail"
      set table ""
      incr moved
      set largest [expr { max($largest, $shift) }]
    } elseif { [regexp {^\s*(rise|fall)_transition\(} $line] } {
      set table ""
    }
    lappend output $line
  }
  set file [open $lib w]
  puts -nonewline $file [join $output "\n"]
  close $file
  puts [format "view: %d clock-to-output tables of $lib moved to the earliest arrival, by up to %.2f ps" \
    $moved $largest]
}
