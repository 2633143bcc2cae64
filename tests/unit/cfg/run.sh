#!/bin/sh
# Build and run the decoder test at steppings A0 and A1
set -e
cd "$(dirname "$0")/../../.."
out=${BUILD:-build/unit}/cfg
mkdir -p "$out/a1"
sed "s/\(parameter bit CLIP_FLAG *= *\)1'b0/\11'b1/" rtl/frc_pkg.sv > "$out/a1/frc_pkg.sv"
for stepping in a0 a1; do
  echo "cfg: building stepping $stepping"
  if [ $stepping = a0 ]; then
    pkg=rtl/frc_pkg.sv
  else
    pkg=$out/a1/frc_pkg.sv
  fi
  verilator --binary --timing --assert -j 2 -Wno-fatal --top-module tb_cfg \
    "$pkg" rtl/frc_cfg.sv tests/unit/cfg/tb_cfg.sv --Mdir "$out/$stepping" -o tb_cfg > "$out/$stepping.build.log" 2>&1
  echo "cfg: running stepping $stepping"
  "$out/$stepping/tb_cfg" | tee "$out/$stepping.log" | grep -v "^-"
  tail -n 8 "$out/$stepping.log" | grep -q "^BENCH PASS" || exit 1
done
