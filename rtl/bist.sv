module bist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          bist_start,
  output logic          init_done,
  output logic          bist_busy,
  output logic          bist_done,
  output logic [13:0]   bist_fail,
  output logic [8:0]    bist_first_address,
  output logic [3:0]    bist_first_memory,
  output logic          func_block,
  output logic          bist_en,
  output logic          bist_clear,
  output logic          bist_men,
  output logic          bist_we,
  output logic [8:0]    bist_addr,
  output logic          bist_pattern,
  output logic          bist_check,
  output logic          bist_check_pattern,
  output logic [8:0]    bist_check_addr,
  input  logic [13:0]   collar_fail,
  input  logic [125:0]  collar_first_address
);
  typedef enum logic [1:0] {
    IDLE,
    ENTRY,
    MARCH,
    EXIT
  } state_t;

  // march c- elements 0 to 5, then the zero pass as element 6
  localparam logic [2:0] ZERO_PASS = 3'd6;

  state_t          state_q;
  logic [1:0]      step_q;
  logic [2:0]      element_q;
  logic            second_q;
  logic            men_q;
  logic            we_q;
  logic            pattern_q;
  logic [8:0]      address_q;
  logic            func_block_q;
  logic            bist_en_q;
  logic            busy_q;
  logic            init_done_q;
  logic            done_q;
  logic            clear_q;
  logic            two_ops;
  logic            down;
  logic            last_address;
  logic            march_end;
  logic [2:0]      next_element;
  logic            next_second;
  logic [8:0]      next_address;
  logic [8:0]      step_address;
  logic [1:0]      read_q;
  logic [1:0]      check_pattern_q;
  logic [2:0][8:0] check_addr_q;
  logic [13:0]     lowest;
  logic            lower_fail;
  logic [3:0]      first_memory;
  logic [8:0]      first_address;
  logic [3:0]      first_memory_q;
  logic [8:0]      first_address_q;

  function automatic logic command_we(input logic [2:0] element, input logic second);
    return (element == 3'd0) | (element == ZERO_PASS) | second;
  endfunction

  // reads 0 in elements 1, 3 and 5, reads 1 in 2 and 4, and the second op writes the opposite
  function automatic logic command_pattern(input logic [2:0] element, input logic second);
    return ((element == 3'd2) | (element == 3'd4)) ^ second;
  endfunction

  // next command
  assign two_ops      = (element_q != 3'd0) & (element_q != 3'd5) & (element_q != ZERO_PASS);
  assign down         = (element_q == 3'd3) | (element_q == 3'd4);
  assign last_address = down ? (address_q == 9'd0) : (address_q == 9'd511);
  assign step_address = down ? address_q - 9'd1 : address_q + 9'd1;
  assign march_end    = last_address & (element_q == ZERO_PASS);

  always_comb begin
    next_element = element_q;
    next_second  = 1'b0;
    next_address = step_address;
    if (two_ops & ~second_q) begin
      next_second  = 1'b1;
      next_address = address_q;
    end else if (last_address) begin
      next_element = element_q + 3'd1;
      // direction changes after elements 2 and 4, and the next element starts where this one ended
      if ((element_q == 3'd2) | (element_q == 3'd4)) begin
        next_address = address_q;
      end
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= ENTRY;
      step_q       <= '0;
      element_q    <= ZERO_PASS;
      second_q     <= 1'b0;
      address_q    <= '0;
      men_q        <= 1'b0;
      we_q         <= 1'b0;
      pattern_q    <= 1'b0;
      func_block_q <= 1'b1;
      bist_en_q    <= 1'b0;
      busy_q       <= 1'b0;
      init_done_q  <= 1'b0;
      done_q       <= 1'b0;
      clear_q      <= 1'b0;
    end else begin
      clear_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (bist_start) begin
            state_q   <= ENTRY;
            step_q    <= '0;
            element_q <= 3'd0;
            second_q  <= 1'b0;
            address_q <= '0;
            busy_q    <= 1'b1;
            clear_q   <= 1'b1;
          end
        end

        // the macro takes no access in the cycle before or after its bist enable changes
        ENTRY: begin
          step_q <= step_q + 2'd1;
          if (step_q == 2'd0) begin
            func_block_q <= 1'b1;
          end
          if (step_q == 2'd2) begin
            bist_en_q <= 1'b1;
          end
          if (step_q == 2'd3) begin
            state_q   <= MARCH;
            men_q     <= 1'b1;
            we_q      <= command_we(element_q, second_q);
            pattern_q <= command_pattern(element_q, second_q);
          end
        end

        MARCH: begin
          if (march_end) begin
            state_q <= EXIT;
            step_q  <= '0;
            men_q   <= 1'b0;
          end else begin
            element_q <= next_element;
            second_q  <= next_second;
            address_q <= next_address;
            we_q      <= command_we(next_element, next_second);
            pattern_q <= command_pattern(next_element, next_second);
          end
        end

        // mirror of the entry
        EXIT: begin
          step_q <= step_q + 2'd1;
          if (step_q == 2'd0) begin
            bist_en_q <= 1'b0;
          end
          if (step_q == 2'd2) begin
            func_block_q <= 1'b0;
          end
          if (step_q == 2'd3) begin
            state_q     <= IDLE;
            busy_q      <= 1'b0;
            init_done_q <= 1'b1;
            done_q      <= done_q | busy_q;
          end
        end
      endcase
    end
  end

  // expected read word, two cycles after the read, and its address one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= {read_q[0], men_q & ~we_q};
    end
  end

  always_ff @(posedge clk) begin
    check_pattern_q <= {check_pattern_q[0], pattern_q};
    check_addr_q    <= {check_addr_q[1:0], address_q};
  end

  // lowest failing memory
  always_comb begin
    lower_fail = 1'b0;
    for (int m = 0; m < 14; m++) begin
      lowest[m]  = collar_fail[m] & ~lower_fail;
      lower_fail = lower_fail | collar_fail[m];
    end
  end

  always_comb begin
    first_memory  = '0;
    first_address = '0;
    for (int m = 0; m < 14; m++) begin
      first_memory  = first_memory | ({4{lowest[m]}} & 4'(m));
      first_address = first_address | ({9{lowest[m]}} & collar_first_address[9*m +: 9]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_memory_q  <= '0;
      first_address_q <= '0;
    end else begin
      first_memory_q  <= first_memory;
      first_address_q <= first_address;
    end
  end

  assign init_done          = init_done_q;
  assign bist_busy          = busy_q;
  assign bist_done          = done_q;
  assign bist_fail          = collar_fail;
  assign bist_first_address = first_address_q;
  assign bist_first_memory  = first_memory_q;
  assign func_block         = func_block_q;
  assign bist_en            = bist_en_q;
  assign bist_clear         = clear_q;
  assign bist_men           = men_q;
  assign bist_we            = we_q;
  assign bist_addr          = address_q;
  assign bist_pattern       = pattern_q;
  assign bist_check         = read_q[1];
  assign bist_check_pattern = check_pattern_q[1];
  assign bist_check_addr    = check_addr_q[2];
endmodule
