module playout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        datapath_reset,
  input  logic        line_ds1,

  input  logic [2:0]  phase,
  input  logic [11:0] play_bt,
  input  logic        play_is_slot,
  input  logic [10:0] play_slot,
  input  logic        play_is_fbit,
  input  logic [6:0]  play_trib,
  input  logic        ahead_is_slot,
  input  logic        ahead_is_fbit,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0] ahead_slot,
  input  logic [6:0]  ahead_trib,
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] play_frame,
  // verilator lint_on UNUSEDSIGNAL

  output logic        map_pl_req,
  output logic        map_pl_we,
  output logic [7:0]  map_pl_addr,
  output logic [63:0] map_pl_wdata,
  output logic [63:0] map_pl_wmask,
  input  logic [63:0] map_rdata,

  output logic        bst_pl_req,
  output logic        bst_pl_we,
  output logic [7:0]  bst_pl_addr,
  output logic [63:0] bst_pl_wdata,
  output logic [63:0] bst_pl_wmask,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] bst_rdata,
  // verilator lint_on UNUSEDSIGNAL

  output logic        cnt_pl_inc,
  output logic [7:0]  cnt_pl_word,
  output logic [1:0]  cnt_pl_field,

  output logic [6:0]  query_bundle,
  input  logic [7:0]  query_valid,
  output logic        retire,
  output logic [6:0]  retire_bundle,
  output logic [2:0]  retire_pair,

  output logic        read_request,
  output logic [7:0]  read_reserved,
  output logic [2:0]  read_bank,
  output logic [8:0]  read_address,
  output logic [63:0] select_byte,
  input  logic [7:0]  read_byte,

  output logic [7:0]  tb_out_data,
  output logic        tb_out_c1j1,
  output logic        tb_out_spe,
  output logic        tb_out_par
);

  logic        active;
  logic        ahead_active;
  logic [2:0]  lookup_lane;
  logic [7:0]  ahead_map_word;
  logic [6:0]  e1_sum;
  logic [4:0]  e1_timeslot;
  logic [4:0]  ds1_timeslot;
  logic [4:0]  timeslot;
  logic [7:0]  map_entry;

  logic [3:0]  frame_low;
  logic [31:0] mask;
  logic        whole_line;
  logic        in_mask;
  logic        later_in_mask;
  logic        plays;
  logic        retire_now;
  logic        overhead;
  logic [7:0]  out_byte;
  logic [7:0]  out_q;

  logic [4:0]  timeslot_q;
  logic        claim_q;
  logic [6:0]  bundle_q;
  logic        plays_q;
  logic        valid_q;
  logic        framing_q;
  logic [7:0]  framing_bit_q;
  logic [5:0]  byte_index;
  logic        c1j1_q;
  logic        spe_q;

  assign active      = (play_is_slot | (play_is_fbit & line_ds1)) & ~datapath_reset;
  assign lookup_lane = play_is_fbit ? play_trib[2:0] : play_slot[2:0];

  assign ahead_active   = (ahead_is_slot | (ahead_is_fbit & line_ds1)) & ~datapath_reset;
  assign ahead_map_word = ahead_is_fbit ? {4'b0000, ahead_trib[6:3]} : ahead_slot[10:3];

  // timeslot number, with s div 63 taken as a + (a + b >= 63) for s = 64a + b and s div 84 as a reciprocal product
  assign e1_sum       = 7'(play_slot[10:6]) + 7'(play_slot[5:0]);
  assign e1_timeslot  = play_slot[10:6] + 5'(e1_sum >= 7'd63);
  assign ds1_timeslot = 5'((19'(play_slot[10:2]) * 19'd781) >> 14);
  assign timeslot     = line_ds1 ? ds1_timeslot : e1_timeslot;

  // map read in phase 5 of the byte time before, from the next counter values
  assign map_pl_req   = ahead_active & (phase == 3'd5);
  assign map_pl_we    = 1'b0;
  assign map_pl_addr  = ahead_map_word;
  assign map_pl_wdata = '0;
  assign map_pl_wmask = '0;

  // bundle state read in phase 1
  assign map_entry    = map_rdata[{lookup_lane, 3'b000} +: 8];
  assign bst_pl_req   = active & map_entry[7] & (phase == 3'd1);
  assign bst_pl_we    = 1'b0;
  assign bst_pl_addr  = {map_entry[6:0], 1'b0};
  assign bst_pl_wdata = '0;
  assign bst_pl_wmask = '0;

  // bank read in phase 3
  assign frame_low  = play_frame[3:0] - bst_rdata[55:52];
  assign mask       = line_ds1 ? {8'h00, bst_rdata[23:0]} : bst_rdata[31:0];
  assign whole_line = line_ds1 & (&bst_rdata[23:0]);
  assign in_mask    = mask[timeslot_q];

  always_comb begin
    later_in_mask = 1'b0;
    for (int k = 0; k < 32; k++) begin
      if (5'(k) > timeslot_q) begin
        later_in_mask = later_in_mask | mask[k];
      end
    end
  end

  assign plays      = claim_q & bst_rdata[63] & (play_is_fbit ? whole_line : in_mask);
  assign retire_now = (phase == 3'd3) & plays & ~play_is_fbit & ~later_in_mask & frame_low[0];

  assign read_request = claim_q & (phase == 3'd3) & ~datapath_reset;
  assign read_bank    = play_is_fbit ? play_trib[2:0] : play_slot[2:0];
  assign read_address = play_is_fbit ? {6'b111111, play_trib[6:4]} : {play_slot[10:3], frame_low[3]};

  // the bank of the phase 3 read is held one cycle ahead, so a write's grant starts from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_reserved <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        read_reserved[i] <= claim_q & (phase == 3'd2) & (read_bank == 3'(i));
      end
    end
  end

  // bank and byte lane of the read, kept one-hot so that each bank's channel decodes nothing
  assign byte_index = {read_bank, play_is_fbit ? {1'b0, play_trib[3], frame_low[3]} : frame_low[2:0]};

  assign query_bundle  = bundle_q;
  assign retire_bundle = bundle_q;
  assign cnt_pl_word   = {bundle_q, 1'b1};
  assign cnt_pl_field  = 2'd0;

  // transport overhead columns 0 to 8 of each row
  always_comb begin
    overhead = 1'b0;
    for (int row = 0; row < 9; row++) begin
      if ((play_bt >= 12'(270 * row)) && (play_bt <= 12'(270 * row + 8))) begin
        overhead = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeslot_q    <= '0;
      claim_q       <= 1'b0;
      bundle_q      <= '0;
      plays_q       <= 1'b0;
      valid_q       <= 1'b0;
      framing_q     <= 1'b0;
      framing_bit_q <= '0;
      select_byte   <= '0;
      c1j1_q        <= 1'b0;
      spe_q         <= 1'b0;
      retire        <= 1'b0;
      retire_pair   <= '0;
      cnt_pl_inc    <= 1'b0;
    end else begin
      if (phase == 3'd0) begin
        timeslot_q <= timeslot;
      end

      if (phase == 3'd1) begin
        claim_q  <= active & map_entry[7];
        bundle_q <= map_entry[6:0];
      end

      if (phase == 3'd3) begin
        plays_q       <= plays & ~datapath_reset;
        valid_q       <= query_valid[frame_low[3:1]];
        framing_q     <= play_is_fbit;
        for (int i = 0; i < 8; i++) begin
          framing_bit_q[i] <= (frame_low[2:0] == 3'(i));
        end
        for (int i = 0; i < 64; i++) begin
          select_byte[i] <= (byte_index == 6'(i));
        end
        c1j1_q        <= play_bt == 12'd0;
        spe_q         <= ~overhead;
        retire_pair   <= frame_low[3:1];
      end

      // leaving the pair after its last timeslot
      retire     <= retire_now & ~datapath_reset;
      cnt_pl_inc <= retire_now & ~datapath_reset & ~query_valid[frame_low[3:1]];
    end
  end

  // byte select in phase 5, beside the banks, and the bus registers in phase 0
  always_comb begin
    out_byte = 8'hFF;
    if (plays_q & valid_q) begin
      out_byte = framing_q ? {|(read_byte & framing_bit_q), 7'b0000000} : read_byte;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_q <= 8'hFF;
    end else if (phase == 3'd5) begin
      out_q <= datapath_reset ? 8'hFF : out_byte;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_out_data <= 8'hFF;
      tb_out_c1j1 <= 1'b0;
      tb_out_spe  <= 1'b0;
      tb_out_par  <= 1'b1;
    end else if (phase == 3'd0) begin
      tb_out_data <= out_q;
      tb_out_c1j1 <= c1j1_q;
      tb_out_spe  <= spe_q;
      tb_out_par  <= ~^out_q;
    end
  end

endmodule
