#!/bin/sh
# Macro clock gate check on a broken copy

set -e
cd "$(dirname "$0")/../.."

out=${MACRO_GATE_CASES:-build/macro-gate-cases}
check=tests/macro_gate/frc_macro_gate_check.sv

# Run one case: a sed script that drops an enable term, the file it breaks, the runs, the message expected
# $1 case name, $2 RTL file, $3 runs, $4 message
run_case() {
  echo "macro-gate-cases: $1, tests/cases/macro_gate/$1.sed on $2, runs $3"
  if sh tools/sim/b0_switch_bench.sh -s -o "$out/$1" -r "$3" -t "$check" \
       -e "tests/cases/macro_gate/$1.sed:$2" eco/b0_macro_gate.patch > "$out/$1.log" 2>&1; then
    echo "macro-gate-cases: FAIL, the bench passed on $1"
    exit 1
  fi
  if ! grep -m 1 "frc_macro_gate_check.sv:[0-9]*: .*$4" "$out/$1/on/bench/verilator/run1.log"; then
    echo "macro-gate-cases: FAIL, $1 failed without the gate check's message"
    tail -20 "$out/$1.log"
    exit 1
  fi
}

mkdir -p "$out"
run_case drop_chroma_second frc_band.sv "case=phases" \
  "u_band_c[0-3].u_gate_check: port enable high at [0-9.]* ns without the gate's enable"
echo "macro-gate-cases: PASS, each broken copy fails on the gate check"
