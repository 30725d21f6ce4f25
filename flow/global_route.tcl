source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] grt_setup.tcl]
set build $::env(BUILD_DIR)

read_db $build/5_1_test_hold.odb
grt_constraints

# Nets into and out of the memories can break the kit's antenna rule in the GDS while the router's own
# check passes them, so every memory input and every gate that a memory output drives gets a diode.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $grt(antenna_cell)]
set diode_pin [lindex [lmap mterm [$diode_master getMTerms] {
  expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
}] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diode_pin diodes
  set diode [odb::dbInst_create $block $diode_master memory_diode_$diodes]
  [$diode findITerm $diode_pin] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set below [expr {[$pin yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin yMax]}]
      add_diode $net [$pin xMin] [expr {$below ? [$macro_box yMin] - $row_height : [$macro_box yMax]}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $net {*}[[$load getInst] getLocation]
        }
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
utl::report "memory diodes $diodes"

grt_layers
pin_access
global_route -congestion_iterations $grt(congestion_iterations) -congestion_report_file $build/6_grt_congestion.rpt \
  -verbose

# repair on the global routes
estimate_parasitics -global_routing
foreach line [corner_figures {slow}] {
  utl::report "global route: $line"
}
repair_electrical
repair_timing -setup -setup_margin $grt(setup_margin) -repair_tns 100
legalise_and_reroute $build/6_grt_repair_congestion.rpt repair


# the stage's checkpoint: the hold delays, antenna repair and decap follow in a stage of their own
write_db $build/6_1_grt.odb
