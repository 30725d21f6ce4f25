set failures {}
proc verdict {item ok detail} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $item: $detail"
  if {!$ok} {
    lappend failures $item
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc database {variable} {
  if {![file exists $::env($variable)]} {
    verdict [string tolower $variable] 0 "$::env($variable) does not exist"
    exit 1
  }
  return $::env($variable)
}

# starting utilization, cells and macros over three quarters of the core square
set floorplan [[[odb::read_db [odb::dbDatabase_create] [database FLOORPLAN_DB]] getChip] getBlock]
set core [$floorplan getCoreArea]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isBlock]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $used / (0.75 * [$core dx] * [$core dy])}]
verdict utilization [expr {abs($utilization - 52.0) <= 1.0}] \
  [format "%.1f%% over the L-shaped core at the floorplan (52%% wanted)" $utilization]

read_db [database FINAL_DB]
set block [ord::get_db_block]

# row sites, and the parts of rows that macros and hard blockages cover
proc row_sites {row x0 x1} {
  set site [$row getSpacing]
  set box [$row getBBox]
  set low [expr {max($x0, [$box xMin])}]
  set high [expr {min($x1, [$box xMax])}]
  return [expr {$high > $low ? ($high - $low) / $site : 0}]
}

set covers {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend covers [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend covers [$inst getBBox]
  }
}

set total 0
set covered 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr total [$row getSiteCount]
  foreach cover $covers {
    if {[$cover yMin] < [$box yMax] && [$cover yMax] > [$box yMin]} {
      incr covered [row_sites $row [$cover xMin] [$cover xMax]]
    }
  }
}

# cells by kind. A spare is a cell of a spare type whose inputs are all tied and whose outputs drive nothing.
proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

proc spare_kind {inst} {
  set name [[$inst getMaster] getName]
  set kind [lindex [regexp -inline {^sg13g2_(inv|nand2|nor2|mux2|sdf\w+?)_\d+$} $name] 1]
  if {$kind eq ""} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ![tied $net]} {
      return ""
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return ""
    }
  }
  return [expr {[string match sdf* $kind] ? "scan_flop" : $kind}]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set decap 0
set occupied 0
set cells {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$inst isPlaced]} {
    continue
  }
  set sites [expr {[$master getWidth] / $site_width}]
  set name [$master getName]
  if {[string match sg13g2_decap_* $name]} {
    incr decap $sites
  } elseif {![string match sg13g2_fill_* $name]} {
    incr occupied $sites
    set kind [spare_kind $inst]
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$kind eq ""} {
      lappend cells $centre
    } else {
      lappend spares [list $kind {*}$centre]
    }
  }
}

set free [expr {$total - $covered - $occupied}]
set share [expr {$free > 0 ? 100.0 * $decap / $free : 0.0}]
verdict decap [expr {$share >= 70.0}] \
  [format "%.1f%% of free row sites hold decap (%d of %d sites; 70%% wanted)" $share $decap $free]

# spares within 20 um of each other form a cluster
set join [expr {20 * [$block getDbUnitsPerMicron]}]
set count [llength $spares]
set group {}
for {set i 0} {$i < $count} {incr i} {
  lappend group $i
}
proc root {index} {
  global group
  while {[lindex $group $index] != $index} {
    set index [lindex $group $index]
  }
  return $index
}
set order [lsort -integer -index 1 -indices $spares]
for {set i 0} {$i < $count} {incr i} {
  set first [lindex $order $i]
  lassign [lindex $spares $first] - x y
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set second [lindex $order $j]
    lassign [lindex $spares $second] - other_x other_y
    if {$other_x - $x > $join} {
      break
    }
    if {abs($other_y - $y) <= $join} {
      lset group [root $second] [root $first]
    }
  }
}

# a cluster holds as many groups as its scarcest kind, all counted at its centre
set members [dict create]
for {set i 0} {$i < $count} {incr i} {
  dict lappend members [root $i] [lindex $spares $i]
}
set groups {}
set loose 0
dict for {key list} $members {
  set kinds [lmap spare $list { lindex $spare 0 }]
  set complete [tcl::mathfunc::min {*}[lmap kind {inv nand2 nor2 mux2 scan_flop} {
    llength [lsearch -all $kinds $kind]
  }]]
  set x [expr {[tcl::mathop::+ {*}[lmap spare $list { lindex $spare 1 }]] / [llength $list]}]
  set y [expr {[tcl::mathop::+ {*}[lmap spare $list { lindex $spare 2 }]] / [llength $list]}]
  for {set i 0} {$i < $complete} {incr i} {
    lappend groups [list $x $y]
  }
  incr loose [expr {[llength $list] - 5 * $complete}]
}

set instances [expr {[llength $cells] + $count}]
set spare_share [expr {$instances ? 100.0 * $count / $instances : 0.0}]
verdict spares:share [expr {$spare_share >= 2.0}] \
  [format "%d spare cells, %.2f%% of %d instances, in %d complete groups with %d cells left over (2%% wanted)" \
  $count $spare_share $instances [llength $groups] $loose]

# largest Manhattan distance from a placed cell to the centre of the nearest group. Cells are binned at
# 50 um. A cell lies within one bin width of its bin's centre, so its nearest group is among those within
# two bin widths of the group nearest that centre.
set bin [expr {50 * [$block getDbUnitsPerMicron]}]
set cell_bins [dict create]
foreach centre $cells {
  lassign $centre x y
  dict lappend cell_bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $centre
}

set largest -1
set farthest {}
if {[llength $groups]} {
  dict for {key members} $cell_bins {
    set bin_x [expr {[lindex $key 0] * $bin + $bin / 2}]
    set bin_y [expr {[lindex $key 1] * $bin + $bin / 2}]
    set distances [lmap group $groups {
      expr {abs([lindex $group 0] - $bin_x) + abs([lindex $group 1] - $bin_y)}
    }]
    set bound [expr {[tcl::mathfunc::min {*}$distances] + 2 * $bin}]
    set candidates [lmap group $groups distance $distances { expr {$distance <= $bound ? $group : [continue]} }]
    foreach centre $members {
      lassign $centre x y
      set best [tcl::mathfunc::min {*}[lmap group $candidates {
        expr {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y)}
      }]]
      if {$best > $largest} {
        set largest $best
        set farthest $centre
      }
    }
  }
}
if {$largest < 0 || ![llength $groups]} {
  verdict spares:distance 0 "no complete spare group"
} else {
  verdict spares:distance [expr {[microns $largest] <= 150.0}] \
    [format "every placed cell within %.1f um of a group centre, the farthest at (%.1f, %.1f) um (150 um wanted)" \
    [microns $largest] [microns [lindex $farthest 0]] [microns [lindex $farthest 1]]]
}

if {[llength $failures]} {
  exit 1
}
