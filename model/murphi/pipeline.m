-- parser, write engine and reorder table, one "cycle" rule per core_clk edge

const
  PAIRS: 4;
  WORDS: 2;
  OBSERVED: 0;
  OTHER: 1;

type
  -- bundle 0 keeps its reorder table and bank words, and bundle 1 only
  -- shares the parser, the write register, the banks and the clear requests
  bundle_t: 0..1;
  slot_t: 0..PAIRS-1;
  word_t: 0..WORDS-1;
  ahead_t: -1..(2*PAIRS);
  step_t: -1..1;
  shift_t: -(3*PAIRS)..(3*PAIRS);

  -- bank words hold the data of the pair itself or of the pair one lap
  -- ahead, and undefined means older data
  data_t: enum { DATA_OWN, DATA_NEXT_LAP };

  -- arrays indexed by pair distance from the playout pair
  table_t: record
    valid: array [slot_t] of boolean;
    live: array [slot_t] of boolean;
    bank: array [slot_t] of array [word_t] of data_t;
  end;

  -- frame bytes as the parser sees them: ECID, timestamp, first frame,
  -- second frame (one bank write per byte), optional padding
  stage_t: enum { ST_IDLE, ST_HEADER, ST_FIRST, ST_SECOND, ST_PAD };

  rx_byte_t: record
    bundle: bundle_t;
    ahead: ahead_t;
    eop: boolean;
    err: boolean;
  end;

  -- ahead and slot are kept for the observed bundle only
  parser_t: record
    bundle: bundle_t;
    cleared: boolean;
    ahead: ahead_t;
    slot: slot_t;
    word: word_t;
    last_granted: boolean;
  end;

  write_t: record
    bundle: bundle_t;
    slot: slot_t;
    ahead: ahead_t;
    word: word_t;
    last: boolean;
    ended: boolean;
    mark: boolean;
  end;

  read_t: record
    observed: boolean;
    data: data_t;
  end;

  read_kind_t: enum { READ_NONE, READ_OBSERVED, READ_OTHER };
  spi_t: enum { SPI_NONE, SPI_RECEIVE_WORD, SPI_REF_TIME };

var
  table: table_t;

  rx_present: boolean;
  rx_byte: rx_byte_t;

  stage: stage_t;
  parser: parser_t;

  write_busy: boolean;
  write: write_t;

  read_busy: boolean;
  read: read_t;

  spi_request: spi_t;
  spi_bundle: bundle_t;
  spi_step: step_t;
  ref_pending: boolean;

function wrap_pair(value: shift_t): slot_t;
begin
  return (value + 3 * PAIRS) % PAIRS;
end;

function clamp_ahead(value: shift_t): ahead_t;
begin
  if value < -1 then
    return -1;
  elsif value > 2 * PAIRS then
    return 2 * PAIRS;
  end;
  return value;
end;

function is_ahead(distance: shift_t): boolean;
begin
  return 1 <= distance & distance < PAIRS;
end;

procedure store_data(slot: slot_t; word: word_t; distance: shift_t);
begin
  if 0 <= distance & distance < PAIRS then
    table.bank[slot][word] := DATA_OWN;
  elsif PAIRS <= distance & distance < 2 * PAIRS then
    table.bank[slot][word] := DATA_NEXT_LAP;
  else
    undefine table.bank[slot][word];
  end;
end;

-- the observed bundle's playout pair moves by step, and every pair held
-- for it is read again against the new playout pair
procedure move_playout(step: shift_t);
var
  old: table_t;
  source: slot_t;
  distance: shift_t;
begin
  old := table;
  for k: slot_t do
    source := wrap_pair(k + step);
    table.valid[k] := old.valid[source];
    table.live[k] := old.live[source];
    for w: word_t do
      if isundefined(old.bank[source][w]) then
        undefine table.bank[k][w];
      else
        distance := source - step;
        if old.bank[source][w] = DATA_NEXT_LAP then
          distance := distance + PAIRS;
        end;
        store_data(k, w, distance);
      end;
    end;
  end;

  if stage = ST_FIRST | stage = ST_SECOND | stage = ST_PAD then
    if parser.bundle = OBSERVED then
      parser.ahead := clamp_ahead(parser.ahead - step);
      parser.slot := wrap_pair(parser.slot - step);
    end;
  end;
  if stage = ST_HEADER & rx_present then
    if parser.bundle = OBSERVED then
      rx_byte.ahead := clamp_ahead(rx_byte.ahead - step);
    end;
  end;
  if write_busy then
    if write.bundle = OBSERVED then
      write.ahead := clamp_ahead(write.ahead - step);
      write.slot := wrap_pair(write.slot - step);
    end;
  end;
end;

-- bundle_clear and clear_all complete the packet in flight unmarked, and
-- forget the bank words because the playout pair may have jumped
procedure clear_bundle(b: bundle_t; step: step_t);
begin
  if stage != ST_IDLE then
    if parser.bundle = b then
      parser.cleared := true;
    end;
  end;
  if write_busy then
    if write.bundle = b then
      write.mark := false;
    end;
  end;
  if b = OBSERVED then
    for k: slot_t do
      table.valid[k] := false;
      table.live[k] := false;
    end;
    move_playout(step);
    undefine table.bank;
  end;
end;

procedure set_valid(slot: slot_t);
begin
  if table.valid[slot] then
    error "second packet marked for one pair";
  end;
  for w: word_t do
    if isundefined(table.bank[slot][w]) then
      error "valid bit over another pair's data";
    end;
    if table.bank[slot][w] != DATA_OWN then
      error "valid bit over another pair's data";
    end;
  end;
  table.valid[slot] := true;
end;

-- one core_clk edge
procedure clock(read_kind: read_kind_t; read_word: word_t);
var
  before: table_t;
  blocked_word: -1..WORDS-1;
  ready: boolean;
  slot: slot_t;
  good: boolean;
begin
  before := table;

  -- valid bit of last cycle's playout read
  if read_busy then
    if read.observed & before.valid[0] then
      if isundefined(read.data) then
        error "played another pair's data";
      end;
      if read.data != DATA_OWN then
        error "played another pair's data";
      end;
    end;
    read_busy := false;
    undefine read;
  end;

  -- playout read takes its bank
  blocked_word := -1;
  if read_kind != READ_NONE then
    blocked_word := read_word;
    read_busy := true;
    read.observed := read_kind = READ_OBSERVED;
    if read_kind = READ_OBSERVED & !isundefined(before.bank[0][read_word]) then
      read.data := before.bank[0][read_word];
    end;
  end;

  -- write engine, the write waits while the playout reads its bank
  if write_busy & write.word != blocked_word then
    if write.bundle = OBSERVED then
      if before.valid[write.slot] then
        error "write into a pair that can still play";
      end;
      store_data(write.slot, write.word, write.ahead);
    end;
    if write.last then
      if write.ended then
        if write.mark then
          set_valid(write.slot);
        end;
      else
        parser.last_granted := true;
      end;
    end;
    write_busy := false;
    undefine write;
  end;

  -- parser, held while its write waits
  ready := !(stage = ST_SECOND & write_busy);
  if rx_present & ready then
    switch stage
    case ST_IDLE:
      stage := ST_HEADER;
      parser.bundle := rx_byte.bundle;
      parser.cleared := false;

    case ST_HEADER:
      if parser.bundle = OBSERVED then
        slot := wrap_pair(rx_byte.ahead);
        if !parser.cleared & is_ahead(rx_byte.ahead) & !before.live[slot] & !before.valid[slot] then
          table.live[slot] := true;
          stage := ST_FIRST;
          parser.ahead := rx_byte.ahead;
          parser.slot := slot;
        else
          stage := ST_IDLE;
          undefine parser;
        end;
      elsif !parser.cleared & rx_byte.ahead = 1 then
        stage := ST_FIRST;
      else
        stage := ST_IDLE;
        undefine parser;
      end;

    case ST_FIRST:
      stage := ST_SECOND;
      parser.word := 0;

    case ST_SECOND:
      write_busy := true;
      write.bundle := parser.bundle;
      if parser.bundle = OBSERVED then
        write.slot := parser.slot;
        write.ahead := parser.ahead;
      end;
      write.word := parser.word;
      write.last := parser.word = WORDS - 1;
      write.ended := false;
      write.mark := false;
      if parser.word < WORDS - 1 then
        parser.word := parser.word + 1;
      elsif rx_byte.eop then
        write.ended := true;
        if parser.bundle = OBSERVED then
          write.mark := !rx_byte.err & !parser.cleared & is_ahead(parser.ahead);
        end;
        stage := ST_IDLE;
        undefine parser;
      else
        stage := ST_PAD;
        parser.last_granted := false;
      end;

    case ST_PAD:
      good := parser.bundle = OBSERVED & !rx_byte.err & !parser.cleared;
      if good then
        good := is_ahead(parser.ahead);
      end;
      if parser.last_granted then
        if good then
          set_valid(parser.slot);
        end;
      else
        write.ended := true;
        write.mark := good;
      end;
      stage := ST_IDLE;
      undefine parser;
    end;
    rx_present := false;
    undefine rx_byte;
  end;

  -- spi requests come last, so a clear wins over a set in the same cycle
  if spi_request = SPI_RECEIVE_WORD then
    clear_bundle(spi_bundle, spi_step);
  elsif spi_request = SPI_REF_TIME then
    ref_pending := true;
  end;
  spi_request := SPI_NONE;
  undefine spi_bundle;
  undefine spi_step;
end;

startstate begin
  undefine table;
  for k: slot_t do
    table.valid[k] := false;
    table.live[k] := false;
  end;
  rx_present := false;
  undefine rx_byte;
  stage := ST_IDLE;
  undefine parser;
  write_busy := false;
  undefine write;
  read_busy := false;
  undefine read;
  spi_request := SPI_NONE;
  undefine spi_bundle;
  undefine spi_step;
  ref_pending := false;
end;

-- receive FIFO offers the next byte of a frame
ruleset b: bundle_t do
  rule "offer ecid" !rx_present & stage = ST_IDLE ==>
  begin
    rx_present := true;
    rx_byte.bundle := b;
  end;
end;

ruleset ahead: 0..PAIRS do
  rule "offer timestamp" !rx_present & stage = ST_HEADER & (parser.bundle = OBSERVED | ahead <= 1) ==>
  begin
    rx_present := true;
    rx_byte.ahead := ahead;
  end;
end;

rule "offer first frame" !rx_present & stage = ST_FIRST ==>
begin
  rx_present := true;
end;

rule "offer second frame" !rx_present & stage = ST_SECOND & parser.word < WORDS - 1 ==>
begin
  rx_present := true;
end;

ruleset eop: boolean do
  ruleset err: boolean do
    rule "offer last second-frame byte" !rx_present & stage = ST_SECOND & parser.word = WORDS - 1 & (eop | !err) ==>
    begin
      rx_present := true;
      rx_byte.eop := eop;
      rx_byte.err := err;
    end;
  end;
end;

ruleset err: boolean do
  rule "offer padding" !rx_present & stage = ST_PAD ==>
  begin
    rx_present := true;
    rx_byte.eop := true;
    rx_byte.err := err;
  end;
end;

-- spi writes arrive at any cycle
ruleset b: bundle_t do
  ruleset step: step_t do
    rule "spi receive word" spi_request = SPI_NONE & (b = OBSERVED | step = 0) ==>
    begin
      spi_request := SPI_RECEIVE_WORD;
      spi_bundle := b;
      spi_step := step;
    end;
  end;
end;

rule "spi ref_time" spi_request = SPI_NONE & !ref_pending ==>
begin
  spi_request := SPI_REF_TIME;
end;

-- clock edges, with playout reads at least a cycle apart
rule "cycle" true ==>
begin
  clock(READ_NONE, 0);
end;

ruleset w: word_t do
  rule "cycle with playout read" !read_busy ==>
  begin
    clock(READ_OBSERVED, w);
  end;

  rule "cycle with playout read of the other bundle" !read_busy ==>
  begin
    clock(READ_OTHER, w);
  end;
end;

-- no slot is in the playout pipeline at a frame start
rule "cycle at a pair boundary" !read_busy & !ref_pending ==>
begin
  clock(READ_NONE, 0);
  table.valid[0] := false;
  table.live[0] := false;
  move_playout(1);
end;

-- the loaded reference time takes effect at the frame start
ruleset step: step_t do
  rule "cycle at a reference time load" !read_busy & ref_pending ==>
  begin
    clock(READ_NONE, 0);
    clear_bundle(OBSERVED, step);
    clear_bundle(OTHER, 0);
    ref_pending := false;
  end;
end;

invariant "valid pair holds its own data"
  forall k: slot_t do
    table.valid[k] ->
      forall w: word_t do
        !isundefined(table.bank[k][w]) & table.bank[k][w] = DATA_OWN
      end
  end;

invariant "valid pair keeps its entry until it is left"
  forall k: slot_t do
    table.valid[k] -> table.live[k]
  end;

liveness "pipeline drains"
  stage = ST_IDLE & !write_busy & !read_busy;
