source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] back_end.tcl]

read_corners
read_db [stage_path 5_4_sizing.odb]
set block [ord::get_db_block]

# a partition's reserved M6 tracks keep their blockages
if { $::env(LEVEL) eq "rbf_antenna" } {
  set dbu [$block getDbUnitsPerMicron]
  set m6 [[ord::get_db_tech] findLayer M6]
  set die [$block getDieArea]
  set blockages 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] eq $m6 && [$box getDX] == [$die dx] } {
      incr blockages
    }
  }
  set reserved [expr { int(ceil(([$die dy] - 0.016 * $dbu) / ($::env(RESERVED_M6_PERIOD) * 0.064 * $dbu))) }]
  puts "final: $blockages of $reserved reserved M6 tracks carry their blockage"
  if { $blockages < $reserved } {
    error "final: reserved M6 tracks lost their blockages"
  }
}

# fill
# Plain fillers of each threshold voltage only, since a decap cell's M1
# obstruction can land on a routed wire.
filler_placement $::env(FILLER_CELLS)
check_placement -verbose
global_connect
check_supplies

name_port_nets $block

# database, DEF and netlist before extraction
write_db [stage_path final.odb]
write_def [stage_path final.def]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [stage_path final.v]

# parasitics
# The kit has one set of extraction rules, so the three corners share one extraction.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow typical fast} {
  write_spef [stage_path $::env(DESIGN_NAME)_$corner.spef]
}

# sign-off timing on the extracted wires
# The wires are read ahead of the SDC as well, so that the port delays take the
# register nearest the mean arrival on them as their reference, as at sign-off.
foreach corner {slow fast} {
  read_spef -corner $corner [stage_path $::env(DESIGN_NAME)_$corner.spef]
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner [stage_path $::env(DESIGN_NAME)_$corner.spef]
}
set_propagated_clock [all_clocks]
report_stage final
