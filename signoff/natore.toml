include = "signoff/natore.limits.toml"
design = "design.json"
# bench runs time out after ten minutes, so a hung run cannot hold CI
patience = 1

[files]
synth = "build/natore/1_synth.v"
odb = "build/natore/final.odb"
gds = "build/natore/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan chains are stitched after placement; only the five scan ports stand in the RTL
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next; they load only a scan input"

[[timing.macro_pin]]
name = ["u_core.*.u_macro/A_DOUT*"]
reason = "the memories' Liberty states the A_DOUT capacitance limit as 6.4e-14 pF, its own tables' 0.064 pF in the wrong unit; the SDC holds the pins to 0.064 pF"

[[timing.macro_pin]]
name = ["g_pkt_tx_data*.u_pad/pad", "g_tb_data*.u_pad_out/pad", "g_scan*.u_pad_scan_out/pad", "u_pad_irq_n/pad",
  "u_pad_pkt_tx_*/pad", "u_pad_spi_miso/pad", "u_pad_tb_clk/pad", "u_pad_tb_out_*/pad"]
reason = "output pads drive the board's 10 pF trace, beyond their Liberty limits of 0.7 to 2.6 pF and 1.2 ns but inside their tables"

# the pad ring's cells, at the core supply of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
