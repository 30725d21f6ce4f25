source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set build $::env(BUILD_DIR)
set handoff $build/handoff
set step $::env(HANDOFF_STEP)

read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# the typical corner serves only the hand-off views
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set pad_lib(typ) $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
set sram_libs(typ) [lmap master $sram_masters { string cat $sram_lib_dir/${master}_typ_1p20V_25C.lib }]

# one corner per session, since a second corner loaded with it moves the first one's arcs
proc load_corner {corner} {
  global cell_lib pad_lib sram_libs handoff
  foreach lib [concat $cell_lib($corner) $pad_lib($corner) $sram_libs($corner)] {
    read_liberty $lib
  }
  read_spef $handoff/natore_chip_$corner.spef
}

if {$step eq "views"} {
  write_abstract_lef -bloat_occupied_layers $handoff/natore_chip.lef
  write_verilog $handoff/natore_chip.v

  # pads along each side: north and south from west to east, east and west from south to north
  lassign [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_x die_y
  set pads {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [string match sg13g2_Filler* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [lindex [lsort -integer -index 0 [list [list [expr {$die_y - $y}] north] [list $y south] \
      [list [expr {$die_x - $x}] east] [list $x west]]] 0 1]
    set port -
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "pad"} {
        foreach bterm [$net getBTerms] {
          set port [$bterm getName]
        }
      }
    }
    lappend pads [list $side [expr {$side in {north south} ? $x : $y}] [string map {\\ {}} [$inst getName]] $port \
      [$master getName] $x $y]
  }
  set file [open $handoff/pad_map.csv w]
  puts $file "side,order,instance,port,cell,x_um,y_um"
  foreach side {north east south west} {
    set order 0
    foreach pad [lsort -integer -index 1 [lsearch -all -inline -index 0 $pads $side]] {
      lassign $pad side position name port master x y
      if {[string match sg13g2_Corner* $master]} {
        continue
      }
      puts $file [join [list $side [incr order] $name $port $master [microns $x] [microns $y]] ,]
    }
  }
  close $file

  # spare groups for metal-only changes
  set file [open $handoff/spare_cells.csv w]
  puts $file "group,instance,cell,x_um,y_um,orientation"
  set groups {}
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares [list [$inst getName] $inst]
    }
  }
  foreach entry [lsort -dictionary -index 0 $spares] {
    set inst [lindex $entry 1]
    regexp {^spare_(\d+)_} [$inst getName] -> group
    dict set groups $group 1
    lassign [$inst getLocation] x y
    puts $file [join [list $group [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [microns $x] [microns $y] \
      [$inst getOrient]] ,]
  }
  close $file
  utl::report "[llength $pads] pads, [dict size $groups] spare groups"

} elseif {$step eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  load_corner $corner
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name natore_chip_$corner -cell_name natore_chip $handoff/natore_chip_$corner.lib

} elseif {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  load_corner slow
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $handoff/natore_chip_$mode.sdc
}
