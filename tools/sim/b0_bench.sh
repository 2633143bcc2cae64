#!/bin/sh
# Locked bench on a patched copy of the RTL, with revision A1's function and chosen power switches
#
# Usage: sh tools/sim/b0_bench.sh NAME [PATCH ...] [-- PATTERN]
# NAME names the folder build/b0-bench/NAME. The copy takes the files of design.json and rtl/frc_clock_gate.sv,
# then eco/tie_rule.patch, eco/clip_flag.patch and each PATCH in order. The runs are those of design-a1.json.
# With B0_GATE_SHARE=1 the bench also binds tests/power/frc_gate_share.sv, which prints each clock gate's open share.

set -e
cd "$(dirname "$0")/../.."

name=$1
shift
patches="eco/tie_rule.patch eco/clip_flag.patch"
pattern=.
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    pattern=${2:-.}
    break
  fi
  patches="$patches $1"
  shift
done

out=build/b0-bench/$name
echo "b0-bench: copy $name into $out with $patches"
rm -rf "$out/src"
mkdir -p "$out/src/rtl/models"

# Copy the design files, the clock-gate wrapper and the cell models
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
cp $files rtl/frc_clock_gate.sv "$out/src/rtl/"
cp rtl/models/*.sv "$out/src/rtl/models/"

# Apply the patches in order
for patch in $patches; do
  patch -s -p1 -d "$out/src" < "$patch"
done

# Write the design file: design-a1.json's runs, the copy's files and the clock-gate wrapper before the top
python3 - "$out" <<'EOF'
import json, os, sys
out = sys.argv[1]
design = json.load(open("design-a1.json"))
files = [out + "/src/rtl/" + f.split("/")[-1] for f in design["files"]]
files.insert(files.index(out + "/src/rtl/frc.sv"), out + "/src/rtl/frc_clock_gate.sv")
design["files"] = files
if os.environ.get("B0_GATE_SHARE") == "1":
    design["bench"]["files"].append("tests/power/frc_gate_share.sv")
json.dump(design, open(out + "/design.json", "w"), indent=2)
EOF

# Run the bench on the copy
BENCH_RTL=$out/src/rtl BENCH_DESIGN=$out/design.json BENCH_BUILD=$out/bench sh tools/sim/bench.sh "$pattern"
