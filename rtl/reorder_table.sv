module reorder_table #(
  parameter int REORDER_WINDOW = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        datapath_reset,

  input  logic [6:0]  parser_bundle,
  input  logic [15:0] check_sequence,
  input  logic [2:0]  check_pair,
  input  logic [2:0]  play_pair,
  output logic        check_duplicate,
  output logic        check_out_of_window,
  input  logic        accept,
  input  logic        set_valid,

  input  logic [6:0]  query_bundle,
  output logic [7:0]  query_valid,
  input  logic        retire,
  input  logic [6:0]  retire_bundle,
  input  logic [2:0]  retire_pair,

  input  logic        bundle_clear,
  input  logic [6:0]  bundle_clear_index,
  input  logic        reference_clear
);

  localparam int BUNDLES = 128;

  logic        entry_live     [BUNDLES][REORDER_WINDOW];
  logic [15:0] entry_sequence [BUNDLES][REORDER_WINDOW];
  logic [2:0]  entry_pair     [BUNDLES][REORDER_WINDOW];
  logic [7:0]  pair_valid     [BUNDLES];

  logic        clear_every;
  logic [2:0]  choice;

  logic        accept_q;
  logic        set_q;
  logic        retire_q;
  logic        clear_bundle_q;
  logic        clear_every_q;
  logic [6:0]  update_bundle_q;
  logic [15:0] update_sequence_q;
  logic [2:0]  update_pair_q;
  logic [2:0]  choice_q;
  logic [6:0]  retire_bundle_q;
  logic [2:0]  retire_pair_q;
  logic [6:0]  clear_index_q;

  logic [BUNDLES-1:0] row_select;
  logic        row_live_next     [REORDER_WINDOW];
  logic [15:0] row_sequence_next [REORDER_WINDOW];
  logic [2:0]  row_pair_next     [REORDER_WINDOW];
  logic [7:0]  row_valid_next;

  logic        row_live     [REORDER_WINDOW];
  logic [15:0] row_sequence [REORDER_WINDOW];
  logic [2:0]  row_pair     [REORDER_WINDOW];
  logic [7:0]  row_valid;

  logic        duplicate;
  logic        out_of_window;
  logic        free_found;
  logic [2:0]  free_index;
  logic [2:0]  nearest_index;
  logic [2:0]  nearest_distance;
  logic [2:0]  distance_to_play;
  logic [7:0]  distance_present;
  logic [REORDER_WINDOW-1:0] same;
  logic [REORDER_WINDOW-1:0] behind;

  assign clear_every = reference_clear | datapath_reset;

  logic [BUNDLES/8-1:0] group_enable_q;
  logic [BUNDLES/8-1:0] group_clk;

  // updates are registered here and land a cycle later, every kind alike so that their order holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q       <= 1'b0;
      set_q          <= 1'b0;
      retire_q       <= 1'b0;
      clear_bundle_q <= 1'b0;
      clear_every_q  <= 1'b0;
    end else begin
      accept_q       <= accept;
      set_q          <= set_valid;
      retire_q       <= retire;
      clear_bundle_q <= bundle_clear;
      clear_every_q  <= clear_every;
    end
  end

  always_ff @(posedge clk) begin
    update_bundle_q   <= parser_bundle;
    update_sequence_q <= check_sequence;
    update_pair_q     <= check_pair;
    choice_q          <= choice;
    retire_bundle_q   <= retire_bundle;
    retire_pair_q     <= retire_pair;
    clear_index_q     <= bundle_clear_index;
  end

  // Each group's gate enable is registered from the same inputs as the update registers above, so it
  // leaves a flip-flop in the cycle in which the update lands. It opens the gate for any update of a bundle
  // in the group (a superset of the registers' own enables, which still hold every register that the
  // update does not change). Decoded after the update registers and ORed over eight bundles, the enable
  // missed the gate's clock-gating setup at the slow corner, since the tree clocks a gate ahead of its
  // registers. A clear opens every gate for its first cycle only: held through a datapath reset, as
  // during BIST, it clocked the whole table every cycle for half of the chip's power, while the table
  // cannot change until the clear ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_enable_q <= '0;
    end else begin
      for (int g = 0; g < BUNDLES / 8; g++) begin
        group_enable_q[g] <= (clear_every & ~clear_every_q)
                           | (bundle_clear & (bundle_clear_index[6:3] == 4'(g)))
                           | ((accept | set_valid) & (parser_bundle[6:3] == 4'(g)))
                           | (retire & (retire_bundle[6:3] == 4'(g)));
      end
    end
  end

  // one clock gate per eight bundles; a gate per entry made the sign-off simulator 25 times slower
  for (genvar g = 0; g < BUNDLES / 8; g++) begin : gen_group
    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_enable_q[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  // bundle rows
  for (genvar b = 0; b < BUNDLES; b++) begin : gen_bundle
    logic       clear_here;
    logic       accept_here;
    logic       set_here;
    logic       retire_here;
    logic       valid_enable;
    logic [7:0] valid_bits;
    logic [7:0] valid_next;

    assign clear_here  = clear_every_q | (clear_bundle_q & (clear_index_q == 7'(b)));
    assign accept_here = accept_q & (update_bundle_q == 7'(b));
    assign set_here    = set_q & (update_bundle_q == 7'(b));
    assign retire_here = retire_q & (retire_bundle_q == 7'(b));

    // valid bits, one per buffered pair
    always_comb begin
      for (int j = 0; j < 8; j++) begin
        valid_next[j] = valid_bits[j] | (set_here & (update_pair_q == 3'(j)));
        if (retire_here & (retire_pair_q == 3'(j))) begin
          valid_next[j] = 1'b0;
        end
        if (clear_here) begin
          valid_next[j] = 1'b0;
        end
      end
    end

    assign valid_enable = clear_here | set_here | retire_here;

    always_ff @(posedge group_clk[b/8] or negedge rst_n) begin
      if (!rst_n) begin
        valid_bits <= '0;
      end else if (valid_enable) begin
        valid_bits <= valid_next;
      end
    end

    assign pair_valid[b] = valid_bits;

    // entries
    for (genvar e = 0; e < REORDER_WINDOW; e++) begin : gen_entry
      logic        write_here;
      logic        retire_match;
      logic        entry_enable;
      logic        live;
      logic [15:0] sequence_number;
      logic [2:0]  pair;

      assign write_here   = accept_here & (choice_q == 3'(e));
      assign retire_match = retire_here & (pair == retire_pair_q);
      assign entry_enable = write_here | retire_match | clear_here;

      always_ff @(posedge group_clk[b/8] or negedge rst_n) begin
        if (!rst_n) begin
          live <= 1'b0;
        end else if (entry_enable) begin
          live <= write_here & ~clear_here;
        end
      end

      always_ff @(posedge group_clk[b/8]) begin
        if (write_here) begin
          sequence_number <= update_sequence_q;
          pair            <= update_pair_q;
        end
      end

      assign entry_live[b][e]     = live;
      assign entry_sequence[b][e] = sequence_number;
      assign entry_pair[b][e]     = pair;
    end
  end

  // row of the parser's bundle through a registered one-hot select
  // the bundle is fixed long before the check, so the select may trail it by a cycle
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUNDLES; b++) begin
      row_select[b] <= (parser_bundle == 7'(b));
    end
  end

  always_comb begin
    row_valid_next = '0;
    for (int e = 0; e < REORDER_WINDOW; e++) begin
      row_live_next[e]     = 1'b0;
      row_sequence_next[e] = '0;
      row_pair_next[e]     = '0;
    end
    for (int b = 0; b < BUNDLES; b++) begin
      row_valid_next = row_valid_next | ({8{row_select[b]}} & pair_valid[b]);
      for (int e = 0; e < REORDER_WINDOW; e++) begin
        row_live_next[e]     = row_live_next[e] | (row_select[b] & entry_live[b][e]);
        row_sequence_next[e] = row_sequence_next[e] | ({16{row_select[b]}} & entry_sequence[b][e]);
        row_pair_next[e]     = row_pair_next[e] | ({3{row_select[b]}} & entry_pair[b][e]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < REORDER_WINDOW; e++) begin
        row_live[e] <= 1'b0;
      end
      row_valid   <= '0;
      query_valid <= '0;
    end else begin
      for (int e = 0; e < REORDER_WINDOW; e++) begin
        row_live[e] <= row_live_next[e];
      end
      row_valid   <= row_valid_next;
      query_valid <= pair_valid[query_bundle];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < REORDER_WINDOW; e++) begin
      row_sequence[e] <= row_sequence_next[e];
      row_pair[e]     <= row_pair_next[e];
    end
  end

  // sequence rules
  for (genvar e = 0; e < REORDER_WINDOW; e++) begin : gen_check
    logic [15:0] sequence_distance;

    assign sequence_distance = row_sequence[e] - check_sequence;
    assign same[e]           = row_live[e] & ((row_sequence[e] == check_sequence) | (row_pair[e] == check_pair));
    assign behind[e]         = row_live[e] & ~sequence_distance[15] & (sequence_distance >= 16'(REORDER_WINDOW));
  end

  assign duplicate     = row_valid[check_pair] | (|same);
  assign out_of_window = |behind;

  // entry for the next accept
  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    for (int e = REORDER_WINDOW - 1; e >= 0; e--) begin
      if (!row_live[e]) begin
        free_found = 1'b1;
        free_index = 3'(e);
      end
    end
  end

  // live entries hold distinct pairs, so the smallest distance is found without a compare chain
  always_comb begin
    distance_present = '0;
    for (int e = 0; e < REORDER_WINDOW; e++) begin
      distance_to_play                   = row_pair[e] - play_pair;
      distance_present[distance_to_play] = 1'b1;
    end
    nearest_distance = '0;
    for (int d = 7; d >= 0; d--) begin
      if (distance_present[d]) begin
        nearest_distance = 3'(d);
      end
    end
    nearest_index = '0;
    for (int e = REORDER_WINDOW - 1; e >= 0; e--) begin
      if (row_pair[e] - play_pair == nearest_distance) begin
        nearest_index = 3'(e);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_duplicate     <= 1'b0;
      check_out_of_window <= 1'b0;
      choice              <= '0;
    end else begin
      check_duplicate     <= duplicate;
      check_out_of_window <= out_of_window;
      choice              <= free_found ? free_index : nearest_index;
    end
  end

endmodule
