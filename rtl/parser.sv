module parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        datapath_reset,
  input  logic        line_ds1,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [7:0]  rx_data,
  input  logic        rx_sop,
  input  logic        rx_eop,
  input  logic        rx_err,
  input  logic        rx_abort,
  input  logic        fifo_reset,
  input  logic [5:0]  rx_starts,

  input  logic [2:0]  phase,
  input  logic [11:0] play_bt,
  input  logic [31:0] ref_time,

  output logic        bst_pa_req,
  output logic        bst_pa_we,
  output logic [7:0]  bst_pa_addr,
  output logic [63:0] bst_pa_wdata,
  output logic [63:0] bst_pa_wmask,
  input  logic [63:0] bst_rdata,

  output logic        cnt_pa_inc,
  output logic [7:0]  cnt_pa_word,
  output logic [1:0]  cnt_pa_field,

  input  logic        bundle_clear,
  input  logic [6:0]  bundle_clear_index,
  input  logic        clear_all,

  output logic        ev_rx_errored,
  output logic        ev_rx_other,
  output logic        ev_rx_ecid,
  output logic        ev_rx_aborted,
  output logic        ev_rx_drop,

  output logic [6:0]  table_bundle,
  output logic [15:0] table_sequence,
  output logic [2:0]  table_pair,
  output logic [2:0]  table_play_pair,
  input  logic        table_duplicate,
  input  logic        table_out_of_window,
  output logic        table_accept,
  output logic        table_set_valid,
  output logic        reference_clear,

  output logic        write_start,
  output logic [6:0]  write_tributary,
  output logic [31:0] write_mask,
  output logic [5:0]  write_frame_bytes,
  output logic [2:0]  write_pair,
  output logic        payload_valid,
  output logic [7:0]  payload_data,
  input  logic        payload_ready,
  input  logic        write_busy
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    PAYLOAD,
    SKIP,
    FINISH
  } parser_state;

  parser_state state;

  logic [5:0]  position;
  logic        vlan_seen;
  logic [7:0]  type_high;
  logic [19:0] ecid;
  logic [5:0]  length;
  logic [15:0] sequence_number;
  logic [30:0] timestamp_pair;
  logic        timestamp_known;
  logic        header_done;
  logic        header_bad;
  logic        error_seen;
  logic        abort_seen;
  logic [6:0]  payload_count;

  logic        word_wanted;
  logic        word_reading;
  logic        word_captured;
  logic        word_ready;
  logic        word_clk;
  logic        bundle_enable;
  logic [6:0]  bundle_tributary;
  logic [3:0]  bundle_delay;
  logic [19:0] bundle_ecid;
  logic [31:0] bundle_mask;
  logic [31:0] mask_effective;
  logic        whole_line;
  logic [5:0]  mask_count;
  logic        ecid_match;
  logic [5:0]  frame_bytes;
  logic [6:0]  payload_bytes;

  logic [30:0] play_pair;
  logic [15:0] distance_low;
  logic        distance_borrow;
  logic [30:16] timestamp_high;
  logic [30:16] play_high;
  logic [30:0] pair_distance;
  logic        pair_late;
  logic        pair_far;

  logic [1:0]  settle;
  logic        decided;
  logic        accepted;
  logic        decided_late;
  logic        decided_far;
  logic        decided_duplicate;
  logic        decided_window;
  logic        cleared;
  logic [2:0]  count_gap;
  logic        cut;
  logic        abort_now;
  logic        lost_now;
  logic [5:0]  starts_read;
  logic [5:0]  starts_lost;

  logic [31:0] ref_previous;
  logic        frame_advance;
  logic        ref_time_load;
  logic        ref_waiting;
  logic        ref_taken;
  logic        ref_loaded;
  logic [3:0]  ref_delay;

  logic        take;
  logic        in_frame;
  logic        frame_begin;
  logic        frame_cut;
  logic        frame_end;
  logic        header_take;
  logic        payload_take;
  logic        vlan_now;
  logic        byte_bad;
  logic        forward;
  logic        clear_now;
  logic        deciding;
  logic        both_ready;
  logic        decide;
  logic        accept_allowed;
  logic        accept_now;
  logic        length_early_bad;
  logic        length_ok;
  logic        decision_due;
  logic        finish_now;

  logic        outcome_aborted;
  logic        outcome_errored;
  logic        outcome_other;
  logic        outcome_ecid;
  logic        outcome_drop;
  logic        outcome_count;
  logic        outcome_upper;
  logic [1:0]  outcome_field;
  logic        outcome_set;

  // byte transfer
  assign in_frame     = (state == HEADER) | (state == PAYLOAD) | (state == SKIP);
  assign take         = rx_valid & rx_ready;
  assign frame_cut    = in_frame & ((rx_valid & rx_sop) | fifo_reset) & ~datapath_reset;
  assign frame_end    = take & rx_eop & in_frame & ~datapath_reset;

  // rx_ready spelled out for these states, to keep the header registers off the write grant path
  assign frame_begin  = rx_valid & rx_sop & ((state == IDLE) | ((state == FINISH) & finish_now)) & ~datapath_reset;
  assign header_take  = rx_valid & ~rx_sop & (state == HEADER) & ~datapath_reset;
  assign payload_take = take & (state == PAYLOAD) & ~datapath_reset;

  assign forward       = accepted & (payload_count < payload_bytes);
  assign payload_valid = (state == PAYLOAD) & rx_valid & ~rx_sop & decided & ~write_start & forward & ~datapath_reset;
  assign payload_data  = rx_data;

  // a start of packet inside a frame is left in place and cuts the open frame
  always_comb begin
    if (datapath_reset) begin
      rx_ready = 1'b1;
    end else begin
      case (state)
        IDLE:    rx_ready = 1'b1;
        HEADER:  rx_ready = ~rx_sop;
        SKIP:    rx_ready = ~rx_sop;
        PAYLOAD: rx_ready = ~rx_sop & decided & ~write_start & (~forward | payload_ready);
        FINISH:  rx_ready = finish_now;
        default: rx_ready = 1'b0;
      endcase
    end
  end

  // header checks on the byte being taken
  assign vlan_now = (position == 6'd13) & ({type_high, rx_data} == 16'h8100) & ~vlan_seen;
  assign byte_bad = ((position == 6'd13) & ({type_high, rx_data} != 16'h88D8) & ~vlan_now)
                  | ((position == 6'd22) & (rx_data != 8'h80))
                  | ((position == 6'd29) & rx_data[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (datapath_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE, FINISH: begin
          if (frame_begin & rx_eop) begin
            state <= FINISH;
          end else if (frame_begin) begin
            state <= HEADER;
          end else if (finish_now) begin
            state <= IDLE;
          end
        end
        HEADER: begin
          if (frame_cut) begin
            state <= FINISH;
          end else if (header_take) begin
            if (rx_eop) begin
              state <= FINISH;
            end else if (byte_bad) begin
              state <= SKIP;
            end else if (position == 6'd33) begin
              state <= PAYLOAD;
            end
          end
        end
        PAYLOAD, SKIP: begin
          if (frame_cut | frame_end) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // frame flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position        <= '0;
      vlan_seen       <= 1'b0;
      timestamp_known <= 1'b0;
      header_done     <= 1'b0;
      header_bad      <= 1'b0;
      error_seen      <= 1'b0;
      abort_seen      <= 1'b0;
      payload_count   <= '0;
    end else if (datapath_reset) begin
      position        <= '0;
      vlan_seen       <= 1'b0;
      timestamp_known <= 1'b0;
      header_done     <= 1'b0;
      header_bad      <= 1'b0;
      error_seen      <= 1'b0;
      abort_seen      <= 1'b0;
      payload_count   <= '0;
    end else if (frame_begin) begin
      position        <= 6'd1;
      vlan_seen       <= 1'b0;
      timestamp_known <= 1'b0;
      header_done     <= 1'b0;
      header_bad      <= 1'b0;
      error_seen      <= rx_eop & rx_err;
      abort_seen      <= rx_eop & rx_abort;
      payload_count   <= '0;
    end else begin
      // after a VLAN type the position steps back to 10, so the tag is skipped and every later field keeps its offset
      if (header_take) begin
        position <= vlan_now ? 6'd10 : position + 6'd1;
        if (vlan_now) begin
          vlan_seen <= 1'b1;
        end
        if (byte_bad) begin
          header_bad <= 1'b1;
        end
        if ((position == 6'd29) & ~byte_bad) begin
          timestamp_known <= 1'b1;
        end
        if (position == 6'd33) begin
          header_done <= 1'b1;
        end
      end

      if (payload_take & (payload_count != 7'd127)) begin
        payload_count <= payload_count + 7'd1;
      end

      if (frame_end) begin
        error_seen <= rx_err;
        abort_seen <= rx_abort;
      end

      if (frame_cut) begin
        abort_seen <= 1'b1;
      end
    end
  end

  // header fields
  always_ff @(posedge clk) begin
    if (header_take) begin
      case (position)
        6'd12: type_high                <= rx_data;
        6'd14: ecid[19:12]              <= rx_data;
        6'd15: ecid[11:4]               <= rx_data;
        6'd16: ecid[3:0]                <= rx_data[7:4];
        6'd19: length                   <= rx_data[5:0];
        6'd20: sequence_number[15:8]    <= rx_data;
        6'd21: sequence_number[7:0]     <= rx_data;
        6'd26: timestamp_pair[30:23]    <= rx_data;
        6'd27: timestamp_pair[22:15]    <= rx_data;
        6'd28: timestamp_pair[14:7]     <= rx_data;
        6'd29: timestamp_pair[6:0]      <= rx_data[7:1];
        default: begin
        end
      endcase
    end
  end

  // receive word, read in phase 4 and held in phase 0
  assign bst_pa_req   = word_wanted & (phase == 3'd4) & ~datapath_reset;
  assign bst_pa_we    = 1'b0;
  assign bst_pa_addr  = {ecid[6:0], 1'b0};
  assign bst_pa_wdata = '0;
  assign bst_pa_wmask = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_wanted   <= 1'b0;
      word_reading  <= 1'b0;
      word_captured <= 1'b0;
      word_ready    <= 1'b0;
    end else if (datapath_reset | frame_begin) begin
      word_wanted   <= 1'b0;
      word_reading  <= 1'b0;
      word_captured <= 1'b0;
      word_ready    <= 1'b0;
    end else begin
      if (header_take & (position == 6'd16)) begin
        word_wanted <= 1'b1;
      end
      if (word_wanted & (phase == 3'd4)) begin
        word_wanted  <= 1'b0;
        word_reading <= 1'b1;
      end
      if (word_reading & (phase == 3'd0)) begin
        word_reading  <= 1'b0;
        word_captured <= 1'b1;
      end
      word_ready <= word_captured;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_reading & (phase == 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    bundle_enable    <= bst_rdata[63];
    bundle_tributary <= bst_rdata[62:56];
    bundle_delay     <= bst_rdata[55:52];
    bundle_ecid      <= bst_rdata[51:32];
    bundle_mask      <= bst_rdata[31:0];
  end

  // DS1 has timeslots 0 to 23 only
  assign mask_effective = {bundle_mask[31:24] & {8{~line_ds1}}, bundle_mask[23:0]};
  assign whole_line     = line_ds1 & (&bundle_mask[23:0]);

  always_comb begin
    mask_count = '0;
    for (int k = 0; k < 32; k++) begin
      mask_count = mask_count + 6'(mask_effective[k]);
    end
  end

  always_ff @(posedge clk) begin
    ecid_match  <= bundle_enable & (bundle_ecid == ecid);
    frame_bytes <= mask_count + 6'(whole_line);
  end

  assign payload_bytes = {frame_bytes, 1'b0};

  // pair distance to the playout point, refreshed every cycle from the local copy of the reference time
  // the subtraction takes two cycles, low half first
  always_ff @(posedge clk) begin
    play_pair <= 31'((ref_previous - 32'(bundle_delay)) >> 1);

    {distance_borrow, distance_low} <= {1'b0, timestamp_pair[15:0]} - {1'b0, play_pair[15:0]};
    timestamp_high                  <= timestamp_pair[30:16];
    play_high                       <= play_pair[30:16];

    pair_distance <= {timestamp_high - play_high - 15'(distance_borrow), distance_low};
    pair_late     <= (pair_distance == '0) | pair_distance[30];
    pair_far      <= ~pair_distance[30] & (pair_distance[29:3] != '0);
  end

  // acceptance
  assign clear_now        = reference_clear | (bundle_clear & (bundle_clear_index == ecid[6:0]));
  assign length_early_bad = (length != 6'd0) & ({1'b0, length} != payload_bytes + 7'd16);
  assign deciding         = (state == HEADER) | (state == PAYLOAD) | (state == FINISH);
  assign both_ready       = deciding & word_ready & timestamp_known & ~decided;
  assign decide           = both_ready & (settle == 2'd3);
  assign accept_allowed   = ~((state == FINISH) & (error_seen | abort_seen | ~header_done));
  assign accept_now       = ecid_match & ~length_early_bad & ~pair_late & ~pair_far & ~table_duplicate & ~table_out_of_window
                          & ~cleared & ~clear_now & accept_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle            <= '0;
      decided           <= 1'b0;
      accepted          <= 1'b0;
      decided_late      <= 1'b0;
      decided_far       <= 1'b0;
      decided_duplicate <= 1'b0;
      decided_window    <= 1'b0;
      write_start       <= 1'b0;
      table_accept      <= 1'b0;
      cleared           <= 1'b0;
    end else if (datapath_reset | frame_begin) begin
      settle            <= '0;
      decided           <= 1'b0;
      accepted          <= 1'b0;
      decided_late      <= 1'b0;
      decided_far       <= 1'b0;
      decided_duplicate <= 1'b0;
      decided_window    <= 1'b0;
      write_start       <= 1'b0;
      table_accept      <= 1'b0;
      cleared           <= 1'b0;
    end else begin
      // the playout pair and the table check settle three cycles after the last input
      if (!both_ready) begin
        settle <= '0;
      end else if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end

      if (decide) begin
        decided           <= 1'b1;
        accepted          <= accept_now;
        decided_late      <= pair_late;
        decided_far       <= pair_far;
        decided_duplicate <= table_duplicate;
        decided_window    <= table_out_of_window;
      end

      write_start  <= decide & accept_now;
      table_accept <= decide & accept_now;

      // a clear from the read of the receive word on drops the packet, or after acceptance keeps it unmarked
      if ((bst_pa_req | word_reading | word_captured) & clear_now) begin
        cleared <= 1'b1;
      end
    end
  end

  // end of frame, after the last bank write of an accepted packet
  assign length_ok    = (length != 6'd0) ? (payload_count >= payload_bytes) : (payload_count == payload_bytes);
  assign decision_due = timestamp_known & ~decided;
  assign finish_now   = (state == FINISH) & ~datapath_reset & ~write_busy & ~write_start & ~word_wanted & ~word_reading
                      & (word_ready == word_captured) & ~decision_due & (count_gap == 3'd0);

  always_comb begin
    outcome_aborted = 1'b0;
    outcome_errored = 1'b0;
    outcome_other   = 1'b0;
    outcome_ecid    = 1'b0;
    outcome_drop    = 1'b1;
    outcome_count   = 1'b1;
    outcome_upper   = 1'b0;
    outcome_field   = 2'd0;
    outcome_set     = 1'b0;
    if (abort_seen) begin
      outcome_aborted = 1'b1;
      outcome_drop    = 1'b0;
      outcome_count   = 1'b0;
    end else if (cleared & ~accepted) begin
      outcome_drop  = 1'b0;
      outcome_count = 1'b0;
    end else if (error_seen) begin
      outcome_errored = 1'b1;
      outcome_count   = word_ready & ecid_match;
      outcome_upper   = 1'b1;
      outcome_field   = 2'd2;
    end else if (~header_done | header_bad) begin
      outcome_other = 1'b1;
      outcome_count = 1'b0;
    end else if (~ecid_match) begin
      outcome_ecid  = 1'b1;
      outcome_count = 1'b0;
    end else if (length_early_bad | ~length_ok) begin
      outcome_upper = 1'b1;
      outcome_field = 2'd2;
    end else if (decided_late) begin
      outcome_field = 2'd1;
    end else if (decided_far) begin
      outcome_field = 2'd3;
    end else if (decided_duplicate) begin
      outcome_field = 2'd2;
    end else if (decided_window) begin
      outcome_field = 2'd3;
    end else if (pair_late) begin
      outcome_field = 2'd1;
    end else if (pair_far) begin
      outcome_field = 2'd3;
    end else begin
      outcome_drop = 1'b0;
      outcome_set  = ~cleared & ~clear_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_rx_aborted   <= 1'b0;
      ev_rx_errored   <= 1'b0;
      ev_rx_other     <= 1'b0;
      ev_rx_ecid      <= 1'b0;
      ev_rx_drop      <= 1'b0;
      cnt_pa_inc      <= 1'b0;
      cnt_pa_word     <= '0;
      cnt_pa_field    <= '0;
      table_set_valid <= 1'b0;
      count_gap       <= '0;
      cut             <= 1'b0;
    end else begin
      ev_rx_aborted   <= abort_now | lost_now;
      ev_rx_errored   <= finish_now & outcome_errored;
      ev_rx_other     <= finish_now & outcome_other;
      ev_rx_ecid      <= finish_now & outcome_ecid;
      ev_rx_drop      <= finish_now & outcome_drop;
      cnt_pa_inc      <= finish_now & outcome_count;
      cnt_pa_word     <= {ecid[6:0], outcome_upper};
      cnt_pa_field    <= outcome_field;
      table_set_valid <= finish_now & outcome_set;

      // one counter request per byte time at most
      if (finish_now & outcome_count) begin
        count_gap <= 3'd5;
      end else if (count_gap != 3'd0) begin
        count_gap <= count_gap - 3'd1;
      end

      // a frame open when the soft reset came is counted once the reset ends
      if (datapath_reset) begin
        cut <= cut | (state != IDLE);
      end else begin
        cut <= 1'b0;
      end
    end
  end

  // Frames that pkt_rx started but that never reach an outcome: starts that a FIFO reset removed before they
  // were read, and starts that the drain reads during a soft reset. They are counted one a cycle between the
  // other aborted frames.
  assign abort_now = (finish_now & outcome_aborted) | (cut & ~datapath_reset);
  assign lost_now  = (starts_lost != 6'd0) & ~abort_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starts_read <= '0;
      starts_lost <= '0;
    end else if (fifo_reset) begin
      starts_read <= rx_starts;
      starts_lost <= starts_lost + (rx_starts - starts_read) - 6'(lost_now);
    end else begin
      if (take & rx_sop) begin
        starts_read <= starts_read + 6'd1;
      end
      starts_lost <= starts_lost + 6'(take & rx_sop & datapath_reset) - 6'(lost_now);
    end
  end

  // REF_TIME write
  // tdm_timing takes a written value at the next frame end and moves it into ref_time seven cycles later.
  // The clear follows that load and not a change of ref_time, because a load may repeat the value that
  // ref_time already holds. It comes once the new value has passed through the pair distance, which also
  // removes entries judged against the old value.
  assign frame_advance = (phase == 3'd5) & (play_bt == 12'd2429);
  assign ref_time_load = (phase == 3'd0) & (play_bt == 12'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_previous    <= '0;
      ref_waiting     <= 1'b0;
      ref_taken       <= 1'b0;
      ref_loaded      <= 1'b0;
      ref_delay       <= '0;
      reference_clear <= 1'b0;
    end else begin
      ref_previous <= ref_time;

      // as tdm_timing's own pending flag, so that a write in the frame end's cycle waits a frame
      if (clear_all) begin
        ref_waiting <= 1'b1;
      end else if (frame_advance) begin
        ref_waiting <= 1'b0;
      end

      if (frame_advance) begin
        ref_taken <= ref_waiting;
      end else if (ref_time_load) begin
        ref_taken <= 1'b0;
      end

      ref_loaded      <= ref_taken & ref_time_load;
      ref_delay       <= {ref_delay[2:0], ref_loaded};
      reference_clear <= ref_delay[3];
    end
  end

  assign table_bundle      = ecid[6:0];
  assign table_sequence    = sequence_number;
  assign table_pair        = timestamp_pair[2:0];
  assign table_play_pair   = play_pair[2:0];
  assign write_tributary   = bundle_tributary;
  assign write_mask        = mask_effective;
  assign write_frame_bytes = frame_bytes;
  assign write_pair        = timestamp_pair[2:0];

endmodule
