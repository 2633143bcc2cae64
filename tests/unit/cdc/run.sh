#!/bin/sh
# Build and run the crossing unit testbench at several clock ratios
set -e
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/unit/cdc}
mkdir -p "$build"
verilator --binary --timing -j 2 --assert --timescale 1ns/1ps --no-sched-zero-delay -Wno-fatal -Wno-UNUSEDPARAM \
  -f tests/unit/cdc/files.f --top-module tb_cdc -Mdir "$build" -o tb_cdc > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }
status=0
for clocks in "842 1000" "1000 842" "1000 3000" "3000 1000"; do
  set -- $clocks
  for seed in 1 2 3; do
    echo "run: core $1 ps, fabric $2 ps, seed $seed"
    "$build/tb_cdc" +core_ps=$1 +fab_ps=$2 +seed=$seed > "$build.run.log" 2>&1 || true
    last=$(grep -v "^-" "$build.run.log" | tail -n 1)
    echo "$last"
    [ "$last" = "BENCH PASS" ] || { grep "BENCH FAIL" "$build.run.log" | head -n 20; status=1; }
  done
done
exit $status
