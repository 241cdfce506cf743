#!/usr/bin/env bash
# Second testbench at other template lengths
set -uo pipefail

# Take the core period from the design description
period=$(python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))')
[ -n "$period" ] || { echo "extra-bench: design.json gives no clk_core period"; exit 2; }

usage() {
  echo "usage: scripts/extra_bench.sh [-r REVISION] [-p PATCH -f RUN...] [-o DIR] TAPS..."
  exit 2
}

revision=""
patch=""
must_fail=""
work=build/extra_bench
while getopts "r:p:f:o:" option; do
  case $option in
    r) revision=$OPTARG ;;
    p) patch=$OPTARG ;;
    f) must_fail="$must_fail $OPTARG" ;;
    o) work=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -gt 0 ] || usage
if [ -n "$patch" ] && [ -z "$must_fail" ]; then
  echo "extra-bench: a patch needs the runs that it must fail (-f)"
  exit 2
fi
if [ -n "$patch" ] && [ ! -f "$patch" ]; then
  echo "extra-bench: $patch does not exist"
  exit 2
fi

runs="template_rewrite reset_core_reuse irq_follow scan_walk_hold hunt_write hunt_read hunt_full hunt_late echo_once reset_edges reset_twice"
for run in $must_fail; do
  case " $runs " in *" $run "*) ;; *) echo "extra-bench: no run named $run"; exit 2 ;; esac
done

# Read the design's file list from the working tree or from a revision
if [ -n "$revision" ]; then
  design=$(git show "$revision:design.json") || { echo "extra-bench: no design.json at $revision"; exit 2; }
  echo "extra-bench: RTL of $(git rev-parse --short "$revision")"
else
  design=$(cat design.json)
  echo "extra-bench: RTL of the working tree"
fi
sources=$(echo "$design" | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))') || exit 2

passed=0
failed=0
caught=0
missed=0
for taps in "$@"; do
  dir=$work/t$taps
  rm -rf "$dir"
  mkdir -p "$dir/src"

  # Copy the RTL, apply the patch and set the top's template length
  for file in $sources; do
    mkdir -p "$dir/src/$(dirname "$file")"
    if [ -n "$revision" ]; then
      git show "$revision:$file" > "$dir/src/$file" || exit 2
    else
      cp "$file" "$dir/src/$file" || exit 2
    fi
  done
  if [ -n "$patch" ]; then
    patch -s -p1 -d "$dir/src" < "$patch" > "$dir/patch.log" 2>&1 \
      || { cat "$dir/patch.log"; echo "extra-bench: $patch does not apply"; exit 2; }
    echo "extra-bench: applied $patch"
  fi
  top=$dir/src/rtl/rainfall_hdp.v
  sed -i -E "s/parameter TAPS( *)= *[0-9]+/parameter TAPS\1= $taps/" "$top"
  grep -q "parameter TAPS *= *$taps" "$top" || { echo "extra-bench: TAPS not set in the copy"; exit 2; }

  # Build the bench once for this length, with its probes of the link's hand-over to the parser
  echo "extra-bench: building at $taps taps"
  files=$(for file in $sources; do echo "$dir/src/$file"; done)
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 +define+LINK_PROBES \
    --top-module rainfall_hdp_extra_tb --Mdir "$dir/obj" -o bench $files tb/models/*.v \
    tb_extra/rainfall_hdp_extra_tb.sv > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; echo "extra-bench: the build failed at $taps taps"; exit 2; }

  # Run each test against this length's cases
  for run in $runs; do
    log=$dir/$run.log
    start=$(date +%s.%N)
    timeout 120 "$dir/obj/bench" +test=$run +cases=tests/cases/extra/t$taps +period_ns=$period > "$log" 2>&1
    status=$?
    seconds=$(python3 -c "print(f'{$(date +%s.%N) - $start:.2f}')")

    # The simulator prints its own summary after the bench's last line, so the verdict is searched for
    if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      verdict=passed
    elif grep -q "^BENCH FAIL" "$log"; then
      verdict=failed
    else
      verdict="stopped without a verdict (exit status $status)"
    fi
    case " $must_fail " in
      *" $run "*)
        if [ "$verdict" = failed ]; then
          echo "extra-bench: $taps taps, $run failed as it must in $seconds s: $(grep -m1 '^BENCH FAIL' "$log")"
          caught=$((caught + 1))
        else
          echo "extra-bench: $taps taps, $run $verdict in $seconds s, but the patch must make it fail, see $log"
          missed=$((missed + 1))
        fi ;;
      *)
        if [ "$verdict" = passed ]; then
          echo "extra-bench: $taps taps, $run passed in $seconds s"
          passed=$((passed + 1))
        elif [ -n "$must_fail" ] && [ "$verdict" = failed ]; then
          echo "extra-bench: $taps taps, $run also failed in $seconds s: $(grep -m1 '^BENCH FAIL' "$log")"
        else
          echo "extra-bench: $taps taps, $run $verdict in $seconds s, see $log"
          failed=$((failed + 1))
        fi ;;
    esac
  done
done

# With runs that must fail, only those are judged, and each must fail in the bench
if [ -n "$must_fail" ]; then
  echo "extra-bench: $caught failed as they must, $missed did not"
  [ "$missed" -eq 0 ] && [ "$failed" -eq 0 ]
else
  echo "extra-bench: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
fi
