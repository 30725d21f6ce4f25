`timescale 1ns/1ps

module natore_tb;

  import natore_model_pkg::*;
  import natore_stimulus_pkg::*;

  logic       core_clk = 0;
  logic       rst_n = 0;
  logic       pkt_rst_n = 0;

  logic       pkt_rx_clk = 0;
  logic [7:0] pkt_rx_data = 0;
  logic       pkt_rx_prty = 1;
  logic       pkt_rx_sop = 0;
  logic       pkt_rx_eop = 0;
  logic       pkt_rx_err = 0;
  logic       pkt_rx_val = 0;

  wire        pkt_tx_clk;
  wire  [7:0] pkt_tx_data;
  wire        pkt_tx_prty;
  wire        pkt_tx_sop;
  wire        pkt_tx_eop;
  wire        pkt_tx_err;
  wire        pkt_tx_val;

  wire        tb_clk;
  logic [7:0] tb_in_data = 0;
  logic       tb_in_c1j1 = 0;
  logic       tb_in_spe = 0;
  logic       tb_in_par = 1;
  wire  [7:0] tb_out_data;
  wire        tb_out_c1j1;
  wire        tb_out_spe;
  wire        tb_out_par;

  logic       spi_sclk = 0;
  logic       spi_cs_n = 1;
  logic       spi_mosi = 0;
  wire        spi_miso;
  wire        irq_n;

  logic       test_mode = 0;
  logic       scan_en = 0;
  logic [4:0] scan_in = 0;
  wire  [4:0] scan_out;

  natore_chip dut (.*);

  // run settings

  string      test_name = "workload";
  int         seed = 1;
  realtime    core_period = 8.5734;
  localparam realtime PACKET_PERIOD = 10.0;
  localparam realtime SPI_HALF = 25.0;
  localparam realtime WATCHDOG_NS = 30.0e6;
  natore_model model = new(8.5734, 0);
  rng         bench_rng = new(64'd1);
  bit [63:0]  pattern_seed = 0;

  int         bench_errors = 0;
  int         bench_errors_shown = 0;
  longint     core_cycles = 0;

  function automatic void bench_error(string message);
    bench_errors++;
    if (bench_errors_shown < 40) begin
      bench_errors_shown++;
      $display("[%0.1f ns] ERROR: %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    int total = bench_errors + model.error_count;
    $display("FIGURE cycles %0d", core_cycles);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (%0d bench, %0d model)", total, bench_errors, model.error_count);
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    core_cycles++;
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles > 2 && tb_out_data !== 8'hFF) bench_error($sformatf("tb_out_data is %02h during rst_n", tb_out_data));
    if (bench_errors + model.error_count > 300) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  // clocks

  bit started = 0;
  realtime core_half = 4.287;

  // delays in the bench are constants, and longer waits are made of constant steps. A delay that the
  // simulator cannot prove nonzero makes it evaluate most of the design's registers in its active
  // region, and every run then takes about 1.4 times as long.
  task automatic wait_ns(realtime duration);
    longint left = longint'(duration * 1000.0);
    if (left <= 0) return;
    repeat (left >> 21) #2097.152;
    repeat (left >> 18 & 7) #262.144;
    repeat (left >> 15 & 7) #32.768;
    repeat (left >> 12 & 7) #4.096;
    repeat (left >> 9 & 7) #0.512;
    repeat (left >> 6 & 7) #0.064;
    repeat (left >> 3 & 7) #0.008;
    repeat (left & 7) #0.001;
  endtask

  // inputs change on edges of core_clk where the protocol allows, so they add no time steps
  initial begin
    wait (started);
    core_half = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    // the stated period runs on one constant delay, any other on the steps of wait_ns
    if (core_half == 4.287) forever #4.287 core_clk = ~core_clk;
    forever begin
      wait_ns(core_half);
      core_clk = ~core_clk;
    end
  end

  function automatic realtime next_core_edge(realtime after);
    return $ceil(after / core_half - 1.0e-6) * core_half;
  endfunction

  // rx_clock_held stops pkt_rx_clk low at its next falling edge
  bit rx_clock_held = 0;

  initial begin
    wait (started);
    wait_ns(3.1 + (seed % 7) * 0.9);
    forever begin
      #(PACKET_PERIOD / 2);
      if (!rx_clock_held || pkt_rx_clk) pkt_rx_clk = ~pkt_rx_clk;
    end
  end

  initial begin
    #1;
    #(WATCHDOG_NS);
    bench_error($sformatf("watchdog: test %s did not finish within %0.1f ms", test_name, WATCHDOG_NS / 1.0e6));
    finish_run();
  end

  // resets

  task automatic set_resets(bit chip, bit packet);
    if (!chip) tb_locked = 0;
    rst_n = chip;
    pkt_rst_n = packet;
    model.pin_reset($realtime, chip, packet);
  endtask

  // telecom bus: sample tb_out at each rising tb_clk edge, drive tb_in for the new bus cycle

  byte_queue_t tx_bytes;
  bit      tx_in_frame = 0;
  bit      tx_after_eop = 0;
  int      tx_frames_started = 0;
  int      tx_frames_matched = 0;
  int      tx_reset_age = 0;
  int      loop_mode = 0;
  realtime loop_delay = 0;
  longint  tb_data_checked = 0;
  longint  bundle_data_checked[BUNDLES];
  longint  bundle_data_played[BUNDLES];
  bit      ones_watch = 0;
  string   ones_rule = "";
  longint  tb_framing_checked = 0;
  int      reset_cycles = 0;

  bit      tb_locked = 0;
  bit      bench_ds1 = 0;
  realtime tb_last_rise = 0;
  longint  tb_bytes_checked = 0;
  bit      tb_parity_fault[longint];
  bit      tb_c1j1_fault[longint];
  int      pair_tx_marks[$];
  realtime pair_time_marks[$];

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x = value;
    x ^= x >> 31;
    x *= 64'hBF58476D1CE4E5B9;
    x ^= x >> 29;
    x *= 64'h94D049BB133111EB;
    x ^= x >> 32;
    return x;
  endfunction

  function automatic bit [7:0] tb_pattern(bit [31:0] frame, int byte_time);
    bit [63:0] x = mix64(pattern_seed ^ {frame, 32'(byte_time)});
    int tributary = framing_tributary(byte_time);
    if (bench_ds1 && tributary >= 0 && tributary < 84) return {x[11], 7'b0};
    return x[7:0];
  endfunction

  function automatic longint fault_key(bit [31:0] frame, int byte_time);
    return (longint'(frame) << 12) | longint'(byte_time);
  endfunction

  task automatic check_tb_out();
    int byte_time = model.byte_time;
    byte_queue_t allowed;
    bit match = 0;
    if (tb_out_c1j1 !== (byte_time == 0))
      bench_error($sformatf("tb_out_c1j1 is %b in byte time %0d", tb_out_c1j1, byte_time));
    if (test_mode === 1'b0 && tb_out_spe !== (byte_time % 270 >= 9))
      bench_error($sformatf("tb_out_spe is %b in byte time %0d", tb_out_spe, byte_time));
    if (tb_out_par !== odd_parity(tb_out_data))
      bench_error($sformatf("tb_out_par is %b for data %02h", tb_out_par, tb_out_data));
    allowed = model.playout_expect();
    if (allowed.size() == 0) return;
    foreach (allowed[i]) if (tb_out_data === allowed[i]) match = 1;
    tb_bytes_checked++;
    if (allowed.size() == 1 && allowed[0] != 8'hFF) begin
      tb_data_checked++;
      if (model.byte_bundle() >= 0) bundle_data_checked[model.byte_bundle()]++;
      if (slot_of_byte_time(byte_time) < 0) tb_framing_checked++;
    end
    if (match && allowed.size() == 1 && allowed[0] != 8'hFF && model.byte_bundle() >= 0)
      bundle_data_played[model.byte_bundle()]++;
    if (ones_watch && model.byte_bundle() >= 0 && tb_out_data !== 8'hFF)
      bench_error($sformatf("%s: bundle %0d played %02h in byte time %0d of frame %08h, expected all ones", ones_rule,
                            model.byte_bundle(), tb_out_data, byte_time, model.frame));
    if (!match) begin
      int slot = slot_of_byte_time(byte_time);
      bench_error($sformatf("tb_out frame %08h byte time %0d (slot %0d): %02h, expected %02h%s", model.frame,
                            byte_time, slot, tb_out_data, allowed[allowed.size() - 1],
                            allowed.size() > 1 ? " or ff" : ""));
    end
  endtask

  task automatic drive_tb_in_noise();
    bit [31:0] noise = bench_rng.next();
    tb_in_data = noise[7:0];
    tb_in_c1j1 = noise[8];
    tb_in_spe = noise[9];
    tb_in_par = noise[10];
  endtask

  initial begin
    realtime now;
    bit [7:0] data;
    bit c1j1;
    bit parity;
    int byte_time;
    bit [31:0] frame;
    wait (started);
    forever begin
      @(posedge tb_clk);
      now = $realtime;
      if (!rst_n) begin
        tb_locked = 0;
      end else if (!tb_locked) begin
        if (tb_out_c1j1 === 1'b1) begin
          tb_locked = 1;
          model.lock(tb_last_rise);
        end else if (tb_out_data !== 8'hFF) begin
          bench_error($sformatf("tb_out_data is %02h before frame alignment, expected idle ff", tb_out_data));
        end
      end else begin
        check_tb_out();
        model.playout_done();
      end
      if (tb_locked) begin
        model.advance(now);
        if (model.byte_time == 0 && model.frame_known && !model.frame[0]) begin
          pair_tx_marks.push_back(tx_frames_started);
          pair_time_marks.push_back(now);
        end
      end
      tb_last_rise = now;

      // The previous byte is held past rise + 2 ns and noise follows. The new byte stands only from 4.5 to
      // 5.5 core cycles after rise, inside the window that the interface allows, so the data checks hold
      // the chip's capture to the fifth core edge after rise, the multicycle path of the constraints.
      @(negedge core_clk);
      drive_tb_in_noise();
      repeat (4) @(negedge core_clk);
      if (tb_locked) begin
        byte_time = model.byte_time;
        frame = model.frame;
        data = tb_pattern(frame, byte_time);
        c1j1 = byte_time == 0;
        parity = odd_parity(data);
        if (model.frame_known && tb_parity_fault.exists(fault_key(frame, byte_time))) parity = ~parity;
        if (model.frame_known && tb_c1j1_fault.exists(fault_key(frame, byte_time))) c1j1 = ~c1j1;
        tb_in_data = data;
        tb_in_c1j1 = c1j1;
        tb_in_spe = byte_time % 270 >= 9;
        tb_in_par = parity;
        model.tb_in_byte($realtime, data, parity, c1j1);
        @(negedge core_clk);
        drive_tb_in_noise();
      end else begin
        tb_in_data = 8'h00;
        tb_in_c1j1 = 0;
        tb_in_spe = 0;
        tb_in_par = 1;
      end
    end
  end

  // telecom outputs change one core cycle after tb_clk rises, so they are stable at the next rise

  realtime tb_rise_time = -1.0e9;
  realtime tb_fall_time = -1.0e9;
  int      tb_edges_seen = 0;

  always @(posedge tb_clk) begin
    if (rst_n && tb_locked && tb_edges_seen > 2 && ($realtime - tb_fall_time < 3 * core_period - 0.5
                                                   || $realtime - tb_fall_time > 3 * core_period + 0.5))
      bench_error($sformatf("tb_clk low for %0.2f ns, expected three core cycles", $realtime - tb_fall_time));
    tb_rise_time = $realtime;
    tb_edges_seen = rst_n ? tb_edges_seen + 1 : 0;
  end

  always @(negedge tb_clk) begin
    if (rst_n && tb_locked && tb_edges_seen > 2 && ($realtime - tb_rise_time < 3 * core_period - 0.5
                                                   || $realtime - tb_rise_time > 3 * core_period + 0.5))
      bench_error($sformatf("tb_clk high for %0.2f ns, expected three core cycles", $realtime - tb_rise_time));
    tb_fall_time = $realtime;
  end

  always @(tb_out_data or tb_out_c1j1 or tb_out_spe or tb_out_par) begin
    realtime since;
    since = $realtime - tb_rise_time;
    if (rst_n && tb_locked && tb_edges_seen > 2 && (since < core_period - 0.5 || since > core_period + 0.5))
      bench_error($sformatf("tb_out changed %0.2f ns after the rising edge of tb_clk, expected one core cycle", since));
  end

  // packet receive: inputs change 1.0 to 4.5 ns after the edge

  rx_item  rx_queue[$];
  rx_item  rx_current = null;
  int      rx_index = 0;
  int      rx_wait = 0;
  bit      rx_gap_taken = 0;
  bit [7:0] rx_data_now = 0;
  bit      rx_sop_now = 0;
  bit      rx_eop_now = 0;
  bit      rx_err_now = 0;
  bit      rx_val_now = 0;
  bit      rx_prty_now = 1;
  longint  rx_bytes_sent = 0;
  int      rx_frames_sent = 0;

  realtime rx_edge_time = 0;

  function automatic void rx_push(rx_item item);
    int at = rx_queue.size();
    while (at > 0 && rx_queue[at - 1].due > item.due) at--;
    rx_queue.insert(at, item);
  endfunction

  function automatic bit rx_idle();
    if (rx_current != null) return 0;
    return rx_queue.size() == 0;
  endfunction

  function automatic void rx_step(realtime now);
    bit [31:0] noise = bench_rng.next();
    rx_val_now = 0;
    rx_data_now = noise[7:0];
    rx_sop_now = noise[8];
    rx_eop_now = noise[9];
    rx_err_now = noise[10];
    rx_prty_now = noise[11];
    if (rx_current == null) begin
      if (rx_queue.size() == 0 || rx_queue[0].due > now) return;
      rx_current = rx_queue.pop_front();
      rx_index = 0;
      rx_wait = rx_current.idle_before;
      rx_gap_taken = 0;
    end
    if (rx_wait > 0) begin
      rx_wait--;
      return;
    end
    if (!rx_gap_taken && rx_current.gap.exists(rx_index)) begin
      rx_gap_taken = 1;
      rx_wait = rx_current.gap[rx_index] - 1;
      return;
    end
    rx_gap_taken = 0;
    rx_val_now = 1;
    rx_data_now = rx_current.data[rx_index];
    rx_sop_now = rx_index == 0 && !rx_current.no_sop;
    rx_eop_now = rx_index == rx_current.data.size() - 1 && !rx_current.no_eop;
    rx_err_now = rx_eop_now ? rx_current.error_flag : noise[10];
    rx_prty_now = odd_parity(rx_data_now) ^ rx_current.bad_parity.exists(rx_index);
    if (rx_index == 0) rx_current.first_time = now + PACKET_PERIOD;
    rx_current.last_time = now + PACKET_PERIOD;
    rx_bytes_sent++;
    rx_index++;
    if (rx_index == rx_current.data.size()) begin
      rx_frames_sent++;
      rx_current = null;
    end
  endfunction

  // one change per cycle, 1.0 to 4.5 ns after the edge; idle cycles carry noise on every pin but val
  initial begin
    realtime now;
    realtime change;
    wait (started);
    forever begin
      @(posedge pkt_rx_clk);
      now = $realtime;
      rx_edge_time = now;
      model.rx_edge(now);
      if (rx_val_now)
        model.rx_byte(now, rx_data_now, rx_sop_now, rx_eop_now, rx_err_now, rx_prty_now == odd_parity(rx_data_now));
      rx_step(now);
      change = next_core_edge(now + 1.0);
      if (change <= now + 4.5) begin
        while ($realtime < change - 0.0005) @(core_clk);
      end else begin
        #4.5;
      end
      pkt_rx_data = rx_data_now;
      pkt_rx_prty = rx_prty_now;
      pkt_rx_sop = rx_sop_now;
      pkt_rx_eop = rx_eop_now;
      pkt_rx_err = rx_err_now;
      pkt_rx_val = rx_val_now;
    end
  end

  // transmit frames by bundle, for runs that follow sequence numbers across resets

  typedef struct {
    int        bundle;
    bit [15:0] sequence_number;
    bit [31:0] timestamp;
    bit        error_flag;
    int        length;
    realtime   start;
  } tx_seen_t;

  tx_seen_t tx_seen[$];
  bit       tx_watch = 0;
  realtime  tx_start_time = 0;
  bit       tx_sequence_known[BUNDLES];
  bit [15:0] tx_last_sequence[BUNDLES];

  // every whole frame carries the number after the bundle's previous whole frame, since cut and
  // dropped frames do not advance TX.sequence and the runs that watch lose no frame in the transmit FIFO
  function automatic void tx_note(byte_queue_t frame, bit error_flag);
    tx_seen_t seen;
    int header = (frame.size() > 13 && frame[12] == 8'h81 && frame[13] == 8'h00) ? 38 : 34;
    seen.bundle = frame.size() > header - 18 ? ecid_bundle(frame) : -1;
    seen.sequence_number = frame.size() > header - 13 ? {frame[header - 14], frame[header - 13]} : 16'h0;
    seen.timestamp = frame.size() > header - 5 ? {frame[header - 8], frame[header - 7], frame[header - 6], frame[header - 5]} : 32'h0;
    seen.error_flag = error_flag;
    seen.length = frame.size();
    seen.start = tx_start_time;
    tx_seen.push_back(seen);
    if (error_flag || seen.bundle < 0) return;
    if (tx_sequence_known[seen.bundle] && seen.sequence_number != tx_last_sequence[seen.bundle] + 16'd1)
      bench_error($sformatf("TX.sequence: bundle %0d sent a whole frame with sequence %04h after its whole frame %04h",
                            seen.bundle, seen.sequence_number, tx_last_sequence[seen.bundle]));
    tx_sequence_known[seen.bundle] = 1;
    tx_last_sequence[seen.bundle] = seen.sequence_number;
  endfunction

  // packet transmit: sampled half a cycle after the forwarded clock rises

  always @(negedge pkt_tx_clk) begin
    realtime now;
    now = $realtime;
    if (!rst_n || !pkt_rst_n) begin
      tx_in_frame = 0;
      tx_after_eop = 0;
      if (pkt_tx_val === 1'b1 && tx_reset_age > 1) bench_error("pkt_tx_val is 1 while the packet side is in reset");
      tx_reset_age++;
    end else begin
      tx_reset_age = 0;
      if (pkt_tx_val === 1'b1) begin
        if (pkt_tx_prty !== odd_parity(pkt_tx_data))
          bench_error($sformatf("pkt_tx_prty is %b for data %02h", pkt_tx_prty, pkt_tx_data));
        if (pkt_tx_sop === 1'b1) begin
          if (tx_in_frame) bench_error("pkt_tx_sop inside a transmit frame");
          if (tx_after_eop) bench_error("transmit frame starts in the cycle right after the previous eop");
          tx_in_frame = 1;
          tx_bytes.delete();
          tx_frames_started++;
          tx_start_time = now;
        end
        if (!tx_in_frame) begin
          bench_error($sformatf("transmit byte %02h outside a frame", pkt_tx_data));
        end else begin
          tx_bytes.push_back(pkt_tx_data);
          if (pkt_tx_eop === 1'b1) begin
            tx_in_frame = 0;
            if (model.tx_frame(now, tx_bytes, pkt_tx_err === 1'b1)) tx_frames_matched++;
            if (tx_watch) tx_note(tx_bytes, pkt_tx_err === 1'b1);
            if (pkt_tx_err !== 1'b1) loopback(tx_bytes, now);
          end
        end
        tx_after_eop = pkt_tx_eop === 1'b1;
      end else begin
        if (tx_in_frame) begin
          bench_error($sformatf("pkt_tx_val fell inside a transmit frame after %0d bytes", tx_bytes.size()));
          tx_in_frame = 0;
        end
        tx_after_eop = 0;
      end
    end
  end

  // packet transmit outputs change only just after the forwarded clock rises

  realtime tx_rise_time = -1.0e9;

  always @(posedge pkt_tx_clk) tx_rise_time = $realtime;

  always @(pkt_tx_data or pkt_tx_prty or pkt_tx_sop or pkt_tx_eop or pkt_tx_err or pkt_tx_val) begin
    realtime since;
    since = $realtime - tx_rise_time;
    if (rst_n && pkt_rst_n && $realtime > 100.0 && since >= 4.99 && since < PACKET_PERIOD - 0.01)
      bench_error($sformatf("packet transmit output changed %0.2f ns after pkt_tx_clk rose", since));
  end

  // SPI master, mode 0, sampling spi_miso just before each rising edge

  realtime sclk_rise_time = -1.0e9;
  realtime cs_edge_time = -1.0e9;

  always @(posedge spi_sclk) sclk_rise_time = $realtime;
  always @(posedge spi_cs_n or negedge spi_cs_n) cs_edge_time = $realtime;

  always @(spi_miso) begin
    if (rst_n && $realtime - sclk_rise_time > 20.0 && $realtime - cs_edge_time > 20.0)
      bench_error($sformatf("spi_miso changed %0.2f ns after the last rising spi_sclk edge (%0.2f ns after spi_cs_n)",
                            $realtime - sclk_rise_time, $realtime - cs_edge_time));
  end

  realtime spi_last_landing = 0;

  task automatic spi_write(int address, bit [63:0] words[$], bit early_release = 0, int short_bits = 0,
                           bit [7:0] command = 8'h02);
    bit frame_bits[$];
    bit [15:0] address_bits = address[15:0];
    for (int i = 7; i >= 0; i--) frame_bits.push_back(command[i]);
    for (int i = 15; i >= 0; i--) frame_bits.push_back(address_bits[i]);
    foreach (words[w]) for (int i = 63; i >= 0; i--) frame_bits.push_back(words[w][i]);
    repeat (short_bits) void'(frame_bits.pop_back());
    spi_cs_n = 0;
    spi_mosi = frame_bits[0];
    #(SPI_HALF);
    for (int n = 0; n < frame_bits.size(); n++) begin
      if (spi_miso !== 1'b0) bench_error("spi_miso is not 0 during a write");
      spi_sclk = 1;
      if (n >= 24 && (n - 24) % 64 == 63) begin
        spi_last_landing = $realtime;
        if (command == 8'h02) model.spi_write($realtime, address + (n - 24) / 64, words[(n - 24) / 64]);
      end
      if (n == frame_bits.size() - 1 && early_release) begin
        #2.0;
        spi_cs_n = 1;
        #(SPI_HALF - 2.0);
        spi_sclk = 0;
      end else begin
        #(SPI_HALF);
        spi_sclk = 0;
        if (n + 1 < frame_bits.size()) spi_mosi = frame_bits[n + 1];
        #(SPI_HALF);
      end
    end
    spi_cs_n = 1;
    #(4 * SPI_HALF);
  endtask

  task automatic spi_read(int address, int count, output bit [63:0] words[$], input bit check = 1);
    bit [15:0] address_bits = address[15:0];
    bit frame_bits[$];
    bit [63:0] word = 0;
    realtime launch = 0;
    int total = 40 + 64 * count;
    words.delete();
    for (int i = 7; i >= 0; i--) frame_bits.push_back(i < 2);
    for (int i = 15; i >= 0; i--) frame_bits.push_back(address_bits[i]);
    while (frame_bits.size() < total) frame_bits.push_back(1'b0);
    spi_cs_n = 0;
    spi_mosi = frame_bits[0];
    #(SPI_HALF);
    for (int n = 0; n < total; n++) begin
      bit sample = spi_miso;
      if (n < 40 && sample !== 1'b0) bench_error("spi_miso is not 0 before the read data");
      if (n >= 40) word = {word[62:0], sample};
      spi_sclk = 1;
      if (n >= 39 && (n - 39) % 64 == 0) launch = $realtime;
      if (n >= 40 && (n - 40) % 64 == 63) begin
        words.push_back(word);
        if (check) void'(model.read_check(address + (n - 40) / 64, word, launch, launch + 100.0));
      end
      #(SPI_HALF);
      spi_sclk = 0;
      if (n + 1 < total) spi_mosi = frame_bits[n + 1];
      #(SPI_HALF);
    end
    spi_cs_n = 1;
    #(4 * SPI_HALF);
  endtask

  task automatic write_word(int address, bit [63:0] value, bit early_release = 0);
    bit [63:0] words[$];
    words.push_back(value);
    spi_write(address, words, early_release);
  endtask

  task automatic read_word(int address, output bit [63:0] value, input bit check = 1);
    bit [63:0] words[$];
    spi_read(address, 1, words, check);
    value = words[0];
  endtask

  // a one-word write lands at the last rising edge, 4375 ns after the transaction starts
  task automatic write_word_landing_at(int address, bit [63:0] value, realtime landing);
    realtime start = landing - (SPI_HALF + 87 * 2 * SPI_HALF);
    if (start > $realtime) wait_ns(start - $realtime);
    else bench_error("bench: write scheduled too late");
    write_word(address, value);
  endtask

  // with loopback running, looped frames arrive from byte time 900 to 1600 of even frames
  function automatic bit loop_arrivals(int target, int distance);
    bit even_frame = !(model.frame[0] ^ (model.byte_time + distance >= BYTE_TIMES));
    return loop_mode != 0 && even_frame && target >= 900 && target <= 1600;
  endfunction

  // land a one-word write in column 12 of a row, where no slot plays for 33 byte times
  task automatic write_word_in_gap(int address, bit [63:0] value, int row = -1);
    int target;
    int distance;
    realtime landing;
    @(posedge tb_clk);
    #1;
    target = ((row >= 0 ? row : model.byte_time / 270 + 1) * 270 + 12) % BYTE_TIMES;
    distance = (target - model.byte_time + BYTE_TIMES) % BYTE_TIMES;
    while (distance < 100 || (row < 0 && loop_arrivals(target, distance))) begin
      if (row >= 0) begin
        distance += BYTE_TIMES;
      end else begin
        target = (target + 270) % BYTE_TIMES;
        distance = (target - model.byte_time + BYTE_TIMES) % BYTE_TIMES;
      end
    end
    landing = model.cycle_start + distance * model.bus_period + 20.0;
    write_word_landing_at(address, value, landing);
  endtask

  task automatic wait_bus_cycles(int count);
    repeat (count) @(posedge tb_clk);
    #1;
  endtask

  task automatic wait_byte_time(int target);
    do @(posedge tb_clk); while (!tb_locked || model.byte_time != target);
    #1;
  endtask

  task automatic wait_pair_start();
    do @(posedge tb_clk); while (!tb_locked || model.byte_time != 0 || model.frame[0]);
    #1;
  endtask

  task automatic wait_frames(int count);
    repeat (count) wait_byte_time(0);
  endtask

  task automatic wait_rx_idle();
    while (!rx_idle()) @(posedge pkt_rx_clk);
    repeat (4) @(posedge pkt_rx_clk);
  endtask

  task automatic wait_status(bit [63:0] mask, bit [63:0] value, realtime limit);
    bit [63:0] status;
    realtime start = $realtime;
    do begin
      read_word(ADDR_STATUS, status);
      if ($realtime - start > limit) begin
        bench_error($sformatf("STATUS stays %016h, waiting for %016h under mask %016h", status, value, mask));
        return;
      end
    end while ((status & mask) != value);
  endtask

  // reset, zero pass and reference time

  task automatic chip_reset(realtime low_time, bit with_packet);
    set_resets(0, with_packet ? 1'b0 : pkt_rst_n);
    wait_ns(low_time);
    set_resets(1, 1);
  endtask

  // the reference time takes effect at the next frame start
  task automatic bring_up(bit [31:0] reference);
    wait (tb_locked);
    #1;
    wait_status(64'h1, 64'h1, 20000.0);
    write_word_in_gap(ADDR_REF_TIME, reference);
  endtask

  // bundle plans, memory images and configuration

  typedef struct {
    bit        used;
    int        tributary;
    bit [31:0] mask;
    int        delay;
    bit [19:0] ecid;
    bit        receive;
    bit        transmit;
    bit        vlan;
    bit [15:0] sequence_number;
  } bundle_plan_t;

  bundle_plan_t plan[BUNDLES];
  bit [63:0]    map_image[256];

  function automatic void plan_bundle(int bundle, int tributary, bit [31:0] mask, int delay,
                                      bit receive, bit transmit, bit vlan);
    bit [31:0] noise = bench_rng.next();
    plan[bundle].used = 1;
    plan[bundle].tributary = tributary;
    plan[bundle].mask = mask;
    plan[bundle].delay = delay;
    plan[bundle].ecid = {noise[12:0], 7'(bundle)};
    plan[bundle].receive = receive;
    plan[bundle].transmit = transmit;
    plan[bundle].vlan = vlan;
    plan[bundle].sequence_number = noise[31:16];
  endfunction

  function automatic void clear_plans();
    foreach (plan[i]) begin
      plan[i].used = 0;
      plan[i].tributary = 0;
      plan[i].mask = 0;
      plan[i].delay = 0;
      plan[i].ecid = 0;
      plan[i].receive = 0;
      plan[i].transmit = 0;
      plan[i].vlan = 0;
      plan[i].sequence_number = 0;
    end
  endfunction

  function automatic bit [63:0] template_word(int bundle, int index);
    bit [63:0] noise = mix64(pattern_seed ^ (64'(bundle) * 4 + index) ^ 64'h5555);
    case (index)
      0: return {8'h02, 8'h4E, 16'h4154, 8'(bundle), 8'h10, noise[15:0]};
      1: return {noise[63:32], 16'h8100, noise[15:0]};
      2: return {plan[bundle].vlan, 7'(96 + bundle % 32), 4'b0, plan[bundle].ecid, noise[31:0]};
      default: return noise;
    endcase
  endfunction

  function automatic bit [63:0] receive_word(int bundle);
    return {plan[bundle].receive, 7'(plan[bundle].tributary), 4'(plan[bundle].delay), plan[bundle].ecid, plan[bundle].mask};
  endfunction

  function automatic bit [63:0] transmit_word(int bundle);
    return {plan[bundle].transmit, 47'b0, plan[bundle].sequence_number};
  endfunction

  task automatic write_templates(int first, int last);
    bit [63:0] words[$];
    for (int bundle = first; bundle <= last; bundle++)
      for (int i = 0; i < 4; i++) words.push_back(template_word(bundle, i));
    spi_write(ADDR_TEMPLATES + 4 * first, words);
  endtask

  // rewrite the changed map words, in bursts that bridge gaps of one unchanged word
  task automatic write_map();
    bit [63:0] image[256];
    bit changed[256];
    int first = 0;
    foreach (image[i]) image[i] = 0;
    foreach (plan[bundle]) begin
      if (!plan[bundle].used || !plan[bundle].receive) continue;
      for (int timeslot = 0; timeslot < timeslots(bench_ds1); timeslot++) begin
        int slot;
        if (!plan[bundle].mask[timeslot]) continue;
        slot = slot_of(bench_ds1, plan[bundle].tributary, timeslot);
        image[slot / 8][8 * (slot % 8) +: 8] = {1'b1, 7'(bundle)};
      end
    end
    foreach (image[i]) changed[i] = image[i] != map_image[i];
    while (first < 256) begin
      int last;
      bit [63:0] words[$];
      if (!changed[first]) begin
        first++;
        continue;
      end
      last = first;
      while (last + 1 < 256 && (changed[last + 1] || (last + 2 < 256 && changed[last + 2]))) last++;
      for (int i = first; i <= last; i++) words.push_back(image[i]);
      spi_write(ADDR_SLOT_MAP + first, words);
      first = last + 1;
    end
    map_image = image;
  endtask

  task automatic write_bundles(int first, int last);
    bit [63:0] words[$];
    for (int bundle = first; bundle <= last; bundle++) begin
      words.push_back(receive_word(bundle));
      words.push_back(transmit_word(bundle));
    end
    spi_write(ADDR_BUNDLE_STATE + 2 * first, words);
  endtask

  task automatic configure(int first, int last);
    write_map();
    write_templates(first, last);
    write_bundles(first, last);
  endtask

  task automatic read_counters(int first, int last, output bit [63:0] words[$]);
    spi_read(ADDR_COUNTERS + 2 * first, 2 * (last - first + 1), words);
  endtask

  // receive frames built by the far end

  function automatic byte_queue_t random_payload(int bundle);
    byte_queue_t payload;
    int count = payload_bytes(bench_ds1, plan[bundle].mask);
    for (int i = 0; i < count; i++) payload.push_back(8'(bench_rng.next()));
    if (bench_ds1 && whole_ds1(plan[bundle].mask)) begin
      payload[24] = {payload[24][7], 7'b0};
      payload[49] = {payload[49][7], 7'b0};
    end
    return payload;
  endfunction

  function automatic byte_queue_t bundle_frame(int bundle, bit [15:0] sequence_number, bit [31:0] timestamp,
                                               byte_queue_t payload);
    return mef8_frame(template_word(bundle, 0), template_word(bundle, 1), template_word(bundle, 2),
                      sequence_number, timestamp, payload);
  endfunction

  function automatic bit [30:0] playout_pair(int bundle);
    bit [31:0] played = model.frame - plan[bundle].delay;
    return played[31:1];
  endfunction

  function automatic rx_item make_item(byte_queue_t frame, realtime due);
    rx_item item = new(frame, due);
    return item;
  endfunction

  function automatic rx_item far_frame(int bundle, bit [15:0] sequence_number, bit [30:0] pair, realtime due);
    return make_item(bundle_frame(bundle, sequence_number, {pair, 1'b0}, random_payload(bundle)), due);
  endfunction

  function automatic void add_gaps(rx_item item, int percent);
    if (!bench_rng.chance(percent)) return;
    repeat (1 + bench_rng.below(3)) begin
      int at = 1 + bench_rng.below(item.data.size() - 1);
      item.gap[at] = bench_rng.chance(80) ? 1 : 1 + bench_rng.below(4);
    end
  endfunction

  // loopback of transmit frames into the receive bus

  int loop_count[BUNDLES];
  rx_item held_back[int];
  bit late_allowed = 1;

  function automatic int ecid_bundle(byte_queue_t frame);
    int header = (frame[12] == 8'h81 && frame[13] == 8'h00) ? 38 : 34;
    return int'({frame[header - 19][2:0], frame[header - 18][7:4]});
  endfunction

  int impair_counts[string];

  function automatic void impair(string what);
    if (impair_counts.exists(what)) impair_counts[what]++;
    else impair_counts[what] = 1;
  endfunction

  function automatic void loopback(byte_queue_t frame, realtime now);
    rx_item item;
    int bundle;
    if (loop_mode == 0) return;
    bundle = ecid_bundle(frame);
    loop_count[bundle]++;
    item = new(frame, now + loop_delay);
    if (loop_mode == 1) begin
      add_gaps(item, 20);
      rx_push(item);
      return;
    end
    // impaired loopback; the first pairs of a bundle go through untouched
    add_gaps(item, 35);
    if (loop_count[bundle] < 2) begin
      rx_push(item);
    end else if (held_back.exists(bundle)) begin
      impair("reorder");
      rx_push(item);
      held_back[bundle].due = now + loop_delay;
      rx_push(held_back[bundle]);
      held_back.delete(bundle);
    end else begin
      // every impairment at least once for the first bundles, then at random
      int forced[6] = '{5, 15, 25, 35, 43, 49};
      int choice = loop_count[bundle] == 2 && bundle < 12 ? forced[bundle % 6] : bench_rng.below(100);
      if (choice < 10) begin
        impair("drop");
      end else if (choice < 20) begin
        impair("duplicate");
        rx_push(item);
        rx_push(make_item(frame, now + loop_delay));
      end else if (choice < 32) begin
        held_back[bundle] = item;
      end else if (choice < 40 && late_allowed) begin
        impair("late");
        item.due = now + 800000.0;
        rx_push(item);
      end else if (choice < 46) begin
        rx_item resend = new(frame, now + loop_delay + 2000.0);
        impair("errored then resent");
        item.error_flag = 1;
        rx_push(item);
        rx_push(resend);
      end else if (choice < 52) begin
        impair("parity");
        item.bad_parity[bench_rng.below(frame.size())] = 1;
        rx_push(item);
      end else begin
        rx_push(item);
      end
    end
  endfunction

  // checks shared by several runs

  task automatic check_irq_pin();
    int expected = model.irq_expect($realtime);
    if (expected == 0 && irq_n !== 1'b0) bench_error("irq_n is high with an unmasked interrupt pending");
    if (expected == 1 && irq_n !== 1'b1) bench_error("irq_n is low with no unmasked interrupt pending");
  endtask

  function automatic void require_count(string what, longint count, longint least);
    if (count < least) bench_error($sformatf("bench: the stimulus produced %0d %s, needs at least %0d", count, what, least));
  endfunction

  function automatic longint total_count(int which, int first, int last);
    longint sum = 0;
    for (int bundle = first; bundle <= last; bundle++) sum += model.bundle_count(bundle, which);
    return sum;
  endfunction

  task automatic report_counts(int first, int last);
    $display("bundles %0d..%0d: received %0d, late %0d, duplicate %0d, out of window %0d, missing %0d, transmitted %0d, errored %0d",
             first, last, total_count(RECEIVED, first, last), total_count(LATE, first, last),
             total_count(DUPLICATE, first, last), total_count(OUT_OF_WINDOW, first, last),
             total_count(MISSING, first, last), total_count(TRANSMITTED, first, last), total_count(ERRORED, first, last));
    $display("global: tb_parity %0d, tb_c1j1 %0d, rx_parity %0d, rx_aborted %0d, rx_errored %0d, rx_other %0d, rx_ecid %0d",
             model.global_count(TB_PARITY), model.global_count(TB_C1J1), model.global_count(RX_PARITY),
             model.global_count(RX_ABORTED), model.global_count(RX_ERRORED), model.global_count(RX_OTHER),
             model.global_count(RX_ECID));
    $display("checked %0d tb_out bytes and %0d transmit frames; sent %0d receive frames, %0d bytes",
             tb_bytes_checked, tx_frames_matched, rx_frames_sent, rx_bytes_sent);
    for (int bundle = first; bundle <= last && bundle < first + 8; bundle++)
      $display("bundle %0d: %0d data bytes played", bundle, bundle_data_checked[bundle]);
  endtask

  // hold the datapath, so no count moves while the counters are read
  bit [63:0] frozen_globals[$];

  task automatic freeze_and_read(int first, int last, output bit [63:0] words[$]);
    wait_rx_idle();
    write_word_in_gap(ADDR_CONTROL, {62'b0, bench_ds1, 1'b1});
    wait_bus_cycles(40);
    read_counters(first, last, words);
    spi_read(ADDR_GLOBAL_COUNTERS, 2, frozen_globals);
  endtask

  task automatic configure_held(int first, int last);
    wait_rx_idle();
    write_word_in_gap(ADDR_CONTROL, {62'b0, bench_ds1, 1'b1});
    configure(first, last);
    write_word_in_gap(ADDR_CONTROL, {62'b0, bench_ds1, 1'b0});
  endtask

  // test=workload: all 128 bundles, a full receive bus for two frame pairs, throughput figures

  task automatic test_workload();
    bit [63:0] words[$];
    int frame_length[BUNDLES];
    bit [30:0] first_pair[BUNDLES];
    bit [15:0] first_sequence[BUNDLES];
    rx_item first_item;
    rx_item last_item;
    int rounds = 0;
    longint window_bytes = 0;
    longint taken = 0;
    real cycles;
    realtime released;
    realtime frozen;
    int pairs_counted = 0;
    int frames_counted = 0;

    chip_reset(200.0, 1);
    bring_up(32'h0010_0000 + 2 * seed);
    write_word(ADDR_CONTROL, 64'h1);

    // two bundles on every tributary and a third on tributaries 0 and 1, splitting the 32 timeslots;
    // the header templates stay zero, and the far end builds its own headers
    for (int tributary = 0; tributary < 63; tributary++) begin
      int members[$];
      int cuts[$];
      int lower = 0;
      members.push_back(tributary);
      members.push_back(tributary + 63);
      if (tributary < 2) members.push_back(126 + tributary);
      while (cuts.size() < members.size() - 1) begin
        int cut = 1 + bench_rng.below(31);
        bit seen = 0;
        foreach (cuts[i]) if (cuts[i] == cut) seen = 1;
        if (!seen) cuts.push_back(cut);
      end
      cuts.sort();
      foreach (members[i]) begin
        int upper = i < cuts.size() ? cuts[i] : 32;
        bit [63:0] mask = ((64'd1 << upper) - 1) & ~((64'd1 << lower) - 1);
        plan_bundle(members[i], tributary, mask[31:0], 3 + bench_rng.below(13), 1, 1, bench_rng.chance(25));
        lower = upper;
      end
    end
    write_map();
    write_bundles(0, BUNDLES - 1);
    write_word_in_gap(ADDR_CONTROL, 64'h0);
    released = $realtime;

    // rounds of one frame per bundle, for pairs from 2 ahead of the playout on; whatever the phase
    // of each bundle's pair boundary, every round stays 1 to 7 pairs ahead while it arrives
    wait_bus_cycles(60);
    foreach (plan[bundle]) begin
      first_pair[bundle] = playout_pair(bundle) + 2;
      first_sequence[bundle] = 16'(bench_rng.next());
    end
    while (rounds < 7 && window_bytes < 50600) begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        rx_item item = far_frame(bundle, first_sequence[bundle] + 16'(rounds), first_pair[bundle] + 31'(rounds), $realtime);
        frame_length[bundle] = item.data.size();
        window_bytes += item.data.size();
        if (first_item == null) first_item = item;
        last_item = item;
        rx_push(item);
      end
      rounds++;
    end
    wait_rx_idle();
    cycles = (last_item.last_time - first_item.first_time) / PACKET_PERIOD + 1.0;
    if (longint'(cycles) != window_bytes)
      bench_error($sformatf("bench: %0d bytes took %0.1f cycles, the receive bus was not full", window_bytes, cycles));
    $display("full receive bus: %0d rounds, %0d bytes in %0.1f us", rounds, window_bytes, cycles * PACKET_PERIOD / 1000.0);
    $display("FIGURE rx_full_start_ns %0.0f", first_item.first_time);
    $display("FIGURE rx_full_end_ns %0.0f", last_item.last_time);

    // one receive word written again while the pairs play clears that bundle and no other
    write_word_in_gap(ADDR_BUNDLE_STATE + 2 * 57, receive_word(57));
    wait_frames(1);

    // once every bundle has left a pair, the sequence numbers of its last four frames are sent again for a
    // new pair; an entry still live makes each a duplicate. The oldest go first, so all four entries are
    // still live when their resends arrive, and each has seen a retirement of another pair since it was written.
    wait_frames(1);
    for (int back = 4; back >= 1; back--) begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        if (bundle == 57) continue;
        rx_push(far_frame(bundle, first_sequence[bundle] + 16'(rounds - back), first_pair[bundle] + 31'(rounds), $realtime));
      end
    end
    wait_rx_idle();

    frozen = $realtime;
    freeze_and_read(0, BUNDLES - 1, words);
    foreach (plan[bundle]) begin
      int received = words[2 * bundle][15:0];
      if (received < rounds || words[2 * bundle][31:16] != 0 || words[2 * bundle][63:48] != 0)
        bench_error($sformatf("bundle %0d: counters %016h after %0d frames", bundle, words[2 * bundle], rounds));
      taken += (received < rounds ? received : rounds) * frame_length[bundle];
    end
    if (frozen_globals[0][63:32] != 0 || frozen_globals[1][47:0] != 0)
      bench_error($sformatf("receive frames were dropped: %016h %016h", frozen_globals[0], frozen_globals[1]));
    $display("FIGURE rx_bytes_per_cycle %0.4f", real'(taken) / cycles);

    for (int i = 0; i + 1 < pair_time_marks.size(); i++) begin
      if (pair_time_marks[i] < released || pair_time_marks[i + 1] > frozen) continue;
      pairs_counted++;
      frames_counted += pair_tx_marks[i + 1] - pair_tx_marks[i];
    end
    if (pairs_counted == 0) bench_error("bench: no whole frame pair of transmit traffic");
    else $display("FIGURE tx_packets_per_frame_pair %0.2f", real'(frames_counted) / pairs_counted);
    report_counts(0, BUNDLES - 1);
    require_count("received frames", total_count(RECEIVED, 0, BUNDLES - 1), 128 * 6);
    require_count("duplicates of live entries", total_count(DUPLICATE, 0, BUNDLES - 1), 127 * 2);
    require_count("played data bytes", tb_data_checked, 2000);
  endtask

  // a far-end frame for the next pair, and the wait until its bytes play
  task automatic expect_data(int bundle, string what);
    longint earlier = bundle_data_checked[bundle];
    bit [31:0] played;
    int waited = 0;
    wait_bus_cycles(40);
    played = model.frame - plan[bundle].delay;
    if (played[0] && model.byte_time > BYTE_TIMES - 150) wait_bus_cycles(200);
    rx_push(far_frame(bundle, plan[bundle].sequence_number - 16'd100, playout_pair(bundle) + 1, $realtime));
    while (bundle_data_checked[bundle] == earlier && waited < 3 * BYTE_TIMES) begin
      wait_bus_cycles(20);
      waited += 20;
    end
    if (bundle_data_checked[bundle] == earlier) bench_error($sformatf("bundle %0d played no data %s", bundle, what));
  endtask

  // loopback bundles on a narrow band of timeslots, so the map takes few words

  task automatic small_plan(int count, int first_tributary, int step);
    for (int bundle = 0; bundle < count; bundle++) begin
      bit [31:0] mask;
      case (bundle % 4)
        0: mask = 32'h0000_1FFF;
        1: mask = 32'h0000_0010 | (32'h1 << (5 + bench_rng.below(8)));
        2: mask = (bench_rng.next() & 32'h0000_1FFF) | 32'h0000_1000;
        default: mask = 32'h0000_0F0F;
      endcase
      plan_bundle(bundle, (first_tributary + step * bundle) % 63, mask, 4 + bundle % 5, 1, 1, bundle % 3 == 1);
    end
  endtask

  // test=bist: the March test over SPI, started in traffic once in each cycle of the six-cycle wheel

  task automatic test_bist();
    bit [63:0] words[$];
    bit [63:0] value;
    int offsets[4];
    int windows[4] = '{ADDR_BUNDLE_STATE, ADDR_SLOT_MAP, ADDR_COUNTERS, ADDR_TEMPLATES};
    chip_reset(200.0, 1);
    bring_up(32'h0300_0000);
    write_word(ADDR_IRQ_MASK, 64'h1);
    plan_bundle(0, 8, 32'h0000_0003, 4, 1, 1, 0);
    plan_bundle(1, 9, 32'h0000_0101, 5, 1, 1, 1);
    configure_held(0, 1);

    // patterns in words that no bundle uses, so that zeros afterwards mean something
    offsets = '{2 * (8 + bench_rng.below(100)), 200 + bench_rng.below(40), 2 * (8 + bench_rng.below(100)), 16 + bench_rng.below(400)};
    foreach (windows[w]) begin
      words.delete();
      repeat (16) words.push_back(w == 0 ? {1'b0, 31'(bench_rng.next()), bench_rng.next()}
                                         : w == 1 ? {bench_rng.next(), bench_rng.next()} & 64'h7F7F_7F7F_7F7F_7F7F
                                                  : {bench_rng.next(), bench_rng.next()});
      spi_write(windows[w] + offsets[w], words);
      if (w == 1) for (int i = 0; i < 16; i++) map_image[offsets[w] + i] = words[i];
    end
    wait_frames(1);

    for (int phase = 0; phase < 6; phase++) begin
      realtime landing;
      wait_bus_cycles(1);
      landing = model.cycle_start + 100 * model.bus_period + phase * core_period + 1.0;
      rx_push(far_frame(1, plan[1].sequence_number - 16'd50, playout_pair(1) + 2, landing - 300.0));
      write_word_landing_at(ADDR_CONTROL, 64'h4, landing);
      if (phase == 0) begin
        $display("FIGURE bist_start_ns %0.0f", spi_last_landing);
        rx_push(far_frame(0, 16'h1234, playout_pair(0) + 2, $realtime));
        read_word(ADDR_STATUS, value);
        read_word(ADDR_BUNDLE_STATE, value);
        write_word(ADDR_TEMPLATES + 8, 64'hDEAD_BEEF_0000_0001);
        read_word(ADDR_TEMPLATES + 8, value);
      end
      wait_status(64'h6, 64'h4, 80000.0);
      if (phase == 0) begin
        $display("FIGURE bist_end_ns %0.0f", $realtime);
        read_word(ADDR_BIST_RESULT, value);
        read_word(ADDR_IRQ_STATUS, value);
        #1500;
        check_irq_pin();
        foreach (windows[w]) spi_read(windows[w] + offsets[w], 16, words);
        spi_read(ADDR_BUNDLE_STATE, 4, words);
        spi_read(ADDR_COUNTERS, 4, words);
        spi_read(ADDR_TEMPLATES, 8, words);
        write_word(ADDR_IRQ_STATUS, 64'h7);
        #1500;
        check_irq_pin();
      end else begin
        read_word(ADDR_BIST_RESULT, value);
      end
      // memories are zero after the run, so the map and bundle words are written again without a hold;
      // the transmit words stay clear of a frame start, where the packetizer reads them
      foreach (map_image[i]) map_image[i] = 0;
      write_map();
      if (model.byte_time < 400 || model.byte_time > BYTE_TIMES - 530) wait_byte_time(400);

      // bundle 0 comes back with the delay whose played frame is the second of its pair, so that the
      // next pair, which the far end sends, starts playing at the next frame start
      plan[0].delay = model.frame[0] ? 4 : 5;
      write_bundles(0, 1);
      expect_data(0, $sformatf("after the BIST started in wheel cycle %0d", phase));
    end
    freeze_and_read(0, 1, words);
    report_counts(0, 1);
  endtask

  // test=bist_fault: stuck cells planted by the SRAM models, one entry of +sram_fault per March in
  // the same form as the models read it, and a clean March after the last entry

  string bist_macro_names[14] = '{"u_core.u_bank_0.u_macro", "u_core.u_bank_1.u_macro", "u_core.u_bank_2.u_macro",
                                  "u_core.u_bank_3.u_macro", "u_core.u_bank_4.u_macro", "u_core.u_bank_5.u_macro",
                                  "u_core.u_bank_6.u_macro", "u_core.u_bank_7.u_macro", "u_core.u_pkt_buffer_0.u_macro",
                                  "u_core.u_pkt_buffer_1.u_macro", "u_core.u_templates.u_macro",
                                  "u_core.u_bundle_state.u_macro", "u_core.u_slot_map.u_macro",
                                  "u_core.u_counters.u_macro"};

  function automatic bit text_contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // expected BIST_RESULT of each March: fail bits, and the address planted in each memory
  function automatic void plan_bist_faults(string plan, ref bit [13:0] fails[$], ref int addresses[$][14]);
    int march = 0;
    int start = 0;
    int none[14];
    foreach (none[m]) none[m] = 0;
    fails.delete();
    addresses.delete();
    fails.push_back('0);
    addresses.push_back(none);
    for (int i = 0; i <= plan.len(); i++) begin
      if (i == plan.len() || plan.getc(i) == "," || plan.getc(i) == "+") begin
        string entry = plan.substr(start, i - 1);
        string fields[4] = '{"", "", "", ""};
        int field = 0;
        for (int j = 0; j < entry.len(); j++) begin
          if (entry.getc(j) == ":") begin
            if (field < 3) field++;
          end else begin
            fields[field] = {fields[field], entry.substr(j, j)};
          end
        end
        for (int m = 0; m < 14; m++) begin
          if (fields[0].len() > 0 && text_contains(bist_macro_names[m], fields[0])) begin
            fails[march][m] = 1;
            addresses[march][m] = fields[1].len() > 0 ? fields[1].atoi() : 3;
          end
        end
        if (i < plan.len() && plan.getc(i) == ",") begin
          march++;
          fails.push_back('0);
          addresses.push_back(none);
        end
        start = i + 1;
      end
    end
    if (plan.len() > 0) begin
      fails.push_back('0);
      addresses.push_back(none);
    end
  endfunction

  task automatic test_bist_fault();
    string plan = "";
    bit [13:0] fails[$];
    int addresses[$][14];
    bit [63:0] words[$];
    bit [63:0] status;
    bit [63:0] value;
    void'($value$plusargs("sram_fault=%s", plan));
    plan_bist_faults(plan, fails, addresses);
    chip_reset(200.0, 1);
    bring_up(32'h0700_0000);
    read_word(ADDR_BIST_RESULT, value);

    foreach (fails[k]) begin
      bit [63:0] expected = {50'd0, fails[k]};
      realtime start;
      for (int m = 0; m < 14; m++) begin
        if (fails[k][m]) begin
          expected[31:28] = 4'(m);
          expected[24:16] = 9'(addresses[k][m]);
          break;
        end
      end
      write_word(ADDR_CONTROL, 64'h4);
      start = $realtime;
      read_word(ADDR_STATUS, status, 0);
      if (!status[1]) bench_error($sformatf("March %0d: STATUS %016h after bist_start, expected bist_busy", k, status));
      while (status[1] && $realtime - start < 80000.0) read_word(ADDR_STATUS, status, 0);

      // the last March is clean, so the model checks it as well
      read_word(ADDR_STATUS, status, k == fails.size() - 1);
      read_word(ADDR_BIST_RESULT, value, k == fails.size() - 1);
      $display("March %0d: STATUS %016h BIST_RESULT %016h, expected %016h", k, status, value, expected);
      if (status !== {60'd0, |fails[k], 3'b101})
        bench_error($sformatf("March %0d: STATUS %016h, expected %016h", k, status, {60'd0, |fails[k], 3'b101}));
      if (value !== expected)
        bench_error($sformatf("March %0d: BIST_RESULT %016h, expected %016h", k, value, expected));

      // the zero pass clears a memory whose cell failed
      if (k == 0) spi_read(ADDR_TEMPLATES, 8, words);
    end
  endtask

  // test=loopback: E1 loopback with impairments, every counter against the model

  task automatic test_loopback();
    bit [63:0] words[$];
    bit [63:0] value;
    bit [30:0] pair;
    bit [15:0] sequence_number = 16'h7000;
    bit [15:0] other_sequence = 16'h0100;
    realtime now;
    byte_queue_t frame;
    rx_item item;

    chip_reset(200.0, 1);
    bring_up(32'h0600_0000 + 2 * seed);
    write_word(ADDR_IRQ_MASK, 64'h7);
    for (int bundle = 0; bundle < 16; bundle++) begin
      bit [31:0] mask;
      case (bundle % 4)
        0: mask = 32'h0000_1FFF;
        1: mask = 32'h1 << bench_rng.below(13);
        default: mask = bench_rng.next() & bench_rng.next() & 32'h0000_1FFF | 32'h0000_0100;
      endcase
      plan_bundle(bundle, 16 + bundle, mask, 8, 1, 1, bundle % 3 == 0);
    end
    plan_bundle(16, 32, 32'h0000_00FF, 8, 1, 0, 0);
    plan_bundle(17, 33, 32'h0000_1FFF, 8, 1, 0, 1);
    plan_bundle(100, 62, 32'h0000_0001, 8, 0, 0, 0);
    configure_held(0, 17);
    loop_mode = 2;
    loop_delay = 60000.0;

    // telecom input faults a few frames ahead
    wait_byte_time(100);
    tb_parity_fault[fault_key(model.frame + 3, 500)] = 1;
    tb_parity_fault[fault_key(model.frame + 3, 1700)] = 1;
    tb_parity_fault[fault_key(model.frame + 5, 30)] = 1;
    tb_c1j1_fault[fault_key(model.frame + 4, 7)] = 1;
    tb_c1j1_fault[fault_key(model.frame + 6, 0)] = 1;
    wait_frames(3);

    // far-end frames of every receive outcome, in the middle of an odd frame
    do wait_byte_time(1300); while (!model.frame[0]);
    now = $realtime;
    pair = playout_pair(16);
    item = far_frame(16, sequence_number, pair + 2, now);
    item.no_eop = 1;
    repeat (item.data.size() - 20) void'(item.data.pop_back());
    rx_push(item);
    impair("aborted");
    rx_push(far_frame(16, sequence_number, pair + 2, now));
    frame = bundle_frame(16, sequence_number + 1, {pair + 3, 1'b0}, random_payload(16));
    frame[14] = frame[14] ^ 8'h80;
    rx_push(make_item(frame, now));
    impair("wrong ecid");
    frame = mef8_frame(template_word(100, 0), template_word(100, 1), template_word(100, 2), 16'h0, {pair + 2, 1'b0},
                       random_payload(100));
    rx_push(make_item(frame, now));
    impair("disabled bundle");
    item = make_item(frame, now);
    item.no_sop = 1;
    item.no_eop = 1;
    repeat (item.data.size() - 5) void'(item.data.pop_back());
    rx_push(item);
    impair("bytes outside a frame");
    item = make_item(frame, now);
    repeat (item.data.size() - 1) void'(item.data.pop_back());
    rx_push(item);
    frame = bundle_frame(16, sequence_number + 1, {pair + 3, 1'b0}, random_payload(16));
    frame[12] = 8'h08;
    frame[13] = 8'h00;
    rx_push(make_item(frame, now));
    frame = bundle_frame(16, sequence_number + 1, {pair + 3, 1'b0}, random_payload(16));
    frame[22] = 8'h40;
    rx_push(make_item(frame, now));
    frame = bundle_frame(16, sequence_number + 1, {pair + 3, 1'b1}, random_payload(16));
    rx_push(make_item(frame, now));
    frame = bundle_frame(16, sequence_number + 1, {pair + 3, 1'b0}, random_payload(16));
    repeat (frame.size() - 25) void'(frame.pop_back());
    rx_push(make_item(frame, now));
    impair("other");
    frame = bundle_frame(16, sequence_number + 30, {pair + 6, 1'b0}, random_payload(16));
    frame[19] = 8'h22;
    rx_push(make_item(frame, now));
    frame = bundle_frame(17, other_sequence, {pair + 3, 1'b0}, random_payload(17));
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    rx_push(make_item(frame, now));
    impair("wrong length");
    frame = bundle_frame(16, sequence_number + 1, {pair + 3, 1'b0}, random_payload(16));
    repeat (frame.size() - 10) void'(frame.pop_back());
    item = make_item(frame, now);
    item.error_flag = 1;
    rx_push(item);
    item = far_frame(16, sequence_number + 1, pair + 3, now);
    item.error_flag = 1;
    rx_push(item);
    rx_push(far_frame(16, sequence_number + 1, pair + 3, now));
    impair("errored then resent");
    rx_push(far_frame(16, sequence_number + 20, pair + 9, now));
    rx_push(far_frame(16, sequence_number - 11, pair + 4, now));
    rx_push(far_frame(16, sequence_number + 21, pair, now));
    rx_push(far_frame(16, sequence_number, pair + 5, now));
    rx_push(far_frame(16, sequence_number + 3, pair + 5, now));
    rx_push(far_frame(16, sequence_number + 2, pair + 4, now));
    rx_push(far_frame(17, other_sequence + 5, pair, now));
    rx_push(far_frame(17, other_sequence + 6, pair + 8, now));
    item = far_frame(17, other_sequence + 1, pair + 2, now);
    item.bad_parity[40] = 1;
    item.gap[3] = 1;
    item.gap[50] = 2;
    rx_push(item);
    impair("far-end set");

    // a late copy arrives six frame times on, so the last frames make none and the end comes sooner
    late_allowed = 0;
    wait_frames(5);
    loop_mode = 0;
    wait_frames(2);
    wait_rx_idle();

    // interrupts: pending alarms, cleared, then a single telecom parity error
    read_word(ADDR_IRQ_STATUS, value);
    check_irq_pin();
    write_word(ADDR_IRQ_STATUS, 64'h7);
    #1500;
    read_word(ADDR_IRQ_STATUS, value);
    check_irq_pin();
    tb_parity_fault[fault_key(model.frame, 2000)] = 1;
    tb_parity_fault[fault_key(model.frame + 1, 900)] = 1;
    wait_byte_time(1000);
    wait_bus_cycles(40);
    read_word(ADDR_IRQ_STATUS, value);
    check_irq_pin();
    write_word(ADDR_IRQ_MASK, 64'h5);
    #1500;
    check_irq_pin();

    freeze_and_read(0, 17, words);
    read_counters(100, 100, words);
    report_counts(0, 17);
    foreach (impair_counts[what]) $display("impairment %s: %0d", what, impair_counts[what]);
    require_count("reordered frames", impair_counts.exists("reorder") ? impair_counts["reorder"] : 0, 2);
    require_count("dropped frames", impair_counts.exists("drop") ? impair_counts["drop"] : 0, 2);
    require_count("late frames", total_count(LATE, 0, 17), 3);
    require_count("duplicates", total_count(DUPLICATE, 0, 17), 3);
    require_count("out-of-window frames", total_count(OUT_OF_WINDOW, 0, 17), 2);
    require_count("missing pairs", total_count(MISSING, 0, 17), 3);
    require_count("errored frames", total_count(ERRORED, 0, 17), 3);
    require_count("rx_parity counts", model.global_count(RX_PARITY), 1);
    require_count("rx_aborted counts", model.global_count(RX_ABORTED), 1);
    require_count("rx_other counts", model.global_count(RX_OTHER), 4);
    require_count("rx_ecid counts", model.global_count(RX_ECID), 2);
    require_count("rx_errored counts", model.global_count(RX_ERRORED), 3);
    require_count("tb_parity counts", model.global_count(TB_PARITY), 3);
    require_count("tb_c1j1 counts", model.global_count(TB_C1J1), 2);
  endtask

  // test=ds1: DS1 line with whole-line bundles and their framing bits

  task automatic test_ds1();
    bit [63:0] words[$];
    bit [15:0] sequence_number = 16'h0400;
    chip_reset(200.0, 1);
    bring_up(32'h0700_0000);
    bench_ds1 = 1;
    write_word(ADDR_CONTROL, 64'h3);
    plan_bundle(0, 5, 32'h00FF_FFFF, 5, 1, 1, 0);
    plan_bundle(1, 83, 32'h00FF_FFFF, 4, 1, 1, 1);
    plan_bundle(2, 10, 32'h00F0_0F00, 6, 1, 1, 0);
    plan_bundle(3, 0, 32'h0080_0001, 7, 1, 1, 1);
    plan_bundle(4, 40, 32'h00FF_FFFF, 6, 1, 0, 0);
    configure_held(0, 4);
    loop_mode = 1;
    loop_delay = 60000.0;

    // far-end frames whose framing bytes carry stray low bits; only bit 7 may reach tb_out
    for (int i = 0; i < 3; i++) begin
      byte_queue_t payload;
      wait_pair_start();
      wait_byte_time(900);
      payload = random_payload(4);
      payload[24] = i[0] ? 8'hFF : 8'h7F;
      payload[49] = i[0] ? 8'h3C : 8'hC3;
      rx_push(make_item(bundle_frame(4, sequence_number + 16'(i), {playout_pair(4) + 2, 1'b0}, payload), $realtime));
    end
    wait_frames(3);
    freeze_and_read(0, 4, words);
    report_counts(0, 4);
    $display("checked %0d framing bytes with data", tb_framing_checked);
    require_count("framing bytes played", tb_framing_checked, 10);
  endtask

  // test=resets: rst_n, pkt_rst_n and soft reset, alone and together, in traffic

  bit [15:0] filler_sequence = 16'h2000;
  bit [15:0] probe_sequence = 16'h5000;

  task automatic reset_setup();
    small_plan(5, 8, 1);
    for (int bundle = 0; bundle < 5; bundle++) plan[bundle].mask |= 32'h0000_0100;
    plan_bundle(6, 13, 32'h0000_0F00, 6, 1, 0, 0);
    plan_bundle(7, 14, 32'h0000_1FFF, 6, 1, 0, 0);
    configure_held(0, 7);
    loop_mode = 1;
    loop_delay = 60000.0;
  endtask

  // a frame of bundle 7 without eop whose bytes are taken at the rising edges from first_edge on
  function automatic rx_item filler_frame(realtime first_edge, int length);
    rx_item item = far_frame(7, filler_sequence, playout_pair(7) + 3, first_edge - PACKET_PERIOD - 5.0);
    filler_sequence += 16'd1;
    item.no_eop = 1;
    while (item.data.size() > length) void'(item.data.pop_back());
    return item;
  endfunction

  // pkt_rst_n for 200 ns, inside a transmit burst and a receive frame, a new frame in the first cycle after
  task automatic packet_reset_event(int index);
    realtime release_offset[3] = '{9.5, 3.3, 6.6};
    realtime first_edge;
    realtime assert_at;
    realtime release_at;
    rx_item item;
    bit [63:0] words[$];
    wait_pair_start();
    wait_bus_cycles(20 + 9 * index);
    @(posedge pkt_rx_clk);
    first_edge = rx_edge_time + 3 * PACKET_PERIOD;
    item = filler_frame(first_edge, 60);
    rx_push(item);

    // the release falls between the filler's last byte and the next edge; the first release lies
    // 0.5 ns before that edge, inside its setup window
    release_at = first_edge + (item.data.size() - 1) * PACKET_PERIOD + release_offset[index];
    assert_at = release_at - 200.0;

    // after the release, sop on the first edge and on the third is dropped without a count; the next frame is
    // taken, and would be a duplicate of the second if that were taken too
    item = far_frame(6, probe_sequence, playout_pair(6) + 2, first_edge - PACKET_PERIOD - 5.0);
    item.no_eop = 1;
    while (item.data.size() > 2) void'(item.data.pop_back());
    rx_push(item);
    rx_push(far_frame(6, probe_sequence + 1, playout_pair(6) + 3, first_edge - PACKET_PERIOD - 4.0));
    rx_push(far_frame(6, probe_sequence + 2, playout_pair(6) + 3, first_edge - PACKET_PERIOD - 3.0));
    probe_sequence += 16'd3;
    wait_ns(assert_at - $realtime);
    set_resets(1, 0);
    #200.0;
    set_resets(1, 1);
    wait_bus_cycles(200);

    // a frame taken from the third edge shows as a duplicate here
    spi_read(ADDR_COUNTERS + 2 * 6, 1, words);
  endtask

  // test_mode selects chain 5 onto tb_out_spe, so it changes where tb_out does, one core cycle after tb_clk rises
  task automatic set_test_mode(bit value);
    @(posedge tb_clk);
    @(posedge core_clk);
    test_mode = value;
  endtask

  // With test_mode 1 the reset synchronizers pass pkt_rst_n straight through. A frame whose sop is sampled on
  // the last edge before the release is dropped without a count, so the next frame for its pair is no duplicate.
  task automatic packet_reset_in_test_mode();
    realtime first_edge;
    bit [30:0] pair = playout_pair(6) + 2;
    bit [63:0] words[$];
    set_test_mode(1);
    @(posedge pkt_rx_clk);
    first_edge = rx_edge_time + 25 * PACKET_PERIOD;
    rx_push(far_frame(6, probe_sequence, pair, first_edge - PACKET_PERIOD - 5.0));
    wait_ns(first_edge + 5.0 - 200.0 - $realtime);
    set_resets(1, 0);
    #200.0;
    set_resets(1, 1);
    wait_ns(2000.0);
    set_test_mode(0);

    rx_push(far_frame(6, probe_sequence + 1, pair, $realtime));
    probe_sequence += 16'd2;
    wait_bus_cycles(200);
    spi_read(ADDR_COUNTERS + 2 * 6, 1, words);
  endtask

  // soft reset landing inside a transmit burst and a receive frame, optionally with pkt_rst_n inside it
  task automatic soft_reset_event(int index, bit with_packet);
    realtime landing;
    realtime first_edge;
    bit [63:0] value;
    do wait_byte_time(BYTE_TIMES - 200); while (!model.frame[0]);
    landing = model.cycle_start + 240 * model.bus_period + index * core_period / 3.0 + 0.3;
    first_edge = rx_edge_time + PACKET_PERIOD * $ceil((landing - 500.0 - rx_edge_time) / PACKET_PERIOD);
    rx_push(filler_frame(first_edge, 98));
    write_word_landing_at(ADDR_CONTROL, 64'h1, landing);
    if (with_packet) begin
      wait_ns(3000.0 + 2.3 * index);
      set_resets(1, 0);
      #200.0;
      set_resets(1, 1);
      rx_push(far_frame(6, probe_sequence, playout_pair(6) + 2, $realtime));
      probe_sequence += 16'd1;
    end
    wait_bus_cycles(100);
    wait_rx_idle();
    write_word_in_gap(ADDR_CONTROL, 64'h0);
    rx_push(far_frame(6, probe_sequence, playout_pair(6) + 2, spi_last_landing - 5.0));
    rx_push(far_frame(6, probe_sequence + 1, playout_pair(6) + 3, spi_last_landing + 3000.0));
    probe_sequence += 16'd2;
    read_word(ADDR_CONTROL, value);
    wait_frames(1);
  endtask

  // rst_n for 200 ns, alone or with the other two resets, then an SPI read in the first cycle after
  task automatic chip_reset_event(int kind);
    realtime first_edge;
    bit [63:0] value;
    wait_pair_start();
    wait_bus_cycles(30 + 11 * kind);
    if (kind == 1) begin
      wait_rx_idle();
      write_word_in_gap(ADDR_CONTROL, 64'h1);
      wait_bus_cycles(20);
    end
    @(posedge pkt_rx_clk);
    first_edge = rx_edge_time + 3 * PACKET_PERIOD;
    rx_push(filler_frame(first_edge, 98));
    wait_ns(first_edge + 30 * PACKET_PERIOD + 3.3 * kind - $realtime);
    rx_queue.delete();
    held_back.delete();
    set_resets(0, kind == 0);
    #200.0;
    set_resets(1, 1);
    #1.0;
    read_word(ADDR_ID, value);
    bring_up(32'h0200_0000 + 1000 * kind);
    foreach (map_image[i]) map_image[i] = 0;
    if (kind == 1) begin
      configure_held(0, 7);
      wait_frames(1);
    end
  endtask

  task automatic test_resets();
    bit [63:0] words[$];
    chip_reset(200.0, 1);
    bring_up(32'h0200_0000);
    reset_setup();
    for (int i = 0; i < 3; i++) packet_reset_event(i);
    packet_reset_in_test_mode();
    soft_reset_event(0, 0);
    soft_reset_event(2, 1);
    spi_read(ADDR_GLOBAL_COUNTERS, 2, words);
    chip_reset_event(0);
    chip_reset_event(1);
    expect_data(6, "after the resets");
    freeze_and_read(0, 7, words);
    report_counts(0, 7);
  endtask

  // test=spi: every register, each memory window, bursts, early release, cut and unknown transactions

  task automatic test_spi();
    bit [63:0] words[$];
    bit [63:0] value;
    int unmapped[8] = '{'h0009, 'h000F, 'h0FFF, 'h1300, 'h13FF, 'h1600, 'h8000, 'hFFFF};
    int windows[4] = '{ADDR_BUNDLE_STATE, ADDR_SLOT_MAP, ADDR_COUNTERS, ADDR_TEMPLATES};
    int sizes[4] = '{256, 256, 256, 512};
    int bundle_offset = 0;
    int fault_time;

    // a write during rst_n is ignored, and reads return zero during the zero pass
    set_resets(0, 0);
    #500.0;
    write_word(ADDR_IRQ_MASK, 64'h7);
    set_resets(1, 1);
    #1.0;
    read_word(ADDR_ID, value);
    bring_up(32'h0800_0000);
    spi_read(ADDR_ID, 9, words);

    // interrupt pin
    write_word(ADDR_IRQ_MASK, 64'hFFFF_FFFF_FFFF_FFFF);
    read_word(ADDR_IRQ_MASK, value);
    write_word(ADDR_IRQ_MASK, 64'h2);
    write_word(ADDR_IRQ_STATUS, 64'h7);
    #1500;
    check_irq_pin();
    wait_bus_cycles(1);
    if (model.byte_time > BYTE_TIMES - 200) wait_byte_time(0);
    fault_time = model.byte_time + 50;
    tb_parity_fault[fault_key(model.frame, fault_time)] = 1;
    wait_byte_time(fault_time + 123);
    check_irq_pin();
    read_word(ADDR_IRQ_STATUS, value);
    write_word(ADDR_IRQ_MASK, 64'h5);
    #1500;
    check_irq_pin();
    write_word(ADDR_IRQ_MASK, 64'h2);
    #1500;
    check_irq_pin();
    write_word(ADDR_IRQ_STATUS, 64'h2);
    #1500;
    check_irq_pin();

    // registers
    write_word(ADDR_CONTROL, 64'hFFFF_FFFF_FFFF_FFFB);
    read_word(ADDR_CONTROL, value);
    write_word(ADDR_CONTROL, 64'h1);
    write_word(ADDR_GLOBAL_COUNTERS, {bench_rng.next(), bench_rng.next()});
    write_word(ADDR_GLOBAL_COUNTERS_2, {bench_rng.next(), bench_rng.next()});
    write_word(ADDR_ID, 64'h0);
    write_word(ADDR_STATUS, 64'hF);
    write_word(ADDR_BIST_RESULT, 64'hFFFF);
    write_word_in_gap(ADDR_REF_TIME, 32'h1234_5678);
    wait_byte_time(10);
    spi_read(ADDR_ID, 9, words);
    foreach (unmapped[i]) begin
      write_word(unmapped[i], {bench_rng.next(), bench_rng.next()});
      read_word(unmapped[i], value);
    end

    // memory windows: random bursts, their ends, and bursts across their edges
    foreach (windows[w]) begin
      int offset = 1 + bench_rng.below(sizes[w] - 18);
      if (w == 0) bundle_offset = offset;
      words.delete();
      repeat (16) words.push_back({bench_rng.next(), bench_rng.next()});
      spi_write(windows[w] + offset, words);
      spi_read(windows[w] + offset, 16, words);
      write_word(windows[w], {bench_rng.next(), bench_rng.next()});
      read_word(windows[w], value);
    end
    words.delete();
    repeat (4) words.push_back({bench_rng.next(), bench_rng.next()});
    spi_write(ADDR_BUNDLE_STATE + 254, words);
    spi_write(ADDR_COUNTERS + 254, words);
    spi_write(ADDR_TEMPLATES + 510, words);
    spi_read(ADDR_BUNDLE_STATE + 254, 4, words);
    spi_read(ADDR_COUNTERS + 254, 4, words);
    spi_read(ADDR_TEMPLATES + 510, 4, words);

    // spi_cs_n raised right after the last rising edge still writes
    write_word(ADDR_TEMPLATES + 100, 64'hA5A5_0000_1111_2222, 1);
    read_word(ADDR_TEMPLATES + 100, value);
    write_word(ADDR_SLOT_MAP + 17, 64'h0123_4567_89AB_CDEF, 1);
    read_word(ADDR_SLOT_MAP + 17, value);
    write_word(ADDR_IRQ_MASK, 64'h4, 1);
    read_word(ADDR_IRQ_MASK, value);

    // a word with fewer than 64 bits is not written, an unknown command writes nothing
    words.delete();
    words.push_back(64'h1111_2222_3333_4444);
    words.push_back(64'h5555_6666_7777_8888);
    spi_write(ADDR_TEMPLATES + 200, words, 0, 30);
    spi_read(ADDR_TEMPLATES + 200, 2, words);
    words.delete();
    words.push_back(64'hFFFF_0000_FFFF_0000);
    spi_write(ADDR_TEMPLATES + 300, words, 0, 0, 8'h07);
    spi_write(ADDR_IRQ_MASK, words, 0, 0, 8'h82);
    read_word(ADDR_TEMPLATES + 300, value);
    read_word(ADDR_IRQ_MASK, value);

    // leave no bundle enabled behind the held datapath
    words.delete();
    repeat (16) words.push_back(64'h0);
    spi_write(ADDR_BUNDLE_STATE + bundle_offset, words);
    write_word(ADDR_BUNDLE_STATE, 64'h0);
    repeat (14) void'(words.pop_back());
    spi_write(ADDR_BUNDLE_STATE + 254, words);
    write_word_in_gap(ADDR_CONTROL, 64'h0, 1);
    spi_read(ADDR_ID, 9, words);
  endtask

  // test=playout: reference time wrap, delay 15, window edges, restart (in four clock-gate groups of the reorder
  // table), rewrite of delay and reference time

  // bundles that run bundle 3's far-end restart in other clock-gate groups of the reorder table (eight
  // bundles to a gate): in the first group's upper half, in a middle group and in the last group
  localparam int RESTART_BUNDLES[3] = '{6, 45, 126};

  task automatic test_playout();
    bit [63:0] words[$];
    bit [30:0] pair;
    bit [15:0] sequence_number = 16'h0300;
    longint earlier[BUNDLES];
    longint restart_mark;
    longint restart_marks[3];
    bit [31:0] frame_mark;
    int waited = 0;
    chip_reset(200.0, 1);
    bring_up(32'hFFFF_FFF8);
    plan_bundle(0, 0, 32'h0000_00FF, 15, 1, 1, 0);
    plan_bundle(1, 1, 32'h0000_1FFF, 6, 1, 1, 1);
    plan_bundle(2, 2, 32'h0000_00F0, 4, 1, 0, 0);
    plan_bundle(3, 3, 32'h0000_0003, 8, 1, 0, 0);
    plan_bundle(4, 4, 32'h0000_0F00, 4, 1, 1, 0);
    foreach (RESTART_BUNDLES[i]) plan_bundle(RESTART_BUNDLES[i], 5 + i, 32'h0000_0003, 8, 1, 0, i % 2);
    configure_held(0, 4);
    foreach (RESTART_BUNDLES[i]) configure_held(RESTART_BUNDLES[i], RESTART_BUNDLES[i]);
    loop_mode = 1;
    loop_delay = 60000.0;

    // in the first frame of a pair: the far end of bundle 3 runs with high sequence numbers, so sequence 0
    // is out of window while they live; bundle 2 gets the window edges, a packet in the first frame of its
    // own pair, and one ending in error. The restart bundles, with bundle 3's delay, take its packets.
    wait_pair_start();
    wait_byte_time(600);
    frame_mark = model.frame;
    pair = playout_pair(3);
    rx_push(far_frame(3, 16'd1000, pair + 2, $realtime));
    rx_push(far_frame(3, 16'd1001, pair + 3, $realtime));
    rx_push(far_frame(3, 16'd0, pair + 4, $realtime));
    foreach (RESTART_BUNDLES[i]) begin
      rx_push(far_frame(RESTART_BUNDLES[i], 16'd1000, pair + 2, $realtime));
      rx_push(far_frame(RESTART_BUNDLES[i], 16'd1001, pair + 3, $realtime));
      rx_push(far_frame(RESTART_BUNDLES[i], 16'd0, pair + 4, $realtime));
    end
    pair = playout_pair(2);
    rx_push(far_frame(2, sequence_number, pair + 7, $realtime));
    rx_push(far_frame(2, sequence_number + 1, pair + 8, $realtime));
    rx_push(far_frame(2, sequence_number + 2, pair, $realtime));
    rx_push(far_frame(2, sequence_number + 3, pair + 1, $realtime));
    begin
      rx_item item = far_frame(2, sequence_number + 4, pair + 2, $realtime);
      item.error_flag = 1;
      rx_push(item);
      rx_push(far_frame(2, sequence_number + 4, pair + 2, $realtime));
    end

    // delay of bundle 1 rewritten in traffic: the gap plays all ones
    plan[1].delay = 10;
    write_word_in_gap(ADDR_BUNDLE_STATE + 2, receive_word(1), 1);
    earlier = bundle_data_checked;

    // eight pairs ahead at its timestamp byte, seven at eop after a long val gap: out of window, never played
    do wait_byte_time(BYTE_TIMES - 100); while (model.frame[0] == plan[2].delay[0]);
    begin
      rx_item item = far_frame(2, sequence_number + 10, playout_pair(2) + 8, $realtime);
      item.gap[40] = 800;
      rx_push(item);
    end

    // the far end of bundle 3 restarts at sequence 0 once its entries have ended; the later entry's pair
    // leaves playout in the seventh frame after the first packets. An entry ends when its retire clocks
    // the bundle's own gate, and a live one would put the restart out of window.
    while (model.frame != frame_mark + 7) wait_byte_time(0);
    wait_byte_time(600);
    restart_mark = bundle_data_checked[3];
    rx_push(far_frame(3, 16'd0, playout_pair(3) + 2, $realtime));
    rx_push(far_frame(3, 16'd1, playout_pair(3) + 3, $realtime));
    foreach (RESTART_BUNDLES[i]) begin
      restart_marks[i] = bundle_data_checked[RESTART_BUNDLES[i]];
      rx_push(far_frame(RESTART_BUNDLES[i], 16'd0, playout_pair(3) + 2, $realtime));
      rx_push(far_frame(RESTART_BUNDLES[i], 16'd1, playout_pair(3) + 3, $realtime));
    end
    while (waited < 10 * BYTE_TIMES && (bundle_data_checked[0] == 0 || bundle_data_checked[1] == earlier[1]
                                        || bundle_data_checked[2] == 0 || bundle_data_checked[3] == restart_mark
                                        || !restarts_played(restart_marks))) begin
      wait_bus_cycles(50);
      waited += 50;
    end
    if (model.frame[31:8] != 24'h0) bench_error("bench: the reference time did not wrap");
    if (bundle_data_checked[0] == 0) bench_error("bundle 0 (delay 15) played no data");
    if (bundle_data_checked[1] == earlier[1]) bench_error("bundle 1 played no data after its delay was rewritten");
    if (bundle_data_checked[2] == 0) bench_error("bundle 2 played no data");
    if (bundle_data_checked[3] == restart_mark) bench_error("bundle 3 played no data after its far end restarted");
    foreach (RESTART_BUNDLES[i])
      if (bundle_data_checked[RESTART_BUNDLES[i]] == restart_marks[i])
        bench_error($sformatf("bundle %0d played no data after its far end restarted", RESTART_BUNDLES[i]));

    // reference time loaded in traffic
    write_word_in_gap(ADDR_REF_TIME, {model.frame[31:1] + 31'd5000, 1'b0}, 1);
    wait_byte_time(0);
    expect_data(4, "after the reference time load");
    freeze_and_read(0, 4, words);
    report_counts(0, 4);
    require_count("bundle 2 out-of-window frames", model.bundle_count(2, OUT_OF_WINDOW), 2);
    require_count("bundle 2 late frames", model.bundle_count(2, LATE), 1);
    require_count("bundle 2 duplicates", model.bundle_count(2, DUPLICATE), 1);
    require_count("bundle 3 out-of-window frames", model.bundle_count(3, OUT_OF_WINDOW), 1);
    require_count("bundle 3 received frames", model.bundle_count(3, RECEIVED), 4);
    foreach (RESTART_BUNDLES[i]) begin
      read_counters(RESTART_BUNDLES[i], RESTART_BUNDLES[i], words);
      require_count($sformatf("bundle %0d out-of-window frames", RESTART_BUNDLES[i]),
                    model.bundle_count(RESTART_BUNDLES[i], OUT_OF_WINDOW), 1);
      require_count($sformatf("bundle %0d received frames", RESTART_BUNDLES[i]),
                    model.bundle_count(RESTART_BUNDLES[i], RECEIVED), 4);
    end
  endtask

  function automatic bit restarts_played(longint marks[3]);
    foreach (RESTART_BUNDLES[i])
      if (bundle_data_checked[RESTART_BUNDLES[i]] == marks[i]) return 0;
    return 1;
  endfunction

  // test=silent: whole-line bundles on every E1 tributary with the far end silent; a sparse transmit bundle

  task automatic test_silent();
    bit [63:0] words[$];
    chip_reset(200.0, 1);
    bring_up(32'h0500_0000);
    write_word(ADDR_CONTROL, 64'h1);
    for (int tributary = 0; tributary < 63; tributary++)
      plan_bundle(tributary, tributary, 32'hFFFF_FFFF, 3 + tributary % 13, 1, tributary % 16 == 0, 0);
    plan_bundle(100, 5, 32'h8000_0001, 4, 0, 1, 1);
    write_map();
    write_templates(100, 100);
    write_bundles(0, 62);
    write_bundles(100, 100);
    write_word_in_gap(ADDR_CONTROL, 64'h0);
    wait_frames(4);
    freeze_and_read(0, 62, words);
    read_counters(100, 100, words);
    report_counts(0, 62);
    require_count("missing pairs", total_count(MISSING, 0, 62), 63 * 2);
    require_count("sparse frames", model.bundle_count(100, TRANSMITTED), 2);
  endtask

  // test=reset_edges: resets and a reference-time load at the edges of a transmit batch, a receive
  // frame and a frame start

  localparam int TX_BUNDLES = 40;
  // the last byte that each cut lets the chip sample, counted from the frame's sop as byte 0
  int        abort_bytes[9] = '{1, 2, 3, 4, 5, 6, 7, 40, 100};
  bit [15:0] abort_sequence = 16'h6000;

  function automatic realtime bus_cycles_ns(int count);
    return count * 12 * core_half;
  endfunction

  // from the odd frame before a pair: the time of the tb_clk rise that starts the pair, and its frame
  task automatic wait_before_pair(int byte_times, output realtime pair_edge, output bit [31:0] pair_frame);
    do wait_byte_time(BYTE_TIMES - byte_times); while (!model.frame[0]);
    pair_edge = model.cycle_start + bus_cycles_ns(byte_times);
    pair_frame = model.frame + 1;
  endtask

  // CONTROL = 1 lands at offset after the next pair start; the datapath is released in a gap
  task automatic soft_reset_in_batch(realtime offset, output realtime pair_edge, output bit [31:0] pair_frame);
    wait_before_pair(150, pair_edge, pair_frame);
    write_word_landing_at(ADDR_CONTROL, 64'h1, pair_edge + offset);
    wait_bus_cycles(40);
    write_word_in_gap(ADDR_CONTROL, 64'h0);
  endtask

  function automatic int first_frame_of(int bundle, realtime after);
    foreach (tx_seen[i]) if (tx_seen[i].bundle == bundle && tx_seen[i].start > after) return i;
    return -1;
  endfunction

  // a whole frame, then a long frame cut by pkt_rst_n 2 to 5 ns after the rising edge that samples its byte k
  task automatic abort_case(int index, int k, bit following);
    realtime offsets[4] = '{2.0, 3.5, 5.0, 2.7};
    realtime lows[4] = '{200.0, 350.0, 500.0, 260.0};
    rx_item item;
    byte_queue_t frame;
    realtime first_edge;
    bit [63:0] words[$];
    bit [15:0] aborted_count;
    bit [15:0] seen;

    case (index % 4)
      0: item = far_frame(44, abort_sequence, playout_pair(44) + 2 + 31'(index / 4), $realtime);
      1: item = far_frame(44, abort_sequence, playout_pair(44), $realtime);
      2: begin
        frame = bundle_frame(44, abort_sequence, {playout_pair(44) + 31'd2, 1'b0}, random_payload(44));
        frame[12] = 8'h08;
        frame[13] = 8'h00;
        item = make_item(frame, $realtime);
      end
      default: begin
        item = far_frame(44, abort_sequence, playout_pair(44) + 6, $realtime);
        item.error_flag = 1;
      end
    endcase
    abort_sequence += 16'd1;
    rx_push(item);
    wait_rx_idle();
    spi_read(ADDR_GLOBAL_COUNTERS, 1, words);
    aborted_count = words[0][63:48];

    @(posedge pkt_rx_clk);
    first_edge = rx_edge_time + 3 * PACKET_PERIOD;
    frame.delete();
    repeat (600) frame.push_back(8'(bench_rng.next()));
    frame[12] = 8'h08;
    frame[13] = 8'h00;
    item = make_item(frame, first_edge - PACKET_PERIOD - 5.0);
    item.no_eop = 1;
    rx_push(item);
    wait_ns(first_edge + k * PACKET_PERIOD + offsets[index % 4] - $realtime);
    set_resets(1, 0);
    rx_current = null;
    wait_ns(lows[index % 4]);
    set_resets(1, 1);

    if (following) begin
      wait_ns(1000.0);
      frame.delete();
      repeat (60) frame.push_back(8'(bench_rng.next()));
      frame[12] = 8'h08;
      frame[13] = 8'h00;
      rx_push(make_item(frame, $realtime));
      wait_ns(19000.0);
    end else begin
      wait_ns(20000.0);
    end
    spi_read(ADDR_GLOBAL_COUNTERS, 1, words);
    seen = words[0][63:48];
    if (seen != aborted_count + 16'd1)
      bench_error($sformatf("rx_aborted after pkt_rst_n: frame cut after its byte %0d%s, rx_aborted went from %0d to %0d, expected one count",
                            k, following ? " and a frame following" : " and the bus idle", aborted_count, seen));
  endtask

  // The soft reset reaches the parser about 30 ns before pkt_rx, so a sop sampled near the landing is
  // either open in the parser, read by its drain or cut in pkt_rx. Each way a taken sop counts once.
  realtime soft_cut_offsets[11] = '{-60.0, -40.0, -20.0, 1.0, 3.0, 5.0, 7.0, 10.0, 20.0, 30.0, 40.0};

  // a 460-byte frame with its sop on first_edge, and CONTROL = 1 landing offset after that edge
  task automatic soft_reset_cuts();
    byte_queue_t frame;
    realtime first_edge;
    realtime offset;
    bit [63:0] words[$];
    bit [15:0] aborted_count;
    bit [15:0] seen;

    spi_read(ADDR_GLOBAL_COUNTERS, 1, words);
    aborted_count = words[0][63:48];
    foreach (soft_cut_offsets[i]) begin
      offset = soft_cut_offsets[i];
      @(posedge pkt_rx_clk);
      first_edge = $realtime + 450 * PACKET_PERIOD;
      frame.delete();
      repeat (460) frame.push_back(8'(bench_rng.next()));
      frame[12] = 8'h08;
      frame[13] = 8'h00;
      rx_push(make_item(frame, first_edge - PACKET_PERIOD - 5.0));
      write_word_landing_at(ADDR_CONTROL, 64'h1, first_edge + offset);
      write_word(ADDR_CONTROL, 64'h0);
      wait_ns(8000.0);

      // The write reaches pkt_rx six core edges and two packet edges after its last bit at the soonest
      // (about 53 ns), so a sop up to 50 ns after the landing is always taken. An earlier landing may beat the
      // sop, and the frame is then dropped without a count.
      spi_read(ADDR_GLOBAL_COUNTERS, 1, words);
      seen = words[0][63:48];
      if (offset > -50.0 && seen != aborted_count + 16'd1)
        bench_error($sformatf("rx_aborted after a soft reset landing %0.1f ns after the sop edge of a 460-byte frame: went from %0d to %0d, expected one count",
                              offset, aborted_count, seen));
      if (offset <= -50.0 && seen - aborted_count > 16'd1)
        bench_error($sformatf("rx_aborted after a soft reset landing %0.1f ns after the sop edge of a 460-byte frame: went from %0d to %0d, expected one count at most",
                              offset, aborted_count, seen));
      aborted_count = seen;
    end
  endtask

  task automatic test_reset_edges();
    bit [63:0] words[$];
    bit [63:0] loaded[$];
    bit [63:0] cleared[$];
    bit [63:0] value;
    realtime pair_edge;
    realtime next_edge;
    realtime first_new;
    realtime calibration;
    realtime target;
    bit [31:0] pair_frame;
    bit [31:0] reference;
    bit [15:0] whole_sequence;
    bit whole_sent = 0;
    bit [15:0] transmitted;
    int cut_length = -1;
    int index;
    int old_late;
    int missing_bundles;
    int first_missing;
    bit new_sent[TX_BUNDLES];
    longint played[BUNDLES];

    chip_reset(200.0, 1);
    bring_up(32'h0900_0000);
    soft_reset_cuts();
    write_word(ADDR_CONTROL, 64'h1);
    for (int bundle = 0; bundle < TX_BUNDLES; bundle++) plan_bundle(bundle, bundle, 32'h0000_0002, 6, 0, 1, 0);
    for (int bundle = 40; bundle < 45; bundle++) plan_bundle(bundle, bundle, 32'h0000_0001, bundle == 44 ? 6 : bundle - 34, 1, 0, 0);
    write_map();
    write_bundles(0, 44);
    for (int bundle = 0; bundle < TX_BUNDLES; bundle++) begin
      write_word(ADDR_TEMPLATES + 4 * bundle + 2, template_word(bundle, 2));
      tx_sequence_known[bundle] = 1;
      tx_last_sequence[bundle] = plan[bundle].sequence_number - 16'd1;
    end
    tx_watch = 1;
    write_word_in_gap(ADDR_CONTROL, 64'h0);

    // soft reset before the write-back. The first trial cuts bundle 0's 60-byte frame after n bytes, so the
    // reset reached the packetizer while it wrote byte n - 1. The second trial lands 62 - n core cycles
    // later, two cycles after the frame's last byte, between its transmit FIFO write and its write-back.
    calibration = 86 * core_half + 2.0;
    soft_reset_in_batch(calibration, pair_edge, pair_frame);
    index = first_frame_of(0, pair_edge);
    if (index >= 0 && tx_seen[index].error_flag) cut_length = tx_seen[index].length;
    if (cut_length < 0) bench_error("bench: the soft reset did not cut the first frame of the batch");
    target = calibration + (62 - cut_length) * 2 * core_half;
    $display("soft reset cut a frame after %0d bytes; next landing %0.3f ns after the pair start", cut_length, target);
    read_word(ADDR_COUNTERS + 1, value);
    transmitted = value[31:16];
    for (int i = 0; i < 5; i++) abort_case(i, abort_bytes[i], 0);
    if ($realtime > pair_edge + bus_cycles_ns(2 * BYTE_TIMES) - 20000.0) bench_error("bench: the receive cuts ran into the next pair");

    soft_reset_in_batch(target, pair_edge, pair_frame);

    // receive bundles 40 to 43 get the pairs that play in the frame of the next pair start, whose
    // REF_TIME is loaded again below
    reference = pair_frame + 32'd2;
    for (int bundle = 40; bundle < 44; bundle++) begin
      bit [31:0] played_frame = reference - plan[bundle].delay;
      rx_push(far_frame(bundle, plan[bundle].sequence_number, played_frame[31:1], $realtime));
      rx_push(far_frame(bundle, plan[bundle].sequence_number + 16'd1, played_frame[31:1] + 31'd1, $realtime));
      plan[bundle].sequence_number += 16'd2;
    end

    index = first_frame_of(0, pair_edge);
    if (index < 0) begin
      bench_error("soft reset before write-back: bundle 0 sent no frame");
    end else if (!tx_seen[index].error_flag) begin
      whole_sent = 1;
      whole_sequence = tx_seen[index].sequence_number;
      read_word(ADDR_BUNDLE_STATE + 1, value);
      if (value[15:0] != whole_sequence + 16'd1)
        bench_error($sformatf("soft reset before write-back: TX.sequence of bundle 0 reads %04h after its whole frame %04h",
                              value[15:0], whole_sequence));
      read_word(ADDR_COUNTERS + 1, value);
      if (value[31:16] != transmitted + 16'd1)
        bench_error($sformatf("soft reset before write-back: transmitted of bundle 0 went from %0d to %0d over its whole frame %04h, expected one count",
                              transmitted, value[31:16], whole_sequence));
    end
    for (int i = 5; i < 9; i++) abort_case(i, abort_bytes[i], 0);
    abort_case(9, 40, 1);
    if ($realtime > pair_edge + bus_cycles_ns(2 * BYTE_TIMES) - 20000.0) bench_error("bench: the receive cuts ran into the next pair");

    wait_byte_time(0);
    if (model.frame != reference) bench_error($sformatf("bench: frame %08h, expected %08h", model.frame, reference));
    pair_edge = model.cycle_start;
    wait_byte_time(1000);
    if (whole_sent) begin
      index = first_frame_of(0, pair_edge);
      if (index < 0)
        bench_error("soft reset before write-back: bundle 0 sent no frame in the next pair");
      else if (!tx_seen[index].error_flag && tx_seen[index].sequence_number != whole_sequence + 16'd1)
        bench_error($sformatf("soft reset before write-back: bundle 0's next frame carries %04h after its whole frame %04h",
                              tx_seen[index].sequence_number, whole_sequence));
    end

    // REF_TIME written with the value that it reads, so that the next frame repeats it
    read_word(ADDR_REF_TIME, value);
    read_counters(40, 43, loaded);
    write_word_in_gap(ADDR_REF_TIME, value, 7);
    wait_byte_time(0);
    if (model.frame != reference) bench_error($sformatf("bench: frame %08h after the reload, expected %08h", model.frame, reference));
    ones_rule = "REF_TIME reload";
    ones_watch = 1;
    wait_byte_time(389);
    for (int bundle = 40; bundle < 44; bundle++) begin
      rx_push(far_frame(bundle, plan[bundle].sequence_number, playout_pair(bundle) + 2, $realtime));
      plan[bundle].sequence_number += 16'd1;
    end
    wait_byte_time(0);
    ones_watch = 0;
    wait_byte_time(600);
    read_counters(40, 43, cleared);

    // pkt_rst_n from 5 us before a pair start to 15 us before the next; the stalled batch runs into
    // the next pair, whose batch must still be sent whole. The playout goes on meanwhile.
    wait_before_pair(300, pair_edge, pair_frame);
    wait_ns(pair_edge - 5000.0 - $realtime);
    played = bundle_data_played;
    set_resets(1, 0);
    next_edge = pair_edge + bus_cycles_ns(2 * BYTE_TIMES);
    wait_ns(next_edge - 15000.0 - $realtime);
    set_resets(1, 1);
    wait_ns(next_edge + 45000.0 - $realtime);

    foreach (new_sent[i]) new_sent[i] = 0;
    first_new = 1.0e12;
    foreach (tx_seen[i]) begin
      if (tx_seen[i].start < next_edge || tx_seen[i].timestamp != pair_frame) continue;
      if (tx_seen[i].bundle >= 0 && tx_seen[i].bundle < TX_BUNDLES) new_sent[tx_seen[i].bundle] = 1;
      if (tx_seen[i].start < first_new) first_new = tx_seen[i].start;
    end
    missing_bundles = 0;
    first_missing = -1;
    foreach (new_sent[i]) begin
      if (new_sent[i]) continue;
      missing_bundles++;
      if (first_missing < 0) first_missing = i;
    end
    if (missing_bundles > 0)
      bench_error($sformatf("stalled batch: %0d of %0d bundles sent no frame with timestamp %08h in the pair after the stall (first bundle %0d)",
                            missing_bundles, TX_BUNDLES, pair_frame, first_missing));

    // one old frame may still wait in the transmit FIFO at the pair start, and the one being written follows
    old_late = 0;
    foreach (tx_seen[i]) begin
      if (tx_seen[i].start < next_edge || tx_seen[i].timestamp != pair_frame - 32'd2) continue;
      old_late++;
      if (tx_seen[i].start > first_new)
        bench_error($sformatf("stalled batch: bundle %0d sent its frame with timestamp %08h after the next batch had started",
                              tx_seen[i].bundle, tx_seen[i].timestamp));
    end
    if (old_late > 2)
      bench_error($sformatf("stalled batch: %0d frames with timestamp %08h started after the next pair start, expected two at most",
                            old_late, pair_frame - 32'd2));

    // the pair accepted after the reload has left playout in every bundle by byte time 600 of the fifth frame
    wait_byte_time(0);
    wait_byte_time(600);
    if (model.frame != reference + 32'd5) bench_error($sformatf("bench: frame %08h, expected %08h", model.frame, reference + 32'd5));
    read_counters(40, 43, words);
    for (int i = 0; i < 4; i++) begin
      int bundle = 40 + i;
      bit [31:0] played_frame = reference - plan[bundle].delay;
      bit [15:0] received = words[2 * i][15:0] - loaded[2 * i][15:0];
      bit [15:0] missing = words[2 * i + 1][15:0] - cleared[2 * i + 1][15:0];
      if (received != 1)
        bench_error($sformatf("REF_TIME reload: bundle %0d counted %0d received frames after the reload, expected 1", bundle, received));
      if (missing != 1)
        bench_error($sformatf("REF_TIME reload: bundle %0d counted %0d missing pairs over frames %08h to %08h, expected 1, since pair %08h was accepted after the reload took effect",
                              bundle, missing, reference + 32'd1, reference + 32'd5, played_frame[31:1] + 31'd2));
      if (bundle_data_played[bundle] == played[bundle])
        bench_error($sformatf("REF_TIME reload: bundle %0d played no data of pair %08h, accepted after the reload took effect",
                              bundle, played_frame[31:1] + 31'd2));
    end
    report_counts(40, 44);
  endtask

  // test=stopped_clock: rst_n and pkt_rst_n with pkt_rx_clk stopped, after frame starts that rst_n must clear

  task automatic test_stopped_clock();
    byte_queue_t frame;
    rx_item item;
    realtime first_edge;
    bit [63:0] words[$];

    chip_reset(200.0, 1);
    bring_up(32'h0A00_0000);
    wait_frames(1);

    // seven frame starts before the clock stops
    repeat (7) begin
      frame.delete();
      repeat (60) frame.push_back(8'(bench_rng.next()));
      frame[12] = 8'h08;
      frame[13] = 8'h00;
      rx_push(make_item(frame, $realtime));
    end
    wait_rx_idle();

    // both resets and the zero pass with pkt_rx_clk held low
    @(negedge pkt_rx_clk);
    rx_clock_held = 1;
    wait_ns(100.0);
    set_resets(0, 1);
    wait_ns(300.0);
    set_resets(1, 1);
    bring_up(32'h0A00_1000);
    wait_frames(1);
    set_resets(1, 0);
    wait_ns(400.0);
    set_resets(1, 1);
    wait_ns(100.0);
    rx_clock_held = 0;

    // three whole frames on a new bundle
    plan_bundle(0, 0, 32'h0000_0002, 6, 1, 0, 0);
    configure_held(0, 0);
    for (int i = 0; i < 3; i++)
      rx_push(far_frame(0, plan[0].sequence_number + 16'(i), playout_pair(0) + 2 + 31'(i), $realtime));
    wait_rx_idle();
    wait_ns(5000.0);
    read_counters(0, 0, words);
    if (words[0][15:0] != 16'd3)
      bench_error($sformatf("stopped clock: received reads %0d after three whole frames, expected 3", words[0][15:0]));
    spi_read(ADDR_GLOBAL_COUNTERS, 1, words);
    if (words[0][63:48] != 16'd0)
      bench_error($sformatf("stopped clock: rx_aborted reads %0d after three whole frames, expected 0", words[0][63:48]));

    // one frame cut by pkt_rst_n after its byte 40
    @(posedge pkt_rx_clk);
    first_edge = $realtime + 3 * PACKET_PERIOD;
    frame.delete();
    repeat (600) frame.push_back(8'(bench_rng.next()));
    frame[12] = 8'h08;
    frame[13] = 8'h00;
    item = make_item(frame, first_edge - PACKET_PERIOD - 5.0);
    item.no_eop = 1;
    rx_push(item);
    wait_ns(first_edge + 40 * PACKET_PERIOD + 2.0 - $realtime);
    set_resets(1, 0);
    rx_current = null;
    wait_ns(200.0);
    set_resets(1, 1);
    wait_ns(20000.0);
    spi_read(ADDR_GLOBAL_COUNTERS, 1, words);
    if (words[0][63:48] != 16'd1)
      bench_error($sformatf("stopped clock: rx_aborted reads %0d for one cut frame, expected 1", words[0][63:48]));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    bench_rng = new(64'(seed) * 64'h2545F4914F6CDD1D + 64'd7);
    pattern_seed = {bench_rng.next(), bench_rng.next()};
    model = new(core_period, 0);
    started = 1;
    clear_plans();
    foreach (map_image[i]) map_image[i] = 0;
    foreach (bundle_data_checked[i]) bundle_data_checked[i] = 0;
    foreach (bundle_data_played[i]) bundle_data_played[i] = 0;
    foreach (tx_sequence_known[i]) tx_sequence_known[i] = 0;
    foreach (loop_count[i]) loop_count[i] = 0;
    set_resets(0, 0);
    case (test_name)
      "workload": test_workload();
      "bist": test_bist();
      "loopback": test_loopback();
      "ds1": test_ds1();
      "resets": test_resets();
      "spi": test_spi();
      "playout": test_playout();
      "silent": test_silent();
      "bist_fault": test_bist_fault();
      "reset_edges": test_reset_edges();
      "stopped_clock": test_stopped_clock();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
