module scan_output_select (
  input  logic test_mode,
  input  logic functional,
  input  logic scan,
  output logic pin
);

  // a named cell, so that synthesis keeps it and the stitcher finds its scan input
  sg13g2_mux2_1 u_mux (
    .A0 (functional),
    .A1 (scan),
    .S  (test_mode),
    .X  (pin)
  );

endmodule
