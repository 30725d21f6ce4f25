source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set build $::env(BUILD_DIR)

read_placement $build/3_1_scan.odb
check_constraints

# the generated clocks start at clock_buffer cells, which repair would otherwise remove
foreach name $cts(clock_buffers) {
  [[ord::get_db_block] findInst $name] setDoNotTouch 1
}

# global placement, without the timing drive if that stops
set placement_options [list -routability_driven -density $place(density) -pad_left 1 -pad_right 1]
if {[catch {global_placement -timing_driven {*}$placement_options} message]} {
  utl::warn FLW 40 "timing-driven global placement stopped ($message), placing without it"
  global_placement {*}$placement_options
}
write_db $build/3_2_global_place.odb

# The place stage stitches the chains after its design repair, which takes longer than global placement.
# For the floorplan check and the early sign-off in CI, chains and spare groups are stitched here on the
# unrepaired placement, with the place stage's own checks, into a database that no later stage reads.
source [file join [file dirname [info script]] stitch.tcl]
write_db $build/3_2_global_place_stitched.odb
