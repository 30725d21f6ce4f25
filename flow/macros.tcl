set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc find_macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 20 "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# lower-left corners go on the site and row grid, so rows cut cleanly around the macros
proc site_left {x} {
  global floorplan core_left
  return [expr {$core_left + floor(($x - $core_left) / $floorplan(site_width) + 1e-6) * $floorplan(site_width)}]
}

proc row_below {y} {
  global floorplan core_bottom
  return [expr {$core_bottom + floor(($y - $core_bottom) / $floorplan(row_height) + 1e-6) * $floorplan(row_height)}]
}

proc row_above {y} {
  global floorplan core_bottom
  return [expr {$core_bottom + ceil(($y - $core_bottom) / $floorplan(row_height) - 1e-6) * $floorplan(row_height)}]
}

proc place_on_grid {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set large RM_IHPSG13_1P_512x64_c2_bm_bist
set small RM_IHPSG13_1P_256x64_c2_bm_bist
set width [ord::dbu_to_microns [[[ord::get_db] findMaster $large] getWidth]]
set large_height [ord::dbu_to_microns [[[ord::get_db] findMaster $large] getHeight]]
set small_height [ord::dbu_to_microns [[[ord::get_db] findMaster $small] getHeight]]

# the pins of every macro lie along its lower edge. R0 puts them at the bottom and MX at the top, so each
# facing pair is an R0 macro above an MX macro with their pins across one channel.

# playout banks: two columns by four rows in the north-east corner, with a gap between the columns
# that opens the channels to the south
set east_x [site_left [expr {$core_right - $floorplan(bank_east_strip) - $width}]]
set west_x [site_left [expr {$east_x - $width - $floorplan(bank_column_gap)}]]
set row_y(1) [row_below [expr {$core_top - $large_height}]]
set row_y(2) [row_below [expr {$row_y(1) - $floorplan(bank_channel) - $large_height}]]
set row_y(3) [row_below [expr {$row_y(2) - $floorplan(well_gap) - $large_height}]]
set row_y(4) [row_below [expr {$row_y(3) - $floorplan(bank_channel) - $large_height}]]
foreach row {1 2 3 4} orient {R0 MX R0 MX} {
  set bank [expr {2 * ($row - 1)}]
  place_on_grid [find_macro u_core.u_bank_$bank.* $large] $west_x $row_y($row) $orient
  place_on_grid [find_macro u_core.u_bank_[expr {$bank + 1}].* $large] $east_x $row_y($row) $orient
}

# timeslot map and bundle state: stacked under the east bank column, pins facing across
# a channel. Side by side they made a 1.57 mm wall under the banks, and global routing left 14,874 overflow
# at it and at the keep-out's corner, against 2,033 stacked.
set pair_y [row_below [expr {$row_y(4) - $floorplan(macro_halo) - $small_height}]]
set state_x $east_x
place_on_grid [find_macro u_core.u_bundle_state.* $small] $state_x $pair_y R0
place_on_grid [find_macro u_core.u_slot_map.* $small] $state_x \
  [row_below [expr {$pair_y - $floorplan(column_channel) - $small_height}]] MX

# south-east column beside the keep-out, with a routing corridor between them: packetizer buffers above
# the telecom strip, then header templates and counters
set column_x [site_left [expr {$core_left + $half_x + $floorplan(column_corridor)}]]
set column_y(0) [row_above [expr {$core_bottom + $floorplan(telecom_strip)}]]
set column_y(1) [row_below [expr {$column_y(0) + $large_height + $floorplan(column_channel)}]]
set column_y(2) [row_above [expr {$column_y(1) + $large_height + $floorplan(well_gap)}]]
set column_y(3) [row_below [expr {$column_y(2) + $large_height + $floorplan(column_channel)}]]
place_on_grid [find_macro u_core.u_pkt_buffer_0.* $large] $column_x $column_y(0) MX
place_on_grid [find_macro u_core.u_pkt_buffer_1.* $large] $column_x $column_y(1) R0
place_on_grid [find_macro u_core.u_templates.* $large] $column_x $column_y(2) MX
place_on_grid [find_macro u_core.u_counters.* $small] $column_x $column_y(3) R0
