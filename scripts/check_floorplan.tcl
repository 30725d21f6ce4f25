source $::env(SETTINGS)

set failures {}
proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    lappend failures $item
  }
}

proc box {object} {
  set bbox [expr {[catch {$object getBBox} found] ? $object : $found}]
  return [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { ord::dbu_to_microns $value }]
}

proc overlap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

# settings
verdict settings:utilization [expr {$floorplan(utilization) == 0.52 && $floorplan(core_fraction) == 0.75}] \
  "$floorplan(utilization) of three quarters of the core square"
verdict settings:layers [expr {$routing(min_layer) eq "Metal2" && $routing(max_layer) eq "Metal5"}] \
  "signals on $routing(min_layer) to $routing(max_layer)"
verdict settings:keepout_band [expr {$floorplan(keepout_band) == 100.0}] "$floorplan(keepout_band) um"
# chain 5 shares the telecom pins
set chain_pins {
  scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]
  scan_in[4] scan_out[4] tb_in_spe tb_out_spe
}
set settings_pins [concat {*}[lmap input $scan(inputs) output $scan(outputs) { list $input $output }]]
verdict settings:scan [expr {$scan(chains) == 6 && [join $settings_pins] eq [join $chain_pins]}] \
  "$scan(chains) chains, the last from [lindex $scan(inputs) end] to [lindex $scan(outputs) end]"

# utilization over the L at the floorplan
set floorplan_block [[[odb::read_db [odb::dbDatabase_create] $::env(FLOORPLAN_DB)] getChip] getBlock]
set core [$floorplan_block getCoreArea]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isBlock]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {$used / (0.75 * [$core dx] * [$core dy])}]
verdict floorplan:utilization [expr {abs($utilization - 0.52) <= 0.01}] [format "%.3f over the L" $utilization]

# placed layout
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
verdict outline:square [expr {$die_x1 - $die_x0 == $die_y1 - $die_y0 && abs($core_width - $core_height) < 4.0}] \
  [format "die %.0f um, core %.2f x %.2f um" [expr {$die_x1 - $die_x0}] $core_width $core_height]

# the south-west quarter holds no cell
set keepout [list $core_x0 $core_y0 [expr {$core_x0 + $core_width / 2}] [expr {$core_y0 + $core_height / 2}]]
set intruders {}
foreach inst [$block getInsts] {
  if {[overlap [box $inst] $keepout] > 1.0} {
    lappend intruders [$inst getName]
  }
}
verdict keepout:cells [expr {![llength $intruders]}] "[llength $intruders] cells in the south-west quarter [lrange $intruders 0 2]"

# and is a routing blockage on Metal2 to Metal5 apart from the band along the pad ring
set band $floorplan(keepout_band)
set wanted [list [expr {$core_x0 + $band}] [expr {$core_y0 + $band}] [lindex $keepout 2] [lindex $keepout 3]]
set wanted_area [overlap $wanted $wanted]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set covered 0.0
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[[$shape getTechLayer] getName] eq $layer} {
      set covered [expr {$covered + [overlap [box $obstruction] $wanted]}]
    }
  }
  verdict keepout:$layer [expr {$covered >= 0.99 * $wanted_area}] [format "%.0f%% of the quarter inside the band blocked" \
    [expr {100.0 * $covered / $wanted_area}]]
}

# pads on their sides
proc side_of {bbox} {
  global die_x0 die_y0 die_x1 die_y1
  lassign $bbox x0 y0 x1 y1
  set distances [list [expr {$die_y1 - $y1}] north [expr {$x0 - $die_x0}] west [expr {$y0 - $die_y0}] south \
    [expr {$die_x1 - $x1}] east]
  return [lindex [lsort -real -stride 2 -index 0 $distances] 1]
}

proc wanted_side {port} {
  switch -glob $port {
    pkt_rx_* { return north }
    pkt_tx_* { return east }
    tb_*     { return south }
    default  { return west }
  }
}

set misplaced {}
set signal_pads 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      incr signal_pads
      set side [side_of [box [$iterm getInst]]]
      if {$side ne [wanted_side [$bterm getName]]} {
        lappend misplaced "[$bterm getName] on the $side"
      }
    }
  }
}
verdict pads:signals [expr {![llength $misplaced] && $signal_pads == 71}] \
  "$signal_pads signal pads, misplaced: [lrange $misplaced 0 3]"

foreach master {sg13g2_IOPadVdd sg13g2_IOPadVss} {
  set sides {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend sides [side_of [box $inst]]
    }
  }
  verdict pads:$master [expr {[llength $sides] == 5 && [llength [lsort -unique $sides]] == 4}] "on [lsort $sides]"
}

# macros: the banks in the north-east in facing pairs, the map and bundle state side by side under
# them with pins to the south, and the south-east column in facing pairs above the telecom strip
proc macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no macro $name"
  }
  return $inst
}

# an R0 macro above an MX macro, in line, with their pin edges across a channel
proc facing {upper lower low high} {
  lassign [box $upper] ux0 uy0 ux1 uy1
  lassign [box $lower] lx0 ly0 lx1 ly1
  set channel [expr {$uy0 - $ly1}]
  set ok [expr {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX" && abs($ux0 - $lx0) < 1.0
    && $channel >= $low && $channel <= $high}]
  verdict macros:[$upper getName] $ok [format "%s over %s %s, channel %.1f um" [$upper getOrient] \
    [$lower getOrient] [$lower getName] $channel]
}

for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 2} {incr column} {
    set upper [expr {4 * $row + $column}]
    facing [macro u_core.u_bank_$upper.u_macro] [macro u_core.u_bank_[expr {$upper + 2}].u_macro] 80.0 120.0
  }
}
set banks [lmap bank {0 1 2 3 4 5 6 7} { box [macro u_core.u_bank_$bank.u_macro] }]
set bank_east [tcl::mathfunc::max {*}[lmap bbox $banks { lindex $bbox 2 }]]
set bank_top [tcl::mathfunc::max {*}[lmap bbox $banks { lindex $bbox 3 }]]
set bank_bottom [tcl::mathfunc::min {*}[lmap bbox $banks { lindex $bbox 1 }]]
verdict macros:banks [expr {abs($core_x1 - $bank_east - $floorplan(bank_east_strip)) < 1.0 && $core_y1 - $bank_top < 20.0}] \
  [format "block %.0f um from the east edge and %.0f um from the north edge" [expr {$core_x1 - $bank_east}] \
  [expr {$core_y1 - $bank_top}]]

set map [macro u_core.u_slot_map.u_macro]
set state [macro u_core.u_bundle_state.u_macro]
lassign [box $map] map_x0 map_y0 map_x1 map_y1
lassign [box $state] state_x0 state_y0 state_x1 state_y1
facing $state $map 60.0 100.0
verdict macros:map_and_state [expr {abs($core_x1 - $state_x1 - $floorplan(bank_east_strip)) < 1.0 && $bank_bottom - $state_y1 < 50.0
  && $state_y1 <= $bank_bottom}] [format "bundle state over the map, %.0f um under the banks, %.0f um from the east edge" \
  [expr {$bank_bottom - $state_y1}] [expr {$core_x1 - $state_x1}]]

facing [macro u_core.u_pkt_buffer_1.u_macro] [macro u_core.u_pkt_buffer_0.u_macro] 1.0 80.0
facing [macro u_core.u_counters.u_macro] [macro u_core.u_templates.u_macro] 1.0 80.0
set column [lmap name {pkt_buffer_0 pkt_buffer_1 templates counters} { box [macro u_core.u_$name.u_macro] }]
set column_x0 [tcl::mathfunc::min {*}[lmap bbox $column { lindex $bbox 0 }]]
set column_y0 [tcl::mathfunc::min {*}[lmap bbox $column { lindex $bbox 1 }]]
# the column stands 100 um east of the keep-out, leaving a routing corridor for its channels
verdict macros:column [expr {$column_x0 - [lindex $keepout 2] >= 99.5 && $column_x0 - [lindex $keepout 2] < 120.0
  && $column_y0 - $core_y0 >= 100.0}] [format "%.1f um east of the keep-out, telecom strip %.1f um" \
  [expr {$column_x0 - [lindex $keepout 2]}] [expr {$column_y0 - $core_y0}]]

# no signal wire above the routing layers
set top_layer [[[ord::get_db_tech] findLayer $routing(max_layer)] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_layer} {
      incr high_wires
    }
  }
}
verdict routing:layers [expr {$high_wires == 0}] "$high_wires signal wires above $routing(max_layer)"

# scan chains, once stitched: follow each input pad through scan flops, buffers and lockup latches
set chains 0
set chained 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  puts "NOTE  scan:chains: no scan flops yet"
} else {
  proc pad_of {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        return [$iterm getInst]
      }
    }
    return NULL
  }

  # the chains' output pads by name
  set ends [dict create]
  foreach {input output} $chain_pins {
    set pad [pad_of $block $output]
    if {$pad ne "NULL"} {
      dict set ends [$pad getName] $output
    }
  }

  # the next scan element behind a net, through any buffers that repair put on it and through a select's
  # scan input: a scan input, a latch's data input or a chain's output pad
  proc scan_next {net ends} {
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
          return [list flop [[$inst findITerm Q] getNet]]
        } elseif {[regexp {^sg13g2_(dll|dlh)} $master] && $pin eq "D"} {
          return [list latch [[$inst findITerm Q] getNet]]
        } elseif {[[$inst getMaster] isPad] && $pin eq "c2p" && [dict exists $ends [$inst getName]]} {
          return [list end [dict get $ends [$inst getName]]]
        } elseif {[regexp {^sg13g2_buf} $master] && $pin eq "A"} {
          lappend pending [[$inst findITerm X] getNet]
        } elseif {[regexp {^sg13g2_mux2} $master] && $pin eq "A1"} {
          lappend pending [[$inst findITerm X] getNet]
        }
      }
    }
    return [list open NULL]
  }

  set chain 0
  foreach {input output} $chain_pins {
    set pad [pad_of $block $input]
    set net [expr {$pad eq "NULL" ? "NULL" : [[$pad findITerm p2c] getNet]}]
    set length 0
    set end ""
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      lassign [scan_next $net $ends] kind next
      set net NULL
      if {$kind eq "flop"} {
        incr length
        set net $next
      } elseif {$kind eq "latch"} {
        set net $next
      } elseif {$kind eq "end"} {
        set end $next
      }
    }
    if {$end eq $output && $length > 0} {
      incr chains
    }
    incr chained $length
    puts "NOTE  scan:chain $chain: $length flops from $input, [expr {$end ne {} ? "ends at $end" : {open}}]"
    incr chain
  }
  verdict scan:chains [expr {$chains == 6}] \
    "$chains of 6 chains from scan_in and tb_in_spe to scan_out and tb_out_spe"
  verdict scan:flops [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains, spares aside"
}

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAILED: [join $failures {, }]"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
