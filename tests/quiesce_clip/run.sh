#!/bin/sh
# Quiesce with a CLIP read waiting behind vectors, on one part's RTL

set -e
cd "$(dirname "$0")/../.."

usage() {
  cat <<EOF
usage: sh tests/quiesce_clip/run.sh [options]
  -p PART     A0, A1, fast, b0 or compact (A0)
  -c CFG      new (rtl/frc_cfg.sv) or old (tests/cases/quiesce_clip/cfg_before_mend.patch on it) (new)
  -m MEMORY   LATENCY_NS/BURSTS[/ARREADY_LOW_PERCENT] (600/2)
  -s SEEDS    frames, one a seed (8)
  -k KS       CLIP attempts a seed at k from 50 to 180, besides the one after all vectors (2)
  -i IDS      ID attempts a seed (1)
  -w          sweep: CLIP and ID at every k from 50 to 180 on each seed, and CLIP after all vectors (for -k and -i)
  -b CYCLES   bound on every wait, in clk_core cycles (40000)
  -x FILE:SED a broken copy: the sed script applied to that RTL file after the patches
  -e EXPECT   pass: every attempt passes; fault: some CLIP attempt hangs, every other attempt passes (pass)
  -j JOBS     simulations side by side (4)
  -o FOLDER   output folder (build/quiesce-clip)
EOF
  exit 2
}

part=A0
cfg=new
memory=600/2
seeds=8
ks=2
ids=1
bound=40000
expect=pass
broken=""
sweep=""
jobs=${QCLIP_JOBS:-4}
out=build/quiesce-clip
while getopts p:c:m:s:k:i:wb:x:e:j:o:h option; do
  case $option in
    p) part=$OPTARG ;;
    c) cfg=$OPTARG ;;
    m) memory=$OPTARG ;;
    s) seeds=$OPTARG ;;
    k) ks=$OPTARG ;;
    i) ids=$OPTARG ;;
    w) sweep=--sweep ;;
    b) bound=$OPTARG ;;
    x) broken=$OPTARG ;;
    e) expect=$OPTARG ;;
    j) jobs=$OPTARG ;;
    o) out=$OPTARG ;;
    *) usage ;;
  esac
done

# Design file and patches of the part, as its make include names them
case $part in
  A0) design=design.json; patches="" ;;
  A1) design=design-a1.json; patches=$(sed -n 's/^A1_PATCHES_both := //p' tools/a1.mk) ;;
  fast) design=design-fast.json; patches=$(sed -n 's/^FAST_PATCHES := //p' tools/fast_variant.mk) ;;
  b0) design=design-b0.json; patches=$(sed -n 's/^B0_PATCHES ?= //p' tools/b0_variant.mk) ;;
  compact) design=design-compact.json; patches=$(sed -n 's/^B0_PATCHES ?= //p' tools/compact_variant.mk) ;;
  *) usage ;;
esac
if [ "$part" != A0 ] && [ -z "$patches" ]; then
  echo "quiesce-clip: FAIL, no patch list of $part found in tools/"
  exit 1
fi
case $cfg in
  new) ;;
  old) patches="tests/cases/quiesce_clip/cfg_before_mend.patch $patches" ;;
  *) usage ;;
esac
case $expect in
  pass|fault) ;;
  *) usage ;;
esac
latency=$(echo "$memory" | cut -d/ -f1)
bursts=$(echo "$memory" | cut -d/ -f2)
stall=$(echo "$memory" | cut -s -d/ -f3)
stall=${stall:-0}

name=$part-$cfg-$(echo "$memory" | tr / -)
if [ -n "$broken" ]; then
  name=$name-$(basename "${broken#*:}" .sed)
fi
cases=$out/cases-$seeds-$ks-$ids
if [ -n "$sweep" ]; then
  cases=$out/cases-sweep-$seeds
  name=$name-sweep
fi
run=$out/$name
mkdir -p "$run"
start=$(date +%s)
echo "quiesce-clip: $name, part $part ($design), frc_cfg.sv $cfg, answer $latency ns, $bursts bursts, ARREADY low $stall%"

# Period and respin switches from the part's design file
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
switches=$(python3 -c '
import json, sys
arguments = json.load(open(sys.argv[1]))["bench"]["plusargs"][0].split()
print(" ".join(a for a in arguments if a.startswith(("+tie_keep_last=", "+clip_flag="))))
' "$design")

# RTL copy: the files of the design file from rtl/, then the patches in order
rm -rf "$run/src"
mkdir -p "$run/src/rtl"
python3 -c '
import json, sys
for path in json.load(open(sys.argv[1]))["files"]:
    print("rtl/" + path.split("/rtl/")[-1] if "/rtl/" in path else path)
' "$design" > "$run/files.txt"
while read -r file; do
  cp "$file" "$run/src/rtl/"
done < "$run/files.txt"
for patch in $patches; do
  patch -s -p1 -d "$run/src" < "$patch" || { echo "quiesce-clip: FAIL, $patch does not apply"; exit 1; }
done
if [ "$cfg" = old ] && cmp -s rtl/frc_cfg.sv "$run/src/rtl/frc_cfg.sv"; then
  echo "quiesce-clip: FAIL, the old frc_cfg.sv equals rtl/frc_cfg.sv"
  exit 1
fi
if [ -n "$broken" ]; then
  file=$run/src/rtl/${broken%%:*}
  cp "$file" "$file.orig"
  sed -i -f "${broken#*:}" "$file"
  if cmp -s "$file" "$file.orig"; then
    echo "quiesce-clip: FAIL, ${broken#*:} changes nothing in ${broken%%:*}"
    exit 1
  fi
  rm "$file.orig"
  echo "quiesce-clip: broken copy, ${broken#*:} on ${broken%%:*}"
fi
sed 's|^rtl/|'"$run"'/src/rtl/|' "$run/files.txt" > "$run/sim.f"
ls rtl/models/*.sv >> "$run/sim.f"
for file in tb/frc_tb_pkg.sv tb/frc_tb_vec_source.sv tb/frc_tb_pix_check.sv \
            tests/quiesce_clip/qclip_mem.sv tests/quiesce_clip/qclip_tb.sv; do
  echo "$file" >> "$run/sim.f"
done

# Build once for each content of the sources
digest=$(cat $(cat "$run/sim.f") | sha256sum | cut -c1-16)
sim=$out/sim-$digest
if [ ! -x "$sim/Vqclip_tb" ]; then
  echo "quiesce-clip: building $sim"
  rm -rf "$sim"
  mkdir -p "$sim"
  verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module qclip_tb --Mdir "$sim" -f "$run/sim.f" > "$sim/build.log" 2>&1 || {
    grep -E "%Error" "$sim/build.log" | head -20
    echo "quiesce-clip: FAIL, build"
    rm -f "$sim/Vqclip_tb"
    exit 1
  }
else
  echo "quiesce-clip: using $sim"
fi

# Cases, made again when the generator or the model changes
stamp=$(cat tests/quiesce_clip/gen.py model/frc_model.py model/gen_cases.py | sha256sum | cut -c1-16)
if [ "$(cat "$cases/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$cases"
  python3 tests/quiesce_clip/gen.py --out "$cases" --seeds "$seeds" --ks "$ks" --ids "$ids" $sweep --jobs "$jobs" \
    > "$cases.log" 2>&1 || { tail -20 "$cases.log"; exit 1; }
  echo "$stamp" > "$cases/stamp"
fi
grep "^gen:" "$cases.log" | tail -1

# Attempts divided between the simulations
rm -f "$run"/sim*.log
number=0
while [ "$number" -lt "$jobs" ]; do
  # shellcheck disable=SC2086
  "$sim/Vqclip_tb" +attempts="$cases/attempts.txt" +cases="$cases" +first=$number +step="$jobs" \
    +period_ns="$period" +latency_ns="$latency" +max_bursts="$bursts" +ar_stall="$stall" +bound_cycles="$bound" \
    $switches +verilator+seed+$((number + 1)) +verilator+error+limit+1000 \
    > "$run/sim$number.log" 2>&1 &
  number=$((number + 1))
done
wait

# Verdict
grep -h "^attempt " "$run"/sim*.log | sort -t: -k1.9n > "$run/attempts.log" || true
total=$(wc -l < "$run/attempts.log")
listed=$(wc -l < "$cases/attempts.txt")
pass=$(grep -c ": PASS," "$run/attempts.log" || true)
hang_clip=$(grep -c "READ CLIP: HANG, READ CLIP without a reply" "$run/attempts.log" || true)
other=$((total - pass - hang_clip))
clip_total=$(grep -c "READ CLIP:" "$run/attempts.log" || true)
crash=$(grep -l -E "%Error|^QCLIP FAIL|ERROR: mem" "$run"/sim*.log | wc -l)
finished=$(grep -l -E "^QCLIP (PASS|FAIL)" "$run"/sim*.log | wc -l)
grep -h -E "%Error" "$run"/sim*.log | head -5 || true
grep -v ": PASS," "$run/attempts.log" | head -20 || true
wall=$(($(date +%s) - start))
echo "quiesce-clip: $name: $total of $listed attempts, $pass passed, $hang_clip of $clip_total CLIP reads hung, $other others failed, $wall s"
if [ "$pass" -gt 0 ]; then
  sed -n 's/.*READ CLIP: PASS, reply [0-9a-f]* after \([0-9]*\) cycles, axi_idle 1 after [0-9]* polls and \([0-9]*\) more cycles, .* after \([0-9]*\) cycles$/\1 \2 \3/p' \
    "$run/attempts.log" | sort -n | awk -v name="$name" '
      { if ($1 > reply) reply = $1; if ($2 > idle) idle = $2; if ($3 > frame) frame = $3; n++ }
      END { if (n) printf "quiesce-clip: %s: passing CLIP attempts, longest reply %d cycles, longest wait for axi_idle after it %d cycles, longest frame end %d cycles after the quiesce write\n", name, reply, idle, frame }'
fi

ok=1
[ "$finished" -eq "$jobs" ] || { echo "quiesce-clip: $((jobs - finished)) simulations ended without a verdict"; ok=0; }
[ "$total" -eq "$listed" ] || ok=0
grep -q -h "%Error" "$run"/sim*.log && ok=0
if [ "$expect" = pass ]; then
  [ "$pass" -eq "$total" ] && [ "$crash" -eq 0 ] || ok=0
  verdict="PASS"
else
  [ "$hang_clip" -gt 0 ] && [ "$other" -eq 0 ] || ok=0
  verdict="FAILS as expected, $hang_clip CLIP reads hung and every other attempt passed"
fi
if [ "$ok" -eq 1 ]; then
  echo "quiesce-clip: $name $verdict"
else
  echo "quiesce-clip: $name FAIL (expected $expect)"
  exit 1
fi
