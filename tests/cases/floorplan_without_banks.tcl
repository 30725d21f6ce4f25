# two playout banks fewer at the floorplan
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
foreach bank {u_core.u_bank_6.u_macro u_core.u_bank_7.u_macro} {
  odb::dbInst_destroy [$block findInst $bank]
}
write_db $::env(CASE_DB)
