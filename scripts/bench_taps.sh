#!/usr/bin/env bash
# Testbench at other template lengths
set -euo pipefail

# Take the core period from the design description
period=$(python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))')
[ -n "$period" ] || { echo "bench-taps: design.json gives no clk_core period"; exit 2; }

root=$(pwd)
work=build/bench_taps
total_passed=0
total_failed=0

for taps in "$@"; do
  dir=$work/t$taps
  rm -rf "$dir"
  mkdir -p "$dir/rtl"

  # Copy the RTL with the top's default template length changed
  for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    cp "$file" "$dir/rtl/"
  done
  sed -i -E "s/parameter TAPS( *)= *[0-9]+/parameter TAPS\1= $taps/" "$dir/rtl/rainfall_hdp.v"
  grep -q "parameter TAPS *= *$taps" "$dir/rtl/rainfall_hdp.v" || { echo "bench-taps: TAPS not set in the copy"; exit 1; }

  # Build the bench once
  echo "bench-taps: building at $taps taps"
  files=$(python3 -c 'import json; print(" ".join("'"$dir"'/rtl/" + f.split("/")[-1] for f in json.load(open("design.json"))["files"]))')
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module rainfall_hdp_tb \
    --Mdir "$dir/obj" -o bench $files tb/models/*.v tb/rainfall_hdp_tb.sv > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; exit 1; }

  # Run every entry of the bench's list against this length's cases
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$dir/runs.txt"
  while read -r plusargs; do
    plusargs=$(echo "$plusargs" | sed -E 's/\+cases=[^ ]+//')
    name=$(echo $plusargs | tr -d '+' | tr ' ' ',')
    log="$dir/$name.log"
    # The simulator prints its own summary after the bench's last line, so the verdict is searched for
    if timeout 120 "$dir/obj/bench" $plusargs +cases=tests/cases/t$taps +period_ns=$period > "$log" 2>&1 \
       && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      echo "bench-taps: $taps taps, $name passed $(grep -h '^FIGURE' "$log" || true)"
      total_passed=$((total_passed + 1))
    else
      echo "bench-taps: $taps taps, $name FAILED, see $log"
      total_failed=$((total_failed + 1))
    fi
  done < "$dir/runs.txt"
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
