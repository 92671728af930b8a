#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)
RTL_DIR=${RTL_DIR:-rtl}    # a copy of rtl/ from another commit can stand in
OUT=${OUT:-build/reset_split}
SEEDS=${SEEDS:-"1 2 3 4 5 6 7 8 31 33"}
JOBS=${JOBS:-4}
mkdir -p "$OUT"
rm -f "$OUT"/seed_*
out=$(cd "$OUT" && pwd)

for tool in iverilog vvp iverilog-vpi yosys python3; do
  if ! command -v $tool > /dev/null; then
    echo "RESET-SPLIT FAIL: $tool is not installed"
    exit 1
  fi
done

# FILE LIST
files=$(python3 -c "import json; print('\n'.join(json.load(open('designs/sbuf.json'))['files']))") || exit 1
rtl=()
for file in $files; do
  rtl+=("$RTL_DIR/${file#rtl/}")
done
models=(sim/fakeram_256x128.v sim/fakeregfile_32x46.v sim/ICGx1_ASAP7_75t_L.v)

# STATE LIST
# Every flop, latch and memory of the top, by hierarchical name, as the synthesis tool finds
# them. Names with a dollar sign are the tool's own and have no place in simulation.
cat > "$out/state.ys" <<EOF
read_verilog ${models[*]} ${rtl[*]}
hierarchy -top sbuf
proc
flatten
tee -q -o $out/flops.list select -list t:\$*dff* t:\$*dlatch* %u %x:+[Q] w:* %i
tee -q -o $out/memories.list select -list m:*
EOF
if ! yosys -q -s "$out/state.ys" > "$out/state.log" 2>&1; then
  tail -n 20 "$out/state.log"
  echo "RESET-SPLIT FAIL: state list"
  exit 1
fi
cat "$out/flops.list" "$out/memories.list" | grep -v '\$' > "$out/state.list"
if ! grep -q '/u_fifo\.write_binary$' "$out/state.list"; then
  echo "RESET-SPLIT FAIL: the state list has no FIFO write pointer"
  exit 1
fi

# COMPILE
if ! (cd "$out" && iverilog-vpi "$root/scripts/reset_split/state_mix.c") > "$out/compile.log" 2>&1 ||
   ! iverilog -g2012 -o "$out/reset_split.vvp" -s reset_split_tb tb/reset_split_tb.v "${models[@]}" "${rtl[@]}" \
       >> "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "RESET-SPLIT FAIL: compile"
  exit 1
fi

# RUNS
# One run per seed, each drawing its own mix of the state bits that the fall reaches.
running=0
for seed in $SEEDS; do
  if [ $running -ge "$JOBS" ]; then
    wait -n
    running=$((running - 1))
  fi
  (timeout 300 vvp -n -M "$out" -m state_mix "$out/reset_split.vvp" +seed=$seed +state_list="$out/state.list" \
     > "$out/seed_$seed.log" 2>&1; echo $? > "$out/seed_$seed.status") &
  running=$((running + 1))
done
wait

passed=0
failed=0
for seed in $SEEDS; do
  log="$out/seed_$seed.log"
  grep -e '^seed' -e '^stale' -e 'write_binary\|write_gray\|smp_rst_q1' -e '^RESET-SPLIT' "$log"
  if [ "$(cat "$out/seed_$seed.status")" = 0 ] && grep -qx "RESET-SPLIT PASS" "$log" &&
     ! grep -q "RESET-SPLIT FAIL" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
