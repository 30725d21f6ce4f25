module registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        spi_req_toggle,
  input  logic        spi_req_write,
  input  logic [15:0] spi_req_addr,
  input  logic [63:0] spi_req_wdata,
  output logic        spi_rsp_toggle,
  output logic [63:0] spi_rsp_rdata,
  input  logic [2:0]  phase,
  input  logic        byte_odd,
  input  logic [31:0] ref_time,
  output logic        ref_load,
  output logic [31:0] ref_load_value,
  input  logic        ev_tb_parity,
  input  logic        ev_tb_c1j1,
  input  logic        ev_rx_parity,
  input  logic        ev_rx_aborted,
  input  logic        ev_rx_errored,
  input  logic        ev_rx_other,
  input  logic        ev_rx_ecid,
  input  logic        ev_rx_drop,
  output logic        datapath_reset,
  output logic        line_ds1,
  output logic        bundle_clear,
  output logic [6:0]  bundle_clear_index,
  output logic        clear_all,
  output logic        bist_start,
  input  logic        init_done,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [13:0] bist_fail,
  input  logic [8:0]  bist_first_address,
  input  logic [3:0]  bist_first_memory,
  output logic        map_spi_req,
  output logic        map_spi_we,
  output logic [7:0]  map_spi_addr,
  output logic [63:0] map_spi_wdata,
  output logic [63:0] map_spi_wmask,
  input  logic [63:0] map_rdata,
  output logic        bst_spi_req,
  output logic        bst_spi_we,
  output logic [7:0]  bst_spi_addr,
  output logic [63:0] bst_spi_wdata,
  output logic [63:0] bst_spi_wmask,
  input  logic [63:0] bst_rdata,
  output logic        tpl_spi_req,
  output logic        tpl_spi_we,
  output logic [8:0]  tpl_spi_addr,
  output logic [63:0] tpl_spi_wdata,
  output logic [63:0] tpl_spi_wmask,
  input  logic [63:0] tpl_rdata,
  output logic        cnt_spi_req,
  output logic        cnt_spi_we,
  output logic [7:0]  cnt_spi_addr,
  output logic [63:0] cnt_spi_wdata,
  input  logic [63:0] cnt_rdata,
  output logic        irq_n
);
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    ISSUE,
    WAIT,
    CAPTURE,
    RESPOND
  } state_t;

  localparam logic [63:0] ID = 64'h4E41544F52450001;

  localparam logic [3:0] CONTROL           = 4'd1;
  localparam logic [3:0] REF_TIME          = 4'd3;
  localparam logic [3:0] IRQ_STATUS        = 4'd4;
  localparam logic [3:0] IRQ_MASK          = 4'd5;
  localparam logic [3:0] GLOBAL_COUNTERS   = 4'd6;
  localparam logic [3:0] GLOBAL_COUNTERS_2 = 4'd7;

  state_t          state_q;
  logic            req_sync;
  logic            req_seen_q;
  logic            capture;
  logic            command_clk;
  logic            command_write;
  logic [15:0]     command_addr;
  logic [63:0]     command_wdata;
  logic            select_register;
  logic            select_map;
  logic            select_bst;
  logic            select_tpl;
  logic            select_cnt;
  logic            select_memory;
  logic            issue_phase;
  logic            register_write;
  logic            register_read;
  logic [63:0]     register_word;
  logic [63:0]     memory_word;
  logic            response_load;
  logic            response_clk;
  logic            soft_reset_q;
  logic            line_ds1_q;
  logic [2:0]      irq_status_q;
  logic [2:0]      irq_mask_q;
  logic [2:0]      irq_set;
  logic [2:0]      irq_clear;
  logic            bist_busy_q;
  logic            irq_n_q;
  logic            datapath_reset_q;
  logic            ref_load_q;
  logic            bist_start_q;
  logic            bundle_clear_q;
  logic [6:0]      global_event;
  logic [6:0]      global_write;
  logic [6:0][15:0] global_count;

  // request toggle from the spi domain
  synchronizer u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_req_toggle),
    .q     (req_sync)
  );

  assign capture = (state_q == IDLE) & (req_sync != req_seen_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen_q <= 1'b0;
    end else if (capture) begin
      req_seen_q <= req_sync;
    end
  end

  // held request taken once its toggle is seen
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_addr  <= '0;
    end else begin
      command_write <= spi_req_write;
      command_addr  <= spi_req_addr;
    end
  end

  always_ff @(posedge command_clk) begin
    command_wdata <= spi_req_wdata;
  end

  // sequence of one request
  assign select_memory = select_map | select_bst | select_tpl | select_cnt;
  assign issue_phase   = ((select_map | select_bst | select_tpl) & (phase == 3'd2)) | (select_cnt & (phase == 3'd5) & ~byte_odd);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (capture) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          state_q <= ACCESS;
        end
        ACCESS: begin
          if (~select_memory | bist_busy) begin
            state_q <= RESPOND;
          end else if (issue_phase) begin
            state_q <= ISSUE;
          end
        end
        ISSUE: begin
          if (command_write) begin
            state_q <= RESPOND;
          end else begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          state_q <= CAPTURE;
        end
        CAPTURE: begin
          state_q <= RESPOND;
        end
        RESPOND: begin
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // address decode, empty until the zero pass ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_register <= 1'b0;
      select_map      <= 1'b0;
      select_bst      <= 1'b0;
      select_tpl      <= 1'b0;
      select_cnt      <= 1'b0;
    end else if (state_q == DECODE) begin
      select_register <= init_done & (command_addr[15:4] == 12'h000) & (command_addr[3:0] <= 4'd8);
      select_bst      <= init_done & (command_addr[15:8] == 8'h10);
      select_map      <= init_done & (command_addr[15:8] == 8'h11);
      select_cnt      <= init_done & (command_addr[15:8] == 8'h12);
      select_tpl      <= init_done & (command_addr[15:9] == 7'h0A);
    end
  end

  // memory windows, one request in the spi phase of each wheel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_spi_req    <= 1'b0;
      bst_spi_req    <= 1'b0;
      tpl_spi_req    <= 1'b0;
      cnt_spi_req    <= 1'b0;
      bundle_clear_q <= 1'b0;
    end else begin
      map_spi_req    <= (state_q == ACCESS) & ~bist_busy & issue_phase & select_map;
      bst_spi_req    <= (state_q == ACCESS) & ~bist_busy & issue_phase & select_bst;
      tpl_spi_req    <= (state_q == ACCESS) & ~bist_busy & issue_phase & select_tpl;
      cnt_spi_req    <= (state_q == ACCESS) & ~bist_busy & issue_phase & select_cnt;
      bundle_clear_q <= (state_q == ACCESS) & ~bist_busy & issue_phase & select_bst & command_write & ~command_addr[0];
    end
  end

  assign map_spi_we    = command_write;
  assign map_spi_addr  = command_addr[7:0];
  assign map_spi_wdata = command_wdata;
  assign map_spi_wmask = '1;
  assign bst_spi_we    = command_write;
  assign bst_spi_addr  = command_addr[7:0];
  assign bst_spi_wdata = command_wdata;
  assign bst_spi_wmask = '1;
  assign tpl_spi_we    = command_write;
  assign tpl_spi_addr  = command_addr[8:0];
  assign tpl_spi_wdata = command_wdata;
  assign tpl_spi_wmask = '1;
  assign cnt_spi_we    = command_write;
  assign cnt_spi_addr  = command_addr[7:0];
  assign cnt_spi_wdata = command_wdata;

  assign bundle_clear       = bundle_clear_q;
  assign bundle_clear_index = command_addr[7:1];

  // register file
  assign register_write = (state_q == ACCESS) & command_write & select_register;
  assign register_read  = (state_q == ACCESS) & ~command_write & (~select_memory | bist_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset_q <= 1'b0;
      line_ds1_q   <= 1'b0;
      irq_mask_q   <= '0;
      bist_start_q <= 1'b0;
      ref_load_q   <= 1'b0;
    end else begin
      if (register_write & (command_addr[3:0] == CONTROL)) begin
        soft_reset_q <= command_wdata[0];
        line_ds1_q   <= command_wdata[1];
      end
      if (register_write & (command_addr[3:0] == IRQ_MASK)) begin
        irq_mask_q <= command_wdata[2:0];
      end
      bist_start_q <= register_write & (command_addr[3:0] == CONTROL) & command_wdata[2];
      ref_load_q   <= register_write & (command_addr[3:0] == REF_TIME);
    end
  end

  assign line_ds1       = line_ds1_q;
  assign bist_start     = bist_start_q;
  assign ref_load       = ref_load_q;
  assign ref_load_value = command_wdata[31:0];
  assign clear_all      = ref_load_q;

  // datapath hold, asserted from reset until the zero pass ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_reset_q <= 1'b1;
    end else begin
      datapath_reset_q <= soft_reset_q | bist_busy | ~init_done;
    end
  end

  assign datapath_reset = datapath_reset_q;

  // interrupt, where an event wins over a clear in the same cycle
  assign irq_set[0] = bist_busy_q & ~bist_busy;
  assign irq_set[1] = ev_tb_parity | ev_tb_c1j1;
  assign irq_set[2] = ev_rx_drop;
  assign irq_clear  = (register_write & (command_addr[3:0] == IRQ_STATUS)) ? command_wdata[2:0] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy_q  <= 1'b0;
      irq_status_q <= '0;
      irq_n_q      <= 1'b1;
    end else begin
      bist_busy_q  <= bist_busy;
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      irq_n_q      <= ~|(irq_status_q & irq_mask_q);
    end
  end

  assign irq_n = irq_n_q;

  // global counters, saturating
  assign global_event = {ev_rx_ecid, ev_rx_other, ev_rx_errored, ev_rx_aborted, ev_rx_parity, ev_tb_c1j1, ev_tb_parity};

  for (genvar i = 0; i < 7; i++) begin : g_global
    logic        count_clk;
    logic [15:0] count_q;

    if (i < 4) begin : g_first
      assign global_write[i] = register_write & (command_addr[3:0] == GLOBAL_COUNTERS);
    end else begin : g_second
      assign global_write[i] = register_write & (command_addr[3:0] == GLOBAL_COUNTERS_2);
    end

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (global_write[i] | (global_event[i] & ~&count_q)),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (global_write[i]) begin
        count_q <= command_wdata[16*(i%4) +: 16];
      end else begin
        count_q <= count_q + 16'd1;
      end
    end

    assign global_count[i] = count_q;
  end

  // read word
  always_comb begin
    case (command_addr[3:0])
      4'd0:    register_word = ID;
      4'd1:    register_word = {62'd0, line_ds1_q, soft_reset_q};
      4'd2:    register_word = {60'd0, |bist_fail, bist_done, bist_busy, init_done};
      4'd3:    register_word = {32'd0, ref_time};
      4'd4:    register_word = {61'd0, irq_status_q};
      4'd5:    register_word = {61'd0, irq_mask_q};
      4'd6:    register_word = {global_count[3], global_count[2], global_count[1], global_count[0]};
      4'd7:    register_word = {16'd0, global_count[6], global_count[5], global_count[4]};
      4'd8:    register_word = {32'd0, bist_first_memory, 3'd0, bist_first_address, 2'd0, bist_fail};
      default: register_word = '0;
    endcase
  end

  assign memory_word = ({64{select_map}} & map_rdata) | ({64{select_bst}} & bst_rdata) | ({64{select_tpl}} & tpl_rdata) | ({64{select_cnt}} & cnt_rdata);

  // response word held for the spi domain, toggle one cycle after it
  assign response_load = register_read | (state_q == CAPTURE);

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state_q == CAPTURE) begin
      spi_rsp_rdata <= memory_word;
    end else begin
      spi_rsp_rdata <= {64{select_register}} & register_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_rsp_toggle <= 1'b0;
    end else if (state_q == RESPOND) begin
      spi_rsp_toggle <= ~spi_rsp_toggle;
    end
  end
endmodule
