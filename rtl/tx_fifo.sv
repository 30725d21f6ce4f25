module tx_fifo (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       fifo_reset_core,
  input  logic       scan_en,
  input  logic       tx_write,
  input  logic [7:0] tx_data,
  input  logic       tx_sop,
  input  logic       tx_eop,
  input  logic       tx_err,
  output logic [8:0] tx_free,
  output logic       tx_hold,

  input  logic       pkt_rx_clk,
  input  logic       pkt_rst_n_sync,
  output logic       head_valid,
  output logic [7:0] head_data,
  output logic       head_eop,
  output logic       head_err,
  input  logic       pop
);

  logic [8:0]  write_pointer;
  logic        discard;
  logic        accept;
  logic [7:0]  packets_written;
  logic [7:0]  packets_written_next;
  logic [7:0]  packets_gray;
  logic [7:0]  packets_gray_sync;
  logic [8:0]  read_pointer;
  logic [8:0]  read_next;
  logic [8:0]  read_gray;
  logic [8:0]  read_gray_sync;
  logic [8:0]  read_gray_seen;
  logic [8:0]  read_binary;
  logic [8:0]  space;
  logic [7:0]  packets_popped;
  logic [7:0]  packets_fetched;
  logic        fetch;
  logic [15:0] read_row;
  logic [15:0] read_column;
  logic [9:0]  stored;

  // core side
  assign tx_hold = fifo_reset_core;

  // after a reset the rest of a cut frame is dropped up to the next start of frame
  assign accept = tx_write && (!discard || tx_sop);
  assign packets_written_next = packets_written + 8'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 9'd0;
      discard <= 1'b1;
      packets_written <= 8'd0;
      packets_gray <= 8'd0;
    end else if (fifo_reset_core) begin
      write_pointer <= 9'd0;
      discard <= 1'b1;
      packets_written <= 8'd0;
      packets_gray <= 8'd0;
    end else if (accept) begin
      write_pointer <= write_pointer + 9'd1;
      discard <= 1'b0;
      if (tx_eop) begin
        packets_written <= packets_written_next;
        packets_gray <= packets_written_next ^ {1'b0, packets_written_next[7:1]};
      end
    end
  end

  synchronizer #(
    .WIDTH (9)
  ) u_read_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // one stage more than fifo_reset_core, so a packet-side reset is never seen here before it
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_gray_seen <= 9'd0;
    end else begin
      read_gray_seen <= read_gray_sync;
    end
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      read_binary[i] = ^(read_gray_seen >> i);
    end
  end

  // free entries are 256 minus the fill, one cycle behind the writes
  assign space = read_binary - write_pointer;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_free <= 9'h100;
    end else if (fifo_reset_core) begin
      tx_free <= 9'h100;
    end else begin
      tx_free <= {~space[8], space[7:0]};
    end
  end

  fifo_storage #(
    .WIDTH       (10),
    .ROW_BITS    (4),
    .COLUMN_BITS (4)
  ) u_storage (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write         (accept && !fifo_reset_core),
    .write_address (write_pointer[7:0]),
    .write_data    ({tx_data, tx_eop, tx_err}),
    .read_row      (read_row),
    .read_column   (read_column),
    .read_data     (stored)
  );

  // packet side fetches only from finished packets, counted in gray code
  synchronizer #(
    .WIDTH (8)
  ) u_packets_sync (
    .clk   (pkt_rx_clk),
    .rst_n (pkt_rst_n_sync),
    .d     (packets_gray),
    .q     (packets_gray_sync)
  );

  // the head register counts as fetched, so the stored word never feeds the count in the same cycle
  assign packets_fetched = packets_popped + {7'd0, head_valid && head_eop};
  assign fetch = (!head_valid || pop) && (packets_gray_sync != (packets_fetched ^ {1'b0, packets_fetched[7:1]}));
  assign read_next = read_pointer + 9'd1;

  always_ff @(posedge pkt_rx_clk or negedge pkt_rst_n_sync) begin
    if (!pkt_rst_n_sync) begin
      read_pointer <= 9'd0;
      read_gray <= 9'd0;
      read_row <= 16'd1;
      read_column <= 16'd1;
      packets_popped <= 8'd0;
      head_valid <= 1'b0;
      head_eop <= 1'b0;
      head_err <= 1'b0;
    end else begin
      if (pop && head_eop) begin
        packets_popped <= packets_popped + 8'd1;
      end
      if (fetch) begin
        read_pointer <= read_next;
        read_gray <= read_next ^ {1'b0, read_next[8:1]};
        read_column <= {read_column[14:0], read_column[15]};
        if (read_column[15]) begin
          read_row <= {read_row[14:0], read_row[15]};
        end
        head_valid <= 1'b1;
        head_eop <= stored[1];
        head_err <= stored[0];
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge pkt_rx_clk) begin
    if (fetch) begin
      head_data <= stored[9:2];
    end
  end

endmodule
