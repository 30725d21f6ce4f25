module memory_wheel #(
  parameter int                   CLIENTS      = 2,
  parameter int                   ADDR_WIDTH   = 8,
  // client c owns phase p where bit 6c+p is set
  parameter logic [6*CLIENTS-1:0] OWNED_PHASES = '0
) (
  input  logic [2:0]                    phase,
  input  logic [CLIENTS-1:0]            client_req,
  input  logic [CLIENTS-1:0]            client_we,
  input  logic [CLIENTS*ADDR_WIDTH-1:0] client_addr,
  input  logic [CLIENTS*64-1:0]         client_wdata,
  input  logic [CLIENTS*64-1:0]         client_wmask,
  output logic                          men,
  output logic                          we,
  output logic [ADDR_WIDTH-1:0]         addr,
  output logic [63:0]                   wdata,
  output logic [63:0]                   wmask
);
  logic [5:0]         phase_select;
  logic [CLIENTS-1:0] owner;

  always_comb begin
    case (phase)
      3'd0:    phase_select = 6'b000001;
      3'd1:    phase_select = 6'b000010;
      3'd2:    phase_select = 6'b000100;
      3'd3:    phase_select = 6'b001000;
      3'd4:    phase_select = 6'b010000;
      3'd5:    phase_select = 6'b100000;
      default: phase_select = 6'b000000;
    endcase
  end

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      owner[c] = |(phase_select & OWNED_PHASES[6*c +: 6]);
    end
  end

  // and-or select, the owners are disjoint
  always_comb begin
    men   = 1'b0;
    we    = 1'b0;
    addr  = '0;
    wdata = '0;
    wmask = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      men   = men | (owner[c] & client_req[c]);
      we    = we | (owner[c] & client_we[c]);
      addr  = addr | ({ADDR_WIDTH{owner[c]}} & client_addr[c*ADDR_WIDTH +: ADDR_WIDTH]);
      wdata = wdata | ({64{owner[c]}} & client_wdata[c*64 +: 64]);
      wmask = wmask | ({64{owner[c]}} & client_wmask[c*64 +: 64]);
    end
  end
endmodule
