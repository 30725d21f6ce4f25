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

# groups on a square grid over the core; points in the keep-out serve no cell
set pitch [expr {round($spare(pitch) * $dbu)}]
set groups 0
set spares {}
set spare_nets {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {$x < [$keepout xMax] && $y < [$keepout yMax]} {
      continue
    }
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
    foreach inst $members {
      $inst setLocation $place_x $place_y
      $inst setPlacementStatus PLACED
      set place_x [expr {$place_x + [[$inst getMaster] getWidth]}]
      lappend spares $inst
    }
    lappend spare_nets $low
    incr groups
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
utl::report "spare groups $groups on a [expr {$pitch / double($dbu)}] um grid"
