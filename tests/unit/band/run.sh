#!/bin/sh
# Build and run the band unit testbench
set -e
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/band/unit}
mkdir -p "$build"

echo "lint: frc_band and frc_fetch"
verilator --lint-only -Wall -Wno-UNUSEDPARAM rtl/frc_pkg.sv rtl/frc_ram_256x128.sv rtl/models/fakeram_256x128.sv \
  rtl/frc_band_ring.sv rtl/frc_band_locate.sv rtl/frc_band_row.sv rtl/frc_band_pack.sv rtl/frc_band.sv --top-module frc_band || true
verilator --lint-only -Wall -Wno-UNUSEDPARAM rtl/frc_pkg.sv rtl/frc_fetch.sv --top-module frc_fetch || true

echo "build: $build"
verilator --binary --timing -j 2 --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -f tests/unit/band/files.f --top-module tb_band -Mdir "$build" -o tb_band > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

status=0
while read -r args; do
  echo "run: $args"
  # shellcheck disable=SC2086
  "$build/tb_band" $args > "$build.run.log" 2>&1 || true
  grep -e "^FIGURE" -e "^read latency" -e "^a block" "$build.run.log" || true
  last=$(grep -v "^-" "$build.run.log" | tail -n 1)
  echo "$last"
  [ "$last" = "BENCH PASS" ] || { grep -e "BENCH FAIL" -e "Error" "$build.run.log" | head -n 20; status=1; }
done <<RUNS
+test=basic +latency=238
+test=basic +latency=476
+test=basic +latency=5 +seed=2
+test=frames +latency=238 +jitter=1 +seed=3
+test=frames +latency=476 +jitter=1 +seed=4
+test=stripes +latency=238 +seed=5
+test=small +latency=3 +jitter=1 +seed=6
+test=sizes +latency=238 +jitter=1 +seed=7
+test=sizes +latency=3 +seed=8
+test=wide +latency=238 +seed=9
+test=reset +latency=238 +seed=10
RUNS
exit $status
