#!/usr/bin/env bash
# Four-state reset simulation

# Usage: OUT=folder [CASE=tests/cases/NAME.sv] bash scripts/fourstate.sh
# A CASE module is elaborated as a second root beside the testbench, to show that a bad input fails.

set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/fourstate}
case_file=${CASE:-}
python=${PYTHON_EXE:-python3}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=tb/fourstate/fourstate_tb.sv

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

# Check tools and inputs
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -f "$kit_cells" ] || fail "no kit cell models at $kit_cells (the clock gate's ICG)"
[ -z "$case_file" ] || [ -f "$case_file" ] || fail "no case file $case_file"
mkdir -p "$out"

# Read the slice's RTL files
rtl=$("$python" -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
mapfile -t rtl <<< "$rtl"
macros=(rtl/macros/fakeram_256x128.sv rtl/macros/fakeram_256x64.sv rtl/macros/fakeregfile_128x64.sv)
faults=tb/macro_fault.sv
for file in "${rtl[@]}" "${macros[@]}" "$faults" "$bench"; do
  [ -f "$file" ] || fail "missing source $file"
done

# Add the bad case as a second root
roots=(-s fourstate_tb)
extra=()
if [ -n "$case_file" ]; then
  echo "fourstate: applying case $case_file"
  roots+=(-s "$(basename "$case_file" .sv)")
  extra+=("$case_file")
fi

# Compile
echo "fourstate: compiling ${#rtl[@]} RTL files, ${#macros[@]} macro models and the bench with Icarus"
iverilog -g2012 -o "$out/fourstate.vvp" "${roots[@]}" "$faults" "$bench" "${rtl[@]}" "${macros[@]}" "$kit_cells" "${extra[@]}" \
  > "$out/compile.log" 2>&1
status=$?
notes=$(grep -c "sorry:" "$out/compile.log")
echo "fourstate: $notes sensitivity and specify notes from Icarus in $out/compile.log"
if [ $status -ne 0 ]; then
  grep -v "sorry: constant selects\|sorry: ifnone" "$out/compile.log" | head -n 20
  fail "Icarus could not compile the RTL (exit $status)"
fi

# Simulate
echo "fourstate: simulating"
timeout 600 vvp -n "$out/fourstate.vvp" > "$out/fourstate.log" 2>&1
status=$?
cat "$out/fourstate.log"
[ $status -eq 0 ] || fail "vvp stopped with exit status $status"
last=$(grep -v '\$finish called' "$out/fourstate.log" | tail -n 1)
if [ "$last" != "FOURSTATE PASS" ]; then
  grep -q "^FOURSTATE FAIL" "$out/fourstate.log" || fail "the simulation ended without a verdict"
  exit 1
fi
