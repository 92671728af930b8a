#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
RTL_DIR=${RTL_DIR:-rtl}    # a copy of rtl/ from another commit can stand in
OUT=${OUT:-build/latency_retire}
JOBS=${JOBS:-4}
WINDOW_BOUND=${WINDOW_BOUND:-18}
mkdir -p "$OUT"
rm -f "$OUT"/run_*.log

for tool in iverilog vvp python3 xargs; do
  if ! command -v $tool > /dev/null; then
    echo "LATENCY FAIL: $tool is not installed"
    exit 1
  fi
done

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

# CASES
# Each line is one run: case, delay and the bench's other arguments. A positive delay offers
# the commands that many core cycles after sector 32 starts to open, a negative one starts
# the open that much later. The delays put the retire before, inside and after the window
# between the lookup answer and the first beat.
#  table   readers 1 to 3 take the table port ahead of reader 0 (lookup at edge 4)
#  bank    they then send first requests ahead of reader 0's word 2 in its bank
#  write   sector 31's last word and sector 32's first word are written one cycle apart, on
#          the macros of reader 0's words 0 and 1, and the first requests go ahead of word 1
#  queued  the command waits behind a predecessor on the same sector
cases=()
for offset in 0 12; do
  for delay in 0 3 5 6 7 8 9 10 11 12 13 16 20; do
    cases+=("table $delay +offset=$offset +length=64")
  done
done
for delay in 6 7 8 9 10; do
  cases+=("bank $delay +offset=0 +length=128 +crowd=32")
done
for delay in 133 134 135 136 137 138 139 140 141; do
  cases+=("write $delay +offset=0 +length=128 +crowd=16 +smp_skip=5")
done
for delay in -6 -9 -11; do
  cases+=("queued $delay +offset=12 +length=192 +pred_offset=4 +pred_length=152")
done
for delay in -8 -9 -11; do
  cases+=("queued $delay +offset=12 +length=192 +pred_offset=4 +pred_length=160")
done

# RUNS
run_one() {
  local number=$1 scenario=$2 delay=$3
  shift 3
  timeout 300 vvp -n "$OUT/latency_retire.vvp" +case=$scenario +delay=$delay "$@" \
    +window_bound=$WINDOW_BOUND > "$OUT/run_$number.log" 2>&1
}
export -f run_one
export OUT WINDOW_BOUND
for index in "${!cases[@]}"; do
  echo "$(printf '%03d' $index) ${cases[$index]}"
done | xargs -P "$JOBS" -L 1 bash -c 'run_one "$@"' _

# VERDICT
# A run passes only with the bench's own pass line. The bound for the window is checked only
# if some run fell in it.
passed=0
failed=0
window=0
largest=-1
for index in "${!cases[@]}"; do
  log="$OUT/run_$(printf '%03d' $index).log"
  summary=$(grep -E '^(table|bank|write|queued) ' "$log")
  verdict=$(grep -E '^LATENCY (PASS|FAIL)' "$log")
  echo "${summary:-${cases[$index]}: no summary}"
  if [ "$verdict" = "LATENCY PASS" ]; then
    passed=$((passed + 1))
  else
    echo "  ${verdict:-LATENCY FAIL: the run ended without a verdict}"
    failed=$((failed + 1))
  fi
  if [[ "$summary" == *"class window"* ]]; then
    window=$((window + 1))
    latency=$(sed -E 's/.*first beat \+([0-9]+).*/\1/' <<< "$summary")
    [ "$latency" -gt "$largest" ] && largest=$latency
  fi
done
if [ $window -eq 0 ]; then
  echo "LATENCY FAIL: no run fell between the lookup answer and the first beat"
  failed=$((failed + 1))
fi
echo "$window runs in the window, largest $largest cycles against $WINDOW_BOUND"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
