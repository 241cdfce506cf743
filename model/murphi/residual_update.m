-- Residual update pipeline

const
  WORDS: 10;
  RETURNS: 4;
  ENTRIES: 6;
  GUARD_CELLS: 0;
  RESULT_DELAY: 8;

  -- Retire a scoreboard entry at the edge where the macro latches its write
  RETIRE_EDGE: 5;

type
  word_t: 0..WORDS-1;
  count_t: 0..RETURNS;
  entry_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  taps_t: 6..12;
  age_t: 0..RETIRE_EDGE;
  timer_t: 0..RESULT_DELAY;

  kind_t: enum { SUB_READ, REFILTER_READ };
  phase_t: enum { SETUP, CHOOSE, SUBTRACT_READS, REFILTER_READS, WAIT_RESULTS, DRAIN };

  read_t: record
    kind: kind_t;
    word: word_t;
    expect: count_t;
  end;

  data_t: record
    kind: kind_t;
    word: word_t;
    value: count_t;
  end;

  write_t: record
    word: word_t;
    value: count_t;
  end;

  entry_state_t: record
    word: word_t;
    age: age_t;
  end;

var
  -- subtract_loop sequencer
  phase: phase_t;
  taps: taps_t;
  listed: count_t;
  done: count_t;
  span_last: word_t;
  window_first: word_t;
  window_last: word_t;
  next_word: word_t;
  result_timer: timer_t;

  -- pipeline registers, undefined while empty
  address: read_t;
  latched: data_t;
  capture: data_t;
  input: data_t;
  result: write_t;

  -- pending-write scoreboard, oldest first
  scoreboard: array[entry_t] of entry_state_t;
  pending: entry_count_t;

  -- bank words as the number of subtractions applied, and as issued
  residual: array[word_t] of count_t;
  due: array[word_t] of count_t;

procedure initialise();
begin
  phase := SETUP;
  undefine taps;
  listed := 0;
  done := 0;
  undefine span_last;
  undefine window_first;
  undefine window_last;
  undefine next_word;
  result_timer := 0;
  undefine address;
  undefine latched;
  undefine capture;
  undefine input;
  undefine result;
  undefine scoreboard;
  pending := 0;
  for w: word_t do
    residual[w] := 0;
    due[w] := 0;
  endfor;
end;

-- The interpolated template covers T + 1 bins, T / 2 + 1 words from either parity
function span_words(): 4..7;
begin
  return taps / 2 + 1;
end;

function window_words(): 0..64;
begin
  return (3 * taps + 4 * GUARD_CELLS + 31) / 2 + 1;
end;

function held(word: word_t): boolean;
begin
  for e: entry_t do
    if e < pending then
      if scoreboard[e].word = word then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function idle(): boolean;
begin
  return isundefined(address.kind) & isundefined(latched.kind) & isundefined(capture.kind)
    & isundefined(input.kind) & isundefined(result.word) & pending = 0;
end;

startstate "reset"
begin
  initialise();
end;

-- Returns from the first pass

ruleset template: taps_t; first_returns: 1..RETURNS do
  rule "first pass hands over returns"
    phase = SETUP & (template = 6 | template = 8 | template = 12)
  ==>
  begin
    taps := template;
    listed := first_returns;
    phase := CHOOSE;
  end;
endruleset;

-- Place the next return

-- Taking no clock edge here keeps the next return's reads back to back
-- with the previous refilter. A template that starts below bin 0 loses
-- its low words, so a return at the start of the histogram can span a
-- single word.
ruleset first: word_t; cut: 0..6 do
  rule "place return"
    phase = CHOOSE & (first = 0 | cut = 0) & cut < span_words()
    & first + span_words() - cut <= WORDS
  ==>
  var margin: 0..64;
  begin
    span_last := first + span_words() - cut - 1;
    margin := (window_words() - span_words()) / 2;
    window_first := (first >= margin ? first - margin : 0);
    window_last := (span_last + margin < WORDS ? span_last + margin : WORDS - 1);
    next_word := first;
    phase := SUBTRACT_READS;
  end;
endruleset;

-- One core clock edge

ruleset found: boolean do
  rule "clock edge"
    phase != SETUP & phase != CHOOSE
    & (!found | (result_timer = 1 & listed < RETURNS))
  ==>
  var
    issue: read_t;
    port1_accesses: 0..2;
    port0_accesses: 0..2;
    read_value: count_t;
    retire: boolean;
  begin
    undefine issue;
    port1_accesses := 0;
    port0_accesses := 0;

    -- Decide the next port-1 read from the registers before the edge
    switch phase
    case SUBTRACT_READS:
      issue.kind := SUB_READ;
      issue.word := next_word;
      issue.expect := due[next_word];
      port1_accesses := port1_accesses + 1;
    case REFILTER_READS:
      if !held(next_word) then
        issue.kind := REFILTER_READ;
        issue.word := next_word;
        issue.expect := due[next_word];
        port1_accesses := port1_accesses + 1;
      endif;
    endswitch;

    -- Latch the macro's ports
    if !isundefined(result.word) then
      port0_accesses := port0_accesses + 1;
    endif;
    if !isundefined(address.kind) & !isundefined(result.word) then
      if address.word = result.word then
        error "read and write of one word in one cycle";
      endif;
    endif;
    if !isundefined(address.kind) then
      read_value := residual[address.word];
      if read_value != address.expect then
        if address.kind = REFILTER_READ then
          error "refilter reads a residual without its subtraction";
        else
          error "subtraction reads a stale residual";
        endif;
      endif;
    endif;
    if !isundefined(result.word) then
      residual[result.word] := result.value;
    endif;
    assert port1_accesses <= 1 "two accesses on port 1";
    assert port0_accesses <= 1 "two accesses on port 0";

    -- Age the scoreboard and retire its oldest entry
    retire := false;
    for e: entry_t do
      if e < pending then
        scoreboard[e].age := scoreboard[e].age + 1;
        if scoreboard[e].age = RETIRE_EDGE then
          assert e = 0 "scoreboard entries retire out of order";
          retire := true;
        endif;
      endif;
    endfor;
    if retire then
      for e: entry_t do
        if e < pending - 1 then
          scoreboard[e] := scoreboard[e + 1];
        endif;
      endfor;
      pending := pending - 1;
      undefine scoreboard[pending];
    endif;

    -- Shift the read and write pipeline
    if !isundefined(input.kind) & input.kind = SUB_READ then
      result.word := input.word;
      result.value := input.value + 1;
    else
      undefine result;
    endif;
    input := capture;
    capture := latched;
    if !isundefined(address.kind) then
      latched.kind := address.kind;
      latched.word := address.word;
      latched.value := read_value;
    else
      undefine latched;
    endif;
    address := issue;

    -- Take the refilter's peaks, which may add a return
    if result_timer > 0 then
      result_timer := result_timer - 1;
      if result_timer = 0 then
        if found then
          listed := listed + 1;
        endif;
        if phase = WAIT_RESULTS then
          phase := (done < listed ? CHOOSE : DRAIN);
        endif;
      endif;
    endif;

    -- Book the issued read
    if !isundefined(issue.kind) then
      if issue.kind = SUB_READ then
        if pending = ENTRIES then
          error "scoreboard overflow";
        endif;
        scoreboard[pending].word := issue.word;
        scoreboard[pending].age := 0;
        pending := pending + 1;
        due[issue.word] := due[issue.word] + 1;
        if next_word = span_last then
          next_word := window_first;
          phase := REFILTER_READS;
        else
          next_word := next_word + 1;
        endif;
      else
        if next_word = window_last then
          if result_timer != 0 then
            error "refilter results overlap";
          endif;
          result_timer := RESULT_DELAY;
          done := done + 1;
          undefine next_word;
          undefine span_last;
          undefine window_first;
          undefine window_last;
          phase := (done < listed ? CHOOSE : WAIT_RESULTS);
        else
          next_word := next_word + 1;
        endif;
      endif;
    endif;
  end;
endruleset;

-- Loop finished

rule "bank released"
  phase = DRAIN & idle()
==>
begin
  for w: word_t do
    assert residual[w] = due[w] "subtraction lost";
  endfor;
  initialise();
end;

liveness "subtraction loop finishes"
  phase = DRAIN & idle();
