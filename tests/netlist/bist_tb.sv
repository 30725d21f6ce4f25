`timescale 1ns / 1ps

module bist_tb;

  localparam realtime CORE_PERIOD = 8.5734;
  localparam realtime PACKET_PERIOD = 10.0;
  localparam realtime SPI_HALF = 25.0;

  localparam bit [15:0] CONTROL = 16'h0001;
  localparam bit [15:0] STATUS = 16'h0002;
  localparam bit [15:0] BIST_RESULT = 16'h0008;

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
    .tb_in_data  (8'hFF),
    .tb_in_c1j1  (1'b0),
    .tb_in_spe   (1'b0),
    .tb_in_par   (1'b1),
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

  task automatic write_word(input bit [15:0] address, input bit [63:0] value);
    bit [63:0] ignored;
    spi_frame(8'h02, address, value, ignored);
  endtask

  task automatic read_word(input bit [15:0] address, output bit [63:0] value);
    spi_frame(8'h03, address, 64'd0, value);
  endtask

  int failures = 0;

  task automatic verdict(input string item, input bit ok, input string detail);
    $display("%s  bist_sim:%s: %s", ok ? "PASS" : "FAIL", item, detail);
    if (!ok) failures++;
  endtask

  // one word in each memory that SPI reaches, written before the run so that the zero pass shows
  localparam int WINDOWS = 4;
  localparam bit [15:0] WINDOW [WINDOWS] = '{16'h1001, 16'h1105, 16'h1203, 16'h1407};
  localparam bit [63:0] MARKER = 64'h0123_4567_89AB_CDEF;

  initial begin
    bit [63:0] value;
    bit [63:0] status;
    realtime start;
    int seen;

    // edges on both, so that every asynchronous reset acts, the SPI shifter's too
    #5.0 spi_cs_n = 1;
    #5.0 rst_n = 0;
    #200.0 rst_n = 1;

    start = $realtime;
    do begin
      read_word(STATUS, status);
    end while (!status[0] && $realtime - start < 20000.0);
    verdict("init", status[0] == 1'b1, $sformatf("init_done after %0.1f us", ($realtime - start) / 1000.0));

    seen = 0;
    for (int i = 0; i < WINDOWS; i++) begin
      write_word(WINDOW[i], MARKER);
      read_word(WINDOW[i], value);
      seen += (value == MARKER);
    end
    verdict("markers", seen == WINDOWS, $sformatf("%0d of %0d memory words written before the run", seen, WINDOWS));

    // a run takes about 48 us
    write_word(CONTROL, 64'h4);
    start = $realtime;
    do begin
      read_word(STATUS, status);
    end while ((status[1] || !status[2]) && $realtime - start < 200000.0);
    verdict("done", status[2] && !status[1], $sformatf("STATUS %h, bist_done after at most %0.1f us", status[3:0],
      ($realtime - start) / 1000.0));
    verdict("fail", status[2] && !status[3], $sformatf("bist_fail %b", status[3]));

    read_word(BIST_RESULT, value);
    verdict("result", status[2] && value == 64'd0, $sformatf("BIST_RESULT %h (fail mask %h, memory %0d, address %0d)",
      value, value[13:0], value[31:28], value[24:16]));

    seen = 0;
    for (int i = 0; i < WINDOWS; i++) begin
      read_word(WINDOW[i], value);
      seen += (value == 64'd0);
    end
    verdict("zero_pass", status[2] && seen == WINDOWS, $sformatf("%0d of %0d marked words read zero after the run",
      seen, WINDOWS));

    $display("BIST %s", failures ? "FAIL" : "PASS");
    $finish;
  end

  initial begin
    #400000.0;
    $display("FAIL  bist_sim:watchdog: no end after 400 us");
    $display("BIST FAIL");
    $finish;
  end

endmodule
