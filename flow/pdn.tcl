source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# supplies of cells, memories and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $pdn(ring_width) -spacings $pdn(ring_spacing) \
  -core_offsets $pdn(ring_offset)
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(top1_strap_width) -pitch $pdn(top1_strap_pitch) \
  -offset $pdn(top1_strap_offset) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn(top2_strap_width) -pitch $pdn(top2_strap_pitch) \
  -offset $pdn(top2_strap_offset) -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# memories: Metal5 straps across the Metal4 supply pins, joined to the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -halo $pdn(sram_halo)
add_pdn_stripe -grid sram -layer Metal5 -width $pdn(sram_strap_width) -pitch $pdn(sram_strap_pitch) \
  -offset [expr {$pdn(sram_strap_pitch) / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# the ring is fed from the core supply pads alone, since the other pads carry VDD and VSS only along the
# pad ring. VDD is the outer ring. A VDD pad reaches it on TopMetal2 from its own TopMetal2 pin. A VSS pad
# has its supply only on TopMetal1, at the inner edge of the pad, so it crosses the VDD ring on TopMetal1
# on the north and south, where that ring is TopMetal2, and on TopMetal2 on the east and west.
source [file join [file dirname [info script]] pad_feeds.tcl]

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# TopMetal2 lines wider than 5 um keep 5 um from a line that runs beside them for more than 50 um
set dbu [$block getDbUnitsPerMicron]
set wide [expr {5 * $dbu}]
set run [expr {50 * $dbu}]
set lines {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set close 0
foreach first $lines {
  lassign $first ax0 ay0 ax1 ay1
  foreach second $lines {
    lassign $second bx0 by0 bx1 by1
    if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} {
      continue
    }
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_y > 0 && $gap_y < $wide && $gap_x < -$run || $gap_x > 0 && $gap_x < $wide && $gap_y < -$run} {
      incr close
      utl::report "TopMetal2 lines too close: [lmap value [concat $first $second] { expr {$value / double($dbu)} }]"
    }
  }
}
if {$close} {
  utl::error FLW 5 "[expr {$close / 2}] pairs of wide TopMetal2 lines are closer than 5 um"
}
utl::report "[llength $lines] TopMetal2 lines, wide ones at least 5 um apart"

write_db $build/3_pdn.odb
