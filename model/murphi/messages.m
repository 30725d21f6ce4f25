-- receive reorder and sequence rules of one bundle, one packet per frame pair

const
  PAIRS: 4;
  WINDOW: 2;
  SEQ_SPACE: 8;
  MAX_AGE: 2;
  NET_SLOTS: 3;

type
  seq_t: 0..SEQ_SPACE-1;
  seq_dist_t: -(SEQ_SPACE/2)..(SEQ_SPACE/2)-1;
  ahead_t: 0..PAIRS-1;
  offset_t: 1..PAIRS;
  age_t: 0..MAX_AGE;
  pair_dist_t: -1..(2*PAIRS);
  jump_t: -(PAIRS-1)..(PAIRS-1);
  net_index_t: scalarset(NET_SLOTS);
  entry_index_t: scalarset(WINDOW);

  -- bank words hold the data of the pair itself or of the pair one lap
  -- ahead, and undefined means older data
  data_t: enum { DATA_OWN, DATA_NEXT_LAP };

  -- seq is kept relative to the far end's next sequence number
  packet_t: record
    seq: seq_t;
    age: age_t;
    current: boolean;
  end;

  entry_t: record
    seq: seq_t;
    ahead: ahead_t;
    current: boolean;
  end;

  rx_state_t: enum { RX_IDLE, RX_SKIP, RX_PAYLOAD, RX_TAIL };

  -- ahead stops at -1 once the pair has passed, slot keeps the bank words
  open_packet_t: record
    ahead: pair_dist_t;
    slot: ahead_t;
    cleared: boolean;
  end;

var
  -- far end and network
  offset: offset_t;
  sent: boolean;
  network: array [net_index_t] of packet_t;

  -- receiver, arrays indexed by pair distance from the playout pair
  valid: array [ahead_t] of boolean;
  bank: array [ahead_t] of data_t;
  entries: array [entry_index_t] of entry_t;
  rx_state: rx_state_t;
  open: open_packet_t;

function seq_distance(a: seq_t; b: seq_t): seq_dist_t;
var difference: 0..SEQ_SPACE-1;
begin
  difference := (a + SEQ_SPACE - b) % SEQ_SPACE;
  if difference >= SEQ_SPACE / 2 then
    return difference - SEQ_SPACE;
  end;
  return difference;
end;

function wrap_seq(value: -(2*SEQ_SPACE)..(2*SEQ_SPACE)): seq_t;
begin
  return (value + 2 * SEQ_SPACE) % SEQ_SPACE;
end;

function wrap_pair(value: -(3*PAIRS)..(3*PAIRS)): ahead_t;
begin
  return (value + 3 * PAIRS) % PAIRS;
end;

function clamp_ahead(value: -(3*PAIRS)..(3*PAIRS)): pair_dist_t;
begin
  if value < -1 then
    return -1;
  elsif value > 2 * PAIRS then
    return 2 * PAIRS;
  end;
  return value;
end;

function is_ahead(distance: -(3*PAIRS)..(3*PAIRS)): boolean;
begin
  return 1 <= distance & distance < PAIRS;
end;

function packet_open(): boolean;
begin
  return rx_state = RX_PAYLOAD | rx_state = RX_TAIL;
end;

function old_incarnation_left(): boolean;
begin
  for n: net_index_t do
    if !isundefined(network[n].seq) then
      if !network[n].current then
        return true;
      end;
    end;
  end;
  for e: entry_index_t do
    if !isundefined(entries[e].seq) then
      if !entries[e].current then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure store_data(slot: ahead_t; distance: -(3*PAIRS)..(3*PAIRS));
begin
  if 0 <= distance & distance < PAIRS then
    bank[slot] := DATA_OWN;
  elsif PAIRS <= distance & distance < 2 * PAIRS then
    bank[slot] := DATA_NEXT_LAP;
  else
    undefine bank[slot];
  end;
end;

-- the playout pair moves by step, and the bank words are read again
-- against the new playout pair
procedure move_playout(step: jump_t);
var
  old_bank: array [ahead_t] of data_t;
  old_valid: array [ahead_t] of boolean;
  source: ahead_t;
  distance: -(3*PAIRS)..(3*PAIRS);
begin
  old_bank := bank;
  old_valid := valid;
  for k: ahead_t do
    source := wrap_pair(k + step);
    valid[k] := old_valid[source];
    if isundefined(old_bank[source]) then
      undefine bank[k];
    else
      distance := source - step;
      if old_bank[source] = DATA_NEXT_LAP then
        distance := distance + PAIRS;
      end;
      store_data(k, distance);
    end;
  end;
  if packet_open() then
    open.ahead := clamp_ahead(open.ahead - step);
    open.slot := wrap_pair(open.slot - step);
  end;
end;

procedure shift_sequences(step: seq_t);
begin
  for n: net_index_t do
    if !isundefined(network[n].seq) then
      network[n].seq := wrap_seq(network[n].seq - step);
    end;
  end;
  for e: entry_index_t do
    if !isundefined(entries[e].seq) then
      entries[e].seq := wrap_seq(entries[e].seq - step);
    end;
  end;
end;

-- acceptance in the order of the interface manual
procedure take_header(packet: packet_t);
var
  ahead: -(PAIRS)..PAIRS;
  duplicate: boolean;
  behind_window: boolean;
  in_order: boolean;
  any_live: boolean;
  nearest: entry_index_t;
  nearest_found: boolean;
  free_found: boolean;
  free_entry: entry_index_t;
begin
  ahead := offset - packet.age;

  duplicate := false;
  behind_window := false;
  in_order := true;
  any_live := false;
  if is_ahead(ahead) then
    for e: entry_index_t do
      if !isundefined(entries[e].seq) then
        any_live := true;
        if entries[e].seq = packet.seq | entries[e].ahead = ahead then
          duplicate := true;
        end;
        if seq_distance(packet.seq, entries[e].seq) <= -WINDOW then
          behind_window := true;
        end;
        if seq_distance(packet.seq, entries[e].seq) <= 0 | entries[e].ahead >= ahead then
          in_order := false;
        end;
      end;
    end;
    if valid[wrap_pair(ahead)] then
      duplicate := true;
    end;
  end;

  if !is_ahead(ahead) then
    rx_state := RX_SKIP;
  elsif duplicate then
    rx_state := RX_SKIP;
  elsif behind_window then
    rx_state := RX_SKIP;
  else
    -- a full table gives up the entry nearest the playout pair
    free_found := false;
    nearest_found := false;
    for e: entry_index_t do
      if isundefined(entries[e].seq) then
        free_found := true;
        free_entry := e;
      elsif !nearest_found then
        nearest_found := true;
        nearest := e;
      elsif entries[e].ahead < entries[nearest].ahead then
        nearest := e;
      end;
    end;
    if !free_found then
      free_entry := nearest;
    end;
    entries[free_entry].seq := packet.seq;
    entries[free_entry].ahead := ahead;
    entries[free_entry].current := packet.current;

    rx_state := RX_PAYLOAD;
    open.ahead := ahead;
    open.slot := wrap_pair(ahead);
    open.cleared := false;
  end;

  -- review cases
  if rx_state != RX_SKIP then
    assert wrap_pair(ahead) != 0 "accepted a packet into the bank words of the playout pair";
  end;
  if is_ahead(ahead) & !valid[wrap_pair(ahead)] & in_order then
    assert rx_state = RX_PAYLOAD "timely in-order packet dropped";
  end;
  if is_ahead(ahead) & !valid[wrap_pair(ahead)] & !any_live then
    assert rx_state = RX_PAYLOAD "first timely packet after the entries expired dropped";
  end;
end;

ruleset start_offset: offset_t do
  startstate "delay" begin
    offset := start_offset;
    sent := false;
    undefine network;
    for k: ahead_t do
      valid[k] := false;
    end;
    undefine bank;
    undefine entries;
    rx_state := RX_IDLE;
    undefine open;
  end;
end;

-- far end
ruleset n: net_index_t do
  rule "send" !sent & isundefined(network[n].seq) ==>
  begin
    network[n].seq := 0;
    network[n].age := 0;
    network[n].current := true;
    shift_sequences(1);
    sent := true;
  end;
end;

ruleset jump: 1..SEQ_SPACE-1 do
  rule "far-end restart" !old_incarnation_left() ==>
  begin
    shift_sequences(jump);
    for n: net_index_t do
      if !isundefined(network[n].seq) then
        network[n].current := false;
      end;
    end;
    for e: entry_index_t do
      if !isundefined(entries[e].seq) then
        entries[e].current := false;
      end;
    end;
  end;
end;

-- network
ruleset n: net_index_t do
  rule "deliver" rx_state = RX_IDLE & !isundefined(network[n].seq) ==>
  var packet: packet_t;
  begin
    packet := network[n];
    undefine network[n];
    take_header(packet);
  end;

  rule "drop" !isundefined(network[n].seq) ==>
  begin
    undefine network[n];
  end;

  ruleset m: net_index_t do
    rule "duplicate" !isundefined(network[n].seq) & isundefined(network[m].seq) ==>
    begin
      network[m] := network[n];
    end;
  end;
end;

-- write engine
rule "payload" rx_state = RX_PAYLOAD ==>
begin
  if valid[open.slot] then
    error "write into a pair that can still play";
  end;
  store_data(open.slot, open.ahead);
  rx_state := RX_TAIL;
end;

ruleset errored: boolean do
  rule "end of packet" rx_state = RX_TAIL | (rx_state = RX_SKIP & !errored) ==>
  begin
    if rx_state = RX_TAIL & !errored then
      if !open.cleared & is_ahead(open.ahead) then
        if valid[open.slot] then
          error "second packet marked for one pair";
        end;
        if isundefined(bank[open.slot]) then
          error "valid bit over another pair's data";
        end;
        if bank[open.slot] != DATA_OWN then
          error "valid bit over another pair's data";
        end;
        valid[open.slot] := true;
      end;
    end;
    rx_state := RX_IDLE;
    undefine open;
  end;
end;

-- playout leaves the pair and the next one comes up
rule "pair boundary" sent ==>
begin
  if valid[0] then
    if isundefined(bank[0]) then
      error "played another pair's data";
    end;
    if bank[0] != DATA_OWN then
      error "played another pair's data";
    end;
  end;
  valid[0] := false;
  for e: entry_index_t do
    if !isundefined(entries[e].seq) then
      if entries[e].ahead = 0 then
        undefine entries[e];
      else
        entries[e].ahead := entries[e].ahead - 1;
      end;
    end;
  end;
  move_playout(1);

  for n: net_index_t do
    if !isundefined(network[n].seq) then
      if network[n].age = MAX_AGE then
        undefine network[n];
      else
        network[n].age := network[n].age + 1;
      end;
    end;
  end;
  sent := false;
end;

-- spi writes the receive word or REF_TIME, and the playout pair may jump
ruleset new_offset: offset_t do
  rule "clear" true ==>
  begin
    for k: ahead_t do
      valid[k] := false;
    end;
    undefine entries;
    if packet_open() then
      open.cleared := true;
    end;
    move_playout(offset - new_offset);
    offset := new_offset;
  end;
end;

invariant "valid pair holds its own data"
  forall k: ahead_t do
    valid[k] -> (!isundefined(bank[k]) & bank[k] = DATA_OWN)
  end;

invariant "one entry per pair and sequence number"
  forall e: entry_index_t do
    forall f: entry_index_t do
      (e != f & !isundefined(entries[e].seq) & !isundefined(entries[f].seq)) ->
        (entries[e].seq != entries[f].seq & entries[e].ahead != entries[f].ahead)
    end
  end;

liveness "restart recovers"
  exists e: entry_index_t do
    !isundefined(entries[e].seq) & entries[e].current
  end;
