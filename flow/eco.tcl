source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold_delays.tcl]
source [file join [file dirname [info script]] antenna_rounds.tcl]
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

# extracted parasitics of a database, each corner's from its own copy
proc read_extracted {db name} {
  global build env flow_dir
  set env(EXTRACT_DB) $db
  set env(EXTRACT_SPEF) $build/$name
  exec openroad -exit -no_init -threads $env(NUM_THREADS) $flow_dir/extract.tcl \
    > $build/logs/$name.extract.log 2>@1
  foreach corner $::eco_corners {
    read_spef -corner $corner $build/${name}_$corner.spef
  }
}
read_extracted $build/7_route.odb 7_route

set figures [corner_figures $eco_corners]
foreach line $figures {
  utl::report "routed: $line"
}
set routed_wns [sta::worst_slack -corner slow -max]
set eco_note "the stage's result"
set setup_miss [expr {$routed_wns < 0}]
set electrical_miss [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]

# hold misses of every mode at the slow and the fast corner on the extracted parasitics
set mode_misses [hold_misses $build/7_route.odb 7_route $build/7_route_CORNER.spef]

# nets over the antenna rule, which the route leaves to this stage's router pass when the ECO is on
set antenna_nets [check_antennas]
utl::report "routed: $antenna_nets nets over the antenna rule"

# a round of incremental repair on the routed database, only where a path or a net fails
if {$eco(repair) && ($setup_miss || $electrical_miss || [dict size $mode_misses] || $antenna_nets)} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  # Diodes for the route's antenna misses go in with the repairs, so that one router pass takes both. They
  # are new cells, so their nets and those of the cells that their legalising moves are routed again below.
  if {$antenna_nets} {
    repair_antennas $grt(antenna_cell) -ratio_margin $grt(antenna_margin)
  }

  # Design repair holds the sign-off's limits here, not the flow's tighter slew target: on run 19's clean
  # route that target buffered 637 nets, and the router's ECO pass started again from 60,340 violations.
  # Decap stays where it is: set down again after the repairs, the thinned pattern shifted over the whole
  # core and its Metal1 met routed wires (run 19's ECO pass started from 60,340 violations). Decap is only
  # taken away, below, where a new or resized cell needs the room.
  global_route -start_incremental
  # The sign-off counts fanout without antenna diodes, the resizer with them: on run 19's route 219 of its
  # fanout misses were nets within 8 loads without their diodes. The diodes leave their nets for design
  # repair and join them again after it.
  set diode_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $grt(antenna_cell)} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend diode_pins [list $iterm [$net getName]]
          $iterm disconnect
        }
      }
    }
  }
  hold_clock_buffer_inputs 1
  repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
  hold_clock_buffer_inputs 0
  foreach pair $diode_pins {
    lassign $pair iterm name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 83 "eco: net $name of an antenna diode is gone after design repair"
    }
    $iterm connect $net
  }
  utl::report "eco: [llength $diode_pins] antenna diode pins out of design repair and back"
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

  # Decap leaves the rows for legalising and comes back afterwards wherever no new or resized cell
  # stands. The thinned decap leaves holes of one decap cell, so with decap in place a resized scan flop
  # found no room within 240 um (run 22, DPL-0036).
  set decaps {}
  foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
      lappend decaps [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # decap back in its old place, except under cells that moved in
  set landed [dict create]
  set growing 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr growing
    set box [$inst getBBox]
    dict lappend landed [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach entry $decaps {
    lassign $entry name master x y orient
    set x1 [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $landed $y]} {
      foreach span [dict get $landed $y] {
        if {[lindex $span 1] > $x && [lindex $span 0] < $x1} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  global_connect
  utl::report "eco: $restored of [llength $decaps] decap cells back, the rest under $growing new, resized or moved cells"

  # the wires of every net on a new, resized or moved cell are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::report "eco: [dict size $touched] nets routed again"
  # a try whose incremental route overflows is not kept, since its detours would cost more than it mends
  if {[catch {global_route -end_incremental -congestion_report_file $build/8_eco_congestion.rpt} message]} {
    utl::warn FLW 82 "eco: the incremental global route failed: $message"
    set eco_wns -1e30
  } else {
    set route_options [list -droute_end_iter $drt(end_iteration) -output_drc $build/8_eco_drc.rpt \
      -drc_report_iter_step 1 -verbose 1]
    detailed_route {*}$route_options
    antenna_rounds $route_options $drt(antenna_rounds)
    check_antennas -report_file $build/8_eco_antennas.rpt
    check_placement -verbose
    global_connect
    check_supplies
    write_db $build/8_eco_try.odb
    read_extracted $build/8_eco_try.odb 8_eco
    foreach line [corner_figures $eco_corners] {
      utl::report "after eco: $line"
    }
    set eco_wns [sta::worst_slack -corner slow -max]
  }
  # The repairs are judged on the estimate, which does not see the detours that the reroute can take
  # through crowded areas: in run 16 a 0.63 mm net came back 6.9 mm long, and setup went from -4.33 to
  # -13.99 ns. A try that leaves setup worse than the routed database by more than the allowance is
  # not kept, and the routed database goes on, as with repair off, with antenna rounds of its own.
  if {$eco_wns < $routed_wns - $eco(setup_allowance)} {
    utl::warn FLW 81 [format "eco: not kept, setup %.3f ns against the routed %.3f ns; the routed database goes on" \
      $eco_wns $routed_wns]
    if {$antenna_nets} {
      exec openroad -exit -no_init -threads $env(NUM_THREADS) $flow_dir/eco_fallback.tcl \
        > $build/logs/8_eco_fallback.log 2>@1
      utl::report "eco: the routed database's antennas repaired by flow/eco_fallback.tcl"
    } else {
      file copy -force $build/7_route.odb $build/8_eco.odb
      file mtime $build/8_eco.odb [clock seconds]
    }
    set eco_note "the ECO's try below was not kept (setup [format %.3f $eco_wns] ns against the routed\
      [format %.3f $routed_wns] ns); 8_eco.odb is the routed database"
  } else {
    utl::report [format "eco: kept, setup %.3f ns against the routed %.3f ns" $eco_wns $routed_wns]
    file rename -force $build/8_eco_try.odb $build/8_eco.odb
  }
} else {
  if {$eco(repair)} {
    utl::report "eco: nothing to repair"
  } else {
    utl::report "eco: repair off, the routed database passes unchanged"
  }
  # the copy keeps the routed database's date, older than the stage's checksum, which would make every
  # later make run the stage again
  file copy -force $build/7_route.odb $build/8_eco.odb
  file mtime $build/8_eco.odb [clock seconds]
}

set report [open $build/8_eco_timing.rpt w]
puts $report "# $eco_note"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  >> $build/8_eco_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build/8_eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/8_eco_timing.rpt

