read_db $::env(FINAL_DB)

# the simulations need no decap, filler or bond pad
write_verilog -remove_cells {sg13g2_decap_* sg13g2_fill_* sg13g2_Filler* sg13g2_Corner bondpad_*} $::env(NETLIST)
