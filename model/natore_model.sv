`timescale 1ns/1ps

package natore_model_pkg;

  typedef byte unsigned byte_queue_t[$];

  localparam int BYTE_TIMES = 2430;
  localparam int SLOTS = 2016;
  localparam int BUNDLES = 128;
  localparam bit [63:0] CHIP_ID = 64'h4E41544F52450001;

  localparam int ADDR_ID = 'h0000;
  localparam int ADDR_CONTROL = 'h0001;
  localparam int ADDR_STATUS = 'h0002;
  localparam int ADDR_REF_TIME = 'h0003;
  localparam int ADDR_IRQ_STATUS = 'h0004;
  localparam int ADDR_IRQ_MASK = 'h0005;
  localparam int ADDR_GLOBAL_COUNTERS = 'h0006;
  localparam int ADDR_GLOBAL_COUNTERS_2 = 'h0007;
  localparam int ADDR_BIST_RESULT = 'h0008;
  localparam int ADDR_BUNDLE_STATE = 'h1000;
  localparam int ADDR_SLOT_MAP = 'h1100;
  localparam int ADDR_COUNTERS = 'h1200;
  localparam int ADDR_TEMPLATES = 'h1400;

  // bundle counters in memory order
  localparam int RECEIVED = 0;
  localparam int LATE = 1;
  localparam int DUPLICATE = 2;
  localparam int OUT_OF_WINDOW = 3;
  localparam int MISSING = 4;
  localparam int TRANSMITTED = 5;
  localparam int ERRORED = 6;

  // global counters in register order
  localparam int TB_PARITY = 0;
  localparam int TB_C1J1 = 1;
  localparam int RX_PARITY = 2;
  localparam int RX_ABORTED = 3;
  localparam int RX_ERRORED = 4;
  localparam int RX_OTHER = 5;
  localparam int RX_ECID = 6;

  localparam int IRQ_BIST_DONE = 0;
  localparam int IRQ_TB_ALARM = 1;
  localparam int IRQ_RX_ALARM = 2;

  // receive verdicts, as bits of a set
  localparam int TAKE = 1;
  localparam int TOO_LATE = 2;
  localparam int TOO_FAR = 4;
  localparam int REPEAT = 8;

  // header classes of a receive frame
  localparam int KIND_GOOD = 0;
  localparam int KIND_OTHER = 1;
  localparam int KIND_ECID = 2;
  localparam int KIND_LENGTH = 3;

  // hold states
  localparam int ACTIVE = 0;
  localparam int HELD = 1;
  localparam int UNSURE = 2;

  // telecom bus geometry

  function automatic bit odd_parity(bit [7:0] data);
    return ~^data;
  endfunction

  function automatic int slot_of_byte_time(int byte_time);
    int row = byte_time / 270;
    int column = byte_time % 270;
    if (column < 46) return -1;
    return 224 * row + column - 46;
  endfunction

  function automatic int byte_time_of_slot(int slot);
    return 270 * (slot / 224) + slot % 224 + 46;
  endfunction

  function automatic int framing_tributary(int byte_time);
    int row = byte_time / 270;
    int column = byte_time % 270;
    if (row > 2 || column < 18 || column > 45) return -1;
    return 28 * row + column - 18;
  endfunction

  function automatic int framing_byte_time(int tributary);
    return 270 * (tributary / 28) + 18 + tributary % 28;
  endfunction

  function automatic int tributaries(bit ds1);
    return ds1 ? 84 : 63;
  endfunction

  function automatic int timeslots(bit ds1);
    return ds1 ? 24 : 32;
  endfunction

  function automatic int slot_of(bit ds1, int tributary, int timeslot);
    return tributaries(ds1) * timeslot + tributary;
  endfunction

  function automatic bit whole_ds1(bit [31:0] mask);
    return mask[23:0] == 24'hFFFFFF;
  endfunction

  function automatic int payload_bytes(bit ds1, bit [31:0] mask);
    if (ds1) return whole_ds1(mask) ? 50 : 2 * $countones(mask[23:0]);
    return 2 * $countones(mask);
  endfunction

  // MEF-8 frame as the packetizer sends it

  function automatic byte_queue_t mef8_frame(bit [63:0] word0, bit [63:0] word1, bit [63:0] word2,
                                             bit [15:0] sequence_number, bit [31:0] timestamp,
                                             byte_queue_t payload);
    byte_queue_t frame;
    int header = word2[63] ? 38 : 34;
    int length = (header + payload.size() < 60) ? 16 + payload.size() : 0;
    bit [31:0] ecid_word = {word2[51:32], 12'h102};
    bit [31:0] control = {10'b0, length[5:0], sequence_number};
    for (int i = 7; i >= 0; i--) frame.push_back(word0[8*i +: 8]);
    for (int i = 7; i >= 4; i--) frame.push_back(word1[8*i +: 8]);
    if (word2[63]) for (int i = 3; i >= 0; i--) frame.push_back(word1[8*i +: 8]);
    frame.push_back(8'h88);
    frame.push_back(8'hD8);
    for (int i = 3; i >= 0; i--) frame.push_back(ecid_word[8*i +: 8]);
    for (int i = 3; i >= 0; i--) frame.push_back(control[8*i +: 8]);
    frame.push_back(8'h80);
    frame.push_back({1'b0, word2[62:56]});
    frame.push_back(sequence_number[15:8]);
    frame.push_back(sequence_number[7:0]);
    for (int i = 3; i >= 0; i--) frame.push_back(timestamp[8*i +: 8]);
    for (int i = 3; i >= 0; i--) frame.push_back(word2[8*i +: 8]);
    foreach (payload[i]) frame.push_back(payload[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  class rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int count);
      return int'(next() % count);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // a count whose steps land somewhere inside a window of time
  class change_track;
    typedef struct {
      realtime early;
      realtime late;
      bit definite;
    } step_t;

    longint base;
    longint extra;
    step_t steps[$];

    function new();
      base = 0;
      extra = 0;
    endfunction

    function void step(realtime early, realtime late, bit definite);
      step_t item;
      item.early = early;
      item.late = late;
      item.definite = definite;
      steps.push_back(item);
      while (steps.size() > 0 && steps[0].late < early - 400000.0) begin
        if (steps[0].definite) base++;
        else extra++;
        void'(steps.pop_front());
      end
    endfunction

    function void set(longint value);
      base = value;
      extra = 0;
      steps.delete();
    endfunction

    // write 1 to clear: steps that may still land after the clear stay as possible
    function void clear(realtime at);
      step_t keep[$];
      foreach (steps[i]) begin
        if (steps[i].late > at) begin
          step_t item = steps[i];
          item.definite = 0;
          keep.push_back(item);
        end
      end
      base = 0;
      extra = 0;
      steps = keep;
    endfunction

    function void span(realtime first, realtime last, output longint low, output longint high);
      low = base;
      high = base + extra;
      foreach (steps[i]) begin
        if (steps[i].definite && steps[i].late <= first) low++;
        if (steps[i].early <= last) high++;
      end
    endfunction

    // the most recent step that was definite may not happen after all
    function void soften();
      for (int i = steps.size() - 1; i >= 0; i--) begin
        if (steps[i].definite) begin
          steps[i].definite = 0;
          return;
        end
      end
    endfunction

    // a step that was softened did happen after all, by late at the latest
    function void confirm(realtime early, realtime late);
      foreach (steps[i]) begin
        if (steps[i].early == early && !steps[i].definite) begin
          steps[i].definite = 1;
          if (late < steps[i].late) steps[i].late = late;
          return;
        end
      end
    endfunction

    function longint settled();
      longint value = base;
      foreach (steps[i]) if (steps[i].definite) value++;
      return value;
    endfunction
  endclass

  class pair_record;
    int bundle;
    bit [30:0] pair;
    bit maybe;
    realtime expire;
    byte unsigned payload[2][32];
    byte unsigned framing[2];

    function new();
      maybe = 0;
      expire = 0;
    endfunction
  endclass

  typedef struct {
    int bundle;
    bit [15:0] sequence_number;
    bit [30:0] pair;
    bit maybe;
    int id;
  } entry_t;

  class frame_capture;
    byte unsigned data[BYTE_TIMES];
    bit known[BYTE_TIMES];

    function new();
      foreach (known[i]) begin
        known[i] = 0;
        data[i] = 0;
      end
    endfunction
  endclass

  class tx_expect;
    int bundle;
    bit [31:0] timestamp;
    byte_queue_t data;
    bit known[$];
    bit optional;
    int sequence_low;
    int sequence_high;
    int sequence_at;
    int rtp_sequence_at;
    realtime made;
  endclass

  typedef struct {
    int lsb;
    int width;
    longint low;
    longint high;
    bit other_ok;
    longint other;
  } field_t;

  function automatic bit field_fits(bit [63:0] value, field_t field);
    longint unsigned modulo = 64'd1 << field.width;
    longint unsigned seen = (value >> field.lsb) & (modulo - 1);
    longint unsigned distance = (seen - longint'(field.low)) & (modulo - 1);
    if (field.other_ok && seen == (longint'(field.other) & (modulo - 1))) return 1;
    if (field.high - field.low >= longint'(modulo)) return 1;
    return distance <= longint'(field.high - field.low);
  endfunction

  class natore_model;
    realtime core_period;
    realtime bus_period;
    realtime latency;
    realtime lead;
    realtime spi_latency;
    realtime read_early;
    bit exact;
    int window;
    int error_count;
    int errors_shown;
    bit quiet_notes;
    int notes;

    bit [63:0] bundle_state[256];
    bit [63:0] slot_map[256];
    bit [63:0] header_template[512];
    change_track bundle_counter[BUNDLES * 7];
    change_track global_counter[7];
    change_track tx_sequence[BUNDLES];
    change_track irq_event[3];
    bit [15:0] counter_spare[BUNDLES];
    bit soft_reset;
    bit line_ds1;
    bit [2:0] irq_mask;

    bit pin_rst_n;
    bit pin_pkt_rst_n;
    realtime pin_release;
    realtime rx_edge_time;
    int rx_edges_after;
    bit release_near;
    bit release_tied;
    bit chip_started;
    bit running;
    realtime init_early;
    realtime init_late;
    bit bist_busy;
    bit bist_ran;
    realtime bist_begin_time;
    realtime bist_early;
    realtime bist_late;
    bit bist_ended;
    realtime done_early;
    realtime done_late;
    bit held;
    realtime hold_early;
    realtime hold_late;
    realtime tx_cut_until;

    bit locked;
    int byte_time;
    bit [31:0] frame;
    bit frame_known;
    bit load_pending;
    bit [31:0] load_value;
    realtime cycle_start;
    realtime mark_start[$];
    bit [31:0] mark_frame[$];
    bit mark_known[$];

    pair_record pairs[longint];
    entry_t entries[$];
    int next_entry_id;
    realtime bundle_unsure[BUNDLES];
    bit [3:0] old_delay[BUNDLES];
    int last_byte_time[BUNDLES];
    bit leave_here[BYTE_TIMES];
    bit leave_dirty;

    frame_capture captures[bit [31:0]];

    tx_expect expected_tx[$];
    tx_expect overrun[$];
    int sequence_low[BUNDLES];
    int sequence_high[BUNDLES];
    realtime pair_start_time;

    bit rx_open;
    bit rx_skip;
    bit rx_maybe;
    bit rx_cut_counted;
    byte_queue_t rx_bytes;
    bit rx_header_done;
    int rx_header_length;
    int rx_kind;
    int rx_bundle;
    bit [15:0] rx_sequence;
    bit [30:0] rx_pair;
    int rx_length_field;
    int rx_verdict;
    int rx_entry_id;
    realtime rx_last_end;

    function new(realtime core_period_ns, bit exact_mode);
      core_period = core_period_ns;
      bus_period = 6 * core_period_ns;
      exact = exact_mode;
      latency = exact_mode ? 0.0 : 1000.0;
      lead = exact_mode ? 0.0 : 200.0;
      spi_latency = exact_mode ? 0.0 : 400.0;
      read_early = exact_mode ? 0.0 : 1600.0;
      window = 6;
      error_count = 0;
      errors_shown = 0;
      quiet_notes = 0;
      notes = 0;
      foreach (bundle_counter[i]) bundle_counter[i] = new();
      foreach (global_counter[i]) global_counter[i] = new();
      foreach (tx_sequence[i]) tx_sequence[i] = new();
      foreach (irq_event[i]) irq_event[i] = new();
      pin_rst_n = 0;
      pin_pkt_rst_n = 0;
      pin_release = 0;
      rx_edge_time = -1.0e9;
      rx_edges_after = 0;
      release_near = 0;
      release_tied = 0;
      chip_started = 0;
      running = 0;
      init_early = 0;
      init_late = 0;
      bist_busy = 0;
      bist_ran = 0;
      bist_begin_time = 0;
      bist_early = 0;
      bist_late = 0;
      bist_ended = 0;
      done_early = 0;
      done_late = 0;
      held = 1;
      hold_early = 0;
      hold_late = 0;
      tx_cut_until = 0;
      locked = 0;
      byte_time = 0;
      frame = 0;
      frame_known = 0;
      load_pending = 0;
      load_value = 0;
      cycle_start = 0;
      next_entry_id = 1;
      pair_start_time = -1.0e9;
      rx_open = 0;
      rx_skip = 1;
      rx_maybe = 0;
      rx_cut_counted = 0;
      rx_header_done = 0;
      rx_header_length = 34;
      rx_kind = KIND_OTHER;
      rx_bundle = 0;
      rx_sequence = 0;
      rx_pair = 0;
      rx_length_field = 0;
      rx_verdict = 0;
      rx_entry_id = 0;
      rx_last_end = -1.0e9;
      clear_chip();
    endfunction

    function void fail(string message);
      error_count++;
      if (errors_shown < 40) begin
        errors_shown++;
        $display("[%0.1f ns] ERROR: %s", $realtime, message);
      end
    endfunction

    function void note(string message);
      notes++;
      if (!quiet_notes && notes <= 40) $display("[%0.1f ns] note: %s", $realtime, message);
    endfunction

    // reset values: registers and, after the zero pass, every memory

    function void clear_memories();
      foreach (bundle_state[i]) bundle_state[i] = 0;
      foreach (slot_map[i]) slot_map[i] = 0;
      foreach (header_template[i]) header_template[i] = 0;
      foreach (bundle_counter[i]) bundle_counter[i].set(0);
      foreach (tx_sequence[i]) tx_sequence[i].set(0);
      foreach (sequence_low[i]) begin
        sequence_low[i] = 0;
        sequence_high[i] = 0;
        counter_spare[i] = 0;
      end
      leave_dirty = 1;
    endfunction

    function void clear_chip();
      clear_memories();
      foreach (global_counter[i]) global_counter[i].set(0);
      foreach (irq_event[i]) irq_event[i].set(0);
      soft_reset = 0;
      line_ds1 = 0;
      irq_mask = 0;
      bist_ran = 0;
      bist_busy = 0;
      bist_ended = 0;
      pairs.delete();
      entries.delete();
      foreach (bundle_unsure[i]) begin
        bundle_unsure[i] = -1.0e9;
        old_delay[i] = 0;
        last_byte_time[i] = -1;
      end
      captures.delete();
      expected_tx.delete();
      overrun.delete();
      load_pending = 0;
    endfunction

    // datapath hold from the zero pass, soft reset and BIST

    function void tick(realtime now);
      if (chip_started && !running && now >= init_early) begin
        running = 1;
        update_hold(init_early, init_late);
      end
      if (bist_busy && now >= bist_early) begin
        bist_busy = 0;
        if (!bist_ended) begin
          done_early = bist_early;
          done_late = bist_late;
        end
        bist_ended = 1;
        irq_event[IRQ_BIST_DONE].step(bist_early, bist_late + spi_latency, 1);
        update_hold(bist_early, bist_late);
      end
    endfunction

    function void update_hold(realtime early, realtime late);
      bit now_held = !running || soft_reset || bist_busy;
      if (now_held == held) return;
      held = now_held;
      hold_early = early;
      hold_late = late;
      if (held) enter_hold(early, late);
    endfunction

    // frames of the current pair that may now never be sent
    function void tx_unsure();
      if (exact) return;
      foreach (expected_tx[i]) begin
        if (expected_tx[i].optional) continue;
        expected_tx[i].optional = 1;
        sequence_low[expected_tx[i].bundle]--;
        tx_sequence[expected_tx[i].bundle].soften();
        bundle_counter[7 * expected_tx[i].bundle + TRANSMITTED].soften();
      end
    endfunction

    function void enter_hold(realtime early, realtime late);
      if (!exact && running && early - rx_last_end < latency)
        fail("bench: a receive frame ended just before a datapath reset, so its outcome is unknown");
      tx_unsure();
      tx_cut_until = late + latency;
      if (rx_open) begin
        rx_maybe = 1;
        rx_cut_counted = 1;
        bump_global(RX_ABORTED, early, 0);
      end
      forget_all(early);
    endfunction

    function int hold_state(realtime at);
      if (at >= hold_early - lead && at <= hold_late + latency) return UNSURE;
      return held ? HELD : ACTIVE;
    endfunction

    // packet side release: the byte sampled on the fourth pkt_rx_clk edge after the rise is the first
    // taken, or the fifth when the rise falls within 1 ns before an edge. A rise at the same time as an
    // edge is a race in zero-delay simulation, so that edge may count, and the third or the fourth is taken.
    function void rx_edge(realtime now);
      rx_edge_time = now;
      if (now > pin_release) begin
        rx_edges_after++;
        if (rx_edges_after == 1 && now - pin_release < 1.0) release_near = 1;
      end else begin
        release_tied = 1;
      end
    endfunction

    function int rx_port(realtime at);
      int state;
      int edge_state = ACTIVE;
      if (!pin_rst_n || !pin_pkt_rst_n) return HELD;
      if (release_tied) begin
        if (rx_edges_after <= 2) edge_state = HELD;
        else if (rx_edges_after == 3) edge_state = UNSURE;
      end else begin
        if (rx_edges_after <= 3) edge_state = HELD;
        else if (release_near && rx_edges_after == 4) edge_state = UNSURE;
      end
      state = hold_state(at);
      if (edge_state == HELD || state == HELD) return HELD;
      if (edge_state == UNSURE || state == UNSURE) return UNSURE;
      return ACTIVE;
    endfunction

    function void pin_reset(realtime now, bit rst_n, bit pkt_rst_n);
      tick(now);
      if (!rst_n && pin_rst_n) begin
        clear_chip();
        chip_started = 0;
        running = 0;
        held = 1;
        hold_early = now;
        hold_late = now;
        locked = 0;
        frame_known = 0;
        rx_open = 0;
        rx_skip = 1;
      end
      if (rst_n && !pin_rst_n) begin
        chip_started = 1;
        init_early = now + 512 * core_period;
        init_late = exact ? init_early : now + 512 * core_period + 3000.0;
        pin_release = now;
        if (exact) begin
          frame = 32'hFFFF_FFFF;
          frame_known = 1;
          lock(now);
          byte_time = BYTE_TIMES - 1;
        end
      end
      if (!pkt_rst_n && pin_pkt_rst_n) begin
        if (!exact && running && now - rx_last_end < latency)
          fail("bench: a receive frame ended just before pkt_rst_n, so its outcome is unknown");
        if (rx_open) begin
          bump_global(RX_ABORTED, now, running && !held && !rx_maybe);
          forget_rx_entry();
        end
        rx_open = 0;
        rx_skip = 1;
        tx_unsure();
      end
      if (pkt_rst_n && !pin_pkt_rst_n) pin_release = now;
      if ((rst_n && pkt_rst_n) && !(pin_rst_n && pin_pkt_rst_n)) begin
        pin_release = now;
        rx_edges_after = 0;
        release_near = 0;
        release_tied = now == rx_edge_time;
      end
      pin_rst_n = rst_n;
      pin_pkt_rst_n = pkt_rst_n;
    endfunction

    // counting helpers

    function void bump_bundle(int bundle, int which, realtime at, bit definite);
      bundle_counter[7 * bundle + which].step(at - lead, at + latency, definite);
    endfunction

    function void bump_global(int which, realtime at, bit definite);
      global_counter[which].step(at - lead, at + latency, definite);
    endfunction

    function void raise_irq(int which, realtime at, bit definite);
      irq_event[which].step(at - lead, at + latency, definite);
    endfunction

    // reference time

    function bit [31:0] frame_at(realtime at, output bit known);
      realtime next_start = cycle_start + (BYTE_TIMES - byte_time) * bus_period;
      if (at >= next_start) begin
        known = load_pending || frame_known;
        return load_pending ? load_value : frame + 1;
      end
      for (int i = mark_start.size() - 1; i >= 0; i--) begin
        if (at >= mark_start[i]) begin
          known = mark_known[i];
          return mark_frame[i];
        end
      end
      known = 0;
      return 0;
    endfunction

    function void lock(realtime previous_rise);
      locked = 1;
      byte_time = 0;
      cycle_start = previous_rise;
      mark_start.delete();
      mark_frame.delete();
      mark_known.delete();
      mark_start.push_back(previous_rise);
      mark_frame.push_back(frame);
      mark_known.push_back(frame_known);
    endfunction

    function void advance(realtime now);
      tick(now);
      if (!locked) return;
      cycle_start = now;
      byte_time++;
      if (byte_time < BYTE_TIMES) return;
      byte_time = 0;
      if (load_pending) begin
        frame = load_value;
        frame_known = 1;
        load_pending = 0;
        forget_all(now);
      end else begin
        frame = frame + 1;
      end
      mark_start.push_back(now);
      mark_frame.push_back(frame);
      mark_known.push_back(frame_known);
      while (mark_start.size() > 8) begin
        void'(mark_start.pop_front());
        void'(mark_frame.pop_front());
        void'(mark_known.pop_front());
      end
      if (captures.exists(frame - 4)) captures.delete(frame - 4);
      if (captures.exists(frame)) captures.delete(frame);
      if (frame_known && !frame[0]) pair_start(now);
    endfunction

    // ingress

    function void tb_in_byte(realtime now, bit [7:0] data, bit parity, bit c1j1);
      int state;
      tick(now);
      if (!locked) return;
      state = hold_state(now);
      if (frame_known) begin
        frame_capture capture;
        if (!captures.exists(frame)) captures[frame] = new();
        capture = captures[frame];
        capture.data[byte_time] = data;
        capture.known[byte_time] = (state == ACTIVE);
      end
      if (state == HELD) return;
      if (parity != odd_parity(data)) begin
        bump_global(TB_PARITY, now, state == ACTIVE);
        raise_irq(IRQ_TB_ALARM, now, state == ACTIVE);
      end
      if (c1j1 != (byte_time == 0)) begin
        bump_global(TB_C1J1, now, state == ACTIVE);
        raise_irq(IRQ_TB_ALARM, now, state == ACTIVE);
      end
    endfunction

    // playout

    function longint pair_key(int bundle, bit [30:0] pair);
      return (longint'(bundle) << 31) | longint'(pair);
    endfunction

    function void rebuild_leaves();
      foreach (last_byte_time[i]) last_byte_time[i] = -1;
      foreach (leave_here[i]) leave_here[i] = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        bit [7:0] entry = slot_map[slot / 8][8 * (slot % 8) +: 8];
        int timeslot = slot / tributaries(line_ds1);
        if (entry[7] && timeslot < 32 && bundle_state[2 * entry[6:0]][timeslot])
          last_byte_time[entry[6:0]] = byte_time_of_slot(slot);
      end
      foreach (last_byte_time[i]) if (last_byte_time[i] >= 0) leave_here[last_byte_time[i]] = 1;
      leave_dirty = 0;
    endfunction

    function void record_byte(int bundle, bit [3:0] delay, int timeslot, bit framing, realtime at,
                              ref byte_queue_t values, ref bit definite);
      bit [31:0] played = frame - delay;
      longint key = pair_key(bundle, played[31:1]);
      pair_record record;
      if (!pairs.exists(key)) return;
      record = pairs[key];
      if (record.expire != 0 && at > record.expire) return;
      values.push_back(framing ? {record.framing[played[0]][7], 7'b0} : record.payload[played[0]][timeslot]);
      if (!record.maybe && record.expire == 0) definite = 1;
    endfunction

    // bytes allowed on tb_out in the current bus cycle; empty when the model cannot tell
    function byte_queue_t playout_expect();
      byte_queue_t allowed;
      byte_queue_t values;
      realtime at = cycle_start;
      int state = hold_state(at);
      int slot = slot_of_byte_time(byte_time);
      bit framing = 0;
      bit definite = 0;
      bit [7:0] entry;
      bit [63:0] receive_word;
      int bundle;
      int timeslot;
      bit unsure;
      allowed.push_back(8'hFF);
      if (state == HELD) return allowed;
      if (slot < 0) begin
        int tributary = framing_tributary(byte_time);
        if (!line_ds1 || tributary < 0 || tributary >= 84) return allowed;
        slot = tributary;
        framing = 1;
      end
      entry = slot_map[slot / 8][8 * (slot % 8) +: 8];
      if (!entry[7]) return allowed;
      bundle = entry[6:0];
      receive_word = bundle_state[2 * bundle];
      timeslot = framing ? 0 : slot / tributaries(line_ds1);
      unsure = at <= bundle_unsure[bundle] || state == UNSURE;
      if (!receive_word[63] || !receive_word[timeslot]) return allowed;
      if (framing && !whole_ds1(receive_word[31:0])) return allowed;
      if (!frame_known) begin
        allowed.delete();
        return allowed;
      end
      record_byte(bundle, receive_word[55:52], timeslot, framing, at, values, definite);
      if (unsure) begin
        bit ignored = 0;
        record_byte(bundle, old_delay[bundle], timeslot, framing, at, values, ignored);
      end
      if (definite && !unsure && values.size() == 1) begin
        allowed.delete();
        allowed.push_back(values[0]);
        return allowed;
      end
      foreach (values[i]) allowed.push_back(values[i]);
      return allowed;
    endfunction

    // after the bus cycle: a bundle leaves its pair after its last timeslot of the pair's second frame
    function void playout_done();
      realtime at = cycle_start;
      int state;
      if (!locked || !frame_known) return;
      if (leave_dirty) rebuild_leaves();
      if (!leave_here[byte_time]) return;
      state = hold_state(at);
      if (state == HELD) return;
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        bit [63:0] receive_word;
        bit [31:0] played;
        longint key;
        bit definite;
        entry_t keep[$];
        if (last_byte_time[bundle] != byte_time) continue;
        receive_word = bundle_state[2 * bundle];
        if (!receive_word[63]) continue;
        played = frame - receive_word[55:52];
        if (!played[0]) continue;
        key = pair_key(bundle, played[31:1]);
        definite = state == ACTIVE && at > bundle_unsure[bundle];
        if (pairs.exists(key) && (pairs[key].expire == 0 || at <= pairs[key].expire)) begin
          if (pairs[key].maybe || pairs[key].expire != 0) bump_bundle(bundle, MISSING, at, 0);
        end else begin
          bump_bundle(bundle, MISSING, at, definite);
        end
        if (pairs.exists(key)) pairs.delete(key);
        foreach (entries[i]) if (!(entries[i].bundle == bundle && entries[i].pair == played[31:1])) keep.push_back(entries[i]);
        entries = keep;
      end
    endfunction

    function void forget_bundle(int bundle, realtime at);
      entry_t keep[$];
      longint key;
      foreach (entries[i]) if (entries[i].bundle != bundle) keep.push_back(entries[i]);
      entries = keep;
      if (pairs.first(key)) begin
        do begin
          if (pairs[key].bundle == bundle) begin
            pairs[key].maybe = 1;
            if (pairs[key].expire == 0) pairs[key].expire = at + latency;
          end
        end while (pairs.next(key));
      end
      bundle_unsure[bundle] = at + latency;
      if (rx_open && rx_header_done && rx_kind == KIND_GOOD && rx_bundle == bundle) rx_maybe = 1;
      if (rx_open && !rx_header_done && rx_bytes.size() >= 14) rx_maybe = 1;
    endfunction

    function void forget_all(realtime at);
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        old_delay[bundle] = bundle_state[2 * bundle][55:52];
        forget_bundle(bundle, at);
      end
    endfunction

    // packetizer

    // A batch that pkt_rst_n stalls may still be sending at the next pair start. The frame being written
    // then is finished, so one frame of the old batch may still come, and the rest are dropped.
    function void pair_start(realtime now);
      int state = hold_state(now);
      overrun.delete();
      foreach (expected_tx[i]) begin
        if (!expected_tx[i].optional)
          fail($sformatf("bundle %0d: the frame with timestamp %08h was not sent within its frame pair",
                         expected_tx[i].bundle, expected_tx[i].timestamp));
        else
          overrun.push_back(expected_tx[i]);
      end
      expected_tx.delete();
      pair_start_time = now;
      if (state == HELD) return;
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        if (!bundle_state[2 * bundle + 1][63]) continue;
        if (payload_bytes(line_ds1, bundle_state[2 * bundle][31:0]) == 0) continue;
        expected_tx.push_back(build_expected(bundle, frame - 2, state == UNSURE || !pin_pkt_rst_n, now));
      end
    endfunction

    function tx_expect build_expected(int bundle, bit [31:0] timestamp, bit optional, realtime now);
      tx_expect item = new();
      bit [63:0] receive_word = bundle_state[2 * bundle];
      bit [31:0] mask = receive_word[31:0];
      int tributary = receive_word[62:56];
      byte_queue_t payload;
      bit payload_known[$];
      int header;
      for (int half = 0; half < 2; half++) begin
        bit [31:0] played = timestamp + half;
        bit have = captures.exists(played);
        for (int timeslot = 0; timeslot < timeslots(line_ds1); timeslot++) begin
          int at;
          if (!mask[timeslot]) continue;
          at = byte_time_of_slot(slot_of(line_ds1, tributary, timeslot));
          payload.push_back(have ? captures[played].data[at] : 8'h00);
          payload_known.push_back(have ? captures[played].known[at] : 1'b0);
        end
        if (line_ds1 && whole_ds1(mask)) begin
          int at = framing_byte_time(tributary);
          payload.push_back(have ? {captures[played].data[at][7], 7'b0} : 8'h00);
          payload_known.push_back(have ? captures[played].known[at] : 1'b0);
        end
      end
      item.bundle = bundle;
      item.timestamp = timestamp;
      item.optional = optional;
      item.made = now;
      item.sequence_low = sequence_low[bundle];
      item.sequence_high = sequence_high[bundle];
      item.data = mef8_frame(header_template[4 * bundle], header_template[4 * bundle + 1],
                             header_template[4 * bundle + 2], sequence_low[bundle][15:0], timestamp, payload);
      header = header_template[4 * bundle + 2][63] ? 38 : 34;
      item.sequence_at = header - 14;
      item.rtp_sequence_at = header - 10;
      foreach (item.data[i]) item.known.push_back(i < header || i >= header + payload.size() ? 1'b1 : payload_known[i - header]);
      if (!optional) sequence_low[bundle]++;
      sequence_high[bundle]++;
      tx_sequence[bundle].step(now, exact ? now : now + 150000.0, !optional);
      bundle_counter[7 * bundle + TRANSMITTED].step(now, exact ? now : now + 150000.0, !optional);
      return item;
    endfunction

    function int tx_difference(tx_expect item, byte_queue_t data, bit cut);
      int length = cut ? data.size() - 1 : data.size();
      if (!cut && data.size() != item.data.size()) return -2;
      if (cut && data.size() > item.data.size()) return -2;
      for (int i = 0; i < length; i++) begin
        if (!item.known[i]) continue;
        if (i == item.sequence_at || i == item.sequence_at + 1) continue;
        if (i == item.rtp_sequence_at || i == item.rtp_sequence_at + 1) continue;
        if (data[i] != item.data[i]) return i;
      end
      if (!cut) begin
        int sequence_number = {data[item.sequence_at], data[item.sequence_at + 1]};
        int rtp_sequence = {data[item.rtp_sequence_at], data[item.rtp_sequence_at + 1]};
        if (sequence_number != rtp_sequence) return item.rtp_sequence_at;
        if (((sequence_number - item.sequence_low) & 16'hFFFF) > item.sequence_high - item.sequence_low) return item.sequence_at;
      end
      return -1;
    endfunction

    function string tx_describe(byte_queue_t data);
      string text = "";
      int header = (data.size() > 13 && data[12] == 8'h81 && data[13] == 8'h00) ? 38 : 34;
      if (data.size() < header) return $sformatf("%0d bytes", data.size());
      text = $sformatf("%0d bytes, ECID %05h, sequence %04h, timestamp %02h%02h%02h%02h", data.size(),
                       {data[header - 20], data[header - 19], data[header - 18][7:4]},
                       {data[header - 14], data[header - 13]},
                       data[header - 8], data[header - 7], data[header - 6], data[header - 5]);
      return text;
    endfunction

    // a frame that left whole advances TX.sequence and counts in transmitted, whatever reset came after it
    function void tx_accept(tx_expect item, byte_queue_t data, realtime now);
      int sequence_number = {data[item.sequence_at], data[item.sequence_at + 1]};
      sequence_low[item.bundle] = sequence_number + 1;
      sequence_high[item.bundle] = sequence_number + 1;
      tx_sequence[item.bundle].set((sequence_number + 1) & 16'hFFFF);
      if (item.optional) bundle_counter[7 * item.bundle + TRANSMITTED].confirm(item.made, now + latency);
    endfunction

    // a transmit frame seen on the bus, ended by eop
    function bit tx_frame(realtime now, byte_queue_t data, bit error_flag);
      tick(now);
      if (error_flag && !exact && now > tx_cut_until) begin
        fail($sformatf("transmit frame ended with pkt_tx_err outside a soft reset (%s)", tx_describe(data)));
        return 0;
      end
      if (!error_flag) begin
        foreach (overrun[i]) begin
          if (tx_difference(overrun[i], data, 0) == -1) begin
            tx_accept(overrun[i], data, now);
            overrun.delete();
            return 1;
          end
        end
      end
      while (expected_tx.size() > 0) begin
        tx_expect item = expected_tx[0];
        int difference = tx_difference(item, data, error_flag);
        if (difference == -1) begin
          void'(expected_tx.pop_front());
          overrun.delete();
          if (!error_flag) tx_accept(item, data, now);
          return 1;
        end
        if (item.optional) begin
          void'(expected_tx.pop_front());
          continue;
        end
        if (difference == -2)
          fail($sformatf("bundle %0d: transmit frame has %0d bytes, expected %0d (seen %s, expected %s)",
                         item.bundle, data.size(), item.data.size(), tx_describe(data), tx_describe(item.data)));
        else
          fail($sformatf("bundle %0d: transmit frame byte %0d is %02h, expected %02h (seen %s, expected %s)",
                         item.bundle, difference, data[difference], item.data[difference],
                         tx_describe(data), tx_describe(item.data)));
        void'(expected_tx.pop_front());
        return 0;
      end
      fail($sformatf("unexpected transmit frame (%s)", tx_describe(data)));
      return 0;
    endfunction

    // receive side: bytes as the chip takes them at its pins

    function bit [31:0] rx_word(int at);
      return {rx_bytes[at], rx_bytes[at + 1], rx_bytes[at + 2], rx_bytes[at + 3]};
    endfunction

    function void forget_rx_entry();
      foreach (entries[i]) if (entries[i].id == rx_entry_id) entries[i].maybe = 1;
    endfunction

    function void rx_byte(realtime now, bit [7:0] data, bit sop, bit eop, bit error_flag, bit parity_ok);
      int port;
      tick(now);
      port = rx_port(now);
      if (!parity_ok && pin_rst_n && pin_pkt_rst_n && running) begin
        if (port == ACTIVE && !held && (rx_open || sop)) bump_global(RX_PARITY, now, 1);
        else bump_global(RX_PARITY, now, 0);
      end
      // a sop taken in the unsure time before a datapath hold is counted when the hold cuts its frame
      if (port == HELD) begin
        if (rx_open && !rx_cut_counted && pin_rst_n && pin_pkt_rst_n) bump_global(RX_ABORTED, now, 0);
        if (rx_open) forget_rx_entry();
        rx_open = 0;
        rx_skip = 1;
        return;
      end
      if (sop) begin
        if (rx_open) begin
          bump_global(RX_ABORTED, now, !rx_maybe && port == ACTIVE);
          forget_rx_entry();
        end
        rx_open = 1;
        rx_skip = 0;
        rx_maybe = port == UNSURE;
        rx_cut_counted = 0;
        rx_bytes.delete();
        rx_header_done = 0;
        rx_header_length = 34;
        rx_kind = KIND_OTHER;
        rx_entry_id = 0;
      end else if (!rx_open) begin
        if (!rx_skip) bump_global(RX_ABORTED, now, port == ACTIVE && !rx_maybe);
        rx_skip = 1;
        return;
      end
      if (port == UNSURE) rx_maybe = 1;
      rx_bytes.push_back(data);
      if (rx_bytes.size() == 14 && {rx_bytes[12], rx_bytes[13]} == 16'h8100) rx_header_length = 38;
      if (!rx_header_done && rx_bytes.size() == rx_header_length) rx_header(now);
      if (eop) begin
        rx_finish(now, error_flag);
        rx_open = 0;
        rx_last_end = now;
      end
    endfunction

    function int judge(int bundle, bit [15:0] sequence_number, bit [30:0] pair, bit [31:0] at_frame, bit with_maybe, realtime at);
      bit [63:0] receive_word = bundle_state[2 * bundle];
      bit [31:0] played = at_frame - receive_word[55:52];
      bit [30:0] distance = pair - played[31:1];
      longint key = pair_key(bundle, pair);
      int result = TAKE;
      if (distance == 0 || distance[30]) return TOO_LATE;
      if (distance >= 8) return TOO_FAR;
      foreach (entries[i]) begin
        if (entries[i].bundle != bundle || (entries[i].maybe && !with_maybe)) continue;
        if (entries[i].sequence_number == sequence_number || entries[i].pair == pair) return REPEAT;
      end
      if (pairs.exists(key) && (pairs[key].expire == 0 || at <= pairs[key].expire)
          && (with_maybe || (!pairs[key].maybe && pairs[key].expire == 0))) return REPEAT;
      foreach (entries[i]) begin
        shortint behind;
        if (entries[i].bundle != bundle || (entries[i].maybe && !with_maybe)) continue;
        behind = shortint'(entries[i].sequence_number - sequence_number);
        if (exact) begin
          if (behind >= window) return TOO_FAR;
        end else if (behind >= 8) begin
          return TOO_FAR;
        end else if (behind >= 4) begin
          result = TAKE | TOO_FAR;
        end
      end
      return result;
    endfunction

    // a full table gives up the entry nearest the playout pair; the bench does not know the
    // table size, so entries that a table of four would give up become uncertain
    function void make_room(int bundle, realtime at);
      int room = exact ? window : 4;
      int order[$];
      bit known;
      bit [31:0] at_frame = frame_at(at, known);
      bit [31:0] played = at_frame - bundle_state[2 * bundle][55:52];
      entry_t keep[$];
      foreach (entries[i]) if (entries[i].bundle == bundle) order.push_back(i);
      if (order.size() < room) return;
      order.sort() with (entries[item].pair - played[31:1]);
      for (int i = 0; i <= order.size() - room; i++) entries[order[i]].maybe = 1;
      if (!exact) return;
      foreach (entries[i]) if (!(entries[i].bundle == bundle && entries[i].maybe)) keep.push_back(entries[i]);
      entries = keep;
    endfunction

    function int verdict(int bundle, bit [15:0] sequence_number, bit [30:0] pair, realtime at);
      bit known_early;
      bit known_late;
      bit [31:0] early_frame = frame_at(at - lead, known_early);
      bit [31:0] late_frame = frame_at(at + latency, known_late);
      int result = 0;
      if (!known_early || !known_late) begin
        fail("a receive frame arrived while the reference time was unknown to the model");
        return TAKE;
      end
      for (int with_maybe = 0; with_maybe < 2; with_maybe++) begin
        result |= judge(bundle, sequence_number, pair, early_frame, with_maybe, at);
        result |= judge(bundle, sequence_number, pair, late_frame, with_maybe, at);
      end
      return result;
    endfunction

    function void rx_header(realtime now);
      int base = rx_header_length - 34;
      bit [15:0] ethertype = {rx_bytes[12 + base], rx_bytes[13 + base]};
      bit [31:0] ecid_word = rx_word(14 + base);
      bit [31:0] control = rx_word(18 + base);
      bit [31:0] timestamp = rx_word(26 + base);
      bit [63:0] receive_word;
      rx_header_done = 1;
      if (ethertype != 16'h88D8 || rx_bytes[22 + base] != 8'h80 || timestamp[0]) begin
        rx_kind = KIND_OTHER;
        return;
      end
      rx_bundle = ecid_word[18:12];
      receive_word = bundle_state[2 * rx_bundle];
      if (!receive_word[63] || receive_word[51:32] != ecid_word[31:12]) begin
        rx_kind = KIND_ECID;
        return;
      end
      if (now <= bundle_unsure[rx_bundle]) rx_maybe = 1;
      rx_kind = KIND_GOOD;
      rx_sequence = control[15:0];
      rx_length_field = control[21:16];
      rx_pair = timestamp[31:1];
      if (rx_length_field != 0 && rx_length_field - 16 != payload_bytes(line_ds1, receive_word[31:0])) rx_kind = KIND_LENGTH;
      rx_verdict = verdict(rx_bundle, rx_sequence, rx_pair, now);
      if (rx_verdict & TAKE) begin
        entry_t item;
        item.bundle = rx_bundle;
        item.sequence_number = rx_sequence;
        item.pair = rx_pair;
        item.maybe = rx_verdict != TAKE || rx_maybe || rx_kind != KIND_GOOD;
        item.id = next_entry_id++;
        rx_entry_id = item.id;
        make_room(rx_bundle, now);
        entries.push_back(item);
      end
    endfunction

    function void rx_finish(realtime now, bit error_flag);
      bit definite = !rx_maybe;
      bit [63:0] receive_word;
      int expected;
      int length;
      if (error_flag) begin
        bump_global(RX_ERRORED, now, definite);
        if (rx_header_done && (rx_kind == KIND_GOOD || rx_kind == KIND_LENGTH)) bump_bundle(rx_bundle, ERRORED, now, definite);
        raise_irq(IRQ_RX_ALARM, now, definite);
        return;
      end
      if (!rx_header_done || rx_kind == KIND_OTHER) begin
        bump_global(RX_OTHER, now, definite);
        raise_irq(IRQ_RX_ALARM, now, definite);
        return;
      end
      if (rx_kind == KIND_ECID) begin
        bump_global(RX_ECID, now, definite);
        raise_irq(IRQ_RX_ALARM, now, definite);
        return;
      end
      receive_word = bundle_state[2 * rx_bundle];
      expected = payload_bytes(line_ds1, receive_word[31:0]);
      length = rx_length_field != 0 ? rx_length_field - 16 : rx_bytes.size() - rx_header_length;
      if (rx_kind == KIND_LENGTH || length != expected || rx_bytes.size() < rx_header_length + expected) begin
        bump_bundle(rx_bundle, ERRORED, now, definite);
        raise_irq(IRQ_RX_ALARM, now, definite);
        return;
      end
      begin
        bit single = definite && (rx_verdict == TAKE || rx_verdict == TOO_LATE || rx_verdict == TOO_FAR || rx_verdict == REPEAT);
        if (rx_verdict & TOO_LATE) bump_bundle(rx_bundle, LATE, now, single);
        if (rx_verdict & TOO_FAR) bump_bundle(rx_bundle, OUT_OF_WINDOW, now, single);
        if (rx_verdict & REPEAT) bump_bundle(rx_bundle, DUPLICATE, now, single);
        if (rx_verdict != TAKE) raise_irq(IRQ_RX_ALARM, now, !(rx_verdict & TAKE) && definite);
        if (rx_verdict & TAKE) rx_store(now, single);
      end
    endfunction

    function void rx_store(realtime now, bit definite);
      bit known_early;
      bit known_late;
      bit [31:0] early_frame = frame_at(now - lead, known_early);
      bit [31:0] late_frame = frame_at(now + latency, known_late);
      bit [3:0] delay = bundle_state[2 * rx_bundle][55:52];
      bit [31:0] early_played = early_frame - delay;
      bit [31:0] late_played = late_frame - delay;
      bit [30:0] early_distance = rx_pair - early_played[31:1];
      bit [30:0] late_distance = rx_pair - late_played[31:1];
      bit early_ahead = early_distance != 0 && !early_distance[30] && early_distance < 8;
      bit late_ahead = late_distance != 0 && !late_distance[30] && late_distance < 8;
      pair_record record;
      bit [31:0] mask = bundle_state[2 * rx_bundle][31:0];
      int at = rx_header_length;
      if (!early_ahead && !late_ahead) begin
        bump_bundle(rx_bundle, LATE, now, definite);
        raise_irq(IRQ_RX_ALARM, now, definite);
        return;
      end
      if (!(early_ahead && late_ahead)) begin
        definite = 0;
        bump_bundle(rx_bundle, LATE, now, 0);
        raise_irq(IRQ_RX_ALARM, now, 0);
      end
      bump_bundle(rx_bundle, RECEIVED, now, definite);
      record = new();
      record.bundle = rx_bundle;
      record.pair = rx_pair;
      record.maybe = !definite;
      for (int half = 0; half < 2; half++) begin
        for (int timeslot = 0; timeslot < timeslots(line_ds1); timeslot++) begin
          if (mask[timeslot]) record.payload[half][timeslot] = rx_bytes[at++];
          else record.payload[half][timeslot] = 8'hFF;
        end
        if (line_ds1 && whole_ds1(mask)) record.framing[half] = rx_bytes[at++];
        else record.framing[half] = 8'hFF;
      end
      pairs[pair_key(rx_bundle, rx_pair)] = record;
    endfunction

    // register and memory access over SPI

    function void spi_write(realtime now, int address, bit [63:0] value);
      tick(now);
      if (!pin_rst_n || !running) return;
      if (now <= init_late && !exact) note($sformatf("SPI write to %04h close to the end of the zero pass", address));
      if (address == ADDR_CONTROL) begin
        bit old_soft = soft_reset;
        soft_reset = value[0];
        if (value[1] != line_ds1) begin
          if (!held && !value[0]) note("line type changed outside soft reset");
          line_ds1 = value[1];
          leave_dirty = 1;
        end
        if (value[2] && !bist_busy) begin
          bist_busy = 1;
          bist_ran = 1;
          bist_begin_time = now;
          bist_early = now + 5632 * core_period - (exact ? 0.0 : 500.0);
          bist_late = now + 5632 * core_period + (exact ? 0.0 : 10000.0);
          clear_memories();
          // the packetizer buffers are erased too, so bytes taken in before the run are gone
          captures.delete();
        end
        update_hold(now, now + spi_latency);
      end else if (address == ADDR_REF_TIME) begin
        realtime next_start = cycle_start + (BYTE_TIMES - byte_time) * bus_period;
        if (!exact && next_start - now < latency + spi_latency)
          fail("bench: REF_TIME written too close to a frame boundary for the model to tell which frame takes it");
        load_pending = 1;
        load_value = value[31:0];
      end else if (address == ADDR_IRQ_STATUS) begin
        for (int i = 0; i < 3; i++) if (value[i]) irq_event[i].clear(now);
      end else if (address == ADDR_IRQ_MASK) begin
        irq_mask = value[2:0];
      end else if (address == ADDR_GLOBAL_COUNTERS) begin
        for (int i = 0; i < 4; i++) global_counter[i].set(value[16*i +: 16]);
      end else if (address == ADDR_GLOBAL_COUNTERS_2) begin
        for (int i = 0; i < 3; i++) global_counter[4 + i].set(value[16*i +: 16]);
      end else if (address >= ADDR_BUNDLE_STATE && address < ADDR_BUNDLE_STATE + 256) begin
        int index = address - ADDR_BUNDLE_STATE;
        int bundle = index / 2;
        if (bist_busy) return;
        if (index % 2 == 0) begin
          old_delay[bundle] = bundle_state[index][55:52];
          bundle_state[index] = value;
          forget_bundle(bundle, now);
          leave_dirty = 1;
        end else begin
          if (!exact && !held && bundle_state[index][63] && now - pair_start_time < 150000.0)
            note($sformatf("bundle %0d: transmit word written while the packetizer may update it", bundle));
          bundle_state[index] = value;
          sequence_low[bundle] = value[15:0];
          sequence_high[bundle] = value[15:0];
          tx_sequence[bundle].set(value[15:0]);
        end
      end else if (address >= ADDR_SLOT_MAP && address < ADDR_SLOT_MAP + 256) begin
        if (bist_busy) return;
        slot_map[address - ADDR_SLOT_MAP] = value;
        leave_dirty = 1;
      end else if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 256) begin
        int index = address - ADDR_COUNTERS;
        int bundle = index / 2;
        if (bist_busy) return;
        if (index % 2 == 0) for (int i = 0; i < 4; i++) bundle_counter[7 * bundle + i].set(value[16*i +: 16]);
        else begin
          for (int i = 0; i < 3; i++) bundle_counter[7 * bundle + 4 + i].set(value[16*i +: 16]);
          counter_spare[bundle] = value[63:48];
        end
      end else if (address >= ADDR_TEMPLATES && address < ADDR_TEMPLATES + 512) begin
        int index = address - ADDR_TEMPLATES;
        if (bist_busy) return;
        header_template[index] = value;
      end
    endfunction

    function field_t fixed_field(int lsb, int width, longint value);
      field_t field;
      field.lsb = lsb;
      field.width = width;
      field.low = value;
      field.high = value;
      field.other_ok = 0;
      field.other = 0;
      return field;
    endfunction

    function field_t range_field(int lsb, int width, longint low, longint high);
      field_t field = fixed_field(lsb, width, low);
      field.high = high;
      return field;
    endfunction

    function field_t counter_field(int lsb, change_track track, realtime first, realtime last);
      longint low;
      longint high;
      track.span(first, last, low, high);
      return range_field(lsb, 16, low, high);
    endfunction

    function void word_fields(ref field_t fields[$], input bit [63:0] value);
      fields.push_back(fixed_field(0, 32, value[31:0]));
      fields.push_back(fixed_field(32, 32, value[63:32]));
    endfunction

    // what a read of one address may return when sampled between first and last
    function void read_expect(int address, realtime first, realtime last, ref field_t fields[$],
                              output bit zero_ok, output bit normal_ok);
      bit memory = address >= ADDR_BUNDLE_STATE && address < ADDR_TEMPLATES + 512;
      fields.delete();
      zero_ok = !pin_rst_n || !chip_started || first <= init_late;
      normal_ok = pin_rst_n && chip_started && last >= init_early;
      if (memory && bist_ran && last >= bist_begin_time && first <= bist_late) zero_ok = 1;
      if (address == ADDR_ID) begin
        word_fields(fields, CHIP_ID);
      end else if (address == ADDR_CONTROL) begin
        word_fields(fields, {62'b0, line_ds1, soft_reset});
      end else if (address == ADDR_STATUS) begin
        fields.push_back(range_field(0, 1, first > init_late, last >= init_early));
        fields.push_back(range_field(1, 1, bist_ran && first >= bist_begin_time + spi_latency && last <= bist_early,
                                     bist_ran && last >= bist_begin_time && first <= bist_late + spi_latency));
        fields.push_back(range_field(2, 1, (bist_ended && first > done_late + spi_latency) || (bist_ran && first > bist_late + spi_latency),
                                     bist_ended || (bist_ran && last >= bist_early)));
        fields.push_back(fixed_field(3, 29, 0));
        fields.push_back(fixed_field(32, 32, 0));
      end else if (address == ADDR_REF_TIME) begin
        bit known_first;
        bit known_last;
        bit [31:0] frame_first = frame_at(first - lead, known_first);
        bit [31:0] frame_last = frame_at(last + lead, known_last);
        field_t field = fixed_field(0, 32, frame_first);
        field.other_ok = 1;
        field.other = frame_last;
        if (!known_first || !known_last) field.high = field.low + 64'h1_0000_0000;
        fields.push_back(field);
        fields.push_back(fixed_field(32, 32, 0));
      end else if (address == ADDR_IRQ_STATUS) begin
        for (int i = 0; i < 3; i++) begin
          longint low;
          longint high;
          irq_event[i].span(first, last, low, high);
          fields.push_back(range_field(i, 1, low > 0, high > 0));
        end
        fields.push_back(fixed_field(3, 29, 0));
        fields.push_back(fixed_field(32, 32, 0));
      end else if (address == ADDR_IRQ_MASK) begin
        word_fields(fields, {61'b0, irq_mask});
      end else if (address == ADDR_GLOBAL_COUNTERS) begin
        for (int i = 0; i < 4; i++) fields.push_back(counter_field(16 * i, global_counter[i], first, last));
      end else if (address == ADDR_GLOBAL_COUNTERS_2) begin
        for (int i = 0; i < 3; i++) fields.push_back(counter_field(16 * i, global_counter[4 + i], first, last));
        fields.push_back(fixed_field(48, 16, 0));
      end else if (address == ADDR_BIST_RESULT) begin
        word_fields(fields, 0);
      end else if (address >= ADDR_BUNDLE_STATE && address < ADDR_BUNDLE_STATE + 256) begin
        int index = address - ADDR_BUNDLE_STATE;
        if (index % 2 == 0) begin
          word_fields(fields, bundle_state[index]);
        end else begin
          fields.push_back(counter_field(0, tx_sequence[index / 2], first, last));
          fields.push_back(fixed_field(16, 16, bundle_state[index][31:16]));
          fields.push_back(fixed_field(32, 32, bundle_state[index][63:32]));
        end
      end else if (address >= ADDR_SLOT_MAP && address < ADDR_SLOT_MAP + 256) begin
        word_fields(fields, slot_map[address - ADDR_SLOT_MAP]);
      end else if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 256) begin
        int index = address - ADDR_COUNTERS;
        int bundle = index / 2;
        if (index % 2 == 0) begin
          for (int i = 0; i < 4; i++) fields.push_back(counter_field(16 * i, bundle_counter[7 * bundle + i], first, last));
        end else begin
          for (int i = 0; i < 3; i++) fields.push_back(counter_field(16 * i, bundle_counter[7 * bundle + 4 + i], first, last));
          fields.push_back(fixed_field(48, 16, counter_spare[bundle]));
        end
      end else if (address >= ADDR_TEMPLATES && address < ADDR_TEMPLATES + 512) begin
        word_fields(fields, header_template[address - ADDR_TEMPLATES]);
      end else begin
        word_fields(fields, 0);
      end
    endfunction

    function string describe_fields(field_t fields[$]);
      string text = "";
      foreach (fields[i]) begin
        if (fields[i].low == fields[i].high && !fields[i].other_ok)
          text = {text, $sformatf(" [%0d+:%0d]=%0h", fields[i].lsb, fields[i].width, fields[i].low)};
        else if (fields[i].other_ok)
          text = {text, $sformatf(" [%0d+:%0d]=%0h|%0h", fields[i].lsb, fields[i].width, fields[i].low, fields[i].other)};
        else
          text = {text, $sformatf(" [%0d+:%0d]=%0h..%0h", fields[i].lsb, fields[i].width, fields[i].low, fields[i].high)};
      end
      return text;
    endfunction

    // first is the earliest instant at which the chip may sample the location, last the latest
    function bit read_check(int address, bit [63:0] value, realtime first, realtime last);
      field_t fields[$];
      bit zero_ok;
      bit normal_ok;
      bit fits = 1;
      tick(last);
      read_expect(address, first - read_early, last, fields, zero_ok, normal_ok);
      if (zero_ok && value == 0) return 1;
      if (normal_ok) begin
        foreach (fields[i]) if (!field_fits(value, fields[i])) fits = 0;
        if (fits) return 1;
      end
      fail($sformatf("SPI read of %04h returned %016h, expected%s%s", address, value,
                     normal_ok ? describe_fields(fields) : "", zero_ok ? (normal_ok ? " or zero" : " zero") : ""));
      return 0;
    endfunction

    function bit [63:0] read_value(int address, realtime now);
      field_t fields[$];
      bit zero_ok;
      bit normal_ok;
      bit [63:0] value = 0;
      tick(now);
      read_expect(address, now, now, fields, zero_ok, normal_ok);
      if (!normal_ok) return 0;
      foreach (fields[i]) value |= (64'(fields[i].low) & ((64'd1 << fields[i].width) - 1)) << fields[i].lsb;
      return value;
    endfunction

    // 0: irq_n must be low, 1: high, 2: cannot tell
    function int irq_expect(realtime now);
      bit [2:0] low_set = 0;
      bit [2:0] high_set = 0;
      for (int i = 0; i < 3; i++) begin
        longint low;
        longint high;
        irq_event[i].span(now, now, low, high);
        low_set[i] = low > 0;
        high_set[i] = high > 0;
      end
      if ((low_set & irq_mask) != 0) return 0;
      if ((high_set & irq_mask) == 0) return 1;
      return 2;
    endfunction

    // bundle whose slot plays in the current bus cycle, or -1
    function int byte_bundle();
      int slot = slot_of_byte_time(byte_time);
      bit [7:0] entry;
      if (slot < 0) begin
        slot = framing_tributary(byte_time);
        if (!line_ds1 || slot < 0 || slot >= 84) return -1;
      end
      entry = slot_map[slot / 8][8 * (slot % 8) +: 8];
      return entry[7] ? int'(entry[6:0]) : -1;
    endfunction

    function longint bundle_count(int bundle, int which);
      return bundle_counter[7 * bundle + which].settled();
    endfunction

    function longint global_count(int which);
      return global_counter[which].settled();
    endfunction

    function int pending_tx();
      return expected_tx.size();
    endfunction

    function tx_expect take_tx();
      return expected_tx.pop_front();
    endfunction
  endclass

endpackage
