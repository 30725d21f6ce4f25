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

# The keep-out's inner corner: the router's last iterations lay there in run 24 (75 markers at the seventh)
# and run 25 (1,018 of 1,476 markers after the tenth within 40 um north-east of it, Metal2 and Metal3 shorts
# and spacing), while the global route had left no overflow. Every net between the arms turns there, beside
# the densest rows, so the global router is given less of each layer in a square from just inside the corner
# to this far north-east of it, and spreads those nets wider.
# The regions stay off the gcells that the keep-out's obstruction covers: there the router's capacity is
# already near zero, and an adjustment wraps it to about 65,500 (GRT-0113 and GRT-0114). Its gcells are
# 7.2 um squares from the die's origin (the guides of run 25).
set ::grt(corner_reach) 120.0
set ::grt(corner_inside) 20.0
set ::grt(corner_adjustment) {Metal2 0.7 Metal3 0.5 Metal4 0.4 Metal5 0.3}
set ::grt(gcell) 7.2

# Metal2 and Metal3 keep most of their tracks free for pin access, which halves detailed routing
proc grt_layers {} {
  global routing grt
  set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(min_layer)-$routing(max_layer)
  foreach {layer adjustment} $grt(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # east of the corner's gcell column, then north of its gcell row and west of that column
  lassign [keepout_corner] x y
  set gcell $grt(gcell)
  set free_x [expr {ceil($x / $gcell) * $gcell}]
  set free_y [expr {ceil($y / $gcell) * $gcell}]
  set top [expr {$y + $grt(corner_reach)}]
  set regions [list \
    [list $free_x [expr {$y - $grt(corner_inside)}] [expr {$x + $grt(corner_reach)}] $top] \
    [list [expr {$x - $grt(corner_inside)}] $free_y [expr {$free_x - $gcell / 2}] $top]]
  foreach region $regions {
    foreach {layer adjustment} $grt(corner_adjustment) {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
    utl::report "global route: region [join [lmap value $region { format %.2f $value }] { }] um adjusted\
      [join $grt(corner_adjustment) { }]"
  }
}

# the keep-out's inner (north-east) corner in um: the upper right corner of its Metal2 routing obstruction
proc keepout_corner {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set corners {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal2"} {
      lappend corners [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength $corners] != 1} {
    utl::error FLW 90 "expected one Metal2 routing obstruction for the keep-out, found [llength $corners]"
  }
  return [lindex $corners 0]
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
