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
# reroute, when it was stopped. Inside one incremental global route the cells went in within minutes, but
# the incremental route of their nets then stood over an hour in maze routing. A whole global route of the
# same design with 1,211 cells, placed at their endpoints' instance origins, ended its 40 rip-up iterations
# with 20 gcells over capacity by one track, all in the channel between the templates and counters memories
# (whose cells had been put at the memories' lower left corners) and at its east mouth; the first global
# route had needed 27 of the 40. The cells therefore go in before this session estimates any parasitics,
# by their endpoints (see insert_hold_delays), and the whole chip is routed again, the stage failing on any
# overflow left.
set delay_cells [insert_hold_delays $grt_misses grt_hold]
global_connect
utl::report "global route: [llength $delay_cells] delay cells in front of [dict size $grt_misses] hold endpoints"
detailed_placement
# twice the first route's rip-up iterations: this route starts with the repair and delay cells added, and
# run 24's ended its 40 with 20 gcells one track over
global_route -congestion_iterations [expr {2 * $grt(congestion_iterations)}] \
  -congestion_report_file $build/6_grt_hold_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach line [corner_figures {slow}] {
  utl::report "global route after hold delays: $line"
}

# antennas where the kit's rule needs them
repair_antennas $grt(antenna_cell) -iterations $grt(antenna_iterations) -ratio_margin $grt(antenna_margin)
check_placement -verbose

# the stage's checkpoint: setup repair after antenna repair and decap follow in a stage of their own
write_db $build/6_2_grt_hold.odb
