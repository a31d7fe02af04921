#!/usr/bin/env bash
# MBIST simulation of the final netlist

# Usage: TOP_NETLIST=FILE BANK_NETLIST=FILE OUT=folder [CASE=tests/cases/NAME.args] bash scripts/mbist_netlist.sh
# Runs MBIST through the TAP on the slice's netlist with the eight banks' netlist, once with no fault and once with
# each planted fault. A CASE file holds the plusargs of one run, which replaces them, to show that a bad input fails.

set -uo pipefail
cd "$(dirname "$0")/.."

top_netlist=${TOP_NETLIST:-build/llc_slice/6_final.v}
bank_netlist=${BANK_NETLIST:-build/tag_bank/6_final.v}
out=${OUT:-build/mbist_netlist}
threads=${THREADS:-4}
case_file=${CASE:-}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "MBIST NETLIST FAIL: $*"
  exit 1
}

# Check tools and inputs
for tool in verilator make timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$top_netlist" "$bank_netlist" tb/macro_fault.sv tb/jtag_master.sv tb/scan/scan_cells.v \
  tb/mbist/mbist_netlist_tb.sv rtl/macros/fakeram_256x128.sv rtl/macros/fakeram_256x64.sv \
  rtl/macros/fakeregfile_128x64.sv; do
  [ -f "$file" ] || fail "missing input $file"
done
[ -z "$case_file" ] || [ -f "$case_file" ] || fail "no case file $case_file"
mkdir -p "$out/cells"

# Runs: name, then plusargs
runs=(
  "clean|+fault=none"
  "stuck|+fault=stuck +bank=5 +macro=1 +row=90 +bit=77 +value=1 +expect_bank=5 +expect_macro=1"
  "coupling|+fault=coupling +bank=2 +macro=5 +row=197 +bit=13 +rise=1 +victim_row=49 +victim_bit=40 +value=0 +expect_bank=2 +expect_macro=5"
  "predictor|+fault=stuck +bank=7 +macro=6 +row=127 +bit=63 +value=0 +expect_bank=7 +expect_macro=6"
)
if [ -n "$case_file" ]; then
  echo "mbist_netlist: applying case $case_file"
  runs=("case|$(grep -v '^#' "$case_file" | tr '\n' ' ')")
fi

# Build once for every run, and again only when an input is newer than the program
kit_models=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v)
macro_models=(rtl/macros/fakeram_256x128.sv rtl/macros/fakeram_256x64.sv rtl/macros/fakeregfile_128x64.sv)
bench=(tb/jtag_master.sv tb/mbist/mbist_netlist_tb.sv)
inputs=("${kit_models[@]}" tb/macro_fault.sv tb/scan/scan_cells.v "${macro_models[@]}" "$bank_netlist" "$top_netlist"
  "${bench[@]}")
program=$out/obj/Vmbist_netlist_tb
if [ -x "$program" ] && [ -z "$(find -L "${inputs[@]}" -newer "$program")" ]; then
  echo "mbist_netlist: reusing $program, which is newer than every input"
else

  # Copy the kit's combinational models for both flavours, without the UDP tables that Verilator
  # does not read; scan_cells.v stands in for the sequential ones
  echo "mbist_netlist: preparing cell models from $cells"
  cell_models=()
  for file in "${kit_models[@]}"; do
    [ -f "$file" ] || fail "no kit cell models at $file"
    name=$(basename "$file" .v)
    sed '/^primitive/,/^endprimitive/d' "$file" > "$out/cells/$name.v"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$out/cells/$name.v" > "$out/cells/${name}_L.v"
    cell_models+=("$out/cells/$name.v" "$out/cells/${name}_L.v")
  done

  echo "mbist_netlist: building $top_netlist and $bank_netlist with Verilator on $threads threads"
  start=$(date +%s)
  rm -f "$program"
  timeout 3600 verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --top-module mbist_netlist_tb -Mdir "$out/obj" \
    tb/macro_fault.sv "${cell_models[@]}" tb/scan/scan_cells.v "${macro_models[@]}" "$bank_netlist" "$top_netlist" \
    "${bench[@]}" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "the bench did not build"; }
  echo "mbist_netlist: built in $(( $(date +%s) - start )) s"
fi

# Run
status=0
for entry in "${runs[@]}"; do
  name=${entry%%|*}
  read -r -a plusargs <<< "${entry#*|}"
  echo "mbist_netlist: run $name: ${plusargs[*]}"
  start=$(date +%s)
  timeout 1800 "$out/obj/Vmbist_netlist_tb" "${plusargs[@]}" > "$out/$name.log" 2>&1
  grep '^mbist_netlist\|^ERROR\|^MBIST NETLIST\|^- Verilator: \$finish' "$out/$name.log"
  echo "mbist_netlist: run $name took $(( $(date +%s) - start )) s"
  if [ "$(grep '^MBIST NETLIST' "$out/$name.log" | tail -n 1)" != "MBIST NETLIST PASS" ]; then
    echo "mbist_netlist: run $name failed, see $out/$name.log"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  fail "${#runs[@]} runs, not all passed"
fi
echo "MBIST NETLIST PASS: ${#runs[@]} runs"
