source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] corners.tcl]
set build $::env(BUILD_DIR)

read_db $build/5_cts.odb
load_corners {slow fast}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $synth(dont_use)

# Metal2 and Metal3 keep most of their tracks free for pin access, which halves detailed routing
set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(min_layer)-$routing(max_layer)
foreach {layer adjustment} $grt(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $grt(congestion_iterations) -congestion_report_file $build/6_grt_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
set figures [corner_figures {slow fast}]
foreach line $figures {
  utl::report "global route: $line"
}

# repair against the routed estimate only where a path fails
if {[sta::worst_slack -corner slow -max] < 0 || [sta::worst_slack -corner fast -min] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $cts(setup_margin)
  unset_dont_use $cts(hold_buffers)
  repair_timing -hold -hold_margin $cts(hold_margin)
  set_dont_use $cts(hold_buffers)
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/6_grt_congestion_repair.rpt
  estimate_parasitics -global_routing
  foreach line [corner_figures {slow fast}] {
    utl::report "after repair: $line"
  }
}

# antennas, then decap in the sites that are left
repair_antennas $grt(antenna_cell) -iterations $grt(antenna_iterations)
check_placement -verbose
source [file join [file dirname [info script]] decap.tcl]
check_supplies

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  -scenes slow > $build/6_grt_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes fast >> $build/6_grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/6_grt_timing.rpt
report_design_area

write_db $build/6_grt.odb
