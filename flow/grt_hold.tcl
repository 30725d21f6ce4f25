source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] grt_setup.tcl]
source [file join [file dirname [info script]] hold_delays.tcl]
set build $::env(BUILD_DIR)

# The second global-route stage, from the first one's repaired routes: hold delays and antenna repair.
read_db $build/6_1_grt.odb
grt_constraints
grt_layers

# Hold of every mode at both corners on the global routes, mended before the router so that the ECO starts
# from few misses. On run 23's global route the fast corner read 493 endpoints below zero (worst -0.27 ns,
# 363 of them scan inputs in the transmit FIFO), the same set that run 22's extracted route gave its ECO
# (606), whose 777 delay cells moved 836 cells and sent 1,525 nets back to the router.
set grt_misses [hold_misses $build/6_1_grt.odb 6_grt ""]
# On global-route parasitics every inserted cell routes the dirty nets again at once: run 24's insertion for
# 1,043 endpoints (about 2,100 cells by its lists) had run 58 minutes, the last ten within one cell's global
# reroute, when it was stopped. The cells go in on the placement estimate inside one incremental global
# route. With the cells in front of a memory put at the memory's lower left corner, that incremental route
# stood over an hour in maze routing, and a whole reroute of the chip ended 40 rip-up iterations with 20
# gcells one track over, all in the channel between the templates and counters memories and at its east
# mouth. With those cells by their nets' drivers (see insert_hold_delays) the whole reroute cleared its
# overflow, but it routed the clock nets afresh too: clknet_7_10__leaf_core_clk_c_regs went from 0.112 to
# 0.341 pF of wire, and shift mode listed 204 fast-corner and 12 slow-corner hold endpoints after the stage
# (worst -0.511 ns, behind that net's leaves). The incremental route of the same cells took 2 s, kept that
# net at 0.112 pF and left 22 and none (worst -0.221 ns), each read on the stage's database in a session of
# its own. The router writes its congestion report only where overflow is left, and the stage then fails.
estimate_parasitics -placement
global_route -start_incremental
set delay_cells [insert_hold_delays $grt_misses grt_hold]
global_connect
utl::report "global route: [llength $delay_cells] delay cells in front of [dict size $grt_misses] hold endpoints"
detailed_placement
file delete -force $build/6_grt_hold_congestion.rpt
global_route -end_incremental -congestion_report_file $build/6_grt_hold_congestion.rpt
if {[file exists $build/6_grt_hold_congestion.rpt]} {
  utl::error FLW 86 "the incremental global route after the hold delays left overflow:\
    see $build/6_grt_hold_congestion.rpt"
}
estimate_parasitics -global_routing
foreach line [corner_figures {slow}] {
  utl::report "global route after hold delays: $line"
}

# antennas where the kit's rule needs them
repair_antennas $grt(antenna_cell) -iterations $grt(antenna_iterations) -ratio_margin $grt(antenna_margin)
check_placement -verbose

# the stage's checkpoint: setup repair after antenna repair and decap follow in a stage of their own
write_db $build/6_2_grt_hold.odb
