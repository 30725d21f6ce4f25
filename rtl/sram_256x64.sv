module sram_256x64 (
  input  logic        clk,
  input  logic        func_block,

  input  logic        men,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask
);

  logic        func_men;
  logic        read_q;
  logic [63:0] dout;

  // functional enable is held low around and during BIST
  assign func_men = men & ~func_block;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (func_men),
    .A_WEN       (func_men & we),
    .A_REN       (func_men & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_men & bist_we),
    .A_BIST_REN  (bist_men & ~bist_we),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   (bist_wmask)
  );

  // read word registered beside the pins, nothing else in this cycle
  always_ff @(posedge clk) begin
    read_q <= bist_en ? (bist_men & ~bist_we) : (func_men & ~we);
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= dout;
    end
  end

endmodule
