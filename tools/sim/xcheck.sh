#!/bin/sh
# Four-state run of a short case

set -e
cd "$(dirname "$0")/../.."

# Build folder, build/bench unless BENCH_BUILD names another
out=${BENCH_BUILD:-build/bench}/poppy
mkdir -p "$out"
# The bench itself fails on an unknown control output after reset
args=${*:-+test=case +case=regs}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Collect the sources
python3 -c '
import json
d = json.load(open("design.json"))
for f in d["files"]:
    print(f)
' > "$out/sources.f"
ls rtl/models/*.sv >> "$out/sources.f"
python3 -c '
import json
d = json.load(open("design.json"))
for f in d["bench"]["files"]:
    print(f)
' >> "$out/sources.f"

# Run
echo "xcheck: poppy sim $args"
# shellcheck disable=SC2086
poppy sim -f "$out/sources.f" --top frc_tb $args +period_ns="$period" > "$out/xcheck.log" 2>&1 || true
grep -E "^(ERROR|BENCH|%Error|error)" "$out/xcheck.log" | head -10

if [ "$(grep -E '^BENCH (PASS|FAIL)' "$out/xcheck.log" | tail -1)" = "BENCH PASS" ] \
   && ! grep -qE "^ERROR|BENCH FAIL" "$out/xcheck.log"; then
  echo "xcheck: PASS"
else
  echo "xcheck: FAIL (log in $out/xcheck.log)"
  exit 1
fi
