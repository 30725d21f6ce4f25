module bank_arbiter (
  input  logic         read_request,
  input  logic [7:0]   read_reserved,
  input  logic [2:0]   read_bank,
  input  logic [8:0]   read_address,
  input  logic [63:0]  select_byte,
  output logic [7:0]   read_byte,

  input  logic         write_request,
  input  logic [2:0]   write_bank,
  input  logic [8:0]   write_address,
  input  logic [63:0]  write_data,
  input  logic [63:0]  write_mask,
  output logic         write_grant,

  output logic [7:0]   bank_men,
  output logic [7:0]   bank_we,
  output logic [71:0]  bank_addr,
  output logic [511:0] bank_wdata,
  output logic [511:0] bank_wmask,
  input  logic [511:0] bank_rdata
);

  logic [7:0] read_here;
  logic [7:0] write_here;

  // the playout read owns its bank, a write there waits a cycle
  // writes look at the registered reservation, which covers every read and may also hold a bank
  // that a soft reset leaves unread
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read_here[i]        = read_request & (read_bank == 3'(i));
      write_here[i]       = write_request & (write_bank == 3'(i)) & ~read_reserved[i];
      bank_men[i]         = read_here[i] | write_here[i];
      bank_we[i]          = write_here[i];
      bank_addr[9*i +: 9] = read_here[i] ? read_address : write_address;
    end
  end

  assign write_grant = |write_here;
  assign bank_wdata  = {8{write_data}};
  assign bank_wmask  = {8{write_mask}};

  // byte of the registered read word
  always_comb begin
    read_byte = '0;
    for (int i = 0; i < 64; i++) begin
      read_byte = read_byte | ({8{select_byte[i]}} & bank_rdata[8*i +: 8]);
    end
  end

endmodule
