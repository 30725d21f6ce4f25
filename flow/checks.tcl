proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 1 "$sdc: [llength $warnings] constraints name nothing or were not applied"
  }
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -loops -generated_clocks
  set log [utl::teeStringEnd]

  # a forwarded clock ends at its own output port
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        lappend clock_ports [get_full_name $source]
      }
    }
  }

  set misses {}
  set listing 0
  foreach line [split $log \n] {
    if {[regexp {^Warning: There (are|is) \d+ (\S.*)\.$} $line -> verb what]} {
      set listing [expr {$what in {"unconstrained endpoints" "unconstrained endpoint"}}]
      if {!$listing} {
        lappend misses $line
      }
      continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> endpoint] && $endpoint ni $clock_ports} {
      lappend misses "unconstrained endpoint $endpoint"
    }
  }
  if {[llength $misses]} {
    utl::error FLW 2 "check_setup: [join $misses {; }]"
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 3 "[llength $open] supply pins are not connected, first [lindex $open 0]"
  }
}

# A written netlist holds instances and nets in one scope, so a net that shares an instance's name makes
# it unreadable (run 12: every clock branch buffer of the tree stage named its own output net).
proc check_names {} {
  set block [ord::get_db_block]
  set clashes {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes]} {
    utl::error FLW 12 "[llength $clashes] nets share their names with instances, first [lindex $clashes 0]"
  }
}

# the keep-out is the one hard placement blockage of the floorplan
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set blockages [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [continue] : $blockage} }]
  if {[llength $blockages] != 1} {
    utl::error FLW 6 "expected the keep-out as the only hard placement blockage, found [llength $blockages]"
  }
  set keepout [[lindex $blockages 0] getBBox]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
      lappend faults "[$macro getName] is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
      lappend faults "[$macro getName] leaves the core"
    }
    foreach other [concat $macros [list $keepout]] {
      set other_box [expr {$other eq $keepout ? $keepout : [$other getBBox]}]
      if {$other ne $macro
          && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "[$macro getName] overlaps [expr {$other eq $keepout ? {the keep-out} : [$other getName]}]"
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 4 "illegal macro placement: [join $faults {; }]"
  }
}

# Design repair under the flow's slew target would buffer the nets into the forwarded clocks' buffers, which
# are dont_touch as generated clock sources, and stop on RSZ-3006. Their input nets are held around it.
proc hold_clock_buffer_inputs {state} {
  global cts
  foreach name $cts(clock_buffers) {
    [[[[ord::get_db_block] findInst $name] findITerm A] getNet] setDoNotTouch $state
  }
}

# a placement stage's database with the slow corner's views and the flow's layers and cells
proc read_placement {db} {
  global cell_lib pad_lib sram_libs platform_dir routing synth
  read_db $db
  foreach lib [concat $cell_lib(slow) $pad_lib(slow) $sram_libs(slow)] {
    read_liberty $lib
  }
  read_constraints $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(min_layer)-$routing(max_layer)
  set_dont_use $synth(dont_use)
}

# design repair to the flow's slew target. It leaves nets under case analysis alone, so scan_en and
# test_mode are freed for it.
proc repair_electrical {} {
  global place
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_max_transition $place(max_slew) [current_design]
  hold_clock_buffer_inputs 1
  repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
  hold_clock_buffer_inputs 0
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
