source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set build $::env(BUILD_DIR)

read_db $build/8_eco.odb
set block [ord::get_db_block]

# plain fill in the sites that decap left, after routing since it carries no metal but the rails
filler_placement $fill(cells)
global_connect
check_placement -verbose
check_supplies
check_macros
check_names

# figures of the layout
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_sites 0
foreach row [$block getRows] {
  incr row_sites [$row getSiteCount]
}
set count [dict create cell 0 spare 0 macro 0 ring 0 decap 0 fill 0]
set sites [dict create cell 0 spare 0 decap 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isPad] || [$master getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER
      PAD_AREAIO ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT COVER COVER_BUMP}} {
    set kind ring
  } elseif {[string match DECAP_* $name]} {
    set kind decap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind fill
  } elseif {[string match spare_* $name] && ![string match *_tie $name]} {
    set kind spare
  } else {
    set kind cell
  }
  dict incr count $kind
  if {$kind ni {macro ring}} {
    dict incr sites $kind [expr {[$master getWidth] / $site_width}]
  }
}
set free [expr {$row_sites - [dict get $sites cell] - [dict get $sites spare]}]
set instances [expr {[dict get $count cell] + [dict get $count spare]}]
set report [open $build/final_figures.rpt w]
foreach {label value} [list \
    cells [dict get $count cell] \
    spare_cells [dict get $count spare] \
    spare_share_pct [format %.2f [expr {100.0 * [dict get $count spare] / $instances}]] \
    macros [dict get $count macro] \
    row_utilization_pct [format %.1f [expr {100.0 * ([dict get $sites cell] + [dict get $sites spare]) / $row_sites}]] \
    decap_cells [dict get $count decap] \
    decap_share_of_free_sites_pct [format %.1f [expr {100.0 * [dict get $sites decap] / $free}]] \
    fill_cells [dict get $count fill]] {
  puts $report [format "%-32s %s" $label $value]
  utl::report [format "%-32s %s" $label $value]
}
close $report
report_design_area

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v
