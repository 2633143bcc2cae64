#!/bin/sh
# Repair engine unit testbench

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/rep/unit
mkdir -p "$build"

# Build
echo "building the testbench in $build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module frc_rep_tb -Mdir "$build" \
  "$root/rtl/frc_pkg.sv" \
  "$root/rtl/frc_ram_64x28.sv" \
  "$root/rtl/models/fakeram7_64x28.sv" \
  "$root/rtl/frc_sad.sv" \
  "$root/rtl/frc_tie.sv" \
  "$root/rtl/models/TIEHIx1_ASAP7_75t_R.sv" \
  "$root/rtl/models/TIELOx1_ASAP7_75t_R.sv" \
  "$root/rtl/frc_cmp.sv" \
  "$root/rtl/frc_rep.sv" \
  "$root/tests/unit/rep/frc_rep_tb.sv" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  exit 1
}

# Run free, with light and heavy stalls, and with a reset in mid-traffic
status=0
for args in "+seed=1" "+seed=2 +stall=1" "+seed=3 +stall=2" "+seed=4 +stall=2 +reset_at=150"; do
  echo "running $args"
  "$build/Vfrc_rep_tb" $args > "$build/run.log" 2>&1 || status=1
  grep -E "errors|cycles per block|loop cycles|BENCH" "$build/run.log" || true
  grep -q "BENCH PASS" "$build/run.log" || status=1
done
exit $status
