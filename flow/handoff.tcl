source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set build $::env(BUILD_DIR)
set handoff $build/handoff
set work $build/handoff_work
file mkdir $handoff $work
set step $::env(HANDOFF_STEP)

read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# a view is written to the work folder first, then copied behind the line that names its generator
proc stamp {source target comment} {
  set in [open $source r]
  set out [open $target w]
  fconfigure $in -translation binary
  fconfigure $out -translation binary
  puts $out $comment
  fcopy $in $out
  close $in
  close $out
  file delete $source
}

# the typical corner serves only the hand-off views
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set pad_lib(typ) $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
set sram_libs(typ) [lmap master $sram_masters { string cat $sram_lib_dir/${master}_typ_1p20V_25C.lib }]

# one corner per session, since a second corner loaded with it moves the first one's arcs
proc load_corner {corner with_parasitics} {
  global cell_lib pad_lib sram_libs handoff
  foreach lib [concat $cell_lib($corner) $pad_lib($corner) $sram_libs($corner)] {
    read_liberty $lib
  }
  if {$with_parasitics} {
    read_spef $handoff/natore_chip_$corner.spef
  }
}

if {$step eq "views"} {

  # abstract
  write_abstract_lef -bloat_occupied_layers $work/natore_chip.lef

  # The bloated obstruction covers the bond pads on TopMetal2 too, so that layer's obstruction is cut up
  # into rectangles that leave every bond pad open: a router stops at an obstruction over a pin.
  set pad_boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend pad_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set lef [open $work/natore_chip.lef r]
  set text [read $lef]
  close $lef
  set pattern {(OBS.*?LAYER TopMetal2 ;\s*)RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;}
  if {![regexp $pattern $text -> head x0 y0 x1 y1]} {
    utl::error FLW 40 "no TopMetal2 obstruction in the abstract"
  }
  lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1

  # slabs between the bond pads' edges, each slab's free spans in x, joined with the slab below
  # where the spans are the same
  set edges [list $y0 $y1]
  foreach box $pad_boxes {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -integer -unique [lmap y $edges { expr {$y >= $y0 && $y <= $y1 ? $y : [continue]} }]]
  set open {}
  set rects {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set cuts {}
    foreach box $pad_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $high && $by1 > $low} {
        lappend cuts [list $bx0 $bx1]
      }
    }
    set spans {}
    set x $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $x} {
        lappend spans [list $x [expr {min($cx0, $x1)}]]
      }
      set x [expr {max($x, $cx1)}]
    }
    if {$x < $x1} {
      lappend spans [list $x $x1]
    }
    set next {}
    foreach span $spans {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
      } else {
        dict set next $span $low
      }
    }
    dict for {span bottom} $open {
      if {![dict exists $next $span]} {
        lappend rects [list [lindex $span 0] $bottom [lindex $span 1] $low]
      }
    }
    set open $next
  }
  dict for {span bottom} $open {
    lappend rects [list [lindex $span 0] $bottom [lindex $span 1] $y1]
  }
  set obstruction [join [lmap rect $rects { string cat "RECT  " [join [lmap value $rect { microns $value }]] " ;" }] \
    "\n     "]
  regsub $pattern $text "\\1[string map {\\ \\\\ & \\&} $obstruction]" text
  set lef [open $work/natore_chip.lef w]
  puts -nonewline $lef $text
  close $lef
  stamp $work/natore_chip.lef $handoff/natore_chip.lef \
    "# natore_chip abstract, written by flow/handoff.tcl from final.odb"

  # netlists: every cell with its supplies for LVS, and the cells with a function for simulation
  write_verilog -include_pwr_gnd $work/natore_chip_lvs.v
  stamp $work/natore_chip_lvs.v $handoff/natore_chip_lvs.v \
    "// natore_chip with every cell and supply connection, written by flow/handoff.tcl from final.odb"
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {COVER COVER_BUMP RING PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP
          CORE_FEEDTHROUGH} || [string match ENDCAP* [$master getType]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $work/natore_chip.v
  stamp $work/natore_chip.v $handoff/natore_chip.v \
    "// natore_chip without fill, decap, antenna, pad filler, corner and bond pad cells, written by\
flow/handoff.tcl from final.odb"

  # pads by their bond pads: north and south from west to east, east and west from south to north
  set die [$block getDieArea]
  set pads {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "COVER"} {
      continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [lindex [lsort -integer -index 0 [list [list [expr {[$die yMax] - $y}] north] \
      [list [expr {$y - [$die yMin]}] south] [list [expr {[$die xMax] - $x}] east] \
      [list [expr {$x - [$die xMin]}] west]]] 0 1]

    # the pad cell nearest the bond pad on its net, and the pin of it that the net reaches
    set pad NULL
    set nearest {}
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {![[$cell getMaster] isPad]} {
        continue
      }
      set cell_box [$cell getBBox]
      set distance [expr {abs(([$cell_box xMin] + [$cell_box xMax]) / 2 - $x) \
        + abs(([$cell_box yMin] + [$cell_box yMax]) / 2 - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set pad $cell
        set pin [[$iterm getMTerm] getName]
      }
    }
    if {$pad eq "NULL"} {
      utl::error FLW 41 "bond pad [$inst getName] reaches no pad cell"
    }
    set kind [dict get {pad signal vdd {core supply} vss {core supply} iovdd {IO supply} iovss {IO supply}} $pin]
    set direction -
    set signal [$net getName]
    if {$kind eq "signal"} {
      set bterm [lindex [$net getBTerms] 0]
      set direction [string tolower [$bterm getIoType]]
      set signal [$bterm getName]
    }
    lappend pads [list $side [expr {$side in {north south} ? $x : $y}] [string map {\\ {}} [$pad getName]] \
      [string map {\\ {}} $signal] $kind $direction [[$pad getMaster] getName] $x $y]
  }
  set file [open $work/pad_map.csv w]
  puts $file "side,order,pad,signal,type,direction,cell,bond_pad_x_um,bond_pad_y_um"
  foreach side {north east south west} {
    set order 0
    foreach pad [lsort -integer -index 1 [lsearch -all -inline -index 0 $pads $side]] {
      lassign $pad side position name signal kind direction master x y
      puts $file [join [list $side [incr order] $name $signal $kind $direction $master [microns $x] [microns $y]] ,]
    }
  }
  close $file
  file rename -force $work/pad_map.csv $handoff/pad_map.csv

  # spare groups, each pin by the net that it reaches: a tied input by its level, an unused output as open
  set tie_level [dict create [lindex $spare(tie_low) 0] 0 [lindex $synth(tie_high) 0] 1]
  proc pin_state {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return open
    }
    foreach driver [$net getITerms] {
      set master [[$driver getInst] getMaster]
      if {[$driver isOutputSignal] && [dict exists $::tie_level [$master getName]]} {
        return [dict get $::tie_level [$master getName]]
      }
    }
    return [string map {\\ {}} [$net getName]]
  }
  set spares {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      lappend spares [list $group [$inst getName] $inst]
    }
  }
  set file [open $work/spare_cells.csv w]
  puts $file "group,instance,cell,x_um,y_um,orientation,inputs,outputs"
  set groups {}
  foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $spares]] {
    lassign $entry group name inst
    dict incr groups $group
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        lappend inputs $pin=[pin_state $iterm]
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $pin=[pin_state $iterm]
      }
    }
    lassign [$inst getLocation] x y
    puts $file [join [list $group $name [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient] \
      [join $inputs] [join $outputs]] ,]
  }
  close $file
  file rename -force $work/spare_cells.csv $handoff/spare_cells.csv
  utl::report "[llength $pads] pads, [dict size $groups] spare groups of [llength $spares] cells"

} elseif {$step eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  load_corner $corner 1

  # The model is written from copies of the constraints without set_driving_cell: write_timing_model adds
  # the clock port's driving cell into every arc, and the board's own driver is the integrator's.
  set model_sdc $work/sdc_$corner
  file mkdir $model_sdc
  foreach sdc [glob constraints/*.sdc] {
    set in [open $sdc r]
    set lines [lsearch -all -inline -not -regexp [split [read $in] \n] {^\s*set_driving_cell\s}]
    close $in
    set out [open $model_sdc/[file tail $sdc] w]
    puts -nonewline $out [join $lines \n]
    close $out
  }
  set ::clock_tree_built 1
  read_sdc $model_sdc/func.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name natore_chip_$corner -cell_name natore_chip $work/natore_chip_$corner.lib

  # supply ports become pg_pins at the pad ring's voltages of this corner
  set in [open $pad_lib($corner) r]
  set voltages {}
  foreach {match name value} [regexp -all -inline {voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.]+)\s*\)} [read $in]] {
    dict set voltages $name $value
  }
  close $in
  set in [open $work/natore_chip_$corner.lib r]
  set text [read $in]
  close $in
  set maps {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pin {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad] && [[$iterm getMTerm] getSigType] eq [$bterm getSigType]} {
        set pin [[$iterm getMTerm] getName]
        break
      }
    }
    if {![dict exists $voltages $pin]} {
      utl::error FLW 42 "no voltage for supply $name in $pad_lib($corner)"
    }
    append maps "  voltage_map ($name, [dict get $voltages $pin]);\n"
    set type [expr {[$bterm getSigType] eq "POWER" ? "primary_power" : "primary_ground"}]
    if {![regsub [string map [list NAME $name] {pin\("NAME"\) \{[^\}]*\}}] $text \
        "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}" text]} {
      utl::error FLW 43 "no pin $name in the timing model"
    }
  }
  regsub {(\n\s*nom_process)} $text "\n$maps\\1" text
  set out [open $work/natore_chip_$corner.lib w]
  puts -nonewline $out $text
  close $out
  stamp $work/natore_chip_$corner.lib $handoff/natore_chip_$corner.lib \
    "/* natore_chip at the $corner corner, func mode, written by flow/handoff.tcl from final.odb and\
natore_chip_$corner.spef */"

} elseif {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  load_corner slow 0
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $work/natore_chip_$mode.sdc
  stamp $work/natore_chip_$mode.sdc $handoff/natore_chip_$mode.sdc \
    "# natore_chip in the $mode mode, written by flow/handoff.tcl from constraints/$mode.sdc on final.odb"

}
