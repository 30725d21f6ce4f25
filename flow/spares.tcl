set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [[lindex [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [continue] : $blockage} }] 0] getBBox]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set tie_master [[ord::get_db] findMaster [lindex $spare(tie_low) 0]]
set group_width [$tie_master getWidth]
foreach {kind master_name} $spare(cells) {
  incr group_width [[[ord::get_db] findMaster $master_name] getWidth]
}

# the nearest point of a row, so that a grid point on a macro moves beside it
proc nearest_row_point {x y} {
  global rows group_width
  set best {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1 - $group_width)}]
    set distance [expr {abs($px - $x) + ($y < $y0 ? $y0 - $y : ($y >= $y1 ? $y - $y1 + 1 : 0))}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $y0]
    }
  }
  return [lrange $best 1 2]
}

# one group, its cells side by side from the nearest row point to (x, y); the group's centre is kept
set groups 0
set spares {}
set spare_nets {}
set centres {}
proc add_group {x y} {
  global block tie_master spare groups spares spare_nets centres group_width
  lassign [nearest_row_point $x $y] place_x place_y
  set prefix spare_$groups
  set low [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  [$tie findITerm [lindex $spare(tie_low) 1]] connect $low
  set members [list $tie]
  foreach {kind master_name} $spare(cells) {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend members $inst
  }
  lappend centres [list [expr {$place_x + $group_width / 2}] $place_y]
  foreach inst $members {
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    set place_x [expr {$place_x + [[$inst getMaster] getWidth]}]
    lappend spares $inst
  }
  lappend spare_nets $low
  incr groups
}

# groups on a square grid over the core; points in the keep-out serve no cell
set pitch [expr {round($spare(pitch) * $dbu)}]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {$x < [$keepout xMax] && $y < [$keepout yMax]} {
      continue
    }
    add_group $x $y
  }
}
set grid_groups $groups

# A grid point on a macro moves to the nearest row, which can leave the rows beside a macro column
# farther than 150 um from every group: in run 23 a cell at (3313, 2058) um, in the 60 um strip east of
# the slot map, stood 166 um from the nearest. The rows are sampled, and a sample farther than
# spare(reach) from every group gets a group at its nearest row point.
set reach [expr {round($spare(reach) * $dbu)}]
set step [expr {round($spare(sample) * $dbu)}]
set last_y ""
foreach row [lsort -integer -index 1 $rows] {
  lassign $row x0 y0 x1 y1
  if {$last_y ne "" && $y0 - $last_y < $step && $y0 != $last_y} {
    continue
  }
  set last_y $y0
  for {set x $x0} {$x < $x1} {incr x $step} {
    if {$x < [$keepout xMax] && $y0 < [$keepout yMax]} {
      continue
    }
    set near 0
    foreach centre $centres {
      if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y0) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      add_group $x $y0
    }
  }
}

# supplies first, since global_connect leaves dont_touch cells alone. A dont_touch flop stops the tree
# builder, so the flops stay free.
global_connect
foreach inst $spares {
  if {![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
utl::report "spare groups $groups: $grid_groups on a [expr {$pitch / double($dbu)}] um grid and\
  [expr {$groups - $grid_groups}] in rows farther than $spare(reach) um from them"
