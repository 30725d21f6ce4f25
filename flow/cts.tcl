source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] corners.tcl]
set build $::env(BUILD_DIR)

read_db $build/4_place.odb
load_corners {slow fast}
read_constraints $::env(SDC_FILE)
check_constraints
set_routing_layers -signal $routing(min_layer)-$routing(max_layer) -clock $routing(min_layer)-$routing(max_layer)
set_dont_use $synth(dont_use)

# the tree builder moves the clock buffers' inputs, so they are free while it runs
foreach name $cts(clock_buffers) {
  [[ord::get_db_block] findInst $name] setDoNotTouch 0
}

# trees for core_clk, pkt_rx_clk and spi_sclk. Liberty's fanout limit of 8 holds on clock nets too, so
# the leaf clusters stay at 8 sinks. The trees get no non-default rule, since timing repair on a tree with
# one stops in the database (ODB-0445). Dummy loads are left out because the builder finds no layout for
# them with two corners loaded (CTS-0118).
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) -distance_between_buffers $cts(buffer_distance) \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Clock pins, as {iterm x y}, sorted by one coordinate (index 1 for x, 2 for y) into groups of at most
# limit, each group driven by a buffer from source at the group's centre. Returns the number of groups.
proc clock_branches {source pins index cell limit prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set groups [expr {int(ceil([llength $pins] / double($limit)))}]
  set size [expr {int(ceil([llength $pins] / double($groups)))}]
  set sorted [lsort -integer -index $index $pins]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set buffer [odb::dbInst_create $block $master ${prefix}_$group]
    set branch [odb::dbNet_create $block ${prefix}_${group}_clk]
    $branch setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  global_connect
  return $groups
}

# The builder can leave a tree's root buffer with more branches than the fanout limit (16 against 8 at
# two packetizer gates in run 9). Each such net gets a level of buffers, each driving the nearest loads
# by position, at most the limit apiece.
proc split_clock_fanout {limit cell} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} {
      continue
    }
    set groups [clock_branches $net $loads 1 $cell $limit [string map {\\ {} [ _ ] {} . _} [$net getName]]_split]
    utl::report "clock net [$net getName]: [llength $loads] loads split into $groups branches"
  }
}
split_clock_fanout $cts(cluster_size) [lindex $cts(buffers) end]

# The transmit output registers run on the branch that feeds the forwarded clock, as the specification
# has it. The builder clocked them from its deepest leaves, 1.19 ns after the mean of pkt_rx_clk at the
# slow corner (run 9), so their clock pins move to buffers taken from the forwarded clock buffer's input.
proc forwarded_branch {buffer patterns cell limit} {
  set block [ord::get_db_block]
  set source [[[$block findInst $buffer] findITerm A] getNet]
  set pins {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$clock_pin getAvgXY] found x y
        lappend pins [list $clock_pin $x $y]
        break
      }
    }
  }
  if {![llength $pins]} {
    utl::error FLW 43 "no registers match $patterns"
  }
  set groups [clock_branches $source $pins 2 $cell $limit forwarded_branch]
  utl::report "forwarded clock branch: [llength $pins] registers on $groups buffers from [$source getName]"
}
forwarded_branch $cts(forwarded_buffer) $cts(forwarded_registers) [lindex $cts(buffers) end] $cts(cluster_size)
detailed_placement

foreach name $cts(clock_buffers) {
  [[ord::get_db_block] findInst $name] setDoNotTouch 1
}

# the timing now counts from the built tree
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# the clock arrivals at the registers, from the sign-off's own procedures
source /opt/signoff/sdc.tcl

# the registers behind each clocked port, found in the netlist through buffers and logic, since the
# timer's fanin search stops the tool with two corners loaded
proc sequential {inst} {
  foreach pin {CLK GATE GATE_N} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}
set port_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $cts(unclocked_ports)} {
    continue
  }
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set pending {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      lappend pending [list [[[$iterm getInst] findITerm [expr {$output ? "c2p" : "p2c"}]] getNet] 0]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    if {$net eq "NULL" || $depth > 6} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      if {[sequential $inst]} {
        if {$output || [[$iterm getMTerm] getName] in {D SCD}} {
          dict set port_registers [$inst getName] 1
        }
        continue
      }
      foreach next [$inst getITerms] {
        if {$output ? [$next isInputSignal] : [$next isOutputSignal]} {
          lappend pending [list [$next getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
}
# The builder can hang a few sinks of a sparse region on a branch far away: u_pkt_rx.prty_q, by the north
# pads, was clocked from a buffer 1.5 mm off through a repair buffer, 0.85 ns after the mean of the
# pkt_rx_clk port registers, and u_reorder_table.row_select[30] sat 350 um from a branch buffer with 594 ps
# of clock slew (run 16). Such a register moves to the nearest leaf net of its own tree that has room
# under the fanout limit, port registers first.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_root {net} {
  global cts
  set buffers [concat $cts(buffers) $cts(root_buffer) $cts(skew_buffer)]
  while {[set driver [clock_driver $net]] ne "" && [[[$driver getInst] getMaster] getName] in $buffers} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}
proc distance {iterm_a iterm_b} {
  lassign [$iterm_a getAvgXY] found xa ya
  lassign [$iterm_b getAvgXY] found xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}
set leaves {}
foreach net [[ord::get_db_block] getNets] {
  set driver [clock_driver $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq ""
      || [[[$driver getInst] getMaster] getName] ni [concat $cts(buffers) $cts(root_buffer)]} {
    continue
  }
  set sinks 0
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[[[$iterm getInst] getMaster] getName] in [concat $cts(buffers) $cts(root_buffer)]} {
        set buffered 1
      }
    }
  }
  if {!$buffered && ![string match forwarded_branch_* [[$driver getInst] getName]]} {
    lappend leaves [list $net $driver [clock_root $net] $sinks]
  }
}
set reach [ord::microns_to_dbu $cts(leaf_reach)]
set far_ports {}
set far_others {}
foreach inst [[ord::get_db_block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]
      || [set net [$clock_pin getNet]] eq "NULL" || [set driver [clock_driver $net]] eq ""
      || [distance $driver $clock_pin] <= $reach} {
    continue
  }
  set name [$inst getName]
  if {[llength [lmap pattern $cts(forwarded_registers) { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
    continue
  }
  if {[dict exists $port_registers $name]} {
    lappend far_ports $name
  } else {
    lappend far_others $name
  }
}
set moved 0
foreach name [concat $far_ports $far_others] {
  set port [dict exists $port_registers $name]
  set clock_pin [[[ord::get_db_block] findInst $name] findITerm CLK]
  set net [$clock_pin getNet]
  set driver [clock_driver $net]
  set root [clock_root $net]
  set best ""
  set best_distance $reach
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    lassign [lindex $leaves $index] leaf leaf_driver leaf_root sinks
    if {$leaf_root eq $root && $sinks < $cts(cluster_size) && [distance $leaf_driver $clock_pin] < $best_distance} {
      set best $index
      set best_distance [distance $leaf_driver $clock_pin]
    }
  }
  if {$best eq ""} {
    utl::report "register $name: clock driver [ord::dbu_to_microns [distance $driver $clock_pin]] um away,\
      no leaf of its tree with room within $cts(leaf_reach) um"
    continue
  }
  lassign [lindex $leaves $best] leaf leaf_driver leaf_root sinks
  $clock_pin disconnect
  $clock_pin connect $leaf
  lset leaves $best 3 [expr {$sinks + 1}]
  incr moved
  if {$port} {
    utl::report [format "port register %s: clock from %s, %.0f um away, to %s at %.0f um" $name \
      [[$driver getInst] getName] [ord::dbu_to_microns [distance $driver $clock_pin]] \
      [[$leaf_driver getInst] getName] [ord::dbu_to_microns $best_distance]]
  }
}
utl::report "registers with a clock driver over $cts(leaf_reach) um away: [llength $far_ports] on ports,\
  [llength $far_others] others; $moved moved to a near leaf"

# registers on port paths near their clock's mean arrival at the slow corner: an early one gets buffers
# in front of its clock pin
estimate_parasitics -placement
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set means {}
dict for {clock pins} $latencies {
  set values {}
  dict for {pin corners} $pins {
    lappend values [dict get $corners slow]
  }
  dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    set early [expr {[dict get $means $clock] - [dict get $corners slow]}]
    if {![dict exists $port_registers $name] || $early < $cts(port_offset) * 1e-9} {
      continue
    }
    # a buffer stage adds about 0.15 ns at the slow corner
    for {set step 0} {$step < round($early * 1e9 / 0.15)} {incr step} {
      insert_buffer -buffer_cell $cts(skew_buffer) -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }] \
        -buffer_name [string map {\\ {} [ _ ] {} . _} $name]_skew_$step
    }
    utl::report [format "port register %s %.3f ns early, %d clock buffers" $name [expr {$early * 1e9}] $step]
  }
}

# A clock gate is a sink of the tree above it, and its own tree starts after it, so the registers behind
# a gate can come well before the rest of their unit. The frame gate of the telecom timing unit clocked
# play_frame 0.38 ns before frame_following at the slow corner, and hold repair then put 2.7 ns of delay
# cells on the 32-bit increment between them (run 9). Each gate listed gets buffers in front of its clock
# pin until its registers come at the mean of the unit's other registers on the same clock.
proc gated_sinks {inst} {
  set sinks {}
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] getName] in $::cts(buffers) || [[$load getMaster] getName] eq $::cts(root_buffer)} {
        lappend pending [[lindex [lmap out [$load getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0] getNet]
      } else {
        dict set sinks [$load getName] 1
      }
    }
  }
  return $sinks
}
foreach gate $cts(aligned_gates) {
  set inst [[ord::get_db_block] findInst $gate]
  if {$inst eq "NULL"} {
    utl::error FLW 41 "clock gate $gate is not in the design"
  }
  set unit [join [lrange [split $gate .] 0 end-2] .].
  set sinks [gated_sinks $inst]
  set gated {}
  set others {}
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {[dict exists $sinks $name]} {
        lappend gated [dict get $corners slow]
      } elseif {[string first $unit $name] == 0} {
        lappend others [dict get $corners slow]
      }
    }
  }
  if {![llength $gated] || ![llength $others]} {
    utl::error FLW 42 "clock gate $gate: [llength $gated] gated and [llength $others] other registers found"
  }
  set early [expr {[tcl::mathop::+ {*}$others] / [llength $others] - [tcl::mathop::+ {*}$gated] / [llength $gated]}]
  set steps [expr {max(0, round($early * 1e9 / 0.15))}]
  set clock_pin [get_pins $gate/CLK]
  for {set step 0} {$step < $steps} {incr step} {
    insert_buffer -buffer_cell $cts(skew_buffer) -net [get_full_name [get_nets -of_objects $clock_pin]] \
      -load_pins $clock_pin -location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }] \
      -buffer_name [string map {\\ {} [ _ ] {} . _} $gate]_skew_$step
  }
  utl::report [format "clock gate %s: %d registers %.3f ns before %d others of the unit, %d clock buffers" \
    $gate [llength $gated] [expr {$early * 1e9}] [llength $others] $steps]
}

# pkt_tx data and pkt_tx_clk leave through like pads, where a falling edge is faster than the clock's
# rising one, so each data output gets a fixed delay ahead of its pad. With two corners loaded the
# generated clocks' latency mixes them, so the amount is judged with one corner loaded, and repair leaves
# the nets into the clocked output pads alone.
proc pad_input {port} {
  return [get_pins -of_objects [get_cells -of_objects [get_nets [get_full_name $port]]] -filter "lib_pin_name == c2p"]
}
foreach port [get_ports $cts(forwarded_data)] {
  set pin [pad_input $port]
  set step 0
  foreach cell $cts(forwarded_delay) {
    set driver [sta::sta_to_db_inst [[get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] \
      instance]]
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
      -location [lmap value [$driver getLocation] { ord::dbu_to_microns $value }] \
      -buffer_name [string map {[ _ ] {}} [get_full_name $port]]_delay_$step
    incr step
  }
}
global_connect
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_delay_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# in shift the packet inputs may change at the clock's mean arrival (no 1 ns minimum as in operation),
# which the flow's repair in the operating mode never sees, so each gets a short delay behind its pad
foreach port [get_ports $cts(shift_inputs)] {
  set pin [get_pins -of_objects [get_cells -of_objects [get_nets [get_full_name $port]]] -filter "lib_pin_name == p2c"]
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set load [sta::sta_to_db_inst [[lindex $loads 0] instance]]
  insert_buffer -buffer_cell $cts(shift_input_delay) -net [get_full_name $net] -load_pins $loads \
    -location [lmap value [$load getLocation] { ord::dbu_to_microns $value }] \
    -buffer_name [string map {[ _ ] {}} [get_full_name $port]]_hold
}

foreach port [get_ports $cts(clock_outputs)] {
  set net [sta::sta_to_db_net [get_nets -of_objects [pad_input $port]]]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match *_delay_* [$driver getName]]} {
      [[lindex [lmap input [$driver getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }] 0] \
        getNet] setDoNotTouch 1
    }
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew > $build/5_cts_skew.rpt
report_clock_latency -include_internal_latency > $build/5_cts_latency.rpt

repair_electrical
detailed_placement
estimate_parasitics -placement

# setup is repaired at the slow corner and hold at the fast one, both loaded, so that a hold buffer is
# never bought with a setup miss. The delay cells that synthesis leaves alone serve as hold buffers.
foreach line [corner_figures {slow fast}] {
  utl::report "before repair: $line"
}
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100
unset_dont_use $cts(hold_buffers)
repair_timing -hold -hold_margin $cts(hold_margin)
set_dont_use $cts(hold_buffers)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_macros
check_names

# reports. With both corners loaded the port paths of pkt_tx_clk and tb_clk read wrong here, and make
# timing gives every mode one corner at a time.
estimate_parasitics -placement
foreach line [corner_figures {slow fast}] {
  utl::report "after repair: $line"
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  -scenes slow > $build/5_cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes fast >> $build/5_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/5_cts_timing.rpt
report_design_area

write_db $build/5_cts.odb
