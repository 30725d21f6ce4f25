source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set build $::env(BUILD_DIR)

read_placement $build/3_2_global_place.odb

# electrical repair and legal placement; synthesis leaves one tie cell for the whole design
repair_tie_fanout [lindex $synth(tie_high) 0]/[lindex $synth(tie_high) 1]
repair_tie_fanout [lindex $synth(tie_low) 0]/[lindex $synth(tie_low) 1]
estimate_parasitics -placement
repair_electrical

# scan chains and spare groups on the global placement. The chains come after the repair, so that the
# placed database holds them as stitched, and the long nets to the scan pads are repaired after the tree.
source [file join [file dirname [info script]] stitch.tcl]

# The forwarded clocks tb_clk and pkt_tx_clk get no latency from an ideal master, so their port paths
# would lack the clock's own way out through its buffer and pad, and read about 3 ns short. Each gets as
# source latency the delay from where its path leaves the register tree to its pin, taken with the clocks
# propagated over this placement: for tb_clk from the divider register's clock pin, for pkt_tx_clk from
# its buffer's input. The registers stand at the ideal edge, so both sides then count from the same point.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
foreach clock {tb_clk pkt_tx_clk} buffer $cts(clock_buffers) {
  set buffer_input [get_pins $buffer/A]
  set branch $buffer_input
  set register_clock [get_pins -quiet [get_full_name [get_fanin -to $buffer_input -startpoints_only -flat]]]
  if {[llength $register_clock] == 1} {
    set branch $register_clock
  }
  # the clock net has no tree yet, and its slew of several ns would stretch the branch cell's own delay
  set_assigned_transition $cts(sink_slew) $branch
  # a port carries no arrival, so the output pin of the pad on the port's net stands for it
  set pad_pin [get_pins -of_objects [get_nets $clock] -filter "direction==output"]
  set latency [expr {[get_property $pad_pin arrival_max_rise] - [get_property $branch arrival_max_rise]}]
  if {$latency <= 0.0 || $latency > 10.0} {
    utl::error FLW 41 "forwarded clock $clock: latency [format %.3f $latency] ns from [get_full_name $branch]"
  }
  set forwarded_latency($clock) $latency
  utl::report "forwarded clock $clock: [format %.3f $latency] ns from [get_full_name $branch] to its pin"
}
unset_propagated_clock [all_clocks]
foreach clock [array names forwarded_latency] {
  set_clock_latency -source $forwarded_latency($clock) [get_clocks $clock]
}

# setup repair on the placement, ahead of the tree, where the long wires of unsized cells still fail
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

# placed timing at the slow corner, with ideal clocks and the forwarded clocks' latency from above
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $build/4_place_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $build/4_place_timing.rpt
report_tns >> $build/4_place_timing.rpt
report_wns >> $build/4_place_timing.rpt
report_worst_slack -max >> $build/4_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/4_place_timing.rpt
report_checks -path_delay max -group_path_count 1 -format end
report_design_area
utl::report "setup wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.2f [sta::total_negative_slack -max]] ns"

write_db $build/4_place.odb
write_def $build/4_place.def
