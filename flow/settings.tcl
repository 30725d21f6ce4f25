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
# The outline is fixed at the RTL freeze. The flow derived it from each synthesis until the first change
# after the freeze, which took the die from 3,690 to 3,686 um, so it now stands here.
set floorplan(die) 3686.0
set floorplan(core) {370.08 370.44 3315.36 3315.06}
set floorplan(core_fraction) 0.75
set floorplan(site_width) 0.48
set floorplan(row_height) 3.78
set floorplan(pad_height) 180.0
set floorplan(bondpad) 70.0
set floorplan(seal_ring) 70.0
set floorplan(ring_gap) 50.0
set floorplan(keepout_band) 100.0
# cells keep this far from the keep-out's east and north edges, where the wires' obstruction ends
set floorplan(keepout_margin_sites) 10
set floorplan(keepout_margin_rows) 2
set floorplan(macro_halo) 20.0
# The bank channels and the gap between the columns hold the banks' registers and the logic that the
# placer puts there. Wider channels (130 um) and gap (80 um) kept free of logic by soft blockages moved
# that logic into the rest of the L: global route overflow went from 3,635 to 15,924, the first router
# iteration from 101,307 to 145,546 violations, and the bank reads lost 0.8 ns at placement (run 10).
set floorplan(bank_channel) 100.0
# The bank block's only ways south are the gap between its columns and the strip along the east edge. With
# a 40 um gap and the east column flush with the edge, the read words and the byte select's wires between
# the two channels crossed the stacked rows, where the memories leave no vertical track: 2,587 of run 16's
# 2,718 global route overflow was vertical over banks 2 to 7.
set floorplan(bank_column_gap) 100.0
set floorplan(bank_east_strip) 60.0
# Macros that stand back to back (bank rows 2 and 3, the packetizer buffer and the templates) must keep
# their wells 1.8 um apart (NW.b1); the row grid's rounding alone left 1.44 um, and run 16's DRC found 780
# markers in the two gaps.
set floorplan(well_gap) 2.0
set floorplan(column_channel) 80.0
# The column stands this far east of the keep-out. The keep-out's routing blockage would close the west ends
# of its channels, and one 77 um mouth cannot carry the 550 to 620 nets that leave each channel.
set floorplan(column_corridor) 100.0
set floorplan(telecom_strip) 100.0

# routing
set routing(min_layer) Metal2
set routing(max_layer) Metal5
set routing(x_pitch) 0.48
set routing(y_pitch) 0.42

# power grid
# Both rings fill the 50 um between the core and the pad row, with 2.5 um left on either side. Along 10 um
# rings the current lost 12.1 mV between the pad feeds and the straps (run 16); the specification
# derives the width from that share.
set pdn(ring_width) 20.0
set pdn(ring_spacing) 5.0
set pdn(ring_offset) 2.5
set pdn(rail_width) 0.44
set pdn(sram_strap_width) 2.0
set pdn(sram_strap_pitch) 20.0
# The memory grid covers the macro and this margin, and the core grid leaves out every via that reaches
# into it. At the placement halo of 20 um, the TopVia1 of a Metal1 rail that lies just outside the halo
# was dropped, and the bottom row of the lower bank channel hung on that rail over the banks' whole width:
# 25.5 mV there against 14.6 mV one row up (run 16). A row less keeps every placeable row's rail joined.
set pdn(sram_halo) 16.0
# The static drop is spread over the whole core, from 0.1 mV beside the pads to 26.8 mV (2.24%) in its
# middle, with 2.2 um straps every 75.6 um on both top layers (run 12). TopMetal2 is made four times as
# wide per pitch, since nothing else uses it over the core. TopMetal1 stays narrow because each of its
# via stacks down to the Metal1 rails blocks the routing layers under the strap.
set pdn(top1_strap_width) 2.2
set pdn(top1_strap_pitch) 75.6
set pdn(top1_strap_offset) 13.6
set pdn(top2_strap_width) 4.4
set pdn(top2_strap_pitch) 37.8
# a micron lower than TopMetal1's, so that the last strap keeps 5 um from the ring
set pdn(top2_strap_offset) 12.6

# placement
set place(density) 0.60
set place(slew_margin) 20
# Many of the kit's complex gates come in one drive strength only, so the resizer cannot upsize one that
# drives a long wire, and its rebuffering failed there. Holding every net to 1 ns of slew, well under the
# Liberty limits, makes design repair buffer those wires: on run 14's placement it buffered 2,000 nets
# (+1.2% area) and took the playout's byte select from -0.59 ns to met.
set place(max_slew) 1.0
set place(cap_margin) 20

# scan
set scan(flops) {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set scan(lockup) sg13g2_dllrq_1
set scan(end_latch) sg13g2_dlhrq_1
set scan(tie_high) {sg13g2_tiehi L_HI}
set scan(chains) 6
# chain 5 shares the telecom pins tb_in_spe and tb_out_spe, since the west side has no pad left for it
set scan(inputs) {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] tb_in_spe}
set scan(outputs) {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] tb_out_spe}
# a shared output ends its chain at the scan input of the select in front of its pad
set scan(output_selects) {tb_out_spe u_tb_out_spe_select.u_mux/A1}
set scan(band) 25.0

# spare groups
set spare(cells) {inverter sg13g2_inv_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 mux sg13g2_mux2_1 flop sg13g2_sdfrbpq_1}
set spare(tie_low) {sg13g2_tielo L_LO}
# The groups go in after global placement, and the tree, the repairs and the ECO add cells after them: on
# a 110 um grid, 2,800 spares were 2.04% of the instances in run 14 and 1.99% after run 16's ECO. A 100 um
# grid gives about a fifth more, for about 2.3% with the repairs at global route in.
set spare(pitch) 100.0
# rows sampled every 20 um, and a group added where a sample has none within 120 um, which leaves 30 um
# of the specification's 150 um for legalising and for a cell's distance from a sample
set spare(sample) 20.0
set spare(reach) 120.0

# clock tree
set cts(buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts(root_buffer) sg13g2_buf_16
set cts(cluster_size) 8
set cts(cluster_diameter) 60
set cts(buffer_distance) 200
set cts(hold_buffers) {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set cts(setup_margin) 0.1
set cts(hold_margin) 0.05
# slew that the tree gives its sinks, the sign-off's limit on clock pins at the typical corner; placement
# assumes it where a forwarded clock leaves the register tree
set cts(sink_slew) 0.15
set cts(clock_buffers) {u_core.u_tdm_timing.u_tb_clk_buf.u_buf u_core.u_pkt_tx.u_clk_fwd.u_buf}
set cts(clock_outputs) {pkt_tx_* tb_out_*}
set cts(forwarded_data) {pkt_tx_data* pkt_tx_prty pkt_tx_sop pkt_tx_eop pkt_tx_err pkt_tx_val}
set cts(forwarded_delay) {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
# the registers behind the forwarded data outputs, clocked from the forwarded clock buffer's input
set cts(forwarded_buffer) u_core.u_pkt_tx.u_clk_fwd.u_buf
set cts(forwarded_registers) {u_core.u_pkt_tx.pkt_tx_*}
set cts(shift_inputs) {pkt_rx_data* pkt_rx_prty pkt_rx_sop pkt_rx_eop pkt_rx_err pkt_rx_val}
set cts(shift_input_delay) sg13g2_dlygate4sd1_1
# reset pins: delay cells behind the pad until removal in shift is met (test_hold.tcl); 16 of the
# longest delay cell reach well past the tree's latency at either corner
set cts(reset_inputs) {rst_n pkt_rst_n}
set cts(reset_chain_cell) sg13g2_dlygate4sd3_1
set cts(reset_chain_limit) 16
set cts(unclocked_ports) {core_clk pkt_rx_clk spi_sclk pkt_tx_clk tb_clk rst_n pkt_rst_n scan_en test_mode}
set cts(port_offset) 0.25
# farthest that a register's clock driver may stand
set cts(leaf_reach) 300.0
set cts(skew_buffer) sg13g2_buf_2
# clock gates whose registers are brought to the mean of their unit's other registers
set cts(aligned_gates) {u_core.u_tdm_timing.u_frame_gate.u_icg}

# parasitics: signoff's extraction scales capacitance by these at the slow and fast corners
set rc(scale) {slow 1.12 fast 0.88}
set rc(rules) $platform_dir/IHP_rcx_patterns.rules

# global routing
# The inner corner of the L carries every net between the two arms, and the global router started there
# at 71,249 overflow with 0.65, 0.5 and 0.15, and at 38,650 with these. On the floorplan with the wider bank
# passages, six rip-up iterations left 78 overflow in the gap between the bank columns, and ten cleared it in
# a minute (run 17). The stage fails on any overflow.
set grt(adjustment) {Metal2 0.4 Metal3 0.15 Metal4 0.1 Metal5 0.1}
set grt(congestion_iterations) 40
set grt(setup_margin) 0.1
set grt(antenna_cell) sg13g2_antennanp
set grt(antenna_iterations) 3
# Global route's estimate left one net over the rule, and the route 308 (run 19) and 313 (run 22), each
# round of repair after it costing a router pass of 15 to 40 minutes. Diodes go in wherever a net comes
# within 30% of the ratio.
set grt(antenna_margin) 30

# decap in the free row sites, ahead of detailed routing
set decap(cells) {sg13g2_decap_8 sg13g2_decap_4}
set decap(gap_cells) {sg13g2_fill_2 sg13g2_fill_1}
set decap(share) 0.75

# ECO: a round of repair on the routed database, where a path, a slew or a capacitance still fails: delay
# cells in front of hold endpoints, design repair, then setup repair at the slow corner. The round reruns
# the detailed router, which also works on the violations that the route left.
set eco(repair) 1
# a try that leaves setup at the slow corner worse than the routed database by more than this is not kept
set eco(setup_allowance) 0.1

# detailed routing
# The router runs to its own bound of 64 iterations and stops once clean. Bounded to four iterations, run 16
# left 6,924 violations, most in the rip-up mode that starts at the fifth. Antenna repair and a route
# follow while any net breaks the rule.
set drt(end_iteration) 64
set drt(antenna_rounds) 3

# fill
set fill(cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
