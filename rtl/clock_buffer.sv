module clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  // a named cell, so that a generated clock can start at its output
  sg13g2_buf_4 u_buf (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
