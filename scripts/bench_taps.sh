#!/usr/bin/env bash
# Testbench at other template lengths
set -euo pipefail

usage() {
  echo "usage: scripts/bench_taps.sh [-o DIR] [-p PATCH] TAPS..."
  exit 2
}

work=build/bench_taps
patch=""
while getopts "o:p:" option; do
  case $option in
    o) work=$OPTARG ;;
    p) patch=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -gt 0 ] || usage
if [ -n "$patch" ] && [ ! -f "$patch" ]; then
  echo "bench-taps: $patch does not exist"
  exit 2
fi
for taps in "$@"; do
  [ -d "tests/cases/t$taps" ] || { echo "bench-taps: no cases for $taps taps in tests/cases/t$taps"; exit 2; }
done

# Take the core period from the design description
period=$(python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))')
[ -n "$period" ] || { echo "bench-taps: design.json gives no clk_core period"; exit 2; }

root=$(pwd)
total_passed=0
total_failed=0
unjudged=0
missed=""

for taps in "$@"; do
  dir=$work/t$taps
  rm -rf "$dir"
  mkdir -p "$dir/rtl"

  # Copy the RTL with the top's default template length changed
  for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    cp "$file" "$dir/rtl/"
  done
  if [ -n "$patch" ]; then
    patch -s -p1 -d "$dir" < "$patch" > "$dir/patch.log" 2>&1 \
      || { cat "$dir/patch.log"; echo "bench-taps: $patch does not apply"; exit 1; }
    echo "bench-taps: applied $patch"
  fi
  sed -i -E "s/parameter TAPS( *)= *[0-9]+/parameter TAPS\1= $taps/" "$dir/rtl/rainfall_hdp.v"
  grep -q "parameter TAPS *= *$taps" "$dir/rtl/rainfall_hdp.v" || { echo "bench-taps: TAPS not set in the copy"; exit 1; }

  # Build the bench once
  echo "bench-taps: building at $taps taps"
  files=$(python3 -c 'import json; print(" ".join("'"$dir"'/rtl/" + f.split("/")[-1] for f in json.load(open("design.json"))["files"]))')
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module rainfall_hdp_tb \
    --Mdir "$dir/obj" -o bench $files tb/models/*.v tb/rainfall_hdp_tb.sv > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; echo "bench-taps: the build failed at $taps taps"; exit 1; }

  # Run every entry of the bench's list against this length's cases
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$dir/runs.txt"
  runs=0
  failed=0
  while read -r plusargs; do
    plusargs=$(echo "$plusargs" | sed -E 's/\+cases=[^ ]+//')
    name=$(echo $plusargs | tr -d '+' | tr ' ' ',')
    log="$dir/$name.log"
    runs=$((runs + 1))
    status=0
    timeout 120 "$dir/obj/bench" $plusargs +cases=tests/cases/t$taps +period_ns=$period > "$log" 2>&1 || status=$?

    # The simulator prints its own summary after the bench's last line, so the verdict is searched for
    if [ "$status" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      echo "bench-taps: $taps taps, $name passed $(grep -h '^FIGURE' "$log" || true)"
      total_passed=$((total_passed + 1))
    elif [ -z "$patch" ]; then
      echo "bench-taps: $taps taps, $name FAILED, see $log"
      total_failed=$((total_failed + 1))
    elif grep -q "^BENCH FAIL" "$log"; then
      echo "bench-taps: $taps taps, $name failed: $(grep -m1 '^BENCH FAIL' "$log")"
      failed=$((failed + 1))
      total_failed=$((total_failed + 1))
    else
      echo "bench-taps: $taps taps, $name stopped without a verdict (exit status $status), see $log"
      unjudged=$((unjudged + 1))
    fi
  done < "$dir/runs.txt"

  # A patched copy must fail somewhere at every length
  if [ -n "$patch" ]; then
    echo "bench-taps: $taps taps, $failed of $runs runs failed with the patch"
    [ "$failed" -gt 0 ] || missed="$missed $taps"
  fi
done

if [ -z "$patch" ]; then
  echo "$total_passed passed, $total_failed failed"
  [ "$total_failed" -eq 0 ]
  exit
fi

echo "bench-taps: $total_failed runs failed with the patch, $total_passed passed, $unjudged stopped without a verdict"
if [ -n "$missed" ]; then
  echo "bench-taps: every run passed with the patch at$missed taps"
  exit 1
fi
[ "$unjudged" -eq 0 ]
