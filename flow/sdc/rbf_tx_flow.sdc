# func timing with scan_en and test_mode left free, so that placement and the tree repair hold on the scan paths too
set flow_timing 1

# the flow may read a copy of this file elsewhere, so fall back to the folder that SDC_FILE names
set sdc_folder [file dirname [info script]]
if {![file exists [file join $sdc_folder rbf_tx.sdc]] && [info exists ::env(SDC_FILE)]} {
  set sdc_folder [file dirname $::env(SDC_FILE)]
}
source [file join $sdc_folder rbf_tx.sdc]

# scan_en switches only in shift, whose sign-off mode times it at 10 ns, so the flow keeps its hold check alone
set_false_path -setup -from [get_ports scan_en]
