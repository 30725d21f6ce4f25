source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] corners.tcl]
set build $::env(BUILD_DIR)
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

# one mode and one corner per session, as sign-off times them. With two corners loaded the generated
# clocks' latency mixes them, and the flow's own figures for pkt_tx and tb_out mean nothing.
read_db $build/$stage.odb
load_corners [list $corner]
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]

# placed stages by estimate, global routes by their own estimate, routed ones extracted
if {[string match {[45]_*} $stage]} {
  estimate_parasitics -placement
} elseif {[string match 6_* $stage]} {
  estimate_parasitics -global_routing
} else {
  extract_parasitics -ext_model_file $rc(rules)
  file mkdir $build/reports
  set spef $build/reports/${stage}_${mode}_$corner
  write_spef $spef.nominal.spef
  exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $rc(scale) $corner] PF/" $spef.nominal.spef > $spef.spef
  read_spef $spef.spef
  file delete $spef.nominal.spef $spef.spef
}

file mkdir $build/reports
set report $build/reports/${stage}_${mode}_$corner.rpt
set summary [format "%s %s %s setup wns %.3f tns %.2f hold wns %.3f tns %.2f" $stage $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
set file [open $report w]
puts $file $summary
close $file
report_checks -path_delay max -group_path_count 3 -format end >> $report
report_checks -path_delay min -group_path_count 3 -format end >> $report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded >> $report
utl::report $summary
