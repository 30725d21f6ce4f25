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
  logic [7:0]  frame_buffer [32];

  logic        take;
  logic        take_second;
  logic [4:0]  timeslot;
  logic        framing;
  logic [10:0] slot;
  logic [7:0]  first_byte;

  logic        pending;
  logic        buffer_clk;
  logic        write_framing;
  logic [15:0] write_pair_data;

  assign payload_ready = ~second_frame | ~pending | write_grant;
  assign take          = payload_valid & payload_ready;
  assign take_second   = take & second_frame;
  assign busy          = pending;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored       <= '0;
      second_frame <= 1'b0;
      read_index   <= '0;
      remaining    <= '0;
    end else if (datapath_reset) begin
      stored       <= '0;
      second_frame <= 1'b0;
      read_index   <= '0;
      remaining    <= '0;
    end else if (start) begin
      stored       <= '0;
      second_frame <= 1'b0;
      read_index   <= '0;
      remaining    <= mask;
    end else if (take) begin
      if (!second_frame) begin
        stored <= stored + 6'd1;
        if (stored + 6'd1 == frame_bytes) begin
          second_frame <= 1'b1;
        end
      end else begin
        read_index          <= read_index + 5'd1;
        remaining[timeslot] <= 1'b0;
      end
    end
  end

  // lowest timeslot not yet written
  always_comb begin
    timeslot = '0;
    for (int k = 31; k >= 0; k--) begin
      if (remaining[k]) begin
        timeslot = 5'(k);
      end
    end
  end

  // the framing byte follows the last timeslot of a whole-line DS1 frame
  assign framing    = ~|remaining;
  assign slot       = line_ds1 ? (11'(timeslot) * 11'd84) + 11'(tributary) : (11'(timeslot) * 11'd63) + 11'(tributary);
  assign first_byte = frame_buffer[read_index];

  // bank write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (datapath_reset) begin
      pending <= 1'b0;
    end else if (take_second) begin
      pending <= 1'b1;
    end else if (write_grant) begin
      pending <= 1'b0;
    end
  end

  assign write_request = pending & ~datapath_reset;

  always_ff @(posedge clk) begin
    if (take_second) begin
      write_framing <= framing;
      if (framing) begin
        write_bank      <= tributary[2:0];
        write_address   <= {6'b111111, tributary[6:4]};
        write_pair_data <= {8{payload_data[7], first_byte[7]}};
      end else begin
        write_bank      <= slot[2:0];
        write_address   <= {slot[10:3], pair[2]};
        write_pair_data <= {payload_data, first_byte};
      end
    end
  end

  // both frames in one masked write
  assign write_data = {4{write_pair_data}};
  assign write_mask = write_framing ? (64'h3 << {tributary[3], pair, 1'b0}) : (64'hFFFF << {pair[1:0], 4'b0000});

endmodule
