module bist_collar #(
  parameter int DEPTH = 512,
  localparam int ADDR_WIDTH = (DEPTH > 256) ? 9 : 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_clear,
  input  logic                  bist_men,
  input  logic                  bist_we,
  input  logic [8:0]            bist_addr,
  input  logic                  bist_pattern,
  input  logic                  bist_check,
  input  logic                  bist_check_pattern,
  input  logic [8:0]            bist_check_addr,
  output logic                  sram_bist_men,
  output logic                  sram_bist_we,
  output logic [ADDR_WIDTH-1:0] sram_bist_addr,
  output logic [63:0]           sram_bist_wdata,
  output logic [63:0]           sram_bist_wmask,
  input  logic [63:0]           sram_rdata,
  output logic                  fail,
  output logic [8:0]            first_address
);
  logic                  command_in_range;
  logic                  check_in_range;
  logic [7:0]            mismatch;
  logic [7:0]            mismatch_q;
  logic                  failing;
  logic                  fail_q;
  logic [ADDR_WIDTH-1:0] first_address_q;

  // a short macro ignores the upper half of the address space
  if (DEPTH > 256) begin : g_full
    assign command_in_range = 1'b1;
    assign check_in_range   = 1'b1;
  end else begin : g_short
    assign command_in_range = ~bist_addr[8];
    assign check_in_range   = ~bist_check_addr[8];
  end

  // command to the macro
  assign sram_bist_men   = bist_men & command_in_range;
  assign sram_bist_we    = bist_we;
  assign sram_bist_addr  = bist_addr[ADDR_WIDTH-1:0];
  assign sram_bist_wdata = {64{bist_pattern}};
  assign sram_bist_wmask = '1;

  // compare in two steps, eight bytes first, so the read word only sees a byte reduction
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      mismatch[b] = bist_check & |(sram_rdata[8*b +: 8] ^ {8{bist_check_pattern}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= '0;
    end else begin
      mismatch_q <= mismatch;
    end
  end

  // bist_check_addr lags bist_check by one cycle, so it lines up with mismatch_q
  assign failing = |mismatch_q & check_in_range;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q          <= 1'b0;
      first_address_q <= '0;
    end else if (bist_clear) begin
      fail_q          <= 1'b0;
      first_address_q <= '0;
    end else if (failing & ~fail_q) begin
      fail_q          <= 1'b1;
      first_address_q <= bist_check_addr[ADDR_WIDTH-1:0];
    end
  end

  assign fail          = fail_q;
  assign first_address = 9'(first_address_q);
endmodule
