`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime CORE_PERIOD = 8.5734;
  localparam realtime PACKET_PERIOD = 10.0;
  localparam realtime SPI_HALF = 25.0;
  localparam realtime RESET_LOW = 200.0;
  localparam realtime RUN = 140000.0;

  localparam bit [15:0] ID = 16'h0000;
  localparam bit [15:0] STATUS = 16'h0002;
  localparam bit [15:0] REF_TIME = 16'h0003;
  localparam bit [15:0] IRQ_MASK = 16'h0005;

  logic core_clk = 0;
  logic pkt_rx_clk = 0;
  logic rst_n = 1;
  logic spi_sclk = 0;
  logic spi_cs_n = 0;
  logic spi_mosi = 0;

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
  wire        tb_out_spe;
  wire        tb_out_par;
  wire        spi_miso;
  wire        irq_n;
  wire  [4:0] scan_out;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(PACKET_PERIOD / 2.0) pkt_rx_clk = ~pkt_rx_clk;

  // tb_in carries zeros with even parity, so the parity alarm raises irq_n
  natore_chip dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .pkt_rst_n   (rst_n),
    .pkt_rx_clk  (pkt_rx_clk),
    .pkt_rx_data (8'h00),
    .pkt_rx_prty (1'b1),
    .pkt_rx_sop  (1'b0),
    .pkt_rx_eop  (1'b0),
    .pkt_rx_err  (1'b0),
    .pkt_rx_val  (1'b0),
    .pkt_tx_clk  (pkt_tx_clk),
    .pkt_tx_data (pkt_tx_data),
    .pkt_tx_prty (pkt_tx_prty),
    .pkt_tx_sop  (pkt_tx_sop),
    .pkt_tx_eop  (pkt_tx_eop),
    .pkt_tx_err  (pkt_tx_err),
    .pkt_tx_val  (pkt_tx_val),
    .tb_clk      (tb_clk),
    .tb_in_data  (8'h00),
    .tb_in_c1j1  (1'b0),
    .tb_in_spe   (1'b0),
    .tb_in_par   (1'b0),
    .tb_out_data (tb_out_data),
    .tb_out_c1j1 (tb_out_c1j1),
    .tb_out_spe  (tb_out_spe),
    .tb_out_par  (tb_out_par),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq_n       (irq_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (5'b00000),
    .scan_out    (scan_out)
  );

  // control outputs, judged from eight core cycles after rst_n rises
  localparam int CONTROLS = 10;
  wire [CONTROLS-1:0] control = {pkt_tx_val, pkt_tx_sop, pkt_tx_eop, pkt_tx_err, tb_out_c1j1, tb_out_spe, tb_clk,
                                 pkt_tx_clk, irq_n, spi_miso};
  string control_name [CONTROLS];
  int unknown [CONTROLS];
  realtime first_unknown [CONTROLS];
  realtime judged_from = 1.0e12;
  int samples = 0;

  initial begin
    control_name[9] = "pkt_tx_val";
    control_name[8] = "pkt_tx_sop";
    control_name[7] = "pkt_tx_eop";
    control_name[6] = "pkt_tx_err";
    control_name[5] = "tb_out_c1j1";
    control_name[4] = "tb_out_spe";
    control_name[3] = "tb_clk";
    control_name[2] = "pkt_tx_clk";
    control_name[1] = "irq_n";
    control_name[0] = "spi_miso";
  end

  task automatic judge();
    if ($realtime >= judged_from) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (unknown[i] == 0) first_unknown[i] = $realtime;
          unknown[i]++;
        end
      end
    end
  endtask

  always @(control) judge();
  always @(negedge core_clk) judge();
  always @(negedge pkt_rx_clk) judge();

  // SPI master, mode 0: mosi changes on falling edges, miso is sampled just before each rising edge
  task automatic spi_frame(input bit [7:0] command, input bit [15:0] address, input bit [63:0] data,
                           output bit [63:0] read_data);
    bit [103:0] frame;
    int length;

    length = (command == 8'h03) ? 104 : 88;
    frame = (command == 8'h03) ? {command, address, 16'd0, data} : {command, address, data, 16'd0};

    spi_cs_n = 0;
    spi_mosi = frame[103];
    #(SPI_HALF);
    for (int n = 0; n < length; n++) begin
      read_data = {read_data[62:0], spi_miso};
      spi_sclk = 1;
      #(SPI_HALF);
      spi_sclk = 0;
      spi_mosi = (n + 1 < length) ? frame[102 - n] : 1'b0;
      #(SPI_HALF);
    end
    spi_cs_n = 1;
    #(4 * SPI_HALF);
  endtask

  // the first even frame starts at the end of the first frame once REF_TIME is written, so the packetizer
  // reads every transmit word about 125 us after reset
  initial begin
    bit [63:0] value;
    int unknown_outputs;
    bit id_ok;

    // edges on both, so that every asynchronous reset acts, the SPI shifter's too
    #5.0 spi_cs_n = 1;
    #5.0 rst_n = 0;
    #(RESET_LOW) rst_n = 1;
    judged_from = $realtime + 8 * CORE_PERIOD;

    do begin
      spi_frame(8'h03, STATUS, 64'd0, value);
    end while (value[0] !== 1'b1 && $realtime < 20000.0);
    spi_frame(8'h03, ID, 64'd0, value);
    id_ok = (value === 64'h4E41_544F_5245_0001);
    spi_frame(8'h02, REF_TIME, 64'd0, value);
    spi_frame(8'h02, IRQ_MASK, 64'h2, value);

    #(RUN - $realtime);

    if (!id_ok) begin
      $display("FAIL  four_state:spi: ID did not read back, so the run did not reach its stimulus");
    end
    unknown_outputs = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i]) begin
        $display("FAIL  four_state:%s: unknown in %0d samples, first at %0.3f us", control_name[i], unknown[i],
          first_unknown[i] / 1000.0);
        unknown_outputs++;
      end
    end
    $display("%s  four_state: %0d of %0d control outputs known in %0d samples from %0.3f to %0.1f us",
      (unknown_outputs || !id_ok) ? "FAIL" : "PASS", CONTROLS - unknown_outputs, CONTROLS, samples,
      judged_from / 1000.0, $realtime / 1000.0);
    $finish;
  end

endmodule
