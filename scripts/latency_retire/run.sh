#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
RTL_DIR=${RTL_DIR:-rtl}
OUT=${OUT:-build/latency_retire}
mkdir -p "$OUT"

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "LATENCY FAIL: Icarus Verilog is not installed"
  exit 1
fi

# FILE LIST
files=$(python3 -c "import json; print('\n'.join(json.load(open('designs/sbuf.json'))['files']))") || exit 1
rtl=()
for file in $files; do
  rtl+=("$RTL_DIR/${file#rtl/}")
done

# COMPILE
if ! iverilog -g2012 -o "$OUT/latency_retire.vvp" -s latency_retire_tb tb/latency_retire_tb.v \
     sim/fakeram_256x128.v sim/fakeregfile_32x46.v sim/ICGx1_ASAP7_75t_L.v "${rtl[@]}" > "$OUT/compile.log" 2>&1; then
  cat "$OUT/compile.log"
  echo "LATENCY FAIL: compile"
  exit 1
fi

# RUNS
# Reader 0's command on sector 0 is offered 0 to 24 core cycles after sector 32
# starts to open on the same table index, with the other readers offering
# length-0 commands, so that the retire falls at every point of its lookup and
# first request.
passed=0
failed=0
for offset in 0 12; do
  for delay in $(seq 0 24); do
    log="$OUT/delay_${delay}_offset_${offset}.log"
    timeout 300 vvp -n "$OUT/latency_retire.vvp" +delay=$delay +offset=$offset +contend=1 > "$log" 2>&1
    grep -e '^delay' "$log"
    if grep -qx "LATENCY PASS" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
