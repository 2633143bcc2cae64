#!/bin/sh
# Build and run the front end tests, then the decoder and front end together at steppings A0 and A1
set -e
cd "$(dirname "$0")/../../.."
out=${BUILD:-build/unit}/vfe
mkdir -p "$out/a1"
macro="rtl/models/fakeram7_64x28.sv rtl/frc_ram_64x28.sv"

echo "vfe: building"
verilator --binary --timing --assert -j 2 -Wno-fatal --top-module tb_vfe \
  rtl/frc_pkg.sv $macro rtl/frc_vfe.sv tests/unit/vfe/tb_vfe.sv \
  --Mdir "$out/obj" -o tb_vfe > "$out/build.log" 2>&1
echo "vfe: running"
"$out/obj/tb_vfe" "$@" | tee "$out/run.log" | grep -v "^-"
tail -n 8 "$out/run.log" | grep -q "^BENCH PASS"

if [ -f model/frc_model.py ]; then
  echo "vfe: cross-check against the reference model"
  "$out/obj/tb_vfe" +trace "$@" > "$out/trace.log"
  python3 tests/unit/vfe/check_model.py "$out/trace.log"
fi

sed "s/\(parameter bit CLIP_FLAG *= *\)1'b0/\11'b1/" rtl/frc_pkg.sv > "$out/a1/frc_pkg.sv"
for stepping in a0 a1; do
  if [ $stepping = a0 ]; then
    pkg=rtl/frc_pkg.sv
  else
    pkg=$out/a1/frc_pkg.sv
  fi
  echo "front: building stepping $stepping"
  verilator --binary --timing --assert -j 2 -Wno-fatal --top-module tb_front \
    "$pkg" $macro rtl/frc_cfg.sv rtl/frc_vfe.sv tests/unit/vfe/tb_front.sv \
    --Mdir "$out/front_$stepping" -o tb_front > "$out/front_$stepping.build.log" 2>&1
  echo "front: running stepping $stepping"
  "$out/front_$stepping/tb_front" "$@" | tee "$out/front_$stepping.log" | grep -v "^-"
  tail -n 8 "$out/front_$stepping.log" | grep -q "^BENCH PASS"
done
