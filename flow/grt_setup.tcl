# Shared by the two global-route stages: the session's corner and constraints, the routing layers and their
# adjustments, and the incremental reroute after legalisation.

# The slow corner alone: with both loaded, a forwarded clock's latency mixes them (slow data against a fast
# strobe at pkt_tx and tb_out), and setup repair would chase that. Hold is listed in sessions of their own.
proc grt_constraints {} {
  global synth
  load_corners {slow}
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_dont_use $synth(dont_use)
}

# Metal2 and Metal3 keep most of their tracks free for pin access, which halves detailed routing
proc grt_layers {} {
  global routing grt
  set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(min_layer)-$routing(max_layer)
  foreach {layer adjustment} $grt(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# legalise the new and resized cells, route their nets again and report the slow corner
proc legalise_and_reroute {congestion_report what} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
  foreach line [corner_figures {slow}] {
    utl::report "global route after $what: $line"
  }
}
