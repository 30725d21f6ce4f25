set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# kit views
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set pad_lefs [list $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set sram_lefs [lmap master $sram_masters { string cat $platform_dir/lef/$master.lef }]

set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set pad_lib(slow) $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set pad_lib(fast) $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
# the memories' Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, the 0.064 pF of its own tables in the
# wrong unit, so the flow reads copies with the table's limit
set sram_lib_dir [expr {[info exists ::env(BUILD_DIR)] ? "$::env(BUILD_DIR)/lib" : "build/natore/lib"}]
foreach corner {slow fast} suffix {slow_1p08V_125C fast_1p32V_m55C} {
  set sram_libs($corner) [lmap master $sram_masters { string cat $sram_lib_dir/${master}_$suffix.lib }]
}

# synthesis
set synth(top) natore_chip
set synth(dont_use) {
  sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_dlygate4sd* sg13g2_fill_* sg13g2_decap_*
}
set synth(abc_script) {+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c}
set synth(tie_high) {sg13g2_tiehi L_HI}
set synth(tie_low) {sg13g2_tielo L_LO}
set synth(buffer) {sg13g2_buf_1 A X}

# floorplan
set floorplan(utilization) 0.52
set floorplan(core_fraction) 0.75
set floorplan(site_width) 0.48
set floorplan(row_height) 3.78
set floorplan(pad_height) 180.0
set floorplan(bondpad) 70.0
set floorplan(seal_ring) 70.0
set floorplan(ring_gap) 50.0
set floorplan(keepout_band) 100.0
set floorplan(macro_halo) 20.0
set floorplan(bank_channel) 100.0
set floorplan(bank_column_gap) 40.0
set floorplan(column_channel) 80.0
set floorplan(telecom_strip) 100.0

# routing
set routing(min_layer) Metal2
set routing(max_layer) Metal5
set routing(x_pitch) 0.48
set routing(y_pitch) 0.42

# power grid
set pdn(ring_width) 10.0
set pdn(ring_spacing) 5.0
set pdn(ring_offset) 5.0
set pdn(rail_width) 0.44
set pdn(sram_strap_width) 2.0
set pdn(sram_strap_pitch) 20.0
set pdn(top_strap_width) 2.2
set pdn(top_strap_pitch) 75.6
set pdn(top_strap_offset) 13.6

# placement
set place(density) 0.60
set place(slew_margin) 20
set place(cap_margin) 20
