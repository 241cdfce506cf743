#!/usr/bin/env bash
# Four-state reset check on the simulator
set -uo pipefail

# Take the core period from the design description
period=$(python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))')
[ -n "$period" ] || { echo "four-state: design.json gives no clk_core period"; exit 2; }

# Usage: four_state.sh OUT_DIR [PATCH]
# With a patch, the RTL is copied and patched first, and the check must then fail.
out=$1
patch=${2:-}
runs="reset_core reset_hist"
mkdir -p "$out"

# Collect the sources, in a patched copy if asked
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$out/rtl.list"
if [ -n "$patch" ]; then
  rm -rf "$out/copy" && mkdir -p "$out/copy"
  while read -r file; do mkdir -p "$out/copy/$(dirname "$file")"; cp "$file" "$out/copy/$file"; done < "$out/rtl.list"
  (cd "$out/copy" && patch -s -p1 < "$OLDPWD/$patch") || { echo "four-state: $patch does not apply"; exit 2; }
  sed "s|^|$out/copy/|" "$out/rtl.list" > "$out/files.f"
else
  cp "$out/rtl.list" "$out/files.f"
fi
ls tb/models/*.v >> "$out/files.f"
echo tb/rainfall_hdp_tb.sv >> "$out/files.f"

# Run each reset run from x, with no two-state start
passed=0
failed=0
for run in $runs; do
  log=$out/$run.log
  if timeout 600 poppy sim -f "$out/files.f" --top rainfall_hdp_tb --seed 1 +test=$run +period_ns=$period > "$log" 2>&1 \
     && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    echo "four-state: $run passed"
    passed=$((passed + 1))
  else
    echo "four-state: $run FAILED: $(grep -m1 -E 'FATAL|BENCH FAIL|Error' "$log")"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
