source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] corners.tcl]

# worst setup slack of a database on its extracted parasitics at the slow corner, in a session of its own,
# written in seconds to SLACK_FILE
read_db $::env(SLACK_DB)
load_corners slow
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)
set file [open $::env(SLACK_FILE) w]
puts $file [sta::worst_slack -corner slow -max]
close $file
