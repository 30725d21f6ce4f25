source flow/settings.tcl
set handoff $::env(HANDOFF_DIR)
set failures {}

proc verdict {item ok detail} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $item: $detail"
  if {!$ok} {
    lappend failures $item
  }
}

# a view that is missing fails its item, and so does a check that stops on an error
proc view {name} {
  set path $::handoff/$name
  if {![file isfile $path]} {
    error "$path does not exist"
  }
  return $path
}

proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $item 0 "could not be read back: [lindex [split $message \n] 0]"
  }
}

proc contents {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

proc csv_rows {path header} {
  set lines [split [string trimright [contents $path] \n] \n]
  if {[lindex $lines 0] ne $header} {
    error "[file tail $path] starts with '[lindex $lines 0]', not '$header'"
  }
  set width [llength [split $header ,]]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != $width} {
      error "[file tail $path] has a row of [llength $fields] fields: $line"
    }
    lappend rows $fields
  }
  return $rows
}

# names with brackets stand escaped in a database linked from Verilog
proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

set corners {slow typ fast}
set modes {func shift bist}
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set supplies {VDD POWER VSS GROUND IOVDD POWER IOVSS GROUND}
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH}
set pad_count 94

# layout, read by KLayout
check gds {
  if {[catch {exec python3 scripts/handoff_gds.py} output]} {
    set output [lindex [split $output \n] 0]
  }
  if {![regexp {^(PASS|FAIL)  gds: (.*)$} $output -> result detail]} {
    error $output
  }
  verdict gds [expr {$result eq "PASS"}] $detail
}

# generator line at the top of every text view
check generator {
  set missing {}
  set views [list natore_chip.lef natore_chip.v natore_chip_lvs.v]
  foreach corner $corners {
    lappend views natore_chip_$corner.lib natore_chip_$corner.spef
  }
  foreach mode $modes {
    lappend views natore_chip_$mode.sdc
  }
  foreach name $views {
    set file [open [view $name] r]
    set line [gets $file]
    close $file
    if {![regexp {^(#|//|/\*) natore_chip .*(written|extracted) by flow/\S+\.tcl} $line]} {
      lappend missing $name
    }
  }
  verdict generator [expr {![llength $missing]}] [expr {[llength $missing] ? "no generator line in $missing" : \
    "[llength $views] text views name their generator in their first line"}]
}

# final database, the reference for what the views must hold
check database {
  set final [[[odb::read_db [odb::dbDatabase_create] $::env(FINAL_DB)] getChip] getBlock]
  set die [$final getDieArea]
  set final_cells 0
  set final_functional 0
  foreach inst [$final getInsts] {
    incr final_cells
    set type [[$inst getMaster] getType]
    if {$type ni $physical_types && ![string match ENDCAP* $type]} {
      incr final_functional
    }
  }
  verdict database 1 "$::env(FINAL_DB): $final_cells cells, $final_functional of them with a function"
}

# simulation netlist, linked against the kit's views
check netlist {
  foreach lef [concat $tech_lef $cell_lef $pad_lefs $sram_lefs] {
    read_lef $lef
  }
  foreach lib [concat $cell_lib(slow) $pad_lib(slow) $sram_libs(slow)] {
    read_liberty $lib
  }
  read_verilog [view natore_chip.v]
  link_design natore_chip
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
  set cells 0
  set physical 0
  set unmodelled {}
  foreach inst [$block getInsts] {
    incr cells
    set master [$inst getMaster]
    if {[$master getType] in $physical_types || [string match ENDCAP* [$master getType]]} {
      incr physical
    }
    if {![llength [get_lib_cells -quiet */[$master getName]]]} {
      dict set unmodelled [$master getName] 1
    }
  }
  verdict netlist [expr {$cells == $final_functional && !$physical && ![dict size $unmodelled]}] \
    "natore_chip.v: $cells cells ($final_functional in the database with a function), $physical physical-only,\
[dict size $unmodelled] masters without a Liberty model[expr {[dict size $unmodelled] ? \
      " ([lrange [dict keys $unmodelled] 0 4])" : ""}], [dict size $ports] ports"
}

# netlist for LVS: every cell and the supply ports
check netlist_lvs {
  set text [contents [view natore_chip_lvs.v]]
  set lvs_cells [llength [regexp -all -inline -line \
    {^ (?!input |output |inout |wire |assign )[A-Za-z]\w* (?:\\\S+ +|\S+ ?)\(} $text]]
  set lvs_ports {}
  foreach {line direction name} [regexp -all -inline -line {^ (input|output|inout) (?:\[\d+:\d+\] )?(\S+);} $text] {
    dict set lvs_ports $name $direction
  }
  unset text
  set missing {}
  foreach {name type} $supplies {
    if {![dict exists $lvs_ports $name]} {
      lappend missing $name
    }
  }
  verdict netlist_lvs [expr {$lvs_cells == $final_cells && ![llength $missing]}] \
    "natore_chip_lvs.v: $lvs_cells cells ($final_cells in the database), [expr {[llength $missing] ? \
      "no supply port $missing" : "supply ports [join [dict keys $supplies] {, }]"}]"
}

# abstract
check lef {
  read_lef -library [view natore_chip.lef]
  set master [[ord::get_db] findMaster natore_chip]
  if {$master eq "NULL"} {
    error "no macro natore_chip"
  }
  set errors {}
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend errors "size [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
  }
  set pin_boxes {}
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set sig_type [$mterm getSigType]
    if {$sig_type in {POWER GROUND}} {
      if {[dict get $supplies $name] ne $sig_type} {
        lappend errors "$name is $sig_type"
      }
    } elseif {![dict exists $ports $name]} {
      lappend errors "pin $name is no port of the netlist"
    } elseif {[string tolower [$mterm getIoType]] ne [dict get $ports $name]} {
      lappend errors "pin $name is [$mterm getIoType]"
    }
    dict set lef_pins $name 1
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
      }
    }
  }
  foreach name [concat [dict keys $ports] [dict keys $supplies]] {
    if {![dict exists $lef_pins $name]} {
      lappend errors "no pin $name"
    }
  }
  set covered 0
  set layers {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict set layers $layer 1
    foreach pin $pin_boxes {
      lassign $pin name x0 y0 x1 y1 pin_layer
      if {$pin_layer eq $layer && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr covered
      }
    }
  }
  if {$covered} {
    lappend errors "$covered obstructions over bond pads"
  }
  verdict lef [expr {![llength $errors] && [llength $pin_boxes] == $pad_count}] \
    "[dict size $lef_pins] pins, [llength $pin_boxes] bond pads ($pad_count wanted), obstructions on\
[join [dict keys $layers] {, }]; [expr {[llength $errors] ? [join [lrange $errors 0 4] {; }] : \
      {pins as in the netlist}}]"
}

# timing models: pins against the netlist's ports, supplies as pg_pins, and the corners in their order
proc output_delays {text} {
  set delays {}
  set starts [regexp -all -indices -inline {\n    pin\("([^"]+)"\) \{} $text]
  lappend starts [list [string length $text] 0] {}
  foreach {start name} [lrange $starts 0 end-2] {next unused} [lrange $starts 2 end] {
    set block [string range $text [lindex $start 0] [lindex $next 0]]
    if {![regexp {direction : output;} $block]} {
      continue
    }
    set values {}
    foreach {match table} [regexp -all -inline {cell_(?:rise|fall)\(\w+\) \{[^\}]*values\("([^"]*)"\)} $block] {
      lappend values {*}[split $table ,]
    }
    if {[llength $values]} {
      dict set delays [string range $text {*}$name] [tcl::mathfunc::max {*}$values]
    }
  }
  return $delays
}

foreach corner $corners {
  check liberty:$corner {
    set path [view natore_chip_$corner.lib]
    tee -variable messages -quiet [list read_liberty $path]
    set dropped [lsearch -all -inline -regexp [split $messages \n] {STA-1212}]
    set text [contents $path]
    set errors {}
    set library [sta::find_liberty natore_chip_$corner]
    if {$library eq "NULL"} {
      error "no library natore_chip_$corner"
    }
    set cell [$library find_liberty_cell natore_chip]
    if {$cell eq "NULL"} {
      error "no cell natore_chip in natore_chip_$corner"
    }
    set lib_pins {}
    foreach pin [get_lib_pins natore_chip_$corner/natore_chip/*] {
      dict set lib_pins [get_property $pin name] [get_property $pin direction]
    }

    # a bus stands beside its bits
    foreach name [dict keys $lib_pins] {
      if {[llength [dict filter $lib_pins key "$name\\\[*"]]} {
        dict unset lib_pins $name
      }
    }
    foreach {name direction} $ports {
      if {![dict exists $lib_pins $name]} {
        lappend errors "no pin $name"
      } elseif {[dict get $lib_pins $name] ne $direction} {
        lappend errors "$name is [dict get $lib_pins $name]"
      }
    }
    foreach name [dict keys $lib_pins] {
      if {![dict exists $ports $name] && ![dict exists $supplies $name]} {
        lappend errors "pin $name is no port of the netlist"
      }
    }
    set pg_pins [lmap {match name} [regexp -all -inline {pg_pin\("(\w+)"\)} $text] { set name }]
    if {[lsort $pg_pins] ne [lsort [dict keys $supplies]]} {
      lappend errors "pg_pins [expr {[llength $pg_pins] ? [lsort $pg_pins] : {none}}] against the supplies\
[lsort [dict keys $supplies]]"
    }
    regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage
    regexp {nom_voltage\s*:\s*([\d.]+)} [contents $cell_lib($corner)] -> kit_voltage
    if {$voltage != $kit_voltage} {
      lappend errors "nominal $voltage V, the kit's $corner corner $kit_voltage V"
    }
    set delays($corner) [output_delays $text]
    verdict liberty:$corner [expr {![llength $errors]}] \
      "[dict size $lib_pins] pins, [llength $pg_pins] pg_pins, $voltage V, [dict size $delays($corner)] outputs\
timed; [expr {[llength $errors] ? [join [lrange $errors 0 4] {; }] : {pins as in the netlist}}]"
    if {[llength $dropped]} {
      set lines [split $text \n]
      set named {}
      foreach message $dropped {
        regexp {line (\d+),} $message -> number
        for {set index [expr {$number - 1}]} {$index >= 0} {incr index -1} {
          if {[regexp {^\s*pin\("([^"]+)"\)} [lindex $lines $index] -> pin]} {
            dict set named $pin 1
            break
          }
        }
      }
      puts "NOTE  liberty:$corner: the reader drops [llength $dropped] arcs related to an output port (STA-1212),\
on [join [dict keys $named] {, }]"
    }
  }
}

# A model written with several corners loaded takes the slow corner's clock-to-output for all of them.
check liberty:corners {
  set disordered {}
  foreach pin [dict keys $delays(slow)] {
    if {![dict exists $delays(typ) $pin] || ![dict exists $delays(fast) $pin] ||
        !([dict get $delays(fast) $pin] < [dict get $delays(typ) $pin] &&
          [dict get $delays(typ) $pin] < [dict get $delays(slow) $pin])} {
      lappend disordered $pin
    }
  }
  set sizes [lmap corner $corners { dict size $delays($corner) }]
  set pin [lindex [lsort -real -stride 2 -index 1 $delays(slow)] end-1]
  set slowest [lmap corner $corners {
    format %.2f [expr {[dict exists $delays($corner) $pin] ? [dict get $delays($corner) $pin] : 0}]
  }]
  set detail "outputs timed at slow, typical and fast [join $sizes { / }], faster at fast than at typical than\
at slow: [expr {[dict size $delays(slow)] - [llength $disordered]}] of [dict size $delays(slow)] (slowest $pin\
[join $slowest { / }] ns)"
  if {[llength $disordered]} {
    append detail "; out of order: [lrange $disordered 0 4]"
  }
  verdict liberty:corners [expr {[llength [lsort -unique $sizes]] == 1 && ![llength $disordered]}] $detail
}

# parasitics: the same nets at every corner, capacitance scaled as sign-off scales it
check spef {
  set errors {}
  set counts {}
  set scales [dict merge {typ 1} $rc(scale)]
  foreach corner $corners {
    set path [view natore_chip_$corner.spef]
    set header [exec head -40 $path]
    if {![regexp {\*DESIGN "natore_chip"} $header]} {
      lappend errors "$corner names no natore_chip"
    }
    if {![regexp {\*C_UNIT ([\d.]+) PF} $header -> unit] || $unit != [dict get $scales $corner]} {
      lappend errors "$corner capacitance unit [expr {[info exists unit] ? $unit : {missing}}]"
    }
    lappend counts [exec grep -c {^\*D_NET} $path]
  }
  verdict spef [expr {![llength $errors] && [llength [lsort -unique $counts]] == 1 && [lindex $counts 0] > 0}] \
    "nets at slow, typical and fast [join $counts { / }], capacitance units [join [lmap corner $corners {
      dict get $scales $corner }] { / }] pF[expr {[llength $errors] ? "; [join $errors {; }]" : ""}]"
}

# constraints of each mode on the simulation netlist
foreach mode $modes {
  check sdc:$mode {
    set path [view natore_chip_$mode.sdc]
    if {[llength [all_clocks]]} {
      delete_clock [all_clocks]
    }
    tee -variable messages -quiet [list read_sdc $path]
    set complaints [lsearch -all -inline -regexp [split $messages \n] {^\[(WARNING|ERROR)}]
    set text [contents $path]
    set wanted [llength [regexp -all -line -inline {^create_(?:generated_)?clock } $text]]
    set clocks [llength [all_clocks]]
    verdict sdc:$mode [expr {$wanted > 0 && $clocks == $wanted && ![llength $complaints]}] \
      "$clocks clocks of $wanted, [llength $complaints] warnings[expr {[llength $complaints] ? \
      " ([lindex $complaints 0])" : ""}]"
  }
}

# pad map against the netlist, the abstract's bond pads and the pad cells
check pad_map {
  set rows [csv_rows [view pad_map.csv] "side,order,pad,signal,type,direction,cell,bond_pad_x_um,bond_pad_y_um"]
  set errors {}
  set centres {}
  foreach pin $pin_boxes {
    lassign $pin name x0 y0 x1 y1
    dict lappend centres $name [format "%.3f %.3f" [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]]
  }
  set seen {}
  set sides {}
  set kinds {}
  foreach row $rows {
    lassign $row side order pad signal kind direction master x y
    dict lappend sides $side $order
    dict incr kinds $kind
    dict incr seen $signal
    if {[dict exists $supplies $signal]} {
      set wanted [expr {[string match IO* $signal] ? "IO supply" : "core supply"}]
      if {$kind ne $wanted || $direction ne "-"} {
        lappend errors "$signal is $kind $direction"
      }
    } elseif {![dict exists $ports $signal]} {
      lappend errors "$signal is no port"
    } elseif {$kind ne "signal" || $direction ne [dict get $ports $signal]} {
      lappend errors "$signal is $kind $direction"
    }
    set inst [find_instance $block $pad]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      lappend errors "no $master $pad in the netlist"
    }
    set centre [format "%.3f %.3f" $x $y]
    if {![dict exists $centres $signal] || $centre ni [dict get $centres $signal]} {
      lappend errors "$signal at ($x, $y) is no bond pad of the abstract"
    }
  }
  foreach name [dict keys $ports] {
    if {![dict exists $seen $name] || [dict get $seen $name] != 1} {
      lappend errors "port $name in [expr {[dict exists $seen $name] ? [dict get $seen $name] : 0}] rows"
    }
  }
  dict for {side orders} $sides {
    set numbers {}
    for {set order 1} {$order <= [llength $orders]} {incr order} {
      lappend numbers $order
    }
    if {[lsort -integer $orders] ne $numbers} {
      lappend errors "$side not numbered 1 to [llength $orders]"
    }
  }
  verdict pad_map [expr {[llength $rows] == $pad_count && ![llength $errors]}] \
    "[llength $rows] pads ($pad_count wanted), [join [lmap side {north east south west} {
      format "%s %d" $side [expr {[dict exists $sides $side] ? [llength [dict get $sides $side]] : 0}] }] {, }];\
[join [lmap {kind count} $kinds { format "%d %s" $count $kind }] {, }][expr {[llength $errors] ? \
      "; [join [lrange $errors 0 4] {; }]" : ""}]"
}

# spare groups against the netlist and the final database
check spare_cells {
  set rows [csv_rows [view spare_cells.csv] "group,instance,cell,x_um,y_um,orientation,inputs,outputs"]
  set errors {}
  set groups {}
  set free 0
  set wanted [lsort [concat [lmap {kind master} $spare(cells) { set master }] [lindex $spare(tie_low) 0]]]
  foreach row $rows {
    lassign $row group name master x y orientation inputs outputs
    dict lappend groups $group $master
    set inst [find_instance $block $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      lappend errors "no $master $name in the netlist"
    }
    set placed [find_instance $final $name]
    if {$placed eq "NULL" || [format "%.3f %.3f" {*}[lmap value [$placed getLocation] {
        expr {$value / 1000.0} }]] ne [format "%.3f %.3f" $x $y] || [$placed getOrient] ne $orientation} {
      lappend errors "$name is not at ($x, $y) $orientation in the database"
    }
    if {[regexp {=(open)?( |$)} $inputs]} {
      lappend errors "$name has an input without a state: $inputs"
    }
    if {![regexp {=[^01]} $inputs] && [regexp {^(\S+=open ?)+$} $outputs]} {
      incr free
    }
  }
  dict for {group masters} $groups {
    if {[lsort $masters] ne $wanted} {
      lappend errors "group $group holds [lsort $masters]"
    }
  }
  verdict spare_cells [expr {[dict size $groups] > 0 && ![llength $errors]}] \
    "[dict size $groups] groups of [llength $wanted] cells, [llength $rows] cells, $free unused with their inputs\
tied[expr {[llength $errors] ? "; [join [lrange $errors 0 4] {; }]" : ""}]"
}

if {[llength $failures]} {
  puts "HANDOFF CHECK FAILED: [join $failures]"
  exit 1
}
puts "HANDOFF CHECK PASSED"
