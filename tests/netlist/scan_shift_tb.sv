`timescale 1ns / 1ps

module scan_shift_tb;

  localparam realtime PERIOD = 50.0;
  localparam int PATTERN = 512;
  localparam int CHAINS = 6;

  // chain 5 enters on tb_in_spe and leaves on tb_out_spe
  logic              test_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // the operating inputs change at random with scan_in in every shift cycle: in shift no flip-flop
  // samples them, so the chains' patterns must come through unchanged
  logic [7:0] pkt_rx_data = '0;
  logic [4:0] pkt_rx_control = '0;
  logic [7:0] tb_in_data = '0;
  logic [1:0] tb_in_control = '0;
  logic [1:0] spi_inputs = 2'b01;

  wire        pkt_tx_clk;
  wire  [7:0] pkt_tx_data;
  wire        pkt_tx_prty;
  wire        pkt_tx_sop;
  wire        pkt_tx_eop;
  wire        pkt_tx_err;
  wire        pkt_tx_val;
  wire        tb_clk;
  wire  [7:0] tb_out_data;
  wire        tb_out_c1j1;
  wire        tb_out_par;
  wire        spi_miso;
  wire        irq_n;

  // every clock pin from the tester, in phase
  natore_chip dut (
    .core_clk    (test_clk),
    .rst_n       (1'b1),
    .pkt_rst_n   (1'b1),
    .pkt_rx_clk  (test_clk),
    .pkt_rx_data (pkt_rx_data),
    .pkt_rx_prty (pkt_rx_control[0]),
    .pkt_rx_sop  (pkt_rx_control[1]),
    .pkt_rx_eop  (pkt_rx_control[2]),
    .pkt_rx_err  (pkt_rx_control[3]),
    .pkt_rx_val  (pkt_rx_control[4]),
    .pkt_tx_clk  (pkt_tx_clk),
    .pkt_tx_data (pkt_tx_data),
    .pkt_tx_prty (pkt_tx_prty),
    .pkt_tx_sop  (pkt_tx_sop),
    .pkt_tx_eop  (pkt_tx_eop),
    .pkt_tx_err  (pkt_tx_err),
    .pkt_tx_val  (pkt_tx_val),
    .tb_clk      (tb_clk),
    .tb_in_data  (tb_in_data),
    .tb_in_c1j1  (tb_in_control[0]),
    .tb_in_spe   (scan_in[5]),
    .tb_in_par   (tb_in_control[1]),
    .tb_out_data (tb_out_data),
    .tb_out_c1j1 (tb_out_c1j1),
    .tb_out_spe  (scan_out[5]),
    .tb_out_par  (tb_out_par),
    .spi_sclk    (test_clk),
    .spi_cs_n    (spi_inputs[0]),
    .spi_mosi    (spi_inputs[1]),
    .spi_miso    (spi_miso),
    .irq_n       (irq_n),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in[4:0]),
    .scan_out    (scan_out[4:0])
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit [PATTERN-1:0] sent [CHAINS];
  int errors [CHAINS];

  initial begin
    int longest;
    int seed;
    int wrong;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), value)) begin
        $display("FAIL  scan_shift:chain%0d: no length given", chain);
        $finish;
      end
      length[chain] = value;
      longest = (value > longest) ? value : longest;
      if (!$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), value)) begin
        value = 0;
      end
      inverted[chain] = value[0];
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // strobe, then drive, 10 ns before each rising edge. The bit driven in cycle k must reach scan_out
    // after exactly length rising edges, at the strobe of cycle k + length.
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      #(PERIOD / 2.0) test_clk = 0;
      #(PERIOD * 0.3) ;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain];
        if (index >= 0 && index < PATTERN && scan_out[chain] !== (sent[chain][index] ^ inverted[chain])) begin
          if (errors[chain] < 5) begin
            $display("chain %0d: bit %0d came out as %b after %0d cycles", chain, index, scan_out[chain], length[chain]);
          end
          errors[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
        if (cycle < PATTERN) begin
          sent[chain][cycle] = scan_in[chain];
        end
      end
      pkt_rx_data = 8'($urandom);
      pkt_rx_control = 5'($urandom);
      tb_in_data = 8'($urandom);
      tb_in_control = 2'($urandom);
      spi_inputs = 2'($urandom);
      #(PERIOD * 0.2) test_clk = 1;
    end

    wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%s  scan_shift:chain%0d: %0d of %0d bits wrong after %0d cycles",
        errors[chain] ? "FAIL" : "PASS", chain, errors[chain], PATTERN, length[chain]);
      wrong += errors[chain];
    end
    $display("SCAN %s", wrong ? "FAIL" : "PASS");
    $finish;
  end

endmodule
