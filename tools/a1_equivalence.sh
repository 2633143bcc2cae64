#!/bin/bash
# Equivalence of an A1 netlist with its patched RTL, in four proofs

set -euo pipefail
if [ $# -ne 7 ]; then
  echo "usage: a1_equivalence.sh OUT RTL_DIR SYNTH_DIR A0_NETLIST FINAL_NETLIST FLAG_FLOP|- VARIANT" >&2
  echo "  with PROOF_LIBS, PROOF_RTL_FILES, PROOF_THREADS and PROOF_SECONDS set" >&2
  exit 2
fi
out=$1
rtl_dir=$2
synth_dir=$3
a0_netlist=$4
final_netlist=$5
flag_flop=$6
variant=$7
tools=$(cd "$(dirname "$0")" && pwd -P)

# eqcheck refuses a path through a symbolic link and inputs in its own folder
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd -P)
if [ "$variant" != tie ] && [ "$flag_flop" = "-" ]; then
  echo "a1_equivalence: $variant has no spare flop for the clip flag"
  exit 1
fi

# Take scan_out off a netlist copy, in the header styles of synthesis and of the layout
strip_scan_out() {
  sed -e '/^ *scan_out,$/d' -e 's/, scan_out);$/);/' \
    -e 's/^ *output \[[0-9]*:0\] scan_out;$/ wire [17:0] scan_out;/' "$1" > "$2"
  if grep -q "output.*scan_out" "$2"; then
    echo "a1_equivalence: scan_out is still a port of $2"
    exit 1
  fi
}

# Write the job of one proof into its folder and run it; only exit 0 with EQUIVALENT passes
# prove NAME GOLDEN_PATHS CANDIDATE_PATHS KEY_LINES
prove() {
  local dir=$out/$1
  {
    echo "input_paths:"
    echo "  - $2"
    echo "  - $3"
    echo "verilog_design1_top: frc"
    echo "verilog_design2_top: frc"
    echo "liberty_files: [$(printf "'%s', " $PROOF_LIBS | sed 's/, $//')]"
    echo "clock: ['clk_core', 'clk_fab']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "clock_gates: as_enables"
    echo "threads: $PROOF_THREADS"
    echo "report_json: report.json"
    echo "budget_wall_s: $PROOF_SECONDS"
    printf '%s\n' "$4"
  } > "$dir/job.yaml"
  echo "a1_equivalence: $variant, proof $1"
  local start=$SECONDS
  local status=0
  (cd "$dir" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
  local verdict
  verdict=$(grep -o "Verdict: [A-Z-]* (exit [0-9])" "$dir/eqcheck.log" || echo "no verdict")
  echo "a1_equivalence: $variant, proof $1: $verdict, $((SECONDS - start)) s"
  if [ $status -ne 0 ] || [ "$verdict" != "Verdict: EQUIVALENT (exit 0)" ]; then
    tail -8 "$dir/eqcheck.log"
    exit 1
  fi
}

replace_after_reset="mode: replace
reset: {rst_n: 0}
reset_cycles: 6"

# 1. Patched RTL against its own synthesis, guided by that synthesis' stages, as A0's proof
dir=$out/rtl_synth
mkdir -p "$dir/in"
rtl=""
for file in $PROOF_RTL_FILES; do
  rtl="$rtl $rtl_dir/$file"
done
gatesyn ref --top frc $(printf -- '--lib %s ' $PROOF_LIBS) --remove-port scan_out --threads "$PROOF_THREADS" \
  -o "$dir/in/ref.v" $rtl > "$dir/ref.log" 2>&1 || { tail -20 "$dir/ref.log"; exit 1; }
strip_scan_out "$synth_dir/frc.v" "$dir/in/synth.v"
cp -r "$synth_dir/stages" "$dir/in/stages"
prove rtl_synth "['in/ref.v', 'in/ref.v.boxes']" "['in/synth.v', 'in/ref.v.boxes']" "$replace_after_reset
golden_x: dont_care
coarse_cells: true
hints: ['in/stages']"

# 2. That synthesis against A0's synthesized netlist with the same change made at gate level
dir=$out/synth_a0
mkdir -p "$dir/in"
strip_scan_out "$synth_dir/frc.v" "$dir/in/synth.v"
python3 "$tools/a1_netlist.py" "$a0_netlist" "$dir/in/a0_changed.raw.v" "$variant"
strip_scan_out "$dir/in/a0_changed.raw.v" "$dir/in/a0_changed.v"
rm "$dir/in/a0_changed.raw.v"
prove synth_a0 "in/synth.v" "in/a0_changed.v" "$replace_after_reset"

# 3. The changed A0 netlist against the final netlist, with the clip flag's flop holding the flag itself
dir=$out/a0_final
mkdir -p "$dir/in"
cp "$out/synth_a0/in/a0_changed.v" "$dir/in/a0_changed.v"
strip_scan_out "$final_netlist" "$dir/in/final.v"
if [ "$flag_flop" != "-" ]; then
  python3 "$tools/a1_flag.py" "$dir/in/final.v" "$flag_flop" "$dir/in/final_flag.v"
  prove a0_final "in/a0_changed.v" "in/final_flag.v" "$replace_after_reset"

  # 4. That copy against the final netlist itself, register by register, the flag as its complement
  dir=$out/flag
  mkdir -p "$dir/in"
  cp "$out/a0_final/in/final_flag.v" "$dir/in/final_flag.v"
  cp "$out/a0_final/in/final.v" "$dir/in/final.v"
  prove flag "in/final_flag.v" "in/final.v" "registers: paired
polarity: either
controls: plain"
else
  prove a0_final "in/a0_changed.v" "in/final.v" "$replace_after_reset"
fi
echo "a1_equivalence: $variant EQUIVALENT to its patched RTL"
