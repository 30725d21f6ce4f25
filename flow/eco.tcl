# The ECO's try: repairs on the routed database's extraction (antenna diodes, design repair, setup repair,
# delay cells in front of hold endpoints), then a router pass over what changed, written to 8_eco_try.odb.
# Where nothing fails, or the try's incremental global route fails, the routed database passes in its place.
# flow/eco_mend.tcl then mends the try on its own extraction and decides what goes on.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold_delays.tcl]
source [file join [file dirname [info script]] antenna_rounds.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
set build $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]

read_db $build/7_route.odb
set block [ord::get_db_block]
# One corner: with several in one session, a forwarded clock's latency mixes them (slow data against a fast
# strobe at tb_out), and setup repair chased that. Hold is listed below at each corner in sessions of its own.
set eco_corners {slow}
load_corners $eco_corners
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(min_layer)-$routing(max_layer)
foreach {layer adjustment} $grt(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $synth(dont_use)

read_extracted $build/7_route.odb 7_route

set figures [corner_figures $eco_corners]
foreach line $figures {
  utl::report "routed: $line"
}
set routed_wns [sta::worst_slack -corner slow -max]
set setup_miss [expr {$routed_wns < 0}]
set electrical_miss [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]

# hold misses of every mode at the slow and the fast corner on the extracted parasitics
set mode_misses [hold_misses $build/7_route.odb 7_route $build/7_route_CORNER.spef]

# nets over the antenna rule, which the route leaves to this stage's router pass when the ECO is on
set antenna_nets [check_antennas]
utl::report "routed: $antenna_nets nets over the antenna rule"

# a round of incremental repair on the routed database, only where a path or a net fails
if {$eco(repair) && ($setup_miss || $electrical_miss || [dict size $mode_misses] || $antenna_nets)} {
  set before [cell_record]
  # Diodes for the route's antenna misses go in with the repairs, so that one router pass takes both. They
  # are new cells, so their nets and those of the cells that their legalising moves are routed again below.
  if {$antenna_nets} {
    repair_antennas $grt(antenna_cell) -ratio_margin $grt(antenna_margin)
  }

  # Decap stays where it is: set down again after the repairs, the thinned pattern shifted over the whole
  # core and its Metal1 met routed wires (run 19's ECO pass started from 60,340 violations). Decap is only
  # taken away, below, where a new or resized cell needs the room.
  global_route -start_incremental
  design_repair_without_diodes
  repair_timing -setup -setup_margin $cts(setup_margin)

  # the delay cells come after the repairs, which would stop on their dont_touch inputs
  set delay_cells [insert_hold_delays $mode_misses test_hold]
  set delays [llength $delay_cells]
  # supplies before dont_touch, since global_connect leaves dont_touch cells alone
  global_connect
  foreach cell $delay_cells {
    [sta::sta_to_db_inst $cell] setDoNotTouch 1
  }
  utl::report "eco: $delays delay cells in front of hold endpoints"

  legalise_changes $before
  unroute_changes $before
  if {[route_changes 8_eco $build/8_eco_try.odb]} {
    utl::report "eco: the try written to 8_eco_try.odb for the mending round"
  } else {
    utl::report "eco: the routed database goes to the mending round in the try's place"
    file copy -force $build/7_route.odb $build/8_eco_try.odb
  }
} else {
  if {$eco(repair)} {
    utl::report "eco: nothing to repair"
  } else {
    utl::report "eco: repair off, the routed database passes unchanged"
  }
  file copy -force $build/7_route.odb $build/8_eco_try.odb
}
# The copy keeps the routed database's date, older than the stage's checksum, which would make every later
# make run the stage again.
file mtime $build/8_eco_try.odb [clock seconds]
