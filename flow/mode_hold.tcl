source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] corners.tcl]

# hold misses of one mode at one corner, on the extracted parasitics or the global routes, in a session of
# its own
read_db $::env(HOLD_DB)
load_corners $::env(HOLD_CORNER)
set ::clock_tree_built 1
read_constraints constraints/$::env(HOLD_MODE).sdc
set_propagated_clock [all_clocks]
# extracted parasitics where a SPEF is given, else the global routes' estimate
if {$::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  if {![grt::have_routes]} {
    utl::error FLW 85 "$::env(HOLD_DB) holds neither global routes nor a SPEF for the hold list"
  }
  set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(min_layer)-$routing(max_layer)
  estimate_parasitics -global_routing
}

set file [open $::env(HOLD_LIST) w]
# every endpoint below zero: a cap of 1,000 a path group left run 24's global route lists at 1,002, most
# likely the core_clk group at its cap
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  puts $file [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $file
