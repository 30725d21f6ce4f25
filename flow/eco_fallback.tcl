# The ECO's fallback when its try is not kept: the routed database goes on, with the antenna rounds that
# the route stage leaves to the ECO's own router pass.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] antenna_rounds.tcl]
set build $::env(BUILD_DIR)

read_db $build/7_route.odb
set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(min_layer)-$routing(max_layer)
antenna_rounds [list -droute_end_iter $drt(end_iteration) -output_drc $build/8_eco_drc.rpt -drc_report_iter_step 1 \
  -verbose 1] $drt(antenna_rounds)
check_antennas -report_file $build/8_eco_antennas.rpt
check_placement -verbose
global_connect
check_supplies
write_db $build/8_eco.odb
