# one scan flop with its scan input left unconnected, which opens the chain it stands in
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set net [[$inst findITerm SCD] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 2} {
      lappend flops $inst
    }
  }
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]
[$victim findITerm SCD] disconnect
puts "cut the scan input of [$victim getName]"
write_db $::env(CASE_DB)
