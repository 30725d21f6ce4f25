module pkt_tx (
  input  logic       pkt_rx_clk,
  input  logic       pkt_rst_n_sync,
  input  logic       head_valid,
  input  logic [7:0] head_data,
  input  logic       head_eop,
  input  logic       head_err,
  output logic       pop,

  output logic       pkt_tx_clk,
  output logic [7:0] pkt_tx_data,
  output logic       pkt_tx_prty,
  output logic       pkt_tx_sop,
  output logic       pkt_tx_eop,
  output logic       pkt_tx_err,
  output logic       pkt_tx_val
);

  logic       sending;
  logic       start;
  logic [7:0] send_data;

  // a frame starts only after a cycle with val low
  assign start = head_valid && !sending && !pkt_tx_val;
  assign pop = start || sending;
  assign send_data = pop ? head_data : 8'h00;

  always_ff @(posedge pkt_rx_clk or negedge pkt_rst_n_sync) begin
    if (!pkt_rst_n_sync) begin
      sending <= 1'b0;
      pkt_tx_val <= 1'b0;
      pkt_tx_sop <= 1'b0;
      pkt_tx_eop <= 1'b0;
      pkt_tx_err <= 1'b0;
      pkt_tx_data <= 8'h00;
      pkt_tx_prty <= 1'b1;
    end else begin
      sending <= pop && !head_eop;
      pkt_tx_val <= pop;
      pkt_tx_sop <= start;
      pkt_tx_eop <= pop && head_eop;
      pkt_tx_err <= pop && head_eop && head_err;
      pkt_tx_data <= send_data;
      pkt_tx_prty <= ~^send_data;
    end
  end

  clock_buffer u_clk_fwd (
    .clk_in  (pkt_rx_clk),
    .clk_out (pkt_tx_clk)
  );

endmodule
