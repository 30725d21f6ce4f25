module natore_chip (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       pkt_rst_n,

  input  logic       pkt_rx_clk,
  input  logic [7:0] pkt_rx_data,
  input  logic       pkt_rx_prty,
  input  logic       pkt_rx_sop,
  input  logic       pkt_rx_eop,
  input  logic       pkt_rx_err,
  input  logic       pkt_rx_val,

  output logic       pkt_tx_clk,
  output logic [7:0] pkt_tx_data,
  output logic       pkt_tx_prty,
  output logic       pkt_tx_sop,
  output logic       pkt_tx_eop,
  output logic       pkt_tx_err,
  output logic       pkt_tx_val,

  output logic       tb_clk,
  input  logic [7:0] tb_in_data,
  input  logic       tb_in_c1j1,
  input  logic       tb_in_spe,
  input  logic       tb_in_par,
  output logic [7:0] tb_out_data,
  output logic       tb_out_c1j1,
  output logic       tb_out_spe,
  output logic       tb_out_par,

  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq_n,

  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [4:0] scan_in,
  output logic [4:0] scan_out
);

  // pad-side nets
  logic       core_clk_c;
  logic       rst_n_c;
  logic       pkt_rst_n_c;
  logic       pkt_rx_clk_c;
  logic [7:0] pkt_rx_data_c;
  logic       pkt_rx_prty_c;
  logic       pkt_rx_sop_c;
  logic       pkt_rx_eop_c;
  logic       pkt_rx_err_c;
  logic       pkt_rx_val_c;
  logic       pkt_tx_clk_c;
  logic [7:0] pkt_tx_data_c;
  logic       pkt_tx_prty_c;
  logic       pkt_tx_sop_c;
  logic       pkt_tx_eop_c;
  logic       pkt_tx_err_c;
  logic       pkt_tx_val_c;
  logic       tb_clk_c;
  logic [7:0] tb_in_data_c;
  logic       tb_in_c1j1_c;
  logic       tb_in_spe_c;
  logic       tb_in_par_c;
  logic [7:0] tb_out_data_c;
  logic       tb_out_c1j1_c;
  logic       tb_out_spe_core;
  logic       tb_out_spe_c;
  logic       tb_out_par_c;
  logic       spi_sclk_c;
  logic       spi_cs_n_c;
  logic       spi_mosi_c;
  logic       spi_miso_c;
  logic       irq_n_c;
  logic       test_mode_c;
  logic       scan_en_c;
  logic [4:0] scan_in_c;
  logic [4:0] scan_out_c;

  natore_core u_core (
    .core_clk    (core_clk_c),
    .rst_n       (rst_n_c),
    .pkt_rst_n   (pkt_rst_n_c),
    .pkt_rx_clk  (pkt_rx_clk_c),
    .pkt_rx_data (pkt_rx_data_c),
    .pkt_rx_prty (pkt_rx_prty_c),
    .pkt_rx_sop  (pkt_rx_sop_c),
    .pkt_rx_eop  (pkt_rx_eop_c),
    .pkt_rx_err  (pkt_rx_err_c),
    .pkt_rx_val  (pkt_rx_val_c),
    .pkt_tx_clk  (pkt_tx_clk_c),
    .pkt_tx_data (pkt_tx_data_c),
    .pkt_tx_prty (pkt_tx_prty_c),
    .pkt_tx_sop  (pkt_tx_sop_c),
    .pkt_tx_eop  (pkt_tx_eop_c),
    .pkt_tx_err  (pkt_tx_err_c),
    .pkt_tx_val  (pkt_tx_val_c),
    .tb_clk      (tb_clk_c),
    .tb_in_data  (tb_in_data_c),
    .tb_in_c1j1  (tb_in_c1j1_c),
    .tb_in_spe   (tb_in_spe_c),
    .tb_in_par   (tb_in_par_c),
    .tb_out_data (tb_out_data_c),
    .tb_out_c1j1 (tb_out_c1j1_c),
    .tb_out_spe  (tb_out_spe_core),
    .tb_out_par  (tb_out_par_c),
    .spi_sclk    (spi_sclk_c),
    .spi_cs_n    (spi_cs_n_c),
    .spi_mosi    (spi_mosi_c),
    .spi_miso    (spi_miso_c),
    .irq_n       (irq_n_c),
    .test_mode   (test_mode_c),
    .scan_en     (scan_en_c),
    .scan_in     (scan_in_c),
    .scan_out    (scan_out_c)
  );

  // west: clocks, resets, control and test
  sg13g2_IOPadIn u_pad_core_clk  (.pad(core_clk),  .p2c(core_clk_c));
  sg13g2_IOPadIn u_pad_rst_n     (.pad(rst_n),     .p2c(rst_n_c));
  sg13g2_IOPadIn u_pad_pkt_rst_n (.pad(pkt_rst_n), .p2c(pkt_rst_n_c));
  sg13g2_IOPadIn u_pad_spi_sclk  (.pad(spi_sclk),  .p2c(spi_sclk_c));
  sg13g2_IOPadIn u_pad_spi_cs_n  (.pad(spi_cs_n),  .p2c(spi_cs_n_c));
  sg13g2_IOPadIn u_pad_spi_mosi  (.pad(spi_mosi),  .p2c(spi_mosi_c));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_c));
  sg13g2_IOPadIn u_pad_scan_en   (.pad(scan_en),   .p2c(scan_en_c));

  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_c));
  sg13g2_IOPadOut4mA  u_pad_irq_n    (.pad(irq_n),    .c2p(irq_n_c));

  for (genvar i = 0; i < 5; i++) begin : g_scan
    sg13g2_IOPadIn     u_pad_scan_in  (.pad(scan_in[i]),  .p2c(scan_in_c[i]));
    sg13g2_IOPadOut4mA u_pad_scan_out (.pad(scan_out[i]), .c2p(scan_out_c[i]));
  end

  // north: packet receive
  sg13g2_IOPadIn u_pad_pkt_rx_clk  (.pad(pkt_rx_clk),  .p2c(pkt_rx_clk_c));
  sg13g2_IOPadIn u_pad_pkt_rx_prty (.pad(pkt_rx_prty), .p2c(pkt_rx_prty_c));
  sg13g2_IOPadIn u_pad_pkt_rx_sop  (.pad(pkt_rx_sop),  .p2c(pkt_rx_sop_c));
  sg13g2_IOPadIn u_pad_pkt_rx_eop  (.pad(pkt_rx_eop),  .p2c(pkt_rx_eop_c));
  sg13g2_IOPadIn u_pad_pkt_rx_err  (.pad(pkt_rx_err),  .p2c(pkt_rx_err_c));
  sg13g2_IOPadIn u_pad_pkt_rx_val  (.pad(pkt_rx_val),  .p2c(pkt_rx_val_c));

  for (genvar i = 0; i < 8; i++) begin : g_pkt_rx_data
    sg13g2_IOPadIn u_pad (.pad(pkt_rx_data[i]), .p2c(pkt_rx_data_c[i]));
  end

  // east: packet transmit
  sg13g2_IOPadOut16mA u_pad_pkt_tx_clk  (.pad(pkt_tx_clk),  .c2p(pkt_tx_clk_c));
  sg13g2_IOPadOut16mA u_pad_pkt_tx_prty (.pad(pkt_tx_prty), .c2p(pkt_tx_prty_c));
  sg13g2_IOPadOut16mA u_pad_pkt_tx_sop  (.pad(pkt_tx_sop),  .c2p(pkt_tx_sop_c));
  sg13g2_IOPadOut16mA u_pad_pkt_tx_eop  (.pad(pkt_tx_eop),  .c2p(pkt_tx_eop_c));
  sg13g2_IOPadOut16mA u_pad_pkt_tx_err  (.pad(pkt_tx_err),  .c2p(pkt_tx_err_c));
  sg13g2_IOPadOut16mA u_pad_pkt_tx_val  (.pad(pkt_tx_val),  .c2p(pkt_tx_val_c));

  for (genvar i = 0; i < 8; i++) begin : g_pkt_tx_data
    sg13g2_IOPadOut16mA u_pad (.pad(pkt_tx_data[i]), .c2p(pkt_tx_data_c[i]));
  end

  // In test_mode tb_in_spe and tb_out_spe carry scan chain 5, since the west side has no pad left for it.
  // The core reads no tb_in_spe. The stitcher replaces the tie on the select's scan input with the chain's end.
  scan_output_select u_tb_out_spe_select (
    .test_mode  (test_mode_c),
    .functional (tb_out_spe_core),
    .scan       (1'b0),
    .pin        (tb_out_spe_c)
  );

  // south: telecom bus
  sg13g2_IOPadOut16mA u_pad_tb_clk      (.pad(tb_clk),      .c2p(tb_clk_c));
  sg13g2_IOPadIn      u_pad_tb_in_c1j1  (.pad(tb_in_c1j1),  .p2c(tb_in_c1j1_c));
  sg13g2_IOPadIn      u_pad_tb_in_spe   (.pad(tb_in_spe),   .p2c(tb_in_spe_c));
  sg13g2_IOPadIn      u_pad_tb_in_par   (.pad(tb_in_par),   .p2c(tb_in_par_c));
  sg13g2_IOPadOut16mA u_pad_tb_out_c1j1 (.pad(tb_out_c1j1), .c2p(tb_out_c1j1_c));
  sg13g2_IOPadOut16mA u_pad_tb_out_spe  (.pad(tb_out_spe),  .c2p(tb_out_spe_c));
  sg13g2_IOPadOut16mA u_pad_tb_out_par  (.pad(tb_out_par),  .c2p(tb_out_par_c));

  for (genvar i = 0; i < 8; i++) begin : g_tb_data
    sg13g2_IOPadIn      u_pad_in  (.pad(tb_in_data[i]),  .p2c(tb_in_data_c[i]));
    sg13g2_IOPadOut16mA u_pad_out (.pad(tb_out_data[i]), .c2p(tb_out_data_c[i]));
  end

  // supplies: five core pairs, one a side and a second pair on the north
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_1 ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north_0  ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north_1  ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north_0  ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north_1  ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north  ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north  ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east     ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east     ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south     ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south     ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();

endmodule
