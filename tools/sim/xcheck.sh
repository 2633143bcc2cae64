#!/bin/sh
# Four-state run of a short case

set -e
cd "$(dirname "$0")/../.."

# Options: -s RTL folder in place of rtl, -f whole source list in place of design.json's and the crossing checks, -o log folder
rtl=rtl
list=
out=build/frc/xcheck
while getopts s:f:o: option; do
  case $option in
    s) rtl=${OPTARG%/} ;;
    f) list=$OPTARG ;;
    o) out=$OPTARG ;;
    *) echo "usage: xcheck.sh [-s RTL_FOLDER | -f SOURCE_LIST] [-o LOG_FOLDER] [PLUSARGS]"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
mkdir -p "$out"

# The bench itself fails on an unknown control output after reset
# Run the workload by default, since the regs case writes CONTROL before its first line request and so hides a quiesce bit without reset.
args=${*:-+test=workload}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Collect the sources, with the RTL taken from its folder
if [ -n "$list" ]; then
  cp "$list" "$out/sources.f"
else
  python3 -c '
import json, sys
d = json.load(open("design.json"))
for f in d["files"]:
    print(sys.argv[1] + f[3:] if f.startswith("rtl/") else f)
' "$rtl" > "$out/sources.f"
  ls "$rtl"/models/*.sv >> "$out/sources.f"
  python3 -c '
import json
d = json.load(open("design.json"))
for f in d["bench"]["files"]:
    print(f)
' >> "$out/sources.f"
  echo tb/frc_tb_cdc_check.sv >> "$out/sources.f"
fi
while read -r source; do
  [ -f "$source" ] || { echo "xcheck: FAIL, no source $source"; exit 1; }
done < "$out/sources.f"

# Run
echo "xcheck: poppy sim $args on $(grep -c . "$out/sources.f") files, log in $out/xcheck.log"
status=0
# shellcheck disable=SC2086
poppy sim --threads 2 --build-threads 2 -f "$out/sources.f" --top frc_tb $args +period_ns="$period" \
  > "$out/xcheck.log" 2>&1 || status=$?
grep -E "^(ERROR|BENCH|%Error|error)|Error:" "$out/xcheck.log" | head -10

# Pass on a clean exit that ends in BENCH PASS with no error on the way
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/xcheck.log" | tail -1)
if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] \
   && ! grep -qE "^ERROR|BENCH FAIL|%Error|Error:" "$out/xcheck.log"; then
  echo "xcheck: PASS"
else
  echo "xcheck: FAIL (exit $status, ${verdict:-no verdict})"
  exit 1
fi
