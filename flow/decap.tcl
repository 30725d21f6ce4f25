set block [ord::get_db_block]

proc sites {inst} {
  return [expr {[[$inst getMaster] getWidth] / [[lindex [[ord::get_db_block] getRows] 0] getSpacing]}]
}

# row sites that cells and spare groups leave free
set row_sites 0
foreach row [$block getRows] {
  incr row_sites [$row getSiteCount]
}
set cell_sites 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    incr cell_sites [sites $inst]
  }
}
set free_sites [expr {$row_sites - $cell_sites}]

# decap in every gap that takes one, then thinned evenly back to the share, so that antenna diodes, the
# ECO and the final fill keep room all over the core. The filler needs the smallest fill cells to close
# every gap, and those come out again at once.
filler_placement -prefix DECAP_ [concat $decap(cells) $decap(gap_cells)]
set decaps {}
set decap_sites 0
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]] && [[$inst getMaster] getName] in $decap(gap_cells)} {
    odb::dbInst_destroy $inst
  } elseif {[string match DECAP_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend decaps [list [$box yMin] [$box xMin] $inst]
    incr decap_sites [sites $inst]
  }
}
set keep [expr {min(1.0, $decap(share) * $free_sites / double($decap_sites))}]
set owed 0.0
set removed 0
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $decaps]] {
  set inst [lindex $entry 2]
  set width [sites $inst]
  set owed [expr {$owed + $keep * $width}]
  if {$owed >= $width} {
    set owed [expr {$owed - $width}]
  } else {
    incr decap_sites -$width
    odb::dbInst_destroy $inst
    incr removed
  }
}
global_connect
utl::report [format "decap %d of %d free row sites (%.1f%%), %d cells, %d thinned out" $decap_sites $free_sites \
  [expr {100.0 * $decap_sites / $free_sites}] [expr {[llength $decaps] - $removed}] $removed]
if {$decap_sites < 0.7 * $free_sites} {
  utl::error FLW 60 "decap fills less than 70% of the free row sites"
}
