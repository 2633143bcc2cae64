#!/bin/sh
# Locked bench with and without revision B0's switch patches

set -e
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: b0_switch_bench.sh [-o FOLDER] [-r RUNS] [-a BASE_PATCHES] [-t BENCH_FILE].. [-e SED:FILE].. [-s] [-T] PATCH.."
  echo "  Runs design-a1.json's bench on the RTL with A1's patches and the given patches (switch on), then"
  echo "  with A1's patches alone (switch off), and compares every line that the bench printed."
  echo "  -o build folder (build/b0-switch), -r runs whose plusargs match RUNS (all), -a base patches in place"
  echo "  of A1's, -t a bench-side file to add to the bench, -e a sed script to apply to an RTL file of the"
  echo "  switched copy, -s the switched copy alone, without the comparison, -T the bench's tie rule off"
  echo "  (+tie_keep_last=0, for a base without eco/tie_rule.patch)"
  exit 2
}

# Options
out=build/b0-switch
runs=.
base="eco/tie_rule.patch eco/clip_flag.patch"
bench_files=
breaks=
single=0
tie=1
while getopts o:r:a:t:e:sT option; do
  case $option in
    o) out=${OPTARG%/} ;;
    r) runs=$OPTARG ;;
    a) base=$OPTARG ;;
    t) bench_files="$bench_files $OPTARG" ;;
    e) breaks="$breaks $OPTARG" ;;
    s) single=1 ;;
    T) tie=0 ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -gt 0 ] || usage
switch="$*"
for file in $base $switch $bench_files; do
  [ -f "$file" ] || { echo "switch-bench: FAIL, no file $file"; exit 1; }
done

# Copy the RTL of design.json, the clock-gate wrapper and the models, then patch the copy
# $1 side (on or off), $2 patches
make_copy() {
  side=$1
  src=$out/$side/src
  rm -rf "$out/$side"
  mkdir -p "$src/rtl"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$out/$side/files.txt"
  cp $(cat "$out/$side/files.txt") rtl/frc_clock_gate.sv "$src/rtl/"
  cp -r rtl/models "$src/rtl/models"
  for patch in $2; do
    echo "switch-bench: $side: patch $patch"
    patch -s -p1 -d "$src" < "$patch"
  done
}

# Write the design file: design-a1.json's bench at 841.75 ps on the copy, with the clock-gate wrapper
# $1 side
make_design() {
  BENCH_FILES="$bench_files" BENCH_TIE=$tie python3 - "$out/$1" <<'EOF'
import json, os, sys
folder = sys.argv[1]
design = json.load(open("design-a1.json"))
if os.environ["BENCH_TIE"] == "0":
    design["bench"]["plusargs"] = [p.replace("+tie_keep_last=1", "+tie_keep_last=0") for p in design["bench"]["plusargs"]]
files = json.load(open("design.json"))["files"]
files.insert(files.index("rtl/frc_tie.sv") + 1, "rtl/frc_clock_gate.sv")
design["files"] = files
design["bench"]["files"] += os.environ["BENCH_FILES"].split()
json.dump(design, open(os.path.join(folder, "design.json"), "w"), indent=2)
EOF
}

# Build and run one side, keeping the bench's summary
# $1 side
run_side() {
  echo "switch-bench: $1: bench on $out/$1/src/rtl"
  status=0
  BENCH_RTL=$out/$1/src/rtl BENCH_DESIGN=$out/$1/design.json BENCH_BUILD=$out/$1/bench \
    sh tools/sim/bench.sh "$runs" > "$out/$1/bench.log" 2>&1 || status=$?
  cat "$out/$1/bench.log"
  return $status
}

# Switch on
make_copy on "$base $switch"
for item in $breaks; do
  script=${item%%:*}
  file=${item#*:}
  echo "switch-bench: on: sed -f $script on rtl/$file"
  cp "$out/on/src/rtl/$file" "$out/on/src/rtl/$file.orig"
  sed -i -f "$script" "$out/on/src/rtl/$file"
  if cmp -s "$out/on/src/rtl/$file" "$out/on/src/rtl/$file.orig"; then
    echo "switch-bench: FAIL, $script changes nothing in $file"
    exit 1
  fi
  rm "$out/on/src/rtl/$file.orig"
done
make_design on
on_status=0
run_side on || on_status=$?
if [ "$single" -eq 1 ]; then
  exit $on_status
fi

# Switch off
make_copy off "$base"
make_design off
off_status=0
run_side off || off_status=$?

# Compare each run's log, leaving out the bench-side gate lines and the simulator's own timing lines
differ=0
count=$(grep -c . "$out/on/bench/runs.txt" || true)
number=0
while [ "$number" -lt "$count" ]; do
  number=$((number + 1))
  for side in on off; do
    grep -v -E '^gate: |^- (S i m u l a t i o n|Verilator: (\$finish|cpu|Walltime)|V e r i l a t i o n)' \
      "$out/$side/bench/verilator/run$number.log" > "$out/$side/run$number.txt"
  done
  args=$(sed -n "${number}p" "$out/on/bench/runs.txt")
  figure=$(grep -E '^FIGURE' "$out/on/run$number.txt" | tr '\n' ' ')
  if cmp -s "$out/on/run$number.txt" "$out/off/run$number.txt"; then
    echo "switch-bench: run $number ($args): same $(grep -c . "$out/on/run$number.txt") lines; $figure"
  else
    differ=$((differ + 1))
    echo "switch-bench: run $number ($args): DIFFERENT"
    diff "$out/off/run$number.txt" "$out/on/run$number.txt" | head -10
  fi
done

# Pass when both sides pass every run and print the same lines
echo "switch-bench: switch on exit $on_status, off exit $off_status, $count runs compared, $differ different"
[ "$on_status" -eq 0 ] && [ "$off_status" -eq 0 ] && [ "$count" -gt 0 ] && [ "$differ" -eq 0 ]
