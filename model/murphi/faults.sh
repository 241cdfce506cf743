#!/usr/bin/env bash
# Seeded faults and alternatives of the protocol models

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
work=${1:-build/murphi/faults}
threads=${MODEL_THREADS:-4}
cflags=${MODEL_CFLAGS:--std=gnu11 -O2 -mcx16}
time_limit=${MODEL_TIMEOUT:-300}
passed=0
failed=0

mkdir -p "$work"

# Build one edited copy of a model, or fail when the edit no longer matches
build_copy() {
  local name=$1 model=$2
  shift 2
  local source=$work/$name.m
  local log=$work/$name.log

  sed "$@" "$model_dir/$model.m" > "$source"
  if cmp -s "$source" "$model_dir/$model.m"; then
    echo "$name: FAILED, the edit no longer matches $model.m"
    return 1
  fi
  if ! rumur --threads "$threads" --colour off --output "$work/$name.c" "$source" > "$log" 2>&1 \
    || ! cc $cflags -o "$work/$name" "$work/$name.c" -lpthread >> "$log" 2>&1; then
    echo "$name: FAILED, the edited model does not build (see $log)"
    return 1
  fi
  timeout "$time_limit" "$work/$name" > "$log" 2>&1
  return 0
}

# Check one model with a fault edited in, and expect the named error
fault() {
  local name=$1 model=$2 expected=$3
  shift 3
  local log=$work/$name.log

  echo "fault $name: $model.m, expecting \"$expected\""
  if ! build_copy "$name" "$model" "$@"; then
    failed=$((failed + 1))
    return
  fi
  if grep -q "error(s) found" "$log" \
    && grep -A 2 "error trace for the error" "$log" | grep -q -F "$expected"; then
    echo "fault $name: caught after $(grep -c '^Rule' "$log") steps"
    passed=$((passed + 1))
  else
    echo "fault $name: FAILED, not caught as expected (see $log)"
    failed=$((failed + 1))
  fi
}

# Check one model with an allowed alternative edited in, and expect no error
alternative() {
  local name=$1 model=$2
  shift 2
  local log=$work/$name.log

  echo "alternative $name: $model.m, expecting no error"
  if ! build_copy "$name" "$model" "$@"; then
    failed=$((failed + 1))
    return
  fi
  if grep -q "No error found" "$log"; then
    echo "alternative $name: passed, $(grep 'states,' "$log" | sed 's/^[[:space:]]*//')"
    passed=$((passed + 1))
  else
    echo "alternative $name: FAILED (see $log)"
    grep -A 2 "error trace for the error" "$log"
    failed=$((failed + 1))
  fi
}

# Bank hand-off
fault barrier_counts_headers bank_handoff "deadlock" \
  -e 's/^    fill_sequence := beat.packet;$/&\n    pending := pending + 1;/' \
  -e '/^        pending := pending + 1;$/d'
fault reset_drops_request bank_handoff "unexpected grant" \
  -e 's/^  if !bank_requested then$/  if parser != WAIT_BANK then/'
fault handoff_before_fit bank_handoff "unexpected subtraction start" \
  -e 's/ & subtract = SUB_IDLE$//'
fault queue_of_three bank_handoff "bank queue overflow" \
  -e 's/^  QUEUE_DEPTH: BANKS;$/  QUEUE_DEPTH: 3;/'
fault newest_bank_first bank_handoff "output out of link order" \
  -e 's/table\[queue\[0\]\]/table[queue[queue_count - 1]]/' \
  -e 's/pass_start := queue\[0\];/pass_start := queue[queue_count - 1];/' \
  -e 's/^    if i < queue_count - 1 then$/    if false then/'
fault role_kept_at_handoff bank_handoff "subtraction uses a bank it does not own" \
  -e '/^  table\[pass_done\].role := SUBTRACT;$/d'
fault short_packet_queued bank_handoff "first pass reads an incomplete histogram" \
  -e 's/^    discard := fill_bank;$/    filled := fill_bank; filled_sequence := fill_sequence; pending := pending + 1;/'
fault no_barrier bank_handoff "configuration applied under an earlier histogram" \
  -e 's/^  parser = HOLD_CONFIG & pending = 0$/  parser = HOLD_CONFIG/'

# Residual update
fault no_scoreboard residual_update "refilter reads a residual without its subtraction" \
  -e 's/^      if !held(next_word) then$/      if true then/'
fault early_retire residual_update "read and write of one word in one cycle" \
  -e 's/^  RETIRE_EDGE: 5;$/  RETIRE_EDGE: 3;/'
fault four_entries residual_update "scoreboard overflow" \
  -e 's/^  ENTRIES: 6;$/  ENTRIES: 4;/'
fault slow_peaks residual_update "refilter results overlap" \
  -e 's/^  RESULT_DELAY: 8;$/  RESULT_DELAY: 16;/'
fault never_released residual_update "deadlock" \
  -e 's/? CHOOSE : DRAIN);$/? CHOOSE : WAIT_RESULTS);/'

# Allowed alternatives
alternative keep_cut_bank bank_handoff -z \
  -e 's/    discard := fill_bank;\n    undefine fill_bank;/    undefine content[fill_bank];\n    content_beats[fill_bank] := 0;/g'
alternative retire_at_write residual_update \
  -e 's/^  RETIRE_EDGE: 5;$/  RETIRE_EDGE: 4;/'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
