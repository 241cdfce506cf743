-- Bank hand-off messages

const
  BANKS: 6;
  -- Size the queue for every bank. A subtraction loop stalled behind the
  -- fit unit has already freed its bank, so more than three banks can
  -- queue, and a smaller bound would rest on how soon the first pass
  -- takes the head.
  QUEUE_DEPTH: BANKS;
  PACKETS: 8;
  HIST_BEATS: 2;
  FIFO_DEPTH: 2;
  RESETS: 2;

type
  bank_t: scalarset(BANKS);
  packet_t: 0..PACKETS-1;
  packet_count_t: 0..PACKETS;
  beat_count_t: 0..HIST_BEATS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  pending_t: 0..PACKETS;

  role_t: enum { FREE, FILLING, QUEUED, FIRST_PASS, SUBTRACT };
  packet_kind_t: enum { HISTOGRAM, SHORT_HISTOGRAM, CONFIGURATION, SHORT_CONFIGURATION };
  beat_kind_t: enum { HIST_HEADER, CONFIG_HEADER, DATA };
  parser_t: enum { HUNT, IDLE, WAIT_BANK, FILL, CONFIG_DATA, HOLD_CONFIG };
  pass_t: enum { PASS_IDLE, PASS_READ, PASS_HOLD };
  subtract_t: enum { SUB_IDLE, SUB_RUN, SUB_HANDOFF };

  beat_t: record
    kind: beat_kind_t;
    packet: packet_t;
  end;

  entry_t: record
    role: role_t;
    sequence: packet_t;
  end;

var
  -- builder and link
  builder_next: packet_count_t;
  builder_left: beat_count_t;
  builder_packet: packet_t;
  resets_left: 0..RESETS;
  short_left: 0..1;
  hist_ready: boolean;
  fifo: array[fifo_index_t] of beat_t;
  fifo_count: fifo_count_t;
  reset_sync: boolean;

  -- parser and fill writer
  parser: parser_t;
  fill_bank: bank_t;
  bank_requested: boolean;
  fill_sequence: packet_t;
  fill_beats: beat_count_t;
  config_sequence: packet_t;
  pending: pending_t;

  -- bank contents
  content: array[bank_t] of packet_t;
  content_beats: array[bank_t] of beat_count_t;

  -- bank_manager
  table: array[bank_t] of entry_t;
  queue: array[queue_index_t] of bank_t;
  queue_count: queue_count_t;

  -- messages, undefined while empty
  request: boolean;
  grant: bank_t;
  filled: bank_t;
  filled_sequence: packet_t;
  discard: bank_t;
  pass_start: bank_t;
  pass_done: bank_t;
  sub_done: bank_t;

  -- stream context of the detection datapath
  pass: pass_t;
  pass_bank: bank_t;
  pass_peaks: packet_t;

  -- subtract_loop
  subtract: subtract_t;
  sub_bank: bank_t;
  sub_peaks: packet_t;
  sub_sequence: packet_t;

  -- fit_unit
  fit_busy: boolean;
  fit_peaks: packet_t;
  fit_sequence: packet_t;

  -- output FIFO scoreboard
  last_output: packet_t;
  expected: array[packet_t] of boolean;
  emitted: array[packet_t] of boolean;

procedure initialise();
begin
  undefine builder_packet;
  undefine fifo;
  undefine fill_bank;
  undefine fill_sequence;
  undefine fill_beats;
  undefine config_sequence;
  undefine content;
  undefine content_beats;
  undefine queue;
  undefine grant;
  undefine filled;
  undefine filled_sequence;
  undefine discard;
  undefine pass_start;
  undefine pass_done;
  undefine sub_done;
  undefine pass_bank;
  undefine pass_peaks;
  undefine sub_bank;
  undefine sub_peaks;
  undefine sub_sequence;
  undefine fit_peaks;
  undefine fit_sequence;
  undefine last_output;

  builder_next := 0;
  builder_left := 0;
  resets_left := RESETS;
  short_left := 1;
  hist_ready := true;
  fifo_count := 0;
  reset_sync := false;
  parser := IDLE;
  pending := 0;
  queue_count := 0;
  request := false;
  bank_requested := false;
  pass := PASS_IDLE;
  subtract := SUB_IDLE;
  fit_busy := false;
  for b: bank_t do
    table[b].role := FREE;
    undefine table[b].sequence;
  endfor;
  for p: packet_t do
    expected[p] := false;
    emitted[p] := false;
  endfor;
end;

procedure push_beat(kind: beat_kind_t; packet: packet_t);
begin
  fifo[fifo_count].kind := kind;
  fifo[fifo_count].packet := packet;
  fifo_count := fifo_count + 1;
end;

procedure pop_beat();
begin
  for i: fifo_index_t do
    if i < fifo_count - 1 then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure emit(sequence: packet_t);
begin
  if !isundefined(last_output) then
    assert sequence > last_output "output out of link order";
  endif;
  last_output := sequence;
  emitted[sequence] := true;
end;

function role_count(role: role_t): 0..BANKS;
var count: 0..BANKS;
begin
  count := 0;
  for b: bank_t do
    if table[b].role = role then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function earlier_in_flight(sequence: packet_t): boolean;
begin
  for b: bank_t do
    if table[b].role = QUEUED | table[b].role = FIRST_PASS then
      if table[b].sequence < sequence then
        return true;
      endif;
    endif;
  endfor;
  return (!isundefined(filled_sequence) & filled_sequence < sequence)
    | (!isundefined(pass_peaks) & pass_peaks < sequence)
    | (!isundefined(sub_sequence) & sub_sequence < sequence)
    | (!isundefined(fit_sequence) & fit_sequence < sequence);
end;

-- A packet cut short at the end of traffic keeps its bank until the next
-- header arrives, so the run may also end with the parser mid-packet.
function quiet(): boolean;
begin
  return builder_next = PACKETS & builder_left = 0 & fifo_count = 0
    & !reset_sync & parser != WAIT_BANK & parser != HOLD_CONFIG
    & role_count(FREE) + (isundefined(fill_bank) ? 0 : 1) = BANKS
    & pass = PASS_IDLE & subtract = SUB_IDLE
    & !fit_busy & !request & isundefined(grant) & isundefined(filled)
    & isundefined(discard) & isundefined(pass_start) & isundefined(pass_done)
    & isundefined(sub_done);
end;

startstate "power-up"
begin
  initialise();
end;

-- Builder

ruleset kind: packet_kind_t do
  rule "builder sends header"
    builder_left = 0 & builder_next < PACKETS & hist_ready
    & fifo_count < FIFO_DEPTH
    & ((kind != SHORT_HISTOGRAM & kind != SHORT_CONFIGURATION) | short_left > 0)
  ==>
  begin
    switch kind
    case HISTOGRAM:
      push_beat(HIST_HEADER, builder_next);
      builder_left := HIST_BEATS;
    case SHORT_HISTOGRAM:
      push_beat(HIST_HEADER, builder_next);
      builder_left := HIST_BEATS - 1;
      short_left := 0;
    case CONFIGURATION:
      push_beat(CONFIG_HEADER, builder_next);
      builder_left := 1;
    case SHORT_CONFIGURATION:
      push_beat(CONFIG_HEADER, builder_next);
      short_left := 0;
    endswitch;
    if builder_left > 0 then
      builder_packet := builder_next;
    endif;
    builder_next := builder_next + 1;
  end;
endruleset;

rule "builder sends data"
  builder_left > 0 & hist_ready & fifo_count < FIFO_DEPTH
==>
begin
  push_beat(DATA, builder_packet);
  builder_left := builder_left - 1;
  if builder_left = 0 then
    undefine builder_packet;
  endif;
end;

-- Builder-domain reset

-- The reset empties both sides of the link FIFO at once and holds
-- hist_ready low until the core has seen the synchronized copy.
rule "builder reset"
  resets_left > 0 & hist_ready
==>
begin
  resets_left := resets_left - 1;
  undefine fifo;
  fifo_count := 0;
  builder_left := 0;
  undefine builder_packet;
  hist_ready := false;
  reset_sync := true;
end;

rule "core sees builder reset"
  reset_sync & isundefined(discard)
==>
begin
  switch parser
  case FILL:
    discard := fill_bank;
    undefine fill_bank;
    undefine fill_sequence;
    undefine fill_beats;
    parser := HUNT;

  -- Keep a configuration packet that arrived whole
  case HOLD_CONFIG:

  case WAIT_BANK:
    undefine fill_sequence;
    parser := HUNT;
  else
    undefine fill_sequence;
    undefine config_sequence;
    parser := HUNT;
  endswitch;
  reset_sync := false;
  hist_ready := true;
end;

-- Parser and fill writer

rule "parser takes beat"
  fifo_count > 0 & !reset_sync
  & (parser = HUNT | parser = IDLE | parser = FILL | parser = CONFIG_DATA)
  & isundefined(filled) & isundefined(discard)
==>
var beat: beat_t;
begin
  beat := fifo[0];

  -- Handle a header that ends a packet early
  if beat.kind != DATA & parser = FILL then
    discard := fill_bank;
    undefine fill_bank;
    undefine fill_sequence;
    undefine fill_beats;
    parser := IDLE;
    return;
  endif;
  if beat.kind != DATA & parser = CONFIG_DATA then
    undefine config_sequence;
    parser := IDLE;
    return;
  endif;

  pop_beat();
  switch beat.kind
  case HIST_HEADER:
    fill_sequence := beat.packet;
    if !isundefined(fill_bank) then
      fill_beats := 0;
      parser := FILL;
    else
      if !bank_requested then
        request := true;
        bank_requested := true;
      endif;
      parser := WAIT_BANK;
    endif;
  case CONFIG_HEADER:
    config_sequence := beat.packet;
    parser := CONFIG_DATA;
  case DATA:
    switch parser
    case FILL:
      assert table[fill_bank].role = FILLING "fill writes a bank it does not own";
      content[fill_bank] := beat.packet;
      content_beats[fill_bank] := content_beats[fill_bank] + 1;
      fill_beats := fill_beats + 1;
      if fill_beats = HIST_BEATS then
        expected[fill_sequence] := true;
        pending := pending + 1;
        filled := fill_bank;
        filled_sequence := fill_sequence;
        undefine fill_bank;
        undefine fill_sequence;
        undefine fill_beats;
        parser := IDLE;
      endif;
    case CONFIG_DATA:
      expected[config_sequence] := true;
      parser := HOLD_CONFIG;
    case IDLE:
      parser := HUNT;
    case HUNT:
    endswitch;
  endswitch;
end;

rule "fill writer takes grant"
  !isundefined(grant)
==>
begin
  if !bank_requested then
    error "unexpected grant";
  endif;
  fill_bank := grant;
  content_beats[grant] := 0;
  undefine grant;
  bank_requested := false;

  -- Keep a bank granted after a builder reset for the next histogram
  if parser = WAIT_BANK then
    fill_beats := 0;
    parser := FILL;
  endif;
end;

rule "apply configuration"
  parser = HOLD_CONFIG & pending = 0
==>
begin
  assert !earlier_in_flight(config_sequence)
    "configuration applied under an earlier histogram";
  emit(config_sequence);
  undefine config_sequence;
  parser := IDLE;
end;

-- Bank manager

ruleset b: bank_t do
  rule "grant free bank"
    request & table[b].role = FREE & isundefined(grant)
  ==>
  begin
    table[b].role := FILLING;
    grant := b;
    request := false;
  end;
endruleset;

rule "queue filled bank"
  !isundefined(filled)
==>
begin
  if table[filled].role != FILLING then
    error "unexpected filled message";
  endif;
  if queue_count = QUEUE_DEPTH then
    error "bank queue overflow";
  endif;
  table[filled].role := QUEUED;
  table[filled].sequence := filled_sequence;
  queue[queue_count] := filled;
  queue_count := queue_count + 1;
  undefine filled;
  undefine filled_sequence;
end;

rule "free discarded bank"
  !isundefined(discard)
==>
begin
  if table[discard].role != FILLING then
    error "unexpected discard message";
  endif;
  table[discard].role := FREE;
  undefine content[discard];
  undefine content_beats[discard];
  undefine discard;
end;

rule "start first pass"
  queue_count > 0 & role_count(FIRST_PASS) = 0 & isundefined(pass_start)
==>
begin
  table[queue[0]].role := FIRST_PASS;
  pass_start := queue[0];
  for i: queue_index_t do
    if i < queue_count - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Move the bank and the peak list in one step, so that the stream
-- context is free for the next bank in the following cycle. Wait for
-- subtract_loop itself to be idle, because it frees its bank before the
-- fit unit has taken its returns.
rule "hand bank to subtraction loop"
  !isundefined(pass_done) & role_count(SUBTRACT) = 0 & subtract = SUB_IDLE
==>
begin
  if table[pass_done].role != FIRST_PASS then
    error "unexpected first pass done";
  endif;
  if subtract != SUB_IDLE | pass != PASS_HOLD then
    error "unexpected subtraction start";
  endif;
  table[pass_done].role := SUBTRACT;
  sub_bank := pass_done;
  sub_sequence := table[pass_done].sequence;
  sub_peaks := pass_peaks;
  subtract := SUB_RUN;
  undefine pass_done;
  undefine pass_bank;
  undefine pass_peaks;
  pass := PASS_IDLE;
end;

rule "free subtracted bank"
  !isundefined(sub_done)
==>
begin
  if table[sub_done].role != SUBTRACT then
    error "unexpected subtraction done";
  endif;
  table[sub_done].role := FREE;
  undefine table[sub_done].sequence;
  undefine content[sub_done];
  undefine content_beats[sub_done];
  undefine sub_done;
end;

-- First pass

rule "first pass takes start"
  !isundefined(pass_start)
==>
begin
  if pass != PASS_IDLE then
    error "unexpected first pass start";
  endif;
  pass_bank := pass_start;
  undefine pass_start;
  pass := PASS_READ;
end;

rule "first pass reads bank"
  pass = PASS_READ & isundefined(pass_done)
==>
begin
  assert table[pass_bank].role = FIRST_PASS "first pass reads a bank it does not own";
  assert !isundefined(content[pass_bank]) & content_beats[pass_bank] = HIST_BEATS
    "first pass reads an incomplete histogram";
  assert parser != HOLD_CONFIG | config_sequence > content[pass_bank]
    "first pass runs ahead of an earlier configuration";
  pass_peaks := content[pass_bank];
  pass_done := pass_bank;
  pass := PASS_HOLD;
end;

-- Subtraction loop

rule "subtract and refilter"
  subtract = SUB_RUN & isundefined(sub_done)
==>
begin
  assert table[sub_bank].role = SUBTRACT "subtraction uses a bank it does not own";
  assert content[sub_bank] = sub_peaks "residual belongs to another histogram";
  sub_done := sub_bank;
  undefine sub_bank;
  subtract := SUB_HANDOFF;
end;

rule "fit unit takes returns"
  subtract = SUB_HANDOFF & !fit_busy
==>
begin
  fit_peaks := sub_peaks;
  fit_sequence := sub_sequence;
  undefine sub_peaks;
  undefine sub_sequence;
  subtract := SUB_IDLE;
  fit_busy := true;
end;

-- Fit unit and records

rule "fit unit writes records"
  fit_busy
==>
begin
  assert fit_peaks = fit_sequence "record from another histogram";
  emit(fit_sequence);
  pending := pending - 1;
  undefine fit_peaks;
  undefine fit_sequence;
  fit_busy := false;
end;

-- End of run

rule "all packets answered"
  quiet()
==>
begin
  for p: packet_t do
    assert !expected[p] | emitted[p] "packet never answered";
  endfor;
  initialise();
end;

-- Ownership

invariant "filling bank is the fill writer's"
  !isundefined(fill_bank) -> table[fill_bank].role = FILLING;

invariant "one bank filling"
  role_count(FILLING) <= 1;

invariant "one bank in first pass"
  role_count(FIRST_PASS) <= 1;

invariant "one bank in subtraction"
  role_count(SUBTRACT) <= 1;

invariant "queue matches table"
  role_count(QUEUED) = queue_count;
