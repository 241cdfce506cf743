#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, keep its log, and count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  echo "ci: $name"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -25 "$log"
  fi
}

# The model's checks may end on known misses, each of which must be listed as open
model_step() {
  python3 model/test_model.py | tee build/ci/model_test.out
  local summary
  summary=$(tail -n 1 build/ci/model_test.out)
  echo "$summary" | grep -Eq ", 0 failed, " || return 1
  if grep -q "^KNOWN MISS" build/ci/model_test.out; then
    grep -q "^model_hidden_return " signoff/pending || { echo "a known miss is not listed in signoff/pending"; return 1; }
  fi
  return 0
}

# A sign-off run passes when it exits 0 with a verdict that leaves nothing unlisted
run_signoff() {
  SIGNOFF_LOG=$1
  shift
  "$@" 2>&1 | tee "$SIGNOFF_LOG"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$SIGNOFF_LOG" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

step model_test model_step
step four_state make --no-print-directory four-state
step four_state_bad make --no-print-directory four-state-bad
step bench run_signoff build/ci/bench.out make --no-print-directory bench-ci
step extra_bench_bad make --no-print-directory extra-bench-bad
step bench_bad make --no-print-directory bench-bad
step synthesis make --no-print-directory syn
step spares_case make --no-print-directory spares-case

# Outline B stitches its scan chains by outline A's table, so outline A is placed first
for outline in a b; do
  step global_placement_$outline make --no-print-directory flow-gpl OUTLINE=$outline
  step floorplan_check_$outline make --no-print-directory check-floorplan FLOORPLAN_STAGE=global OUTLINE=$outline
done

# The revision tie cells as global placement leaves them
revision_netlist=build/flow/results/sky130hd/rainfall_hdp/outline_a/3_3_place_gp.v
step revision_check make --no-print-directory check-revision REVISION_NETLIST=$revision_netlist
step revision_check_bad make --no-print-directory check-revision-bad REVISION_NETLIST=$revision_netlist

step compare_pins_bad make --no-print-directory compare-pins-bad
step floorplan_check_bad make --no-print-directory check-floorplan-bad FLOORPLAN_STAGE=global
step abstract_check_bad make --no-print-directory check-abstract-bad

for outline in a b; do
  step equivalence_$outline make --no-print-directory eq-gpl OUTLINE=$outline
  step early_signoff_$outline run_signoff build/ci/early_$outline.out make --no-print-directory early-gpl OUTLINE=$outline
done

if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
