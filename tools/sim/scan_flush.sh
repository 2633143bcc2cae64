#!/bin/sh
# Scan flush simulation in poppy

set -e
cd "$(dirname "$0")/../.."

netlist=$1
def=$2
mode=${3:-}
if [ ! -f "$netlist" ] || [ ! -f "$def" ]; then
  echo "usage: tools/sim/scan_flush.sh NETLIST DEF [--break]"
  exit 2
fi
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
out=${SCAN_OUT:-build/scan}
mkdir -p "$out/cells"

# Copy the kit's cell models once per threshold, with a 10 ps clock-to-output
# and without their timing blocks. The models have no delay, so without it a
# flop behind a deeper clock branch would take its neighbour's new value at
# the same edge. The timing blocks drive the delayed copies of the inputs,
# which are assigned directly instead.
echo "scan: cell models into $out/cells"
for vt in R L SL; do
  for file in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v "$platform"/verilog/stdcell/empty.v; do
    name=$(basename "$file" .v)
    sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" \
        -e 's/^\([ \t]*buf\) (\(QN\?\), int_fwire_/\1 #0.01 (\2, int_fwire_/' "$file" |
      awk '/^[ \t]*specify/{skip=1} !skip{print} /^[ \t]*endspecify/{skip=0}
        /^[ \t]*wire delayed_/ {
          gsub(/[,;]/, " ")
          for (field = 2; field <= NF; field++) {
            if ($field !~ /__bar$/) printf "\tassign %s = %s;\n", $field, substr($field, 9)
          }
        }' \
      > "$out/cells/${name}_$vt.v"
  done
done

# Read the expected chains from the layout
echo "scan: tracing the chains of $def"
PLATFORM_DIR=$platform tclsh scripts/check_layout.tcl "$def" > "$out/chains.txt" || true
plusargs=$(awk '$1 == "chain" && $4 ~ /clk_/ {
  printf "+length_%d=%d +invert_%d=%d ", $2, $5, $2, ($7 == "inverting")
}' "$out/chains.txt")
count=$(echo "$plusargs" | grep -o "+length_" | wc -l)
if [ "$count" -ne 18 ]; then
  echo "scan: found $count of 18 chains in $def"
  exit 1
fi

# Tie one scan input low for the run that must fail
cp "$netlist" "$out/netlist.v"
if [ "$mode" = "--break" ]; then
  sed -i '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' "$out/netlist.v"
  echo "scan: first scan input of $netlist tied low"
fi

# Build and run at two threads
echo "scan: building and running"
poppy sim --threads 1 --build-threads 1 --top scan_flush_tb \
  tests/scan/scan_flush_tb.sv rtl/models/*.sv "$out/netlist.v" "$out"/cells/*.v \
  $plusargs > "$out/flush.log" 2>&1 || true
cat "$out/flush.log"
grep -q "^scan: PASS" "$out/flush.log"
