# playout bank 6 in the keep-out
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set bank [$block findInst u_core.u_bank_6.u_macro]
$bank setPlacementStatus PLACED
$bank setLocation [expr {[$core xMin] + 200000}] [expr {[$core yMin] + 200000}]
write_db $::env(CASE_DB)
