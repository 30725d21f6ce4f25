module write_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        datapath_reset,
  input  logic        line_ds1,

  input  logic        start,
  input  logic [6:0]  tributary,
  input  logic [31:0] mask,
  input  logic [5:0]  frame_bytes,
  input  logic [2:0]  pair,

  input  logic        payload_valid,
  input  logic [7:0]  payload_data,
  output logic        payload_ready,
  output logic        busy,

  output logic        write_request,
  output logic [2:0]  write_bank,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,
  input  logic        write_grant
);

  logic [5:0]  stored;
  logic        second_frame;
  logic [4:0]  read_index;
  logic [31:0] remaining;
  logic [31:0] remaining_after;
  logic [7:0]  frame_buffer [32];

  logic        take;
  logic        take_second;
  logic [4:0]  timeslot;
  logic        framing;
  logic [4:0]  next_timeslot;
  logic [10:0] slot;
  logic [7:0]  first_byte;

  logic        pending;
  logic        spare;
  logic        head_free;
  logic        buffer_clk;
  logic        write_framing;
  logic [15:0] write_pair_data;

  logic        entry_framing;
  logic [2:0]  entry_bank;
  logic [8:0]  entry_address;
  logic [15:0] entry_pair_data;
  logic        spare_framing;
  logic [2:0]  spare_bank;
  logic [8:0]  spare_address;
  logic [15:0] spare_pair_data;

  // a second write register takes the next byte while the first waits, so ready comes from registers
  assign payload_ready = ~second_frame | ~spare;
  assign take          = payload_valid & payload_ready;
  assign take_second   = take & second_frame;
  assign busy          = pending | spare;

  // first frame buffer, one clock gate for all 32 bytes
  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (take & ~second_frame),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  for (genvar i = 0; i < 32; i++) begin : gen_buffer
    logic [7:0] stored_byte;

    always_ff @(posedge buffer_clk) begin
      if (stored == 6'(i)) begin
        stored_byte <= payload_data;
      end
    end

    assign frame_buffer[i] = stored_byte;
  end

  // lowest timeslot not yet written, searched in groups of eight
  function automatic logic [4:0] lowest(input logic [31:0] bits);
    logic [2:0] first [4];
    logic [1:0] group;
    for (int g = 0; g < 4; g++) begin
      first[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (bits[8 * g + i]) begin
          first[g] = 3'(i);
        end
      end
    end
    group = 2'd0;
    for (int g = 3; g >= 0; g--) begin
      if (|bits[8 * g +: 8]) begin
        group = 2'(g);
      end
    end
    return {group, first[group]};
  endfunction

  // the search runs one timeslot ahead, so the bank address starts from a register, and the
  // framing byte of a whole-line DS1 frame follows once no timeslot is left
  assign remaining_after = remaining & ~(32'd1 << timeslot);
  assign next_timeslot   = lowest(remaining_after);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored       <= '0;
      second_frame <= 1'b0;
      read_index   <= '0;
      remaining    <= '0;
      timeslot     <= '0;
      framing      <= 1'b1;
    end else if (datapath_reset) begin
      stored       <= '0;
      second_frame <= 1'b0;
      read_index   <= '0;
      remaining    <= '0;
      timeslot     <= '0;
      framing      <= 1'b1;
    end else if (start) begin
      stored       <= '0;
      second_frame <= 1'b0;
      read_index   <= '0;
      remaining    <= mask;
      timeslot     <= lowest(mask);
      framing      <= ~|mask;
    end else if (take) begin
      if (!second_frame) begin
        stored <= stored + 6'd1;
        if (stored + 6'd1 == frame_bytes) begin
          second_frame <= 1'b1;
        end
      end else begin
        read_index <= read_index + 5'd1;
        remaining  <= remaining_after;
        timeslot   <= next_timeslot;
        framing    <= ~|remaining_after;
      end
    end
  end

  // slot 84t + n (DS1) or 63t + n (E1)
  always_comb begin
    if (line_ds1) begin
      slot = {timeslot, 6'd0} + {2'd0, timeslot, 4'd0} + {4'd0, timeslot, 2'd0} + {4'd0, tributary};
    end else begin
      slot = {timeslot, 6'd0} - {6'd0, timeslot} + {4'd0, tributary};
    end
  end

  assign first_byte = frame_buffer[read_index];

  // bank write registers
  always_comb begin
    entry_framing = framing;
    if (framing) begin
      entry_bank      = tributary[2:0];
      entry_address   = {6'b111111, tributary[6:4]};
      entry_pair_data = {8{payload_data[7], first_byte[7]}};
    end else begin
      entry_bank      = slot[2:0];
      entry_address   = {slot[10:3], pair[2]};
      entry_pair_data = {payload_data, first_byte};
    end
  end

  assign head_free = ~pending | write_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      spare   <= 1'b0;
    end else if (datapath_reset) begin
      pending <= 1'b0;
      spare   <= 1'b0;
    end else if (head_free) begin
      pending <= spare | take_second;
      spare   <= 1'b0;
    end else if (take_second) begin
      spare   <= 1'b1;
    end
  end

  assign write_request = pending & ~datapath_reset;

  always_ff @(posedge clk) begin
    if (head_free & spare) begin
      write_framing   <= spare_framing;
      write_bank      <= spare_bank;
      write_address   <= spare_address;
      write_pair_data <= spare_pair_data;
    end else if (head_free & take_second) begin
      write_framing   <= entry_framing;
      write_bank      <= entry_bank;
      write_address   <= entry_address;
      write_pair_data <= entry_pair_data;
    end
    if (~head_free & take_second) begin
      spare_framing   <= entry_framing;
      spare_bank      <= entry_bank;
      spare_address   <= entry_address;
      spare_pair_data <= entry_pair_data;
    end
  end

  // both frames in one masked write
  assign write_data = {4{write_pair_data}};
  assign write_mask = write_framing ? (64'h3 << {tributary[3], pair, 1'b0}) : (64'hFFFF << {pair[1:0], 4'b0000});

endmodule
