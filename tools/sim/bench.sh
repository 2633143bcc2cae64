#!/bin/sh
# Top-level testbench in Verilator

set -e
cd "$(dirname "$0")/../.."

# Build folder, build/bench unless BENCH_BUILD names another
build=${BENCH_BUILD:-build/bench}
out=$build/verilator
mkdir -p "$out"

# Runs whose plusargs match the first argument, else all
pattern=${1:-.}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Collect the sources
python3 -c '
import json
d = json.load(open("design.json"))
for f in d["files"]:
    print(f)
' > "$build/rtl.f"
ls rtl/models/*.sv >> "$build/rtl.f"
python3 -c '
import json
d = json.load(open("design.json"))
for f in d["bench"]["files"]:
    print(f)
' >> "$build/rtl.f"

# Build
echo "bench: building in $out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module frc_tb --Mdir "$out" -f "$build/rtl.f" > "$out/build.log" 2>&1 || {
  grep -E "%Error" "$out/build.log" | head -20
  exit 1
}

# Run
python3 -c '
import json
for p in json.load(open("design.json"))["bench"]["plusargs"]:
    print(p)
' | grep -E -- "$pattern" | while read -r args; do
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/Vfrc_tb" $args +period_ns="$period" > "$out/run.log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/run.log" | tail -1)
  [ -n "$verdict" ] || verdict="no verdict"
  printf '%-40s %-24s %6.2f s\n' "$args" "$verdict" "$(echo "$end - $start" | bc)"
  grep -E "^(ERROR|FIGURE|%Error)" "$out/run.log" | head -5 | sed 's/^/    /'
done
