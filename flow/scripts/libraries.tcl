proc read_technology {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

proc read_corners {} {
  set threads 4
  if { [info exists ::env(THREADS)] } {
    set threads $::env(THREADS)
  }
  set_thread_count $threads

  source $::env(PLATFORM_TCL)
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

proc read_constraints { sdc } {
  read_strict_sdc $sdc
  source $::env(SET_RC_TCL)
  # the platform's clock wire is 51 ohm/um, a tree on M5 sees 19
  set_wire_rc -clock -layer M5
}

proc stage_path { name } {
  return [file join $::env(LEVEL_DIR) $name]
}

# Repair can move a port onto a new net while an internal net keeps the port's
# name, and write_verilog then joins the two by an assign into a loop, so every
# port net takes its port's name before a database is written.
proc name_port_nets { block } {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getName] eq [$bterm getName] } {
      continue
    }
    set namesake [$block findNet [$bterm getName]]
    if { $namesake ne "NULL" && ![$namesake rename net_[$namesake getId]] } {
      error "net [$namesake getName] can't be renamed"
    }
    set old_name [$net getName]
    if { ![$net rename [$bterm getName]] } {
      error "net $old_name can't take the name of port [$bterm getName]"
    }
    puts "net of port [$bterm getName] renamed from $old_name"
  }
}

proc dont_use_cells {} {
  foreach pattern $::env(RBF_DONT_USE) {
    set_dont_use [get_lib_cells $pattern]
  }
}

# An SDC object query that matches nothing stops the stage, since OpenSTA
# would only warn and drop the constraint. The queries live in the sta
# namespace, where read_sdc evaluates the file, and are imported globally.
proc read_strict_sdc { sdc } {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::sta::$query ::sta::lenient_$query
    proc ::sta::$query { args } [string map [list QUERY $query] {
      set options [lrange $args 0 end-1]
      set patterns [lindex $args end]
      if { [llength $args] > 0 && "-quiet" ni $options && "-of_objects" ni $options \
          && ![string match -* $patterns] } {
        foreach pattern $patterns {
          if { [llength [::sta::lenient_QUERY {*}$options [list $pattern]]] == 0 } {
            error "sdc: QUERY $pattern matches nothing"
          }
        }
      }
      return [::sta::lenient_QUERY {*}$args]
    }]
    if { [namespace which ::$query] ne "" } {
      rename ::$query {}
    }
    interp alias {} ::$query {} ::sta::$query
  }
  set failed [catch { read_sdc $sdc } message]
  foreach query $queries {
    interp alias {} ::$query {}
    rename ::sta::$query {}
    rename ::sta::lenient_$query ::sta::$query
    namespace eval :: [list namespace import ::sta::$query]
  }
  if { $failed } {
    error $message
  }
}

# check_setup also lists an endpoint that only a set_max_delay from an unclocked
# input reaches (a reset synchronizer), so each listed pin is looked up once more.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set report [string trim [sta::redirect_string_end]]
  set missing {}
  foreach line [split $report "\n"] {
    set word [string trim $line]
    if { $word eq "" || [string match "Warning:*" $word] } {
      continue
    }
    set pins [get_pins -quiet $word]
    if { [llength $pins] == 1 && [llength [find_timing_paths -to $pins -path_delay max]] > 0 } {
      continue
    }
    lappend missing $word
  }
  if { [llength $missing] > 0 } {
    puts $report
    error "timing setup is incomplete: [join $missing {, }]"
  }
}

# Every input port other than a clock reaches buffers only. Returns the number
# of ports so buffered.
proc check_port_buffers { block } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports } {
      continue
    }
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] == 0 } {
      continue
    }
    foreach iterm $loads {
      if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        error "input port [$bterm getName] reaches [[$iterm getInst] getName] without a buffer"
      }
    }
    incr buffered
  }
  return $buffered
}
