source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set build $::env(BUILD_DIR)

read_db $build/6_grt.odb
if {![grt::have_routes]} {
  utl::error FLW 70 "6_grt.odb holds no global routes"
}

set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(min_layer)-$routing(max_layer)
# the markers of every iteration, so that a stalled tail can be read while the router runs
set route_options [list -droute_end_iter $drt(end_iteration) -output_drc $build/7_route_drc.rpt -drc_report_iter_step 1 \
  -verbose 1]
detailed_route {*}$route_options

# a rerouted net can break the antenna rule again, so repair and route until none is left
for {set round 0} {$round < $drt(antenna_rounds) && [check_antennas]} {incr round} {
  repair_antennas $grt(antenna_cell) -ratio_margin $grt(antenna_margin)
  detailed_route {*}$route_options
}
check_antennas -report_file $build/7_route_antennas.rpt
check_placement -verbose
global_connect
check_supplies

set markers 0
if {[file exists $build/7_route_drc.rpt]} {
  set file [open $build/7_route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
}
utl::report "detailed route: $markers markers"
report_design_area

write_db $build/7_route.odb
