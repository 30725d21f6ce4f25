module tdm_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        datapath_reset,
  input  logic [2:0]  phase,
  input  logic [11:0] play_bt,
  input  logic        play_is_slot,
  input  logic [10:0] play_slot,
  input  logic        play_is_fbit,
  input  logic [6:0]  play_trib,
  input  logic [1:0]  play_frame_low,

  input  logic [7:0]  tb_in_data,
  input  logic        tb_in_c1j1,
  input  logic        tb_in_par,

  output logic        ev_tb_parity,
  output logic        ev_tb_c1j1,

  output logic        in_write,
  output logic        in_buffer,
  output logic [8:0]  in_addr,
  output logic [63:0] in_wdata,
  output logic [63:0] in_wmask
);

  logic [7:0] data_q;
  logic       c1j1_q;
  logic       par_q;
  logic       bus_first;
  logic       bus_is_slot;
  logic       bus_is_fbit;
  logic [5:0] bus_bit;
  logic       sample;
  logic [7:0] bus_data;
  logic       bus_c1j1;
  logic       bus_par;

  // Scan shift keeps the bus inputs off the capture registers. The tester may change them at the core
  // clock's edge at the pin while the tree clocks these registers about 4 ns later, and without the gate
  // shift's hold repair puts about 6 ns of delay on paths that need it in operation (design review R21).
  assign bus_data = tb_in_data & {8{!scan_en}};
  assign bus_c1j1 = tb_in_c1j1 & !scan_en;
  assign bus_par = tb_in_par & !scan_en;

  // capture at the edge that starts phase 5, five core cycles after the edge that raises tb_clk, which leaves
  // the round trip out through the tb_clk pad and back through the tb_in pads 17.3 ns (design review R23)
  always_ff @(posedge clk) begin
    if (phase == 3'd4) begin
      data_q <= bus_data;
      c1j1_q <= bus_c1j1;
      par_q <= bus_par;
    end
  end

  // the play_* signals run one byte time ahead of the bus, so keep the bus byte's copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_first <= 1'b0;
      bus_is_slot <= 1'b0;
      bus_is_fbit <= 1'b0;
    end else if (phase == 3'd5) begin
      bus_first <= (play_bt == 12'd0);
      bus_is_slot <= play_is_slot;
      bus_is_fbit <= play_is_fbit;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd5) begin
      in_buffer <= play_frame_low[1];
      if (play_is_fbit) begin
        in_addr <= {6'b111111, 1'b0, play_frame_low[0], play_trib[6]};
        bus_bit <= play_trib[5:0];
      end else begin
        in_addr <= {1'b0, play_slot[10:3]} + (play_frame_low[0] ? 9'd252 : 9'd0);
        bus_bit <= {3'b000, play_slot[2:0]};
      end
    end
  end

  // checks
  assign sample = (phase == 3'd5) && !datapath_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_tb_parity <= 1'b0;
      ev_tb_c1j1 <= 1'b0;
    end else begin
      ev_tb_parity <= sample && !(^{data_q, par_q});
      ev_tb_c1j1 <= sample && (c1j1_q != bus_first);
    end
  end

  // buffer write
  assign in_write = sample && (bus_is_slot || bus_is_fbit);
  assign in_wdata = bus_is_fbit ? {64{data_q[7]}} : {8{data_q}};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (bus_is_fbit) begin
        in_wmask[i] = (bus_bit == i[5:0]);
      end else begin
        in_wmask[i] = (bus_bit[2:0] == i[5:3]);
      end
    end
  end

endmodule
