#!/bin/sh
# Project tests: lint, unit benches and the top-level bench

cd "$(dirname "$0")/.."
passed=0
failed=0
mkdir -p build/tests

run() {
  name=$1
  shift
  echo "test: $name"
  if "$@" > "build/tests/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "test: $name passed"
  else
    failed=$((failed + 1))
    tail -n 20 "build/tests/$name.log"
    echo "test: $name FAILED"
  fi
}

# Lint the whole design with the package, the wrappers and the models
lint() {
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM --top-module frc $files rtl/models/*.sv 2>&1 | tee /dev/stderr | grep -q "%Error" && return 1
  return 0
}
run lint lint

# Unit benches
for unit in tests/unit/*/; do
  name=unit_$(basename "$unit")
  if [ -f "$unit/run.sh" ]; then
    run "$name" sh "$unit/run.sh"
  elif [ -f "$unit/Makefile" ]; then
    run "$name" make -C "$unit"
  fi
done

# Top-level bench
run bench sh tools/sim/bench.sh

# Quiesce with a CLIP read waiting behind vectors, on A0's and b0's RTL (make quiesce-clip-cases runs every part)
for part in A0 b0; do
  run "quiesce_clip_$part" sh tests/quiesce_clip/run.sh -p "$part" -s 4 -k 0 -i 1 -o build/tests/quiesce-clip
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
