source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold_delays.tcl]
set build $::env(BUILD_DIR)

read_db $build/5_1_test_hold.odb
# The slow corner alone: with both loaded, a forwarded clock's latency mixes them (slow data against a fast
# strobe at pkt_tx and tb_out), and setup repair would chase that. Hold is listed in sessions of their own.
load_corners {slow}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $synth(dont_use)

# Nets into and out of the memories can break the kit's antenna rule in the GDS while the router's own
# check passes them, so every memory input and every gate that a memory output drives gets a diode.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $grt(antenna_cell)]
set diode_pin [lindex [lmap mterm [$diode_master getMTerms] {
  expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
}] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diode_pin diodes
  set diode [odb::dbInst_create $block $diode_master memory_diode_$diodes]
  [$diode findITerm $diode_pin] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set below [expr {[$pin yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin yMax]}]
      add_diode $net [$pin xMin] [expr {$below ? [$macro_box yMin] - $row_height : [$macro_box yMax]}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $net {*}[[$load getInst] getLocation]
        }
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
utl::report "memory diodes $diodes"

# Metal2 and Metal3 keep most of their tracks free for pin access, which halves detailed routing
set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(min_layer)-$routing(max_layer)
foreach {layer adjustment} $grt(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $grt(congestion_iterations) -congestion_report_file $build/6_grt_congestion.rpt \
  -verbose

# repair on the global routes
estimate_parasitics -global_routing
foreach line [corner_figures {slow}] {
  utl::report "global route: $line"
}
repair_electrical
repair_timing -setup -setup_margin $grt(setup_margin) -repair_tns 100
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
legalise_and_reroute $build/6_grt_repair_congestion.rpt repair

# Hold of every mode at both corners on the global routes, mended before the router so that the ECO starts
# from few misses. On run 23's global route the fast corner read 493 endpoints below zero (worst -0.27 ns,
# 363 of them scan inputs in the transmit FIFO), the same set that run 22's extracted route gave its ECO
# (606), whose 777 delay cells moved 836 cells and sent 1,525 nets back to the router.
write_db $build/6_grt_hold_input.odb
# the database stays as the stage's checkpoint before its hold delays, from which they can be tried again
set grt_misses [hold_misses $build/6_grt_hold_input.odb 6_grt ""]
# On global-route parasitics every inserted cell routes the dirty nets again at once: run 24's insertion for
# 1,043 endpoints (about 2,100 cells by its lists) had run 58 minutes, the last ten within one cell's global
# reroute, when it was stopped. Inside one incremental global route the cells went in within minutes, but
# the legaliser then nudged most of the chip's 144,000 cells (38,636 um in all, 0.3 um on average), which
# left nearly every net dirty, and the incremental maze route of them all stood over an hour. The cells
# therefore go in on the placement estimate, and the whole chip is routed again afresh, as the first global
# route did in about nine minutes.
estimate_parasitics -placement
set delay_cells [insert_hold_delays $grt_misses grt_hold]
global_connect
utl::report "global route: [llength $delay_cells] delay cells in front of [dict size $grt_misses] hold endpoints"
detailed_placement
global_route -congestion_iterations $grt(congestion_iterations) \
  -congestion_report_file $build/6_grt_hold_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach line [corner_figures {slow}] {
  utl::report "global route after hold delays: $line"
}

# antennas where the kit's rule needs them, then decap in the sites that are left
repair_antennas $grt(antenna_cell) -iterations $grt(antenna_iterations) -ratio_margin $grt(antenna_margin)
check_placement -verbose
# Antenna repair routes its nets again through jumpers and loads them with diodes, which took run 23's setup
# from -0.274 to -0.945 ns (line_ds1_q into bank 0's A_MEN); a second setup repair on its database took it
# to 0.000 ns in 39 s, with no antenna violation left by the check.
repair_timing -setup -setup_margin $grt(setup_margin) -repair_tns 100
legalise_and_reroute $build/6_grt_antenna_congestion.rpt "antenna repair"
source [file join [file dirname [info script]] decap.tcl]
check_supplies

# the figures that the router starts from: antenna repair routes its nets again (run 23 read -0.275 ns
# after repair and -0.791 ns at the end of the stage, the worst path into bank 0's A_MEN)
estimate_parasitics -global_routing
foreach line [corner_figures {slow}] {
  utl::report "global route at the end of the stage: $line"
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $build/6_grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/6_grt_timing.rpt
report_design_area

write_db $build/6_grt.odb
