source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set build $::env(BUILD_DIR)

# kit views and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $pad_lefs $sram_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_lib(slow) $pad_lib(slow) $sram_libs(slow)] {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design $synth(top)

read_constraints $::env(SDC_FILE)
check_constraints

# core square from the synthesized area and the macros
set report [open $build/1_synth_area.rpt]
set cell_area [lindex [regexp -inline -line {^area_um2\s+(\S+)} [read $report]] 1]
close $report

set block [ord::get_db_block]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set core_side [expr {sqrt(($macro_area + $cell_area) / ($floorplan(core_fraction) * $floorplan(utilization)))}]
set core_width [expr {round($core_side / $floorplan(site_width)) * $floorplan(site_width)}]
set core_height [expr {round($core_side / $floorplan(row_height)) * $floorplan(row_height)}]

# die from the core, or from the longest pad row if that is larger
source [file join [file dirname [info script]] pads.tcl]
set pad_margin [expr {$floorplan(seal_ring) + $floorplan(bondpad) + $floorplan(pad_height)}]
set longest_row 0
foreach side_name {north east south west} {
  set longest_row [expr {max($longest_row, [llength $pad_order($side_name)])}]
}
set ring_die [expr {$longest_row * ($pad_width + $pad_gap) + 2 * $pad_margin}]
set core_die [expr {max($core_width, $core_height) + 2 * ($pad_margin + $floorplan(ring_gap))}]
set die [expr {ceil(max($ring_die, $core_die) / 2.0) * 2.0}]

set core_x [expr {floor(($die - $core_width) / 2.0 / $floorplan(site_width)) * $floorplan(site_width)}]
set core_y [expr {floor(($die - $core_height) / 2.0 / $floorplan(row_height)) * $floorplan(row_height)}]
set core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# the frozen outline
if {[info exists floorplan(die)]} {
  utl::report [format "derived die %.0f um, core %.2f x %.2f um; the frozen outline stands" $die $core_width \
    $core_height]
  set die $floorplan(die)
  set core_area $floorplan(core)
  lassign $core_area core_x core_y core_right core_top
  set core_width [expr {$core_right - $core_x}]
  set core_height [expr {$core_top - $core_y}]
}

utl::report [format "macros %.0f um2, cells %.0f um2, core square %.1f um, utilization over the L %.3f" \
  $macro_area $cell_area $core_side \
  [expr {($macro_area + $cell_area) / ($floorplan(core_fraction) * $core_width * $core_height)}]]
utl::report [format "die %.0f um (core %.0f, pad ring %.0f), core %.2f x %.2f um at %.2f %.2f" \
  $die $core_die $ring_die $core_width $core_height $core_x $core_y]

initialize_floorplan -die_area [list 0 0 $die $die] -core_area $core_area -site CoreSite

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $routing(x_pitch) -y_offset 0 -y_pitch $routing(y_pitch)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring, with the supply buses joined by abutment
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $floorplan(pad_height)
make_fake_io_site -name IOLibCSite -width $floorplan(pad_height) -height $floorplan(pad_height)
set pad_offset [expr {$floorplan(seal_ring) + $floorplan(bondpad)}]
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

set row_start [expr {$pad_offset + $floorplan(pad_height)}]
set row_length [expr {$die - 2 * $row_start}]
set placed 0
foreach side {north east south west} row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  foreach {span names} $pad_groups($side) {
    lassign $span first last
    set pitch [expr {($last - $first) * $row_length / [llength $names]}]
    set position [expr {$row_start + $first * $row_length + ($pitch - $pad_width) / 2.0}]
    foreach name $names {
      place_pad -row $row -location [expr {round($position)}] [[pad_instance $name] getName]
      set position [expr {$position + $pitch}]
      incr placed
    }
  }
}
set pads [get_cells -filter {ref_name =~ sg13g2_IOPad*} *]
if {$placed != [llength $pads]} {
  utl::error FLW 11 "the pad lists hold $placed pads, the netlist [llength $pads]"
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
    sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 $pads -offset [list 5.0 [expr {-$floorplan(bondpad)}]]
remove_io_rows

# south-west quarter, kept empty for the next revision's PLL and rounded up to whole sites and rows
set half_x [expr {ceil($core_width / 2.0 / $floorplan(site_width) - 1e-6) * $floorplan(site_width)}]
set half_y [expr {ceil($core_height / 2.0 / $floorplan(row_height) - 1e-6) * $floorplan(row_height)}]
set keepout [list $core_x $core_y [expr {$core_x + $half_x}] [expr {$core_y + $half_y}]]

# macros
source [file join [file dirname [info script]] macros.tcl]

# keep-out: no cells, and no signal wires but in the band along the pad ring. Cells stay a margin away
# from its east and north edges: run 24's router spent its last iterations on Metal2 shorts and spacing
# between 1843 and 1846 um in x and 1845 and 1854 um in y, beside the keep-out's corner at (1842.72,
# 1844.64) um, where cells stood against the wires' obstruction.
set dbu [$block getDbUnitsPerMicron]
set placement_keepout [list $core_x $core_y \
  [expr {[lindex $keepout 2] + $floorplan(keepout_margin_sites) * $floorplan(site_width)}] \
  [expr {[lindex $keepout 3] + $floorplan(keepout_margin_rows) * $floorplan(row_height)}]]
create_blockage -region $placement_keepout

# the corridor beside the column stays free of logic for the channels' nets
create_blockage -soft -region [list [lindex $keepout 2] $column_y(0) $column_x \
  [expr {$column_y(3) + $small_height}]]
set band $floorplan(keepout_band)
set routing_keepout [list [expr {$core_x + $band}] [expr {$core_y + $band}] [lindex $keepout 2] [lindex $keepout 3]]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value $routing_keepout { expr {round($value * $dbu)} }]
}

# rows, cut around the macros and out of the keep-out
cut_rows -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)
lassign [lmap value $placement_keepout { expr {round($value * $dbu)} }] keepout_left keepout_bottom keepout_right \
  keepout_top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top || [$box yMax] <= $keepout_bottom || [$box xMin] >= $keepout_right} {
    continue
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  set sites [expr {([$box xMax] - $keepout_right) / $pitch}]
  if {$sites > 0} {
    odb::dbRow_create $block [$row getName]_east $site [expr {[$box xMax] - $sites * $pitch}] [$box yMin] \
      [$row getOrient] [$row getDirection] $sites $pitch
  }
  odb::dbRow_destroy $row
}

check_macros
write_db $build/2_floorplan.odb
