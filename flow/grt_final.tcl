source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] grt_setup.tcl]
set build $::env(BUILD_DIR)

# The third global-route stage, from the routes with hold delays and antenna repair: setup repair, decap,
# and the figures that the router starts from. In the session that had routed the delay cells' nets again
# and repaired antennas, setup repair stopped twice with EST-0104 (inconsistent parasitics state, run 24);
# run 23's setup repair after antenna repair had passed in a session of its own, on the stage's database.
read_db $build/6_2_grt_hold.odb
grt_constraints
grt_layers
estimate_parasitics -global_routing
foreach line [corner_figures {slow}] {
  utl::report "global route after antenna repair: $line"
}
# Antenna repair routes its nets again through jumpers and loads them with diodes, which took run 23's setup
# from -0.274 to -0.945 ns (line_ds1_q into bank 0's A_MEN); a second setup repair on its database took it
# to 0.000 ns in 39 s, with no antenna violation left by the check.
# The delay cells in front of a memory stand by their nets' drivers and drive the long wire to the memory's
# pin: run 24's stage ended with 249 slew misses inside the chip, most of them counters and templates
# memory pins (2.42 ns at A_ADDR[2] against 0.60 ns), and its routed database's worst setup path ran into
# the templates memory's A_DIN[31] through a dlygate4sd1_1 driving 0.353 pF at 2.2 ns of slew (-1.019 ns).
# Design repair therefore comes first.
repair_electrical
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
