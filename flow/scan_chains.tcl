set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# repair ahead of stitching can upsize a scan flop, so every drive strength of the scan twin is chained
set scan_pattern [regsub {_\d+$} [lindex $scan(flops) 1] {_*}]

proc pad_net {port pin} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  utl::error FLW 52 "no pad on $port"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops in bands of scan(band) from north to south, each band run alternately west to east and back
proc serpentine {flops} {
  global scan dbu
  set band [expr {round($scan(band) * $dbu)}]
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {-$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# a segment must not end on a synchronizer's first stage, since only the next flop's scan input
# may load it
proc clear_end {segment} {
  set last [expr {[llength $segment] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *meta_q* [[lindex $segment $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 53 "a scan segment holds only synchronizer stages"
  }
  return [concat [lreplace $segment $index $index] [list [lindex $segment $index]]]
}

# clock domains from the constraints
set domains [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ $scan_pattern" *] -filter "lib_pin_name == CLK"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 54 "[get_full_name $pin] is clocked by [llength $clocks] clocks"
  }
  dict lappend domains [get_full_name $clocks] [sta::sta_to_db_inst [$pin instance]]
}
set total [tcl::mathop::+ {*}[lmap {clock flops} $domains { llength $flops }]]
set scan_flops [lmap inst [$block getInsts] {
  expr {[string match $scan_pattern [[$inst getMaster] getName]] ? $inst : [continue]}
}]
if {$total != [llength $scan_flops]} {
  set found [dict create]
  dict for {clock flops} $domains {
    foreach flop $flops {
      dict set found $flop 1
    }
  }
  set missing [lmap inst $scan_flops { expr {[dict exists $found $inst] ? [continue] : [$inst getName]} }]
  utl::error FLW 55 "$total of [llength $scan_flops] scan flops have a clock, missing [lrange $missing 0 4]"
}
set length [expr {($total + $scan(chains) - 1) / $scan(chains)}]
dict for {clock flops} $domains {
  utl::report "scan domain $clock [llength $flops] flops"
}

# the core clock fills whole stripes from south to north. The smaller domains share the northern stripe,
# where most of their flops sit, between two core segments and through lockup latches, so that every chain
# starts and ends in the core clock like its ports.
set core_flops {}
foreach flop [dict get $domains core_clk] {
  lassign [centre $flop] x y
  lappend core_flops [list $y $x $flop]
}
set core_flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $core_flops]] { lindex $entry 2 }]
set stripes {}
for {set stripe 0} {$stripe < $scan(chains) - 1} {incr stripe} {
  lappend stripes [list [clear_end [serpentine [lrange $core_flops [expr {$stripe * $length}] \
    [expr {($stripe + 1) * $length - 1}]]]]]
}
set rest [serpentine [lrange $core_flops [expr {($scan(chains) - 1) * $length}] end]]
set half [expr {[llength $rest] / 2}]
set segments [list [clear_end [lrange $rest 0 [expr {$half - 1}]]]]
foreach clock [lsort [dict keys $domains]] {
  if {$clock ne "core_clk"} {
    lappend segments [clear_end [serpentine [dict get $domains $clock]]]
  }
}
lappend segments [clear_end [lrange $rest $half end]]
lappend stripes $segments

# chains take the stripes in the order of their input pads from south to north, so the chain that enters
# on the south side starts in the southern stripe
set heights {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  lappend heights [list $chain [lindex [centre [[pad_net [lindex $scan(inputs) $chain] p2c] getInst]] 1]]
}
set chains [lrepeat $scan(chains) {}]
foreach entry [lsort -integer -index 1 $heights] stripe $stripes {
  lset chains [lindex $entry 0] $stripe
}

# stitch: input pad, flops by scan input and output, a lockup latch between segments, an end latch,
# output pad or the select in front of it
set test_mode [[pad_net test_mode p2c] getNet]
set lockup_master [[ord::get_db] findMaster $scan(lockup)]
set end_master [[ord::get_db] findMaster $scan(end_latch)]
set tie_master [[ord::get_db] findMaster [lindex $scan(tie_high) 0]]
set lockups 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set from [pad_net [lindex $scan(inputs) $chain] p2c]
  if {[$from getNet] eq "NULL"} {
    $from connect [odb::dbNet_create $block scan_in_core_$chain]
  }
  set net [$from getNet]
  set flops 0
  set part 0
  foreach segment [lindex $chains $chain] {
    if {$part > 0} {
      set previous [lindex $last_segment end]
      set name scan_lockup_${chain}_$part
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset_n]
      [$tie findITerm [lindex $scan(tie_high) 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $net
      # the latch is open while the clock of the segment before it is low, so the next domain samples a
      # value that is held through the whole high phase
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      lassign [centre $previous] x y
      foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      incr lockups
    }
    foreach flop $segment {
      [$flop findITerm SCD] disconnect
      [$flop findITerm SCD] connect $net
      set output [$flop findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$flop getName]_scan]
      }
      set net [$output getNet]
      incr flops
    }
    set last_segment $segment
    incr part
  }

  # the end replaces the tie that held scan_out or the select's scan input low. The end latch is open while
  # the last flop's clock is high, so it passes that flop's new value at once, and test_mode holds it in
  # reset outside test, so scan_out stays 0 in operation.
  set last [lindex $last_segment end]
  set latch [odb::dbInst_create $block $end_master scan_end_$chain]
  [$latch findITerm D] connect $net
  [$latch findITerm GATE] connect [[$last findITerm CLK] getNet]
  [$latch findITerm RESET_B] connect $test_mode
  set net [odb::dbNet_create $block scan_end_${chain}_q]
  [$latch findITerm Q] connect $net
  lassign [centre $last] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set port [lindex $scan(outputs) $chain]
  if {[dict exists $scan(output_selects) $port]} {
    lassign [split [dict get $scan(output_selects) $port] /] select_name select_pin
    set select [$block findInst $select_name]
    if {$select eq "NULL"} {
      utl::error FLW 56 "no select $select_name in front of $port"
    }
    set to [$select findITerm $select_pin]
  } else {
    set to [pad_net $port c2p]
  }
  set tie_net [$to getNet]
  $to disconnect
  $to connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  utl::report "scan chain $chain: [lindex $scan(inputs) $chain] to $port, [llength [lindex $chains $chain]]\
    segments, $flops flops, first [[lindex [lindex $chains $chain] 0 0] getName], last [[lindex $last_segment end] getName]"
}
utl::report "scan lockup latches $lockups"
