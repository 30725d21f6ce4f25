# the tb_out_spe select with its scan input unconnected, which leaves chain 5 without its output pad
read_db $::env(PLACED_DB)
set select [[ord::get_db_block] findInst u_tb_out_spe_select.u_mux]
[$select findITerm A1] disconnect
puts "cut the scan input of [$select getName]"
write_db $::env(CASE_DB)
