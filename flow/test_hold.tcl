source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] corners.tcl]
set build $::env(BUILD_DIR)

# Hold of scan shift on the built tree. In shift every clock pin runs at the tester's 20 MHz, in phase,
# and the tester may change an input at the clock's edge at the pin (minimum delay 0), while the tree
# clocks the registers up to several nanoseconds later. The tree stage repairs the operating mode only,
# so this stage repairs hold in shift with both corners loaded. Shift setup has 50 ns and is reported.
read_db $build/5_cts.odb
load_corners {slow fast}
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(min_layer)-$routing(max_layer)
set_dont_use $synth(dont_use)

estimate_parasitics -placement
foreach line [corner_figures {slow fast}] {
  utl::report "shift before repair: $line"
}

# In test_mode the reset pins reach the flip-flops' reset pins through the synchronizers' bypass, and
# their removal in shift needs about the tree's latency of delay. Left to repair_timing, that delay lands
# after the bypass, on the reset tree that the synchronizers drive in operation, and costs recovery there
# (run 11: the BIST collars' recovery missed by 0.80 ns). A chain behind each reset pad carries it
# instead: the pads' own paths in operation are bounded by the tester's 20 ns.

# worst hold slack in ns of the paths from a port at either corner (the path object gives seconds)
proc worst_hold_from {port} {
  set worst 1e9
  foreach corner {slow fast} {
    foreach path [find_timing_paths -from $port -path_delay min -scenes $corner -group_path_count 1] {
      set worst [expr {min($worst, [$path slack] * 1e9)}]
    }
  }
  return $worst
}
foreach port [get_ports $cts(reset_inputs)] {
  set name [get_full_name $port]
  set pin [get_pins -of_objects [get_cells -of_objects [get_nets $name]] -filter "lib_pin_name == p2c"]
  set cells 0
  set slack [worst_hold_from $port]
  utl::report "$name: shift hold [format %.3f $slack] ns before its chain"
  # one cell first, to learn what a cell gives, then as many as the rest of the miss needs
  set step 1
  while {$slack < $cts(hold_margin) && $cells < $cts(reset_chain_limit)} {
    set step [expr {min($step, $cts(reset_chain_limit) - $cells)}]
    for {set i 0} {$i < $step} {incr i} {
      set net [get_nets -of_objects $pin]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set load [sta::sta_to_db_inst [[lindex $loads 0] instance]]
      insert_buffer -buffer_cell $cts(reset_chain_cell) -net [get_full_name $net] -load_pins $loads \
        -location [lmap value [$load getLocation] { ord::dbu_to_microns $value }] \
        -buffer_name ${name}_removal_$cells
      incr cells
    }
    estimate_parasitics -placement
    set before $slack
    set slack [worst_hold_from $port]
    set gain [expr {max(0.05, ($slack - $before) / $step)}]
    set step [expr {max(1, int(ceil(($cts(hold_margin) - $slack) / $gain)))}]
  }
  utl::report "$name: shift hold [format %.3f $slack] ns after $cells chain cells"
}
# the chains' cells are legalized and joined to the supplies, which leaves the estimate stale
detailed_placement
global_connect
estimate_parasitics -placement

unset_dont_use $cts(hold_buffers)
repair_timing -hold -hold_margin $cts(hold_margin)
set_dont_use $cts(hold_buffers)
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
foreach line [corner_figures {slow fast}] {
  utl::report "shift after repair: $line"
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes fast \
  > $build/5_1_test_hold_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes slow \
  >> $build/5_1_test_hold_timing.rpt
report_design_area

write_db $build/5_1_test_hold.odb
