#!/usr/bin/env bash
# Steps run side by side where they share no build folder; each step's log is
# kept in build/ci and its verdict counted at the end.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  if "$@" > build/ci/$name.log 2>&1; then
    echo "PASS $name"
    return 0
  fi
  echo "FAIL $name (last lines of build/ci/$name.log)"
  tail -n 30 build/ci/$name.log
  return 1
}

count() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# TOOLS
for tool in signoff verilator yosys openroad sta sby yices-smt2 python3 make; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL tools: $tool is not installed"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# FUNCTION, PROOF AND PORT RULES BESIDE THE PARTITION FLOW
step function make --no-print-directory mutants JOBS=6 &
function_job=$!
step bank_place make --no-print-directory bank-place NUM_CORES=8 &
place_job=$!
step proof make --no-print-directory proof-queue &
proof_job=$!
wait $proof_job
count $?
step bench_rules make --no-print-directory bench-rules
count $?
step metal_space_cases make --no-print-directory metal-space-cases
count $?
step reset_split make --no-print-directory reset-split JOBS=4
count $?
step latency_retire make --no-print-directory latency-retire JOBS=4
count $?
wait $function_job
count $?
step coverage make --no-print-directory coverage JOBS=6 &
coverage_job=$!
wait $place_job
count $?

# FLOORPLAN AND SCAN TARGETS, TOP SYNTHESIS
step floorplan make --no-print-directory check-floorplan
count $?
step top_synth make --no-print-directory top-synth NUM_CORES=8
count $?
wait $coverage_job
count $?

# CONSTRAINTS OF BOTH LEVELS, SIDE BY SIDE
# One make runs both, since two makes at once race on the stage hashes of the
# partition stages that both depend on.
step early make --no-print-directory -j 2 early-bank early-top JOBS=6
count $?

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
