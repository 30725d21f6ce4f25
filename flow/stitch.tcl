source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] spares.tcl]
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_macros

# the SDC again, so that the exception on lockup latches finds the latches that stitching added
read_constraints $::env(SDC_FILE)
