source flow/settings.tcl

foreach lib [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib] {
  read_liberty $lib
}
foreach master $sram_masters {
  read_liberty $sram_lib_dir/${master}_typ_1p20V_25C.lib
}
read_db $::env(FINAL_DB)
foreach sdc $::env(SDC_FILES) {
  source $sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# plain names, as the flat netlist writes them
proc plain {name} {
  return [string map {\\ {}} $name]
}

# power of each instance: from a table of a finished power run (instance, cell, internal, switching,
# leakage, total in W), or from the parasitics and a SAIF file
set instance_watts [dict create]
if {[info exists ::env(INSTANCE_POWER)]} {
  set file [open $::env(INSTANCE_POWER)]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set instance_watts [lindex $fields 0] [lindex $fields 5]
  }
  close $file
} else {
  read_spef $::env(SPEF)
  read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
  report_activity_annotation
  report_power
  set scene [sta::cmd_scene]
  foreach inst [$block getInsts] {
    set cell [get_cells -quiet [$inst getName]]
    if {$cell ne ""} {
      dict set instance_watts [plain [$inst getName]] [lindex [sta::instance_power $cell $scene] 3]
    }
  }
}

# clock of every register and macro
set register_clock [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set register_clock [plain [get_full_name $cell]] [get_name $clock]
  }
}

# unit of a named cell: the u_core.u_* level of its name, or the clock tree it buffers
proc unit_of_name {name} {
  if {[regexp {u_core\.(u_[A-Za-z0-9_]+?)(_collar)?(\.|$)} $name -> unit collar]} {
    return [expr {$collar eq "" ? $unit : "u_bist_collars"}]
  }
  if {[regexp {^u_pad|^u_tb_out_spe_select} $name]} {
    return pads
  }
  if {[regexp {^clkbuf_.*(core_clk|pkt_rx_clk|spi_sclk)} $name -> clock]} {
    return "$clock tree"
  }
  return ""
}

# An unnamed cell (synthesized logic, repair and hold buffers) takes the unit and clock of the first
# named register that it drives, searched breadth first.
proc follow_loads {inst} {
  global register_clock
  set seen [dict create $inst 1]
  set front [list $inst]
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if {[dict exists $seen $other]} {
            continue
          }
          dict set seen $other 1
          set name [plain [$other getName]]
          if {[dict exists $register_clock $name] && [unit_of_name $name] ne ""} {
            return [list [unit_of_name $name] [dict get $register_clock $name]]
          }
          lappend next $other
        }
      }
    }
    set front $next
  }
  return {unattributed none}
}

proc watts_of {table key kind} {
  if {[dict exists $table $key $kind]} {
    return [dict get $table $key $kind]
  }
  return 0.0
}

set by_unit [dict create]
set by_clock [dict create]
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  if {![dict exists $instance_watts $name] || [dict get $instance_watts $name] == 0.0} {
    continue
  }
  set watts [dict get $instance_watts $name]
  set unit [unit_of_name $name]
  set clock none
  if {[dict exists $register_clock $name]} {
    set clock [dict get $register_clock $name]
  } elseif {[string match "* tree" $unit]} {
    set clock [lindex $unit 0]
  }
  if {$unit eq "" || ($clock eq "none" && $unit ne "pads")} {
    lassign [follow_loads $inst] found_unit found_clock
    if {$unit eq ""} {
      set unit $found_unit
    }
    if {$clock eq "none"} {
      set clock $found_clock
    }
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match clkbuf_* $name] || [string match *slgcp* [$master getName]]} {
    set kind clock
  } elseif {[dict exists $register_clock $name]} {
    set kind register
  } else {
    set kind logic
  }
  dict set by_unit $unit $kind [expr {[watts_of $by_unit $unit $kind] + $watts}]
  dict set by_clock $clock $kind [expr {[watts_of $by_clock $clock $kind] + $watts}]
  set total [expr {$total + $watts}]
}

# tables in mW
set report [open $::env(REPORT) w]
foreach {title table} [list unit $by_unit clock $by_clock] {
  puts $report [format "%-24s %9s %9s %9s %9s %9s %6s" $title clock register logic macro total share]
  set rows {}
  foreach key [dict keys $table] {
    set sum 0.0
    foreach kind {clock register logic macro} {
      set sum [expr {$sum + [watts_of $table $key $kind]}]
    }
    lappend rows [list $key $sum]
  }
  foreach row [lsort -real -decreasing -index 1 $rows] {
    lassign $row key sum
    puts $report [format "%-24s %9.2f %9.2f %9.2f %9.2f %9.2f %5.1f%%" $key \
      {*}[lmap kind {clock register logic macro} { expr {1e3 * [watts_of $table $key $kind]} }] \
      [expr {1e3 * $sum}] [expr {100 * $sum / $total}]]
  }
  puts $report [format "%-24s %49.2f\n" total [expr {1e3 * $total}]]
}
close $report
puts "power by unit and clock in $::env(REPORT): [format %.1f [expr {1e3 * $total}]] mW"
