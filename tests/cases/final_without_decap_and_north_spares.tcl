# no decap, and none of the spare cells (inputs all tied) in the north half of the core
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_decap_* $master]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    continue
  }
  if {![regexp {^sg13g2_(inv|nand2|nor2|mux2|sdf\w+)_\d+$} $master] || [[$inst getBBox] yMin] < $middle} {
    continue
  }
  set driven_inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] ? [tied $iterm] : 1}
  }] 1]
  if {![llength $driven_inputs]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
write_db $::env(CASE_DB)
