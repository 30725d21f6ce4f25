module counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  phase,
  input  logic        byte_odd,
  input  logic        cnt_pz_inc,
  input  logic [7:0]  cnt_pz_word,
  input  logic [1:0]  cnt_pz_field,
  input  logic        cnt_pl_inc,
  input  logic [7:0]  cnt_pl_word,
  input  logic [1:0]  cnt_pl_field,
  input  logic        cnt_pa_inc,
  input  logic [7:0]  cnt_pa_word,
  input  logic [1:0]  cnt_pa_field,
  input  logic        cnt_spi_req,
  input  logic        cnt_spi_we,
  input  logic [7:0]  cnt_spi_addr,
  input  logic [63:0] cnt_spi_wdata,
  output logic [63:0] cnt_rdata,
  output logic        sram_men,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [63:0] sram_wdata,
  output logic [63:0] sram_wmask,
  input  logic [63:0] sram_rdata
);
  // clients 0 to 2 are the packetizer, playout and parser, read in phases 0 to 2
  logic [2:0]      inc;
  logic [2:0][7:0] inc_word;
  logic [2:0][1:0] inc_field;
  logic [2:0]      pending_q;
  logic [2:0][7:0] pending_word_q;
  logic [2:0][1:0] pending_field_q;
  logic [2:0]      read_slot;
  logic [2:0]      issue;
  logic [7:0]      issue_word;
  logic [1:0]      issue_field;
  logic [2:0]      flight_valid_q;
  logic [2:0][7:0] flight_word_q;
  logic [2:0][1:0] flight_field_q;
  logic [15:0]     field_q;
  logic [15:0]     field_next;
  logic [63:0]     field_mask;
  logic [3:0]      client_req;
  logic [3:0]      client_we;
  logic [31:0]     client_addr;
  logic [255:0]    client_wdata;
  logic [255:0]    client_wmask;

  assign inc       = {cnt_pa_inc, cnt_pl_inc, cnt_pz_inc};
  assign inc_word  = {cnt_pa_word, cnt_pl_word, cnt_pz_word};
  assign inc_field = {cnt_pa_field, cnt_pl_field, cnt_pz_field};

  // the packetizer shares its slot with spi, which takes odd byte times
  assign read_slot[0] = (phase == 3'd0) & ~byte_odd;
  assign read_slot[1] = (phase == 3'd1);
  assign read_slot[2] = (phase == 3'd2);
  assign issue        = read_slot & pending_q;

  // one-deep request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= inc | (pending_q & ~issue);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (inc[c]) begin
        pending_word_q[c]  <= inc_word[c];
        pending_field_q[c] <= inc_field[c];
      end
    end
  end

  // read, field select, write three cycles after the read
  always_comb begin
    issue_word  = '0;
    issue_field = '0;
    for (int c = 0; c < 3; c++) begin
      issue_word  = issue_word | ({8{issue[c]}} & pending_word_q[c]);
      issue_field = issue_field | ({2{issue[c]}} & pending_field_q[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid_q <= '0;
    end else begin
      flight_valid_q <= {flight_valid_q[1:0], |issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_word_q  <= {flight_word_q[1:0], issue_word};
    flight_field_q <= {flight_field_q[1:0], issue_field};
    field_q        <= sram_rdata[16*flight_field_q[1] +: 16];
  end

  assign field_next = field_q + 16'd1;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      field_mask[16*f +: 16] = {16{flight_field_q[2] == 2'(f)}};
    end
  end

  // wheel clients: phase 0, phase 1, phase 2, write phases 3 to 5
  assign client_req[0] = byte_odd ? cnt_spi_req : pending_q[0];
  assign client_we[0]  = byte_odd & cnt_spi_we;
  assign client_req[1] = pending_q[1];
  assign client_we[1]  = 1'b0;
  assign client_req[2] = pending_q[2];
  assign client_we[2]  = 1'b0;
  assign client_req[3] = flight_valid_q[2];
  assign client_we[3]  = 1'b1;

  assign client_addr[7:0]   = byte_odd ? cnt_spi_addr : pending_word_q[0];
  assign client_addr[15:8]  = pending_word_q[1];
  assign client_addr[23:16] = pending_word_q[2];
  assign client_addr[31:24] = flight_word_q[2];

  assign client_wdata[63:0]    = cnt_spi_wdata;
  assign client_wdata[191:64]  = '0;
  assign client_wdata[255:192] = {4{field_next}};
  assign client_wmask[63:0]    = '1;
  assign client_wmask[191:64]  = '0;
  assign client_wmask[255:192] = field_mask;

  memory_wheel #(
    .CLIENTS      (4),
    .ADDR_WIDTH   (8),
    .OWNED_PHASES ({6'b111000, 6'b000100, 6'b000010, 6'b000001})
  ) u_wheel (
    .phase        (phase),
    .client_req   (client_req),
    .client_we    (client_we),
    .client_addr  (client_addr),
    .client_wdata (client_wdata),
    .client_wmask (client_wmask),
    .men          (sram_men),
    .we           (sram_we),
    .addr         (sram_addr),
    .wdata        (sram_wdata),
    .wmask        (sram_wmask)
  );

  assign cnt_rdata = sram_rdata;
endmodule
