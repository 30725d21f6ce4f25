`timescale 1ns/1ps

module sram_fault_model #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  A_CLK,
  input  logic                  A_MEN,
  input  logic                  A_WEN,
  input  logic                  A_REN,
  input  logic [ADDR_WIDTH-1:0] A_ADDR,
  input  logic [63:0]           A_DIN,
  input  logic                  A_DLY,
  output logic [63:0]           A_DOUT,
  input  logic [63:0]           A_BM,
  input  logic                  A_BIST_CLK,
  input  logic                  A_BIST_EN,
  input  logic                  A_BIST_MEN,
  input  logic                  A_BIST_WEN,
  input  logic                  A_BIST_REN,
  input  logic [ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  logic [63:0]           A_BIST_DIN,
  input  logic [63:0]           A_BIST_BM
);
  localparam int MARCHES = 16;

  // fewer reads than this in one BIST session is a zero pass or a random start, not a March
  localparam int MARCH_READS = 64;

  logic [63:0]           memory [0:2**ADDR_WIDTH-1];
  logic [63:0]           dout;

  logic                  clock;
  logic                  men;
  logic                  wen;
  logic                  ren;
  logic [ADDR_WIDTH-1:0] address;
  logic [63:0]           din;
  logic [63:0]           mask;

  bit                    fault_planned = 0;
  bit                    fault_on [MARCHES];
  int                    fault_address [MARCHES];
  int                    fault_bit [MARCHES];
  bit                    fault_value [MARCHES];
  int                    session_reads = 0;
  int                    marches_done = 0;

  // port select
  assign clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign men     = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen     = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren     = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din     = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  // a planted cell reads as its stuck value during BIST reads of its own March only, so the zero
  // pass still leaves the macro clean for the functional checks that follow
  function automatic logic [63:0] read_word(logic [ADDR_WIDTH-1:0] at);
    logic [63:0] word = memory[at];
    if (fault_planned && A_BIST_EN && marches_done < MARCHES && fault_on[marches_done]
        && int'(at) == fault_address[marches_done]) begin
      word[fault_bit[marches_done]] = fault_value[marches_done];
    end
    return word;
  endfunction

  // write with bit mask and write-through, else read; the output holds between reads
  always @(posedge clock) begin
    if (men && wen) begin
      memory[address] <= (memory[address] & ~mask) | (din & mask);
      if (ren) dout <= (memory[address] & ~mask) | (din & mask);
    end else if (men && ren) begin
      dout <= read_word(address);
    end
  end

  assign A_DOUT = dout;

  // march count
  always @(posedge clock) begin
    if (fault_planned) begin
      if (A_BIST_EN) begin
        if (men && ren) session_reads <= session_reads + 1;
      end else begin
        if (session_reads >= MARCH_READS) marches_done <= marches_done + 1;
        session_reads <= 0;
      end
    end
  end

  // fault plan
  // +sram_fault=LIST gives one entry per March, in order, separated by commas. An entry holds
  // one or more faults joined by '+', each NAME[:ADDRESS[:BIT[:VALUE]]], default 3, 37 and 0.
  // NAME is any part of the macro's hierarchical name (templates, bank_6, pkt_buffer_1).
  initial begin
    string plan;
    string here;
    string entry;
    string fields [4];
    int    march;
    int    field;
    int    start;
    for (int m = 0; m < MARCHES; m++) begin
      fault_on[m] = 0;
      fault_address[m] = 0;
      fault_bit[m] = 0;
      fault_value[m] = 0;
    end
    here = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", plan)) begin
      march = 0;
      start = 0;
      for (int i = 0; i <= plan.len(); i++) begin
        if (i == plan.len() || plan.getc(i) == "," || plan.getc(i) == "+") begin
          entry = plan.substr(start, i - 1);
          foreach (fields[f]) fields[f] = "";
          field = 0;
          for (int j = 0; j < entry.len(); j++) begin
            if (entry.getc(j) == ":") begin
              if (field < 3) field++;
            end else begin
              fields[field] = {fields[field], entry.substr(j, j)};
            end
          end
          if (march < MARCHES && fields[0].len() > 0 && contains(here, fields[0])) begin
            fault_on[march] = 1;
            fault_address[march] = fields[1].len() > 0 ? fields[1].atoi() : 3;
            fault_bit[march] = fields[2].len() > 0 ? fields[2].atoi() : 37;
            fault_value[march] = fields[3].len() > 0 ? 1'(fields[3].atoi()) : 1'b0;
            fault_planned = 1;
          end
          if (i < plan.len() && plan.getc(i) == ",") march++;
          start = i + 1;
        end
      end
    end
  end

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  sram_fault_model #(
    .ADDR_WIDTH (9)
  ) u_array (.*);
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  sram_fault_model #(
    .ADDR_WIDTH (8)
  ) u_array (.*);
endmodule
