#!/bin/sh
# Top-level testbench in Verilator

set -e
cd "$(dirname "$0")/../.."

# Build folder, build/bench unless BENCH_BUILD names another
build=${BENCH_BUILD:-build/bench}
out=$build/verilator
mkdir -p "$out"

# Design file, design.json unless BENCH_DESIGN names another (design-a1.json for stepping A1)
BENCH_DESIGN=${BENCH_DESIGN:-design.json}
export BENCH_DESIGN

# Runs whose plusargs match the first argument, else all
pattern=${1:-.}
period=$(python3 -c 'import json, os; print(json.load(open(os.environ["BENCH_DESIGN"]))["clocks"][0]["period_ns"])')

# RTL folder, rtl unless BENCH_RTL names a copy
rtl=${BENCH_RTL:-rtl}
rtl=${rtl%/}
export rtl

# Collect the sources, with the RTL taken from its folder
python3 -c '
import json, os
d = json.load(open(os.environ["BENCH_DESIGN"]))
for f in d["files"]:
    print(os.environ["rtl"] + f[3:] if f.startswith("rtl/") else f)
' > "$build/rtl.f"
ls "$rtl"/models/*.sv >> "$build/rtl.f"
python3 -c '
import json, os
d = json.load(open(os.environ["BENCH_DESIGN"]))
for f in d["bench"]["files"]:
    print(f)
' >> "$build/rtl.f"
# The crossing checks are bound into the crossing modules, so they stay off the design file's bench list,
# which may not reach inside the design.
echo tb/frc_tb_cdc_check.sv >> "$build/rtl.f"

# Build
echo "bench: building in $out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module frc_tb --Mdir "$out" -f "$build/rtl.f" > "$out/build.log" 2>&1 || {
  grep -E "%Error" "$out/build.log" | head -20
  exit 1
}

# Run, keeping each run's log
python3 -c '
import json, os
for p in json.load(open(os.environ["BENCH_DESIGN"]))["bench"]["plusargs"]:
    print(p)
' | grep -E -- "$pattern" > "$build/runs.txt" || true
failed=0
number=0
while read -r args; do
  number=$((number + 1))
  log=$out/run$number.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/Vfrc_tb" $args +period_ns="$period" +verilator+error+limit+1000 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  [ -n "$verdict" ] || verdict="no verdict"
  if [ "$verdict" != "BENCH PASS" ] || grep -q -E "^BENCH FAIL|%Error|^ERROR" "$log"; then
    failed=$((failed + 1))
  fi
  printf '%-56s %-24s %6.2f s\n' "$args" "$verdict" "$(echo "$end - $start" | bc)"
  grep -E "^ERROR|^FIGURE|%Error" "$log" | head -5 | sed 's/^/    /'
done < "$build/runs.txt"
echo "bench: $number runs, $failed failed"
[ "$number" -gt 0 ] && [ "$failed" -eq 0 ]
