module pkt_buffer_select (
  input  logic        in_write,
  input  logic        in_buffer,
  input  logic [8:0]  in_addr,
  input  logic [63:0] in_wdata,
  input  logic [63:0] in_wmask,

  input  logic        pz_read,
  input  logic        pz_buffer,
  input  logic [8:0]  pz_addr,
  output logic [63:0] pz_rdata,

  output logic        pb0_men,
  output logic        pb0_we,
  output logic [8:0]  pb0_addr,
  output logic [63:0] pb0_wdata,
  output logic [63:0] pb0_wmask,
  input  logic [63:0] pb0_rdata,

  output logic        pb1_men,
  output logic        pb1_we,
  output logic [8:0]  pb1_addr,
  output logic [63:0] pb1_wdata,
  output logic [63:0] pb1_wmask,
  input  logic [63:0] pb1_rdata
);

  logic in_hit0;
  logic in_hit1;

  // the ingress wins if both ever meet on one buffer (only after a reference time load)
  assign in_hit0 = in_write && !in_buffer;
  assign in_hit1 = in_write && in_buffer;

  assign pb0_men = in_hit0 || (pz_read && !pz_buffer);
  assign pb0_we = in_hit0;
  assign pb0_addr = in_hit0 ? in_addr : pz_addr;
  assign pb0_wdata = in_wdata;
  assign pb0_wmask = in_wmask;

  assign pb1_men = in_hit1 || (pz_read && pz_buffer);
  assign pb1_we = in_hit1;
  assign pb1_addr = in_hit1 ? in_addr : pz_addr;
  assign pb1_wdata = in_wdata;
  assign pb1_wmask = in_wmask;

  assign pz_rdata = pz_buffer ? pb1_rdata : pb0_rdata;

endmodule
