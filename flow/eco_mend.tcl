# The ECO's mending rounds: setup, hold and electrical repair on the input's own extracted parasitics, then
# a router pass over what changed. The try (flow/eco.tcl) repairs on the route's extraction, where a net
# that its repairs create has no parasitics at all (EST-0027): in run 27 a design-repair buffer on an SRAM
# address net stayed at sg13g2_buf_1 and drove 0.229 pF after the reroute, and the try read -1.024 ns of
# setup against the route's -0.566 ns. Here the input's nets keep their extracted parasitics and every net
# that a round creates or changes gets the placement's estimate. The second round's result is kept if its
# setup at the slow corner is no worse than the routed database's by more than eco(setup_allowance);
# otherwise the routed database goes on with antenna rounds of its own (flow/eco_fallback.tcl).
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold_delays.tcl]
source [file join [file dirname [info script]] antenna_rounds.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
set build $::env(BUILD_DIR)
# The buffer after a gate without a larger size whose stage on a failing path takes more than split_delay
# ns (buffer_weak_drivers). They stand here and not in flow/settings.tcl, which every stage reads.
set eco(split_buffer) sg13g2_buf_4
set eco(split_delay) 0.3
set flow_dir [file dirname [info script]]

# After setup repair a failing path can still run through a gate that has no larger size in the library
# and drives a long net: in run 27's try an sg13g2_o21ai_1 took 0.40 ns into a 0.03 pF net, and the
# resizer's rebuffering left the net whole. On each failing endpoint's worst path, the output of the slowest
# such gate, if its stage takes more than least_delay ns, gets a buffer of the given cell beside it that
# drives all its loads, named from prefix. Returns the new buffers.
proc buffer_weak_drivers {cell least_delay prefix} {
  set buffers {}
  set done {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set worst ""
    set worst_delay $least_delay
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set family [regsub {_[0-9]+$} [get_property [get_cells -of_objects $pin] ref_name] ""]
        set delay [expr {$arrival - $previous}]
        if {[llength [get_lib_cells */${family}_*]] == 1 && $delay > $worst_delay} {
          set worst $pin
          set worst_delay $delay
        }
      }
      set previous $arrival
    }
    if {$worst eq "" || [get_full_name $worst] in $done} {
      continue
    }
    lappend done [get_full_name $worst]
    set loads [get_pins -of_objects [get_nets -of_objects $worst] -filter "direction==input"]
    set box [[[sta::sta_to_db_pin $worst] getInst] getBBox]
    set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
    utl::report [format "eco: %s (%.3f ns) on the path to %s gets an %s beside it" [get_full_name $worst] \
      $worst_delay [get_full_name [get_property $path endpoint]] $cell]
    lappend buffers [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name ${prefix}_[llength $buffers]]
  }
  return $buffers
}

# Pins still over the slew or capacitance limit after design repair, outside the pad ring: run 27's try
# left 0.84 ns of slew on a memory's data input behind an sg13g2_buf_4 and 0.07 pF on a memory output, which
# design repair did not take. A standard cell that drives such a net goes one size up; a memory output gets
# a buffer of the given cell at its pin that drives all its loads. Returns the number of nets mended.
proc mend_electrical {cell prefix} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set log [utl::teeStringEnd]
  set drivers {}
  foreach line [split $log \n] {
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isPad]} {
      continue
    }
    dict set drivers [$net getName] $driver
  }
  set mended 0
  dict for {name driver} $drivers {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set net [$driver getNet]
      set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
      set box [$driver getBBox]
      set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      insert_buffer -buffer_cell $cell -load_pins $loads -location $location -buffer_name ${prefix}_$mended
      utl::report "eco: [$inst getName]/[[$driver getMTerm] getName] gets an $cell at its pin"
      incr mended
      continue
    }
    if {[$inst isDoNotTouch]} {
      continue
    }
    if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
      continue
    }
    set sizes [lsort -integer [lmap lib_cell [get_lib_cells */${family}_*] {
      regsub {^.*_} [get_name $lib_cell] ""
    }]]
    set index [lsearch -exact -integer $sizes $size]
    if {$index < 0 || $index + 1 >= [llength $sizes]} {
      continue
    }
    set next ${family}_[lindex $sizes [expr {$index + 1}]]
    replace_cell [$inst getName] $next
    utl::report "eco: [$inst getName] from $master to $next for slew or capacitance"
    incr mended
  }
  return $mended
}

# Two rounds, each a make stage of its own. The first (ECO_ROUND 1) mends the try into 8_eco_mend1.odb and
# takes design repair. The second mends that into 8_eco.odb by sizing alone and judges the result: in run
# 28 the first round's design repair put sg13g2_buf_1 fanout buffers on nets whose placement estimate
# missed their routed length (one drove 0.28 pF in 1.25 ns after the reroute), and setup read -0.851 ns
# against 0.000 ns on the estimate. Sizing keeps every net, so its extracted parasitics stay true.
set round $::env(ECO_ROUND)
# names of the cells that each round adds
set names {1 {split eco_split load eco_load hold eco_hold} 2 {split eco2_split load eco2_load hold eco2_hold}}
if {$round == 1} {
  set input 8_eco_try
  set output $build/8_eco_mend1.odb
} else {
  set input 8_eco_mend1
  set output $build/8_eco.odb
}

if {$round == 2} {
  # setup of the routed database on its extraction from the try stage, the yardstick for the result
  set env(SLACK_DB) $build/7_route.odb
  set env(SLACK_SPEF) $build/7_route_slow.spef
  set env(SLACK_FILE) $build/8_eco_routed_slack.txt
  file delete -force $env(SLACK_FILE)
  exec openroad -exit -no_init -threads 1 $flow_dir/eco_slack.tcl > $build/logs/8_eco_routed_slack.log 2>@1
  set file [open $env(SLACK_FILE)]
  set routed_wns [string trim [read $file]]
  close $file
  if {![string is double -strict $routed_wns]} {
    utl::error FLW 86 "eco: the routed database's setup slack could not be read (see logs/8_eco_routed_slack.log)"
  }
  utl::report [format "routed: slow setup wns %.3f ns" $routed_wns]
}

read_db $build/$input.odb
set block [ord::get_db_block]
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

# Every net gets the placement's estimate, then the extraction replaces it on the input's nets. A net that
# the repairs below create or change is estimated again from placement. The estimate comes first: after a
# SPEF, estimate_parasitics stops (EST-0104). The global route's estimate is no use here: the try's guides
# miss pins that its legalising moved, and design repair stopped on them (RSZ-0074).
global_route -start_incremental
estimate_parasitics -placement
read_extracted $build/$input.odb $input
foreach line [corner_figures $eco_corners] {
  utl::report "round $round input: $line"
}
set input_wns [sta::worst_slack -corner slow -max]
set setup_miss [expr {$input_wns < 0}]
set electrical_miss [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
set mode_misses [hold_misses $build/$input.odb $input $build/${input}_CORNER.spef]
set antenna_nets [check_antennas]
utl::report "round $round input: $antenna_nets nets over the antenna rule"

set mended 0
if {$eco(repair) && ($setup_miss || $electrical_miss || [dict size $mode_misses] || $antenna_nets)} {
  set before [cell_record]
  # Design repair here counts the antenna diodes in a net's fanout: taking them off their nets, as the try
  # does, leaves the estimator inconsistent with the SPEF (EST-0104 on run 27's try).
  if {$round == 1 && $electrical_miss} {
    hold_clock_buffer_inputs 1
    repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
    hold_clock_buffer_inputs 0
  }
  if {$round == 1} {
    repair_timing -setup -setup_margin $cts(setup_margin)
  } else {
    repair_timing -setup -setup_margin $cts(setup_margin) -sequence "sizeup,swap"
  }
  set splits [buffer_weak_drivers $eco(split_buffer) $eco(split_delay) [dict get $names $round split]]
  utl::report "eco: [llength $splits] nets split after a gate without a larger size"
  utl::report "eco: [mend_electrical $eco(split_buffer) [dict get $names $round load]] nets mended for slew or capacitance"
  utl::report "estimate: slew misses [sta::max_slew_violation_count], capacitance misses\
    [sta::max_capacitance_violation_count], pad pins included"

  set delay_cells [insert_hold_delays $mode_misses [dict get $names $round hold]]
  global_connect
  foreach cell $delay_cells {
    [sta::sta_to_db_inst $cell] setDoNotTouch 1
  }
  utl::report "eco: [llength $delay_cells] delay cells in front of hold endpoints"
  foreach line [corner_figures $eco_corners] {
    utl::report "estimate: $line"
  }

  legalise_changes $before
  unroute_changes $before
  if {[route_changes 8_eco_mend$round $build/8_eco_mend$round.odb]} {
    read_extracted $build/8_eco_mend$round.odb 8_eco_mend$round
    foreach line [corner_figures $eco_corners] {
      utl::report "mended: $line"
    }
    set mended 1
  }
}
if {$mended} {
  set result_wns [sta::worst_slack -corner slow -max]
  if {$round == 1} {
    set eco_note "the first mending round's result"
  } else {
    file rename -force $build/8_eco_mend$round.odb $build/8_eco_mend${round}_result.odb
  }
} else {
  utl::report "eco: round $round leaves its input as it is"
  set result_wns $input_wns
  set eco_note "the input of round $round, unchanged"
  if {$round == 2} {
    file copy -force $build/$input.odb $build/8_eco_mend${round}_result.odb
  }
}
if {$round == 1} {
  if {$mended} {
    file rename -force $build/8_eco_mend1.odb $output
  } else {
    file copy -force $build/$input.odb $output
  }
} elseif {$result_wns < $routed_wns - $eco(setup_allowance)} {
  utl::warn FLW 81 [format "eco: not kept, setup %.3f ns against the routed %.3f ns; the routed database goes on" \
    $result_wns $routed_wns]
  exec openroad -exit -no_init -threads $env(NUM_THREADS) $flow_dir/eco_fallback.tcl \
    > $build/logs/8_eco_fallback.log 2>@1
  utl::report "eco: the routed database's antennas repaired by flow/eco_fallback.tcl"
  set eco_note "the ECO's result below was not kept (setup [format %.3f $result_wns] ns against the routed\
    [format %.3f $routed_wns] ns); 8_eco.odb is the routed database"
} else {
  utl::report [format "eco: kept, setup %.3f ns against the routed %.3f ns" $result_wns $routed_wns]
  file rename -force $build/8_eco_mend${round}_result.odb $output
  if {$mended} {
    set eco_note "the second mending round's result"
  }
}
# the copy keeps its source's date, older than the stage's checksum, which would make every later make run
# the stage again
file mtime $output [clock seconds]

set report [open [file rootname $output]_timing.rpt w]
puts $report "# $eco_note"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  >> [file rootname $output]_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> [file rootname $output]_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> [file rootname $output]_timing.rpt
