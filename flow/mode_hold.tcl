source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] corners.tcl]

# hold misses of one mode at one corner, on the extracted parasitics, in a session of its own
read_db $::env(HOLD_DB)
load_corners $::env(HOLD_CORNER)
set ::clock_tree_built 1
read_constraints constraints/$::env(HOLD_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

set file [open $::env(HOLD_LIST) w]
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  puts $file [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $file
