set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set core [$block getCoreArea]
set clearance [expr {round(5.0 * $dbu)}]
set inner_near [expr {round($pdn(ring_offset) * $dbu)}]
set inner_far [expr {$inner_near + round($pdn(ring_width) * $dbu)}]
set outer_near [expr {$inner_far + round($pdn(ring_spacing) * $dbu)}]
set outer_far [expr {$outer_near + round($pdn(ring_width) * $dbu)}]

# a via array of TopVia2 filling a rectangle
proc top_via_array {swire box} {
  global dbu block top1 top2 tech
  lassign $box x0 y0 x1 y1
  set cut [expr {round(0.9 * $dbu)}]
  set space [expr {round(1.06 * $dbu)}]
  set enclosure [expr {round(0.5 * $dbu)}]
  set margin 20
  set columns [expr {($x1 - $x0 - 2 * $enclosure - $margin + $space) / ($cut + $space)}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure - $margin + $space) / ($cut + $space)}]
  set name "pad_feed_${columns}x$rows"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer $top1
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer $top2
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
      $params $setter $enclosure
    }
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
  }
  # the cuts stay on the manufacturing grid when the centre is on a 10 nm grid
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 20 * 10}] [expr {($y0 + $y1) / 20 * 10}] STRIPE
}

# TopVia2 arrays over a rectangle, around the grid's own arrays of the same net in it. Where a feed met a
# strap at the ring, both arrays stood on one spot (TV2.a and TV2.b, run 16).
proc top_via {swire box} {
  global dbu
  lassign $box x0 y0 x1 y1
  set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
  set space [expr {round(1.06 * $dbu)}]
  set spans [list [expr {$along_x ? [list $x0 $x1] : [list $y0 $y1]}]]
  foreach other [[$swire getNet] getSWires] {
    foreach via [$other getWires] {
      if {![$via isVia] || [$via xMax] <= $x0 || [$via xMin] >= $x1 || [$via yMax] <= $y0 || [$via yMin] >= $y1} {
        continue
      }
      set master [expr {[$via getBlockVia] ne "NULL" ? [$via getBlockVia] : [$via getTechVia]}]
      if {[[$master getTopLayer] getName] ne "TopMetal2" || [string match pad_feed_* [$master getName]]} {
        continue
      }
      set low [expr {($along_x ? [$via xMin] : [$via yMin]) - $space}]
      set high [expr {($along_x ? [$via xMax] : [$via yMax]) + $space}]
      set kept {}
      foreach span $spans {
        lassign $span first last
        if {$high <= $first || $low >= $last} {
          lappend kept $span
          continue
        }
        if {$low > $first} {
          lappend kept [list $first $low]
        }
        if {$high < $last} {
          lappend kept [list $high $last]
        }
      }
      set spans $kept
    }
  }
  set arrays 0
  foreach span $spans {
    lassign $span first last
    if {$last - $first < round(3.0 * $dbu)} {
      continue
    }
    top_via_array $swire [expr {$along_x ? [list $first $y0 $last $y1] : [list $x0 $first $x1 $last]}]
    incr arrays
  }
  if {!$arrays} {
    utl::error FLW 31 "no room for a TopVia2 array in [lmap value $box { expr {$value / double($dbu)} }]"
  }
}

# the widest span along the pad, inset from its edges, that keeps clear of the other net's shapes
proc feed_window {first last layer net across_low across_high vertical} {
  global block clearance
  set free [list [list $first $last]]
  foreach other [$block getNets] {
    if {$other eq $net || ![$other isSpecial]} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high cross_low cross_high
        } else {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high cross_low cross_high
        }
        if {$cross_high <= $across_low || $cross_low >= $across_high} {
          continue
        }
        set remaining {}
        foreach span $free {
          lassign $span a b
          if {$high + $clearance <= $a || $low - $clearance >= $b} {
            lappend remaining $span
            continue
          }
          if {$low - $clearance > $a} {
            lappend remaining [list $a [expr {$low - $clearance}]]
          }
          if {$high + $clearance < $b} {
            lappend remaining [list [expr {$high + $clearance}] $b]
          }
        }
        set free $remaining
      }
    }
  }
  set best {}
  foreach span $free {
    if {$best eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $span
    }
  }
  return $best
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set net [$block findNet [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]]
  set box [$inst getBBox]
  set pad_x0 [$box xMin]
  set pad_y0 [$box yMin]
  set pad_x1 [$box xMax]
  set pad_y1 [$box yMax]
  set horizontal_row [expr {$pad_x1 - $pad_x0 < $pad_y1 - $pad_y0}]
  set inset [expr {round(5.0 * $dbu)}]

  # distances toward the core: the pad pin's reach, and the ring's far edge from the core
  if {[$net getName] eq "VDD"} {
    set pin_depth [expr {round(141.5 * $dbu)}]
    set ring_near $outer_near
    set ring_far $outer_far
  } else {
    set pin_depth [expr {round(160.0 * $dbu)}]
    set ring_near $inner_near
    set ring_far $inner_far
  }

  if {$horizontal_row} {
    set north [expr {$pad_y0 > [$core yMax]}]
    if {$north} {
      set low [expr {[$core yMax] + $ring_near}]
      set high [expr {$pad_y1 - $pin_depth}]
      set ring_low $low
      set ring_high [expr {[$core yMax] + $ring_far}]
    } else {
      set low [expr {$pad_y0 + $pin_depth}]
      set high [expr {[$core yMin] - $ring_near}]
      set ring_low [expr {[$core yMin] - $ring_far}]
      set ring_high $high
    }
    set layer [expr {[$net getName] eq "VDD" ? $top2 : $top1}]
    set window [feed_window [expr {$pad_x0 + $inset}] [expr {$pad_x1 - $inset}] $layer $net $low $high 1]
    lassign $window x0 x1
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer $x0 $low $x1 $high STRIPE
    if {[$net getName] eq "VSS"} {
      top_via $swire [list $x0 $ring_low $x1 $ring_high]
    }
  } else {
    set east [expr {$pad_x0 > [$core xMax]}]
    if {$east} {
      set low [expr {[$core xMax] + $ring_near}]
      set high [expr {$pad_x1 - $pin_depth}]
      set ring_low $low
      set ring_high [expr {[$core xMax] + $ring_far}]
      set bus_low [expr {$pad_x1 - round(178.0 * $dbu)}]
      set bus_high [expr {$pad_x1 - round(160.0 * $dbu)}]
    } else {
      set low [expr {$pad_x0 + $pin_depth}]
      set high [expr {[$core xMin] - $ring_near}]
      set ring_low [expr {[$core xMin] - $ring_far}]
      set ring_high $high
      set bus_low [expr {$pad_x0 + round(160.0 * $dbu)}]
      set bus_high [expr {$pad_x0 + round(178.0 * $dbu)}]
    }
    set window [feed_window [expr {$pad_y0 + $inset}] [expr {$pad_y1 - $inset}] $top2 $net $low $high 0]
    lassign $window y0 y1
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $top2 $low $y0 $high $y1 STRIPE
    top_via $swire [list $ring_low $y0 $ring_high $y1]
    if {[$net getName] eq "VSS"} {
      top_via $swire [list $bus_low $y0 $bus_high $y1]
    }
  }
  if {[lindex $window 1] - [lindex $window 0] < 20 * $dbu} {
    utl::error FLW 30 "no room for the feed of [$inst getName]"
  }
  utl::report [format "feed %s %s %.1f um wide" [$inst getName] [$net getName] \
    [expr {([lindex $window 1] - [lindex $window 0]) / double($dbu)}]]
}
