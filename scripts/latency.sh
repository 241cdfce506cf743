#!/usr/bin/env bash
# Link, summary and echo latency of the RTL
set -uo pipefail

# Take the core period from the design description
period=$(python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))')
[ -n "$period" ] || { echo "latency: design.json gives no clk_core period"; exit 2; }

work=build/latency
runs="barrier edges hidden alternate nowalk"
status=0
for taps in "${@:-6 8 12}"; do
  dir=$work/t$taps
  rm -rf "$dir"
  mkdir -p "$dir/rtl"

  # Copy the RTL at this length
  for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    cp "$file" "$dir/rtl/" || exit 2
  done
  sed -i -E "s/parameter TAPS( *)= *[0-9]+/parameter TAPS\1= $taps/" "$dir/rtl/rainfall_hdp.v"
  grep -q "parameter TAPS *= *$taps" "$dir/rtl/rainfall_hdp.v" || { echo "latency: TAPS not set in the copy"; exit 2; }

  # Copy the testbench, offer each header only with nothing in flight, and add the monitor
  # The runs then time every packet alone, with rec_ready at 1, as the figures are defined.
  python3 - "$dir/tb.sv" <<'EOF' || { echo "latency: the testbench copy failed"; exit 2; }
import sys
text = open("tb/rainfall_hdp_tb.sv").read()
offer = "    if (offer) begin\n      hist_valid = 1'b1;"
end = text.rfind("endmodule")
if text.count(offer) != 1 or end < 0:
    sys.exit("latency: the testbench's link driver has changed")
text = text.replace(offer, "    if (offer && beat_memory[source_next][31] && latency_open.size() > 0)\n      offer = 1'b0;\n" + offer)
end = text.rfind("endmodule")
text = text[:end] + open("scripts/latency_monitor.svh").read() + "\n" + text[end:]
open(sys.argv[1], "w").write(text)
EOF

  # Build it once for this length
  echo "latency: building at $taps taps"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module rainfall_hdp_tb \
    --Mdir "$dir/obj" -o bench "$dir"/rtl/*.v tb/models/*.v "$dir/tb.sv" > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; echo "latency: the build failed at $taps taps"; exit 2; }

  # Run each case and print its worst figures
  for run in $runs; do
    log=$dir/$run.log
    timeout 300 "$dir/obj/bench" +test=$run +cases=tests/cases/t$taps +period_ns=$period > "$log" 2>&1
    figures=$(grep "^LATENCY" "$log")
    if grep -qx "BENCH PASS" "$log" && [ -n "$figures" ]; then
      echo "latency: $taps taps, $run: ${figures#LATENCY }"
    else
      echo "latency: $taps taps, $run did not pass, see $log"
      status=1
    fi
  done
done
exit $status
