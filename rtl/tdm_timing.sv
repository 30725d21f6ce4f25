module tdm_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        line_ds1,
  input  logic        ref_load,
  input  logic [31:0] ref_load_value,

  output logic [2:0]  phase,
  output logic        byte_odd,
  output logic [11:0] play_bt,
  output logic        play_is_slot,
  output logic [10:0] play_slot,
  output logic        play_is_fbit,
  output logic [6:0]  play_trib,
  output logic        ahead_is_slot,
  output logic [10:0] ahead_slot,
  output logic        ahead_is_fbit,
  output logic [6:0]  ahead_trib,
  output logic [31:0] play_frame,
  output logic [31:0] ref_time,
  output logic        pair_start,
  output logic        tb_clk
);

  logic        byte_end;
  logic        tb_clk_q;
  logic [8:0]  column;
  logic [3:0]  row;
  logic        row_end;
  logic        frame_end;
  logic        frame_advance;
  logic        fbit_byte;
  logic        fbit_next;
  logic        ref_pending;
  logic [31:0] ref_value;
  logic [31:0] next_frame;
  logic [31:0] frame_following;
  logic        ref_clk;
  logic        frame_clk;
  logic        ref_time_load;
  logic        ref_time_clk;

  // byte phase
  assign byte_end = (phase == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else if (byte_end) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // bus clock, high in phases 0 to 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_clk_q <= 1'b1;
    end else begin
      tb_clk_q <= byte_end || (phase < 3'd2);
    end
  end

  clock_buffer u_tb_clk_buf (
    .clk_in  (tb_clk_q),
    .clk_out (tb_clk)
  );

  // row, column and byte time
  assign row_end = (column == 9'd269);
  assign frame_end = row_end && (row == 4'd8);
  assign frame_advance = byte_end && frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 9'd0;
      row <= 4'd0;
      play_bt <= 12'd0;
    end else if (byte_end) begin
      if (row_end) begin
        column <= 9'd0;
      end else begin
        column <= column + 9'd1;
      end
      if (frame_end) begin
        row <= 4'd0;
      end else if (row_end) begin
        row <= row + 4'd1;
      end
      if (frame_end) begin
        play_bt <= 12'd0;
      end else begin
        play_bt <= play_bt + 12'd1;
      end
    end
  end

  assign byte_odd = play_bt[0];

  // slots in columns 46 to 269, ds1 framing bytes in rows 0 to 2, columns 18 to 45
  // the next values also go out, because the playout starts its map read in phase 5
  always_comb begin
    ahead_is_slot = play_is_slot;
    if (column == 9'd45) begin
      ahead_is_slot = 1'b1;
    end else if (row_end) begin
      ahead_is_slot = 1'b0;
    end

    ahead_slot = play_slot;
    if (frame_end) begin
      ahead_slot = 11'd0;
    end else if (play_is_slot) begin
      ahead_slot = play_slot + 11'd1;
    end

    fbit_next = fbit_byte;
    if ((column == 9'd17) && (row < 4'd3)) begin
      fbit_next = 1'b1;
    end else if (column == 9'd45) begin
      fbit_next = 1'b0;
    end

    ahead_trib = play_trib;
    if (frame_end) begin
      ahead_trib = 7'd0;
    end else if (fbit_byte) begin
      ahead_trib = play_trib + 7'd1;
    end
  end

  assign ahead_is_fbit = fbit_next && line_ds1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      play_is_slot <= 1'b0;
      play_slot <= 11'd0;
      fbit_byte <= 1'b0;
      play_trib <= 7'd0;
    end else if (byte_end) begin
      play_is_slot <= ahead_is_slot;
      play_slot <= ahead_slot;
      fbit_byte <= fbit_next;
      play_trib <= ahead_trib;
    end
  end

  assign play_is_fbit = fbit_byte && line_ds1;

  // reference time load, taken at the next frame start
  clock_gate u_ref_gate (
    .clk         (clk),
    .enable      (ref_load),
    .test_enable (scan_en),
    .gated_clk   (ref_clk)
  );

  always_ff @(posedge ref_clk) begin
    ref_value <= ref_load_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_pending <= 1'b0;
    end else if (ref_load) begin
      ref_pending <= 1'b1;
    end else if (frame_advance) begin
      ref_pending <= 1'b0;
    end
  end

  // frame count of the pipeline byte, with the increment registered ahead of the frame end. It is taken
  // from the count being loaded, so it stays on the ungated clock and off play_frame's wide fanout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_following <= 32'd1;
    end else if (frame_advance) begin
      frame_following <= next_frame + 32'd1;
    end
  end

  assign next_frame = ref_pending ? ref_value : frame_following;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_advance),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      play_frame <= 32'd0;
    end else begin
      play_frame <= next_frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_start <= 1'b0;
    end else begin
      pair_start <= frame_advance && !next_frame[0];
    end
  end

  // ref_time follows tb_out, which takes byte time 0 at the start of phase 1 while play_bt is 1
  assign ref_time_load = (phase == 3'd0) && (play_bt == 12'd1);

  clock_gate u_ref_time_gate (
    .clk         (clk),
    .enable      (ref_time_load),
    .test_enable (scan_en),
    .gated_clk   (ref_time_clk)
  );

  always_ff @(posedge ref_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_time <= 32'd0;
    end else begin
      ref_time <= play_frame;
    end
  end

endmodule
