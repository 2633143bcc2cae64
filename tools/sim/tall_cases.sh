#!/bin/sh
# Tall picture cases on each part's RTL

set -e
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tall_cases.sh [-o FOLDER] [-f FETCH_FILE] COPY:DESIGNS:PATCHES.."
  echo "  Copies the files of the first design file from rtl/ into FOLDER/COPY, applies PATCHES (a list split"
  echo "  by spaces), and runs there each design file's bench lines of case tall, each again with case"
  echo "  tallest. DESIGNS is a list of design files split by commas, all naming the same files."
  echo "  -o build folder (build/tall-cases), -f a file that takes the place of rtl/frc_fetch.sv in every copy;"
  echo "  with -f every run must fail on a bench or assertion error, without it every run must pass"
  exit 2
}

# Options
out=build/tall-cases
fetch=
while getopts o:f: option; do
  case $option in
    o) out=${OPTARG%/} ;;
    f) fetch=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -gt 0 ] || usage
if [ -n "$fetch" ]; then
  [ -f "$fetch" ] || { echo "tall-cases: FAIL, no file $fetch"; exit 1; }
  if cmp -s "$fetch" rtl/frc_fetch.sv; then
    echo "tall-cases: FAIL, $fetch equals rtl/frc_fetch.sv"
    exit 1
  fi
  expect=fail
else
  expect=pass
fi
for case_name in tall tallest; do
  [ -f "tests/cases/$case_name/vec.hex" ] || { echo "tall-cases: FAIL, no case tests/cases/$case_name"; exit 1; }
done

# Copy the files of a design file from rtl/ with the models, patch them and put the fetch file in
# $1 copy folder, $2 design file, $3 patches
make_copy() {
  rm -rf "$1"
  mkdir -p "$1/src/rtl"
  python3 -c '
import json, os, sys
print("\n".join("rtl/" + os.path.basename(f) for f in json.load(open(sys.argv[1]))["files"]))
' "$2" > "$1/files.txt"
  cp $(cat "$1/files.txt") "$1/src/rtl/"
  cp -r rtl/models "$1/src/rtl/models"
  for patch in $3; do
    [ -f "$patch" ] || { echo "tall-cases: FAIL, no patch $patch"; exit 1; }
    echo "tall-cases: $(basename "$1"): patch $patch"
    patch -s -p1 -d "$1/src" < "$patch"
  done
  if [ -n "$fetch" ]; then
    echo "tall-cases: $(basename "$1"): $fetch in place of rtl/frc_fetch.sv"
    cp "$fetch" "$1/src/rtl/frc_fetch.sv"
  fi
}

# Write one design file for the copy with every design file's tall runs, each also with case tallest
# $1 copy folder, $2 design files split by commas
make_design() {
  python3 - "$1" "$2" <<'EOF'
import json, os, re, sys
folder, designs = sys.argv[1], sys.argv[2].split(",")
first = json.load(open(designs[0]))
names = [os.path.basename(f) for f in first["files"]]
runs = []
for name in designs:
    design = json.load(open(name))
    if [os.path.basename(f) for f in design["files"]] != names:
        sys.exit("tall-cases: FAIL, %s names other files than %s" % (name, designs[0]))
    # The run whose case list holds tall, with tall alone, and again with tallest
    lines = [p for p in design["bench"]["plusargs"] if re.search(r"\+case=(\S*,)?tall(,\S*)?(\s|$)", p)]
    if len(lines) != 1:
        sys.exit("tall-cases: FAIL, %s has %d runs of case tall" % (name, len(lines)))
    line = re.sub(r"\+case=\S+", "+case=tall", lines[0])
    runs += [line, line.replace("+case=tall", "+case=tallest")]
first["files"] = ["rtl/" + n for n in names]
first["bench"]["plusargs"] = runs
json.dump(first, open(os.path.join(folder, "design.json"), "w"), indent=2)
for run in runs:
    print("tall-cases: %s: run %s" % (os.path.basename(folder), run))
EOF
}

# Build and run each copy, then judge every run against the expectation
missed=0
total=0
for item in "$@"; do
  copy=${item%%:*}
  rest=${item#*:}
  designs=${rest%%:*}
  patches=${rest#*:}
  folder=$out/$copy
  make_copy "$folder" "${designs%%,*}" "$patches"
  make_design "$folder" "$designs"
  echo "tall-cases: $copy: bench on $folder/src/rtl"
  BENCH_RTL=$folder/src/rtl BENCH_DESIGN=$folder/design.json BENCH_BUILD=$folder/bench \
    sh tools/sim/bench.sh > "$folder/bench.log" 2>&1 || true
  cat "$folder/bench.log"
  [ -s "$folder/bench/runs.txt" ] || { echo "tall-cases: FAIL, $copy ran nothing"; exit 1; }
  number=0
  while read -r args; do
    number=$((number + 1))
    total=$((total + 1))
    log=$folder/bench/verilator/run$number.log
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" 2>/dev/null | tail -1)
    errors=$(grep -c -E "^ERROR|%Error" "$log" 2>/dev/null || true)
    errors=${errors:-0}
    done_line=$(grep -E "^bench: case done" "$log" 2>/dev/null | tail -1)
    if [ "$expect" = pass ]; then
      if [ "$verdict" = "BENCH PASS" ] && [ "$errors" -eq 0 ]; then
        echo "tall-cases: $copy run $number ($args): passes as expected; $done_line"
        continue
      fi
    elif [ "${verdict%%:*}" = "BENCH FAIL" ] && [ "$errors" -gt 0 ]; then
      echo "tall-cases: $copy run $number ($args): fails as expected ($verdict), $errors error lines; the first of each kind:"
      grep -m 1 -E "%Error" "$log" | sed 's/^/    /'
      grep -m 1 -E "^ERROR" "$log" | sed 's/^/    /'
      continue
    fi
    missed=$((missed + 1))
    echo "tall-cases: $copy run $number ($args): expected to $expect, got '${verdict:-no verdict}' with $errors error lines"
  done < "$folder/bench/runs.txt"
done

echo "tall-cases: $total runs, $missed not as expected ($expect expected)"
[ "$total" -gt 0 ] && [ "$missed" -eq 0 ]
