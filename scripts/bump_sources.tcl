# Prints the [power] sources of the top's sign-off configuration from the top's
# database (CHECK_DB), one feed point at each bump on every M9 strap under it.
source [file join [file dirname [info script]] .. flow scripts bumps.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half [expr { round($::env(BUMP_LANDING) * $dbu / 2) }]
set points {}
foreach site [bump_sites $block] {
  lassign $site net_name x y
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      if { [$box xMin] >= $x - $half && [$box xMax] <= $x + $half && [$box yMin] <= $y && [$box yMax] >= $y } {
        lappend straps [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
    }
  }
  if { [llength $straps] == 0 } {
    error "bump sources: the $net_name bump at ([expr { $x / double($dbu) }], [expr { $y / double($dbu) }]) has no M9 strap under it"
  }
  foreach strap [lsort -integer -unique $straps] {
    dict lappend points $net_name [format {["M9", %.3f, %.3f]} [expr { double($strap) / $dbu }] [expr { double($y) / $dbu }]]
  }
}
dict for {net_name list} $points {
  puts "sources.$net_name = \[[join $list {, }]\]"
}
