# deliberate bad input for the floorplan check: one scan input cut from its chain
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    $scan_input disconnect
    puts "cut SI of [$inst getName] from [$net getName]"
    break
  }
}
write_db $::env(FAULT_DB)
