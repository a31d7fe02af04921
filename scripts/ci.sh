#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Record one check's outcome
record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name (log in $out/$name.log)"
  fi
}

# Run one step with its log, printing its last lines
step() {
  local name=$1
  shift
  echo "ci: running $name"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  tail -n 6 "$out/$name.log"
  record "$name" $status
}

# Check that a step fails, for a check that must catch a bad input
step_fails() {
  local name=$1
  shift
  echo "ci: running $name, which must fail"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  tail -n 6 "$out/$name.log"
  record "$name" $((status == 0))
}

# Judge a sign-off run by its exit status and verdict line
judge() {
  local name=$1
  local status=$2
  grep -E "^(PASS|FAIL|ERROR|OPEN) |^ +(fail|error) |^SIGNOFF" "$out/$name.log"
  if ! grep -qE "^SIGNOFF (PASS|PARTIAL|OPEN)" "$out/$name.log"; then
    status=1
  fi
  record "$name" $status
}

signoff_step() {
  local name=$1
  shift
  echo "ci: running $name"
  signoff run "$@" > "$out/$name.log" 2>&1
  judge "$name" $?
}

echo "ci: $(nproc) cores, starting $(date -u +%H:%M:%S)"

# Lock
step lock signoff lock

# Function checks and coverage of both levels, beside the flow, coverage since RTL freeze
echo "ci: running slice_function in the background"
signoff run signoff/llc_slice.toml --only lock,design,bench,mutants,coverage -j 4 --out "$out/signoff_llc_slice" > "$out/slice_function.log" 2>&1 &
slice_job=$!

# Four-state reset simulation with TCK parked, and its bad case
step fourstate env OUT=build/ci/fourstate bash scripts/fourstate.sh
step_fails fourstate_bad_case env OUT=build/ci/fourstate_case CASE=tests/cases/fourstate_tap_reset_held.sv bash scripts/fourstate.sh

# Partition through global placement, then the slice's synthesis
step bank_global_place make THREADS=4 bank-global-place
step slice_synthesis make THREADS=4 top-synth

# Floorplan and scan targets of the placed partition
step floorplan env LEVEL=tag_bank STAGE=global DB=build/tag_bank/4_1_global_place.odb \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step_fails floorplan_bad_case env LEVEL=tag_bank STAGE=global DB=build/tag_bank/4_1_global_place.odb \
  CASE=tests/cases/floorplan_turned_macro.tcl openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step_fails floorplan_abutting_case env LEVEL=tag_bank STAGE=global DB=build/tag_bank/4_1_global_place.odb \
  CASE=tests/cases/floorplan_abutting_macros.tcl openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Constraints and taps of both levels before routing
signoff_step bank_early signoff/tag_bank.toml --early build/tag_bank/4_1_global_place.odb -j 4 --out "$out/signoff_tag_bank_early"
signoff_step slice_early signoff/llc_slice.toml --early build/llc_slice/1_synth.v -j 4 --out "$out/signoff_llc_slice_early"

# Function checks of the partition, through the slice's bench
signoff_step bank_function signoff/tag_bank.toml --only lock,design,bench,mutants,coverage -j 4 --out "$out/signoff_tag_bank"

wait $slice_job
judge slice_function $?

echo "ci: finished $(date -u +%H:%M:%S)"
if [ "$failed" -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
