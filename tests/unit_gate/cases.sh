#!/bin/sh
# Unit clock gate check on b0's RTL and on broken copies

set -e
cd "$(dirname "$0")/../.."

out=${UNIT_GATE_CASES:-build/unit-gate-cases}
check=tests/unit_gate/frc_unit_gate_check.sv
switches="eco/b0_macro_gate.patch eco/b0_unit_gate.patch eco/b0_hold_data.patch"
gates=5

# Run the bench on b0's RTL copy with one more patch and the given check, keeping the log
# $1 case name, $2 check file, $3 runs, $4.. more patches
run_bench() {
  name=$1
  file=$2
  runs=$3
  shift 3
  sh tools/sim/b0_switch_bench.sh -s -o "$out/$name" -r "$runs" -t "$file" $switches "$@" > "$out/$name.log" 2>&1
}

# Expect a failing bench whose first error is the check's own FAIL line
# $1 case name, $2 message
expect_fail() {
  log=$out/$1/on/bench/verilator/run1.log
  if ! first=$(grep -m 1 -E "%Error|^ERROR|^BENCH FAIL" "$log"); then
    echo "unit-gate-cases: FAIL, $1 failed without an error line"
    tail -20 "$out/$1.log"
    exit 1
  fi
  if ! echo "$first" | grep -E "frc_unit_gate_check.sv:[0-9]+: .*$2"; then
    echo "unit-gate-cases: FAIL, $1 failed first on another error: $first"
    exit 1
  fi
}

mkdir -p "$out"

# Pass case: every run of the bench on b0's RTL, each with the five gates judged on idle edges
echo "unit-gate-cases: pass, b0's RTL, every run"
if ! run_bench pass "$check" .; then
  echo "unit-gate-cases: FAIL, the bench failed on b0's RTL"
  grep -E "BENCH|%Error|^ERROR" "$out/pass.log" | head -20
  exit 1
fi
grep -E "^\+test" "$out/pass.log"
for log in "$out"/pass/on/bench/verilator/run*.log; do
  count=$(grep -c -E "^gate: .*u_unit_gate_check.* idle [1-9]" "$log" || true)
  if [ "$count" -ne "$gates" ]; then
    echo "unit-gate-cases: FAIL, $log judges $count gates on idle edges, not $gates"
    exit 1
  fi
done
grep -h "^gate: .*u_unit_gate_check" "$out/pass/on/bench/verilator/run1.log"

# Fail case: the command's mutant 17, the compensator's gate enable stuck at 1
echo "unit-gate-cases: mc_gate_stuck, tests/cases/gates/mc_gate_stuck.patch, workload run"
if run_bench mc_gate_stuck "$check" workload tests/cases/gates/mc_gate_stuck.patch; then
  echo "unit-gate-cases: FAIL, the bench passed with mc_gate_stuck"
  exit 1
fi
expect_fail mc_gate_stuck "u_mc\.u_unit_gate_check\.g_check\.u_unit: FAIL, unit gate open at [0-9.]* ns with none of its terms"

# Fail case: every SAD lane gate forced open
echo "unit-gate-cases: sad_gate_open, tests/cases/gates/sad_gate_open.patch, workload run"
if run_bench sad_gate_open "$check" workload tests/cases/gates/sad_gate_open.patch; then
  echo "unit-gate-cases: FAIL, the bench passed with sad_gate_open"
  exit 1
fi
expect_fail sad_gate_open "g_lane\[[01]\]\.u_sad\.u_unit_gate_check\.g_check\.u_side: FAIL, unit gate open at [0-9.]* ns with none of its terms"

# Fail case: a copy of the check without the packer's segment in progress, on b0's RTL
echo "unit-gate-cases: drop_pack_running, tests/cases/unit_gate/drop_pack_running.sed on the check, workload run"
broken=$out/drop_pack_running/frc_unit_gate_check.sv
mkdir -p "$out/drop_pack_running"
sed -f tests/cases/unit_gate/drop_pack_running.sed "$check" > "$broken"
if cmp -s "$check" "$broken"; then
  echo "unit-gate-cases: FAIL, drop_pack_running.sed changes nothing in the check"
  exit 1
fi
if run_bench drop_pack_running "$broken" workload; then
  echo "unit-gate-cases: FAIL, the bench passed with drop_pack_running"
  exit 1
fi
expect_fail drop_pack_running "u_pack\.u_unit_gate_check\.g_check\.u_side: FAIL, unit gate open at [0-9.]* ns with none of its terms"

echo "unit-gate-cases: PASS, b0's RTL passes and each broken copy fails on the check"
