#!/bin/sh
# Clock-gate cases of the equivalence check (tools/gate_equivalence.sh)
# gate_case.sv against its hand-written netlist must be EQUIVALENT, also with the gates' test enables on scan_en;
# each netlist broken by one sed script of this folder must be NOT EQUIVALENT. Last, gatesyn synthesizes the case
# with clock gating of its own, and that netlist, guided by its stages, must be EQUIVALENT.
# usage: run.sh OUT, with PROOF_LIBS set (the kit's Liberty at SS, fakeram7_64x28's among them)

set -u
here=$(cd "$(dirname "$0")" && pwd -P)
root=$(cd "$here/../../.." && pwd -P)
out=${1:?usage: run.sh OUT}
mkdir -p "$out"
out=$(cd "$out" && pwd -P)
rtl="$here/gate_case.sv $root/rtl/frc_clock_gate.sv $root/rtl/frc_tie.sv $root/rtl/frc_ram_64x28.sv"
export PROOF_CLOCKS="clk clk2" PROOF_RESET=rst_n PROOF_THREADS=${PROOF_THREADS:-1} PROOF_SECONDS=${PROOF_SECONDS:-600}
failed=0
cases=0

# case NAME SED|- EXPECTED (EQUIVALENT or NOT-EQUIVALENT)
case_run() {
  cases=$((cases + 1))
  dir=$out/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  stages=-
  if [ "$2" = "-" ]; then
    cp "$here/gate_case.v" "$dir/gate_case.v"
  elif [ "$2" = "synthesis" ]; then
    # RTL gates kept, gates of synthesis' own (ICGx1) on the load-enable registers
    gatesyn --top gate_case $(printf -- '--lib %s ' $PROOF_LIBS) --period 842 --same-polarity \
      --clock-gating --clock-gate ICGx1_ASAP7_75t_R --clock-gate-bits 2:64 --threads 1 --stages "$dir/stages" \
      -o "$dir/gate_case.v" $rtl > "$dir/synth.log" 2>&1 || { tail -5 "$dir/synth.log"; failed=$((failed + 1)); return; }
    stages=$dir/stages
    echo "gate-cases: $1: $(grep -c "^ *ICGx2_ASAP7_75t_R " "$dir/gate_case.v") ICGx2 of the RTL and $(grep -c "^ *ICGx1_ASAP7_75t_R " "$dir/gate_case.v") ICGx1 of synthesis"
  else
    sed -f "$here/$2" "$here/gate_case.v" > "$dir/gate_case.v"
    changed=$(diff "$here/gate_case.v" "$dir/gate_case.v" | grep -c "^>")
    if [ "$changed" -lt 1 ]; then
      echo "gate-cases: $2 changes nothing in gate_case.v"
      failed=$((failed + 1))
      return
    fi
  fi
  bash "$root/tools/gate_equivalence.sh" "$dir/proof" gate_case "$dir/gate_case.v" "$stages" $rtl > "$dir/proof.log" 2>&1
  status=$?
  verdict=$(grep -o "Verdict: [A-Z-]* (exit [0-9])" "$dir/proof/eqcheck.log" 2>/dev/null || echo "no verdict")
  if [ "$3" = EQUIVALENT ] && [ $status -eq 0 ] && [ "$verdict" = "Verdict: EQUIVALENT (exit 0)" ]; then
    echo "gate-cases: $1 passed: $verdict"
  elif [ "$3" = NOT-EQUIVALENT ] && [ $status -ne 0 ] && [ "$verdict" = "Verdict: NOT-EQUIVALENT (exit 1)" ]; then
    echo "gate-cases: $1 passed: $verdict"
    grep "Found difference" "$dir/proof.log" | head -1
  else
    echo "gate-cases: $1 FAILED: expected $3, got $verdict (script exit $status), in $dir/proof.log"
    tail -5 "$dir/proof.log"
    failed=$((failed + 1))
  fi
}

case_run good - EQUIVALENT
case_run scan scan.sed EQUIVALENT
case_run drop_write drop_write.sed NOT-EQUIVALENT
case_run drop_valid drop_valid.sed NOT-EQUIVALENT
case_run drop_reset drop_reset.sed NOT-EQUIVALENT
case_run open_load open_load.sed NOT-EQUIVALENT
case_run synthesis synthesis EQUIVALENT
echo "gate-cases: $cases cases, $failed failed"
[ $failed -eq 0 ]
