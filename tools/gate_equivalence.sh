#!/bin/bash
# Equivalence of a netlist with its RTL where both hold clock gates: the RTL's own (the kit's ICG behind
# rtl/frc_clock_gate.sv) and those that synthesis adds. eqcheck takes a library clock gate as the enable of the
# flip-flops behind it (clock_gates: as_enables): a register behind a gate loads on an edge where the gate's
# enable is high. The reference keeps each ICG of the RTL as the library cell: the kit's sequential Liberty must
# be among PROOF_LIBS, and the behavioural model of rtl/models is left out (the library cell would take its
# place anyway, with warning SV-003).
#
# usage: gate_equivalence.sh OUT TOP NETLIST STAGES|- RTL_FILE...
#   OUT      a folder that the script empties; eqcheck runs in it, with its inputs in OUT/in
#   NETLIST  the netlist; a scan_out port, where there is one, is taken off a copy of it and off the reference
#   STAGES   the synthesis' --stages folder, given to eqcheck as hints, or - for none
# Environment: PROOF_LIBS (the Liberty files, macros' among them), PROOF_CLOCKS (default clk_core clk_fab),
#   PROOF_RESET (default rst_n), PROOF_THREADS (2), PROOF_SECONDS (1800), PROOF_CLOCK_GATES (as_enables).
# Exit 0 only with eqcheck's exit 0 and the verdict EQUIVALENT.

set -euo pipefail
if [ $# -lt 5 ]; then
  sed -n 's/^# usage: /usage: /p' "$0" >&2
  exit 2
fi
out=$1
top=$2
netlist=$3
stages=$4
shift 4
: "${PROOF_LIBS:?PROOF_LIBS names the Liberty files}"
clocks=${PROOF_CLOCKS:-clk_core clk_fab}
reset=${PROOF_RESET:-rst_n}
threads=${PROOF_THREADS:-2}
seconds=${PROOF_SECONDS:-1800}
clock_gates=${PROOF_CLOCK_GATES:-as_enables}

for file in "$netlist" "$@"; do
  [ -f "$file" ] || { echo "gate_equivalence: no file $file"; exit 1; }
done
if [ "$stages" != "-" ] && [ ! -d "$stages" ]; then
  echo "gate_equivalence: no stages folder $stages"
  exit 1
fi
if ! printf '%s\n' $PROOF_LIBS | grep -q "_SEQ_"; then
  echo "gate_equivalence: PROOF_LIBS holds no sequential Liberty of the kit, so the RTL's clock gates have no cell"
  exit 1
fi

# eqcheck refuses a path through a symbolic link and inputs in its own folder
rm -rf "$out"
mkdir -p "$out/in"
out=$(cd "$out" && pwd -P)

# Take scan_out off a copy of the netlist, in the header styles of synthesis and of the layout
remove_port=""
if grep -q "output.*scan_out" "$netlist"; then
  remove_port="--remove-port scan_out"
  sed -e '/^ *scan_out,$/d' -e 's/, scan_out);$/);/' \
    -e 's/^ *output \[\([0-9]*\):0\] scan_out;$/ wire [\1:0] scan_out;/' "$netlist" > "$out/in/net.v"
  if grep -q "output.*scan_out" "$out/in/net.v"; then
    echo "gate_equivalence: scan_out is still a port of the netlist copy"
    exit 1
  fi
else
  cp "$netlist" "$out/in/net.v"
fi

# Reference of the RTL, with the RTL's clock gates as library cells
gatesyn ref --top "$top" $(printf -- '--lib %s ' $PROOF_LIBS) $remove_port --threads "$threads" \
  --findings "$out/in/findings.txt" -o "$out/in/ref.v" "$@" > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 1; }
gates=$(grep -c "^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]* " "$out/in/ref.v" || true)
echo "gate_equivalence: reference of $top, $gates clock gates of the RTL kept as library cells"
if grep -n "^latch\|SV-003" "$out/in/findings.txt" "$out/ref.log"; then
  echo "gate_equivalence: the reference holds a latch or a model in a library cell's place"
fi

hints=""
if [ "$stages" != "-" ]; then
  cp -r "$stages" "$out/in/stages"
  hints="hints: ['in/stages']"
fi

constants="{}"
if grep -q "^ *input.*scan_en" "$out/in/net.v"; then
  constants="{scan_en: 0}"
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  echo "liberty_files: [$(printf "'%s', " $PROOF_LIBS | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: [$(printf "'%s', " $clocks | sed 's/, $//')]"
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: $constants"
  echo "reset: {$reset: 0}"
  echo "reset_cycles: 6"
  echo "clock_gates: $clock_gates"
  echo "threads: $threads"
  [ -z "$hints" ] || echo "$hints"
  echo "report_json: report.json"
  echo "budget_wall_s: $seconds"
} > "$out/job.yaml"

start=$SECONDS
status=0
(cd "$out" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
verdict=$(grep -o "Verdict: [A-Z-]* (exit [0-9])" "$out/eqcheck.log" || echo "no verdict")
echo "gate_equivalence: $top, $(basename "$netlist"): $verdict, eqcheck exit $status, $((SECONDS - start)) s"
grep -h "Found difference\|diagnosis: points" "$out/eqcheck.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /  /' | head -6 || true
if [ $status -ne 0 ] || [ "$verdict" != "Verdict: EQUIVALENT (exit 0)" ]; then
  exit 1
fi
grep -o "clock_gates: as_enables ([^)]*)" "$out/eqcheck.log" | head -1 || true
