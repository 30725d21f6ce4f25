module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        spi_req_toggle,
  output logic        spi_req_write,
  output logic [15:0] spi_req_addr,
  output logic [63:0] spi_req_wdata,
  input  logic        spi_rsp_toggle,
  input  logic [63:0] spi_rsp_rdata
);
  typedef enum logic [2:0] {
    COMMAND,
    WRITE_ADDRESS,
    READ_ADDRESS,
    DUMMY,
    WRITE_DATA,
    READ_DATA,
    IGNORE
  } stage_t;

  logic        shifter_rst_n;
  stage_t      stage_q;
  logic [5:0]  bit_count_q;
  logic [63:0] shift_q;
  logic        miso_q;
  logic [15:0] address_q;
  logic [15:0] next_address;
  logic [7:0]  incoming_command;
  logic [15:0] incoming_address;
  logic [63:0] incoming_word;
  logic        field_end;
  logic        request;
  logic        load_read;
  logic        response_seen;
  logic        rsp_sync;
  logic [63:0] read_word;
  logic        request_clk;

  // scan takes the shifter reset from the pin alone
  assign shifter_rst_n = rst_n & (test_mode | ~spi_cs_n);

  assign incoming_command = {shift_q[6:0], spi_mosi};
  assign incoming_address = {shift_q[14:0], spi_mosi};
  assign incoming_word    = {shift_q[62:0], spi_mosi};
  assign next_address     = address_q + 16'd1;

  always_comb begin
    case (stage_q)
      COMMAND:                      field_end = (bit_count_q == 6'd7);
      WRITE_ADDRESS, READ_ADDRESS,
      DUMMY:                        field_end = (bit_count_q == 6'd15);
      WRITE_DATA, READ_DATA:        field_end = (bit_count_q == 6'd63);
      default:                      field_end = 1'b0;
    endcase
  end

  assign request   = field_end & ((stage_q == READ_ADDRESS) | (stage_q == DUMMY) | (stage_q == WRITE_DATA) | (stage_q == READ_DATA));
  assign load_read = field_end & ((stage_q == DUMMY) | (stage_q == READ_DATA));

  // framing
  always_ff @(posedge spi_sclk or negedge shifter_rst_n) begin
    if (!shifter_rst_n) begin
      stage_q     <= COMMAND;
      bit_count_q <= '0;
    end else begin
      bit_count_q <= field_end ? 6'd0 : bit_count_q + 6'd1;
      if (field_end) begin
        case (stage_q)
          COMMAND: begin
            if (incoming_command == 8'h02) begin
              stage_q <= WRITE_ADDRESS;
            end else if (incoming_command == 8'h03) begin
              stage_q <= READ_ADDRESS;
            end else begin
              stage_q <= IGNORE;
            end
          end
          WRITE_ADDRESS: stage_q <= WRITE_DATA;
          READ_ADDRESS:  stage_q <= DUMMY;
          DUMMY:         stage_q <= READ_DATA;
          default:       stage_q <= stage_q;
        endcase
      end
    end
  end

  // word address of the next request
  always_ff @(posedge spi_sclk) begin
    if (field_end & ((stage_q == WRITE_ADDRESS) | (stage_q == READ_ADDRESS))) begin
      address_q <= incoming_address;
    end else if (field_end & (stage_q != COMMAND)) begin
      address_q <= next_address;
    end
  end

  // the read word crosses only once its response toggle has been seen here
  synchronizer u_rsp_sync (
    .clk   (spi_sclk),
    .rst_n (rst_n),
    .d     (spi_rsp_toggle),
    .q     (rsp_sync)
  );

  assign response_seen = (rsp_sync == spi_req_toggle);
  assign read_word     = response_seen ? spi_rsp_rdata : '0;

  // shifter and miso, launched on the rising edge
  always_ff @(posedge spi_sclk) begin
    shift_q <= load_read ? {read_word[62:0], 1'b0} : incoming_word;
  end

  always_ff @(posedge spi_sclk or negedge shifter_rst_n) begin
    if (!shifter_rst_n) begin
      miso_q <= 1'b0;
    end else if (load_read) begin
      miso_q <= read_word[63];
    end else begin
      miso_q <= (stage_q == READ_DATA) & shift_q[63];
    end
  end

  assign spi_miso = miso_q;

  // request holding register, cleared by rst_n alone so that spi_cs_n rising after the last edge keeps it
  clock_gate u_request_gate (
    .clk         (spi_sclk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_req_toggle <= 1'b0;
      spi_req_write  <= 1'b0;
      spi_req_addr   <= '0;
    end else begin
      spi_req_toggle <= ~spi_req_toggle;
      spi_req_write  <= (stage_q == WRITE_DATA);
      if (stage_q == READ_ADDRESS) begin
        spi_req_addr <= incoming_address;
      end else if (stage_q == WRITE_DATA) begin
        spi_req_addr <= address_q;
      end else begin
        spi_req_addr <= next_address;
      end
    end
  end

  always_ff @(posedge request_clk) begin
    spi_req_wdata <= incoming_word;
  end
endmodule
