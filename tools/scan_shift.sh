#!/usr/bin/env bash
# Scan shift check on the simulator
set -uo pipefail

# Usage: scan_shift.sh OUT_DIR OUTLINE [break]
# With break, one chain is cut short in a copy of the netlist, and the bench must then fail.
# SCAN_RESULTS names another layout of the outline, such as an ECO's.
# Exit 0: every corner passed. Exit 1: the bench failed a corner. Exit 2: the check did not run.
cd "$(dirname "$0")/.."
out=$1
outline=$2
mode=${3:-good}
results=${SCAN_RESULTS:-build/flow/results/sky130hd/rainfall_hdp/outline_$outline}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd
broken_chain=3

stop() {
  echo "scan-shift: $*"
  exit 2
}

# Check the tools and inputs
case $outline in a|b) ;; *) stop "no outline $outline" ;; esac
for tool in poppy laypnr python3; do
  command -v $tool > /dev/null || stop "$tool is not installed"
done
netlist=$results/6_final.v
spef=$results/6_final.spef
table=$results/scan_chains.tsv
for file in $netlist $spef $table $cells/verilog/primitives.v $cells/verilog/sky130_fd_sc_hd.v \
    build/flow/sram_views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib \
    build/flow/sram_views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib; do
  [ -s "$file" ] || stop "$file is missing"
done
rm -rf "$out" && mkdir -p "$out"

# Falling-edge registers would lead their chain and shorten it by one cycle, which the bench does not count.
if grep -q '\.CLK_N(' "$netlist"; then
  stop "$netlist has falling-edge registers"
fi

# Take the chain lengths from the table
python3 - "$table" "$out/chains.f" <<'EOF' || stop "$table is not a table of nine chains"
import sys
rows = [line.rstrip("\n").split("\t") for line in open(sys.argv[1])]
assert rows[0] == ["chain", "position", "instance", "clock"]
chains = {}
for chain, position, instance, clock in rows[1:]:
    chains.setdefault(int(chain), []).append((int(position), clock))
assert sorted(chains) == list(range(9))
with open(sys.argv[2], "w") as plusargs:
    for chain, members in sorted(chains.items()):
        assert sorted(p for p, _ in members) == list(range(len(members)))
        assert {c for _, c in members} == {"clk_hist" if chain == 8 else "clk_core"}
        plusargs.write(f"+chain{chain}_length={len(members)}\n")
        print(f"scan-shift: chain {chain}, {members[0][1]}, {len(members)} registers")
EOF

# Cut one chain short in a copy
# The register in the middle of the chain takes its scan input from two places up, so the chain
# loses one register.
if [ "$mode" = break ]; then
  python3 - "$table" "$netlist" "$out/6_final.v" $broken_chain <<'EOF' || stop "the chain could not be broken"
import re
import sys
table, source, target, chain = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
rows = [line.split("\t") for line in open(table)]
members = [name for _, name in sorted((int(row[1]), row[2]) for row in rows[1:] if row[0] == chain)]
middle = len(members) // 2
text = open(source).read()

def block(name):
    name = name.replace("\\", "")
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        name = "\\" + name + " "
    match = re.search(r"\s" + re.escape(name) + r"\s*\(.*?\);", text, re.S)
    return match

def pin(body, name):
    return re.search(r"\." + name + r"\(\s*(\\\S+ |[^\s)]+)\s*\)", body)

register = block(members[middle])
upstream = block(members[middle - 2])
scan_input = pin(register.group(0), "SCD")
new_net = pin(upstream.group(0), "Q").group(1)
start = register.start() + scan_input.start(1)
end = register.start() + scan_input.end(1)
print(f"scan-shift: chain {chain}, register {middle} takes {new_net.strip()} in place of {scan_input.group(1).strip()}")
open(target, "w").write(text[:start] + new_net + text[end:])
EOF
  netlist=$out/6_final.v
fi

# Build the file list
cat > "$out/files.f" <<EOF
$cells/verilog/primitives.v
$cells/verilog/sky130_fd_sc_hd.v
tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
$netlist
tb/scan_shift_tb.sv
EOF

# Run each corner with its own delays
# The fast corner takes the smaller delay of each pair, the slow corner the larger.
failed=0
errors=0
for corner in fast slow; do
  case $corner in
    fast) library=$cells/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib; pick=min ;;
    slow) library=$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib; pick=max ;;
  esac
  sdf=$out/$corner.sdf
  log=$out/$corner.log
  violations=$out/${corner}_violations.tsv

  # Write the delays from the extracted wires
  echo "scan-shift: writing the $corner delays"
  SDF_LIBS="$library $(ls build/flow/sram_views/*_TT_1p8V_25C.lib | tr '\n' ' ')" SDF_NETLIST=$netlist \
    SDF_SPEF=$spef SDF_OUT=$sdf timeout 600 laypnr -threads 4 -no_splash -exit scripts/scan_sdf.tcl \
    > "$out/${corner}_sdf.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$sdf" ]; then
    echo "scan-shift: $corner: no delays, see $out/${corner}_sdf.log"
    errors=$((errors + 1))
    continue
  fi

  # Shift
  echo "scan-shift: shifting in the $corner corner"
  start=$(date +%s)
  timeout 1800 poppy sim -f "$out/files.f" -f "$out/chains.f" --top scan_shift_tb --timescale 1ns/1ps \
    --threads 4 --seed 1 +seed=1 -sdf $pick:scan_shift_tb.dut=$sdf -tchk_xgen -tchk_report "$violations" \
    > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  # Judge the run
  # Every cell must take its delays, and every timing check that fired counts against the run.
  annotation=$(grep -m1 '^\[sdf\]' "$log")
  if [ $status -ne 0 ] || ! grep -qx -E 'SCAN (PASS|FAIL)' "$log" || [ ! -f "$violations" ]; then
    echo "scan-shift: $corner: the run ended without a verdict (exit $status), see $log"
    errors=$((errors + 1))
  elif ! echo "$annotation" | grep -q 'matched (0 not found, 0 CELLTYPE mismatch).*, 0 unresolved).*; parse errors 0;'; then
    echo "scan-shift: $corner: the delays did not all apply: ${annotation:-no annotation}"
    errors=$((errors + 1))
  elif grep -qx 'SCAN FAIL' "$log"; then
    grep -E '^chain [0-9]+: .*FAIL|shifts as a chain' "$log" | sed "s/^/scan-shift: $corner: /"
    echo "scan-shift: $corner: FAILED in $seconds s"
    failed=$((failed + 1))
  elif [ "$(wc -l < "$violations")" -gt 1 ]; then
    echo "scan-shift: $corner: $(($(wc -l < "$violations") - 1)) timing violations, see $violations"
    failed=$((failed + 1))
  else
    grep -m1 '^Shifting' "$log" | sed "s/^/scan-shift: $corner: /"
    echo "scan-shift: $corner: passed in $seconds s"
  fi
done

# A broken copy must fail on the broken chain alone
if [ "$mode" = break ] && [ $errors -eq 0 ] && [ $failed -gt 0 ]; then
  for corner in fast slow; do
    if [ "$(grep -c -E '^chain [0-9]+: .*FAIL$' "$out/$corner.log")" -ne 1 ] \
        || ! grep -q -E "^chain $broken_chain: .*FAIL$" "$out/$corner.log"; then
      stop "$corner: the bench did not fail on chain $broken_chain alone"
    fi
  done
fi

echo "scan-shift: $((2 - failed - errors)) passed, $failed failed"
if [ $errors -ne 0 ]; then
  echo "scan-shift: $errors corners did not run"
  exit 2
fi
[ $failed -eq 0 ] || exit 1
