#!/bin/sh
# Build and run the pixel port unit testbench
set -e
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/unit/pix}
mkdir -p "$build"
verilator --binary --timing -j 2 --assert --timescale 1ns/1ps -Wno-fatal -Wno-UNUSEDPARAM \
  -f tests/unit/pix/files.f --top-module tb_pix -Mdir "$build" -o tb_pix > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }
status=0
for seed in 1 2 3 4; do
  echo "run: seed $seed"
  "$build/tb_pix" +seed=$seed > "$build.run.log" 2>&1 || true
  grep "^tb_pix" "$build.run.log"
  last=$(grep -v "^-" "$build.run.log" | tail -n 1)
  echo "$last"
  [ "$last" = "BENCH PASS" ] || { grep -e "BENCH FAIL" -e "Assertion" "$build.run.log" | head -n 20; status=1; }
done
exit $status
