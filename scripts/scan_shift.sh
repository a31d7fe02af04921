#!/usr/bin/env bash
# Scan shift simulation

# Usage: scripts/scan_shift.sh LEVEL [BUILD]
# Shifts a pattern through every chain of the stitched netlist of LEVEL (tag_bank or llc_slice),
# with the lengths from BUILD/LEVEL/scan_chains.txt. STAGE=placed (the default) writes the netlist
# from BUILD/LEVEL/4_2_scan.odb; STAGE=final takes the final netlist BUILD/LEVEL/6_final.v. The
# slice also needs the bank's netlist of the same stage. A CASE file, if given, is sourced on the
# level's database before its netlist is written, to show that a bad stitch fails.

set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
build=${2:-build}
stage=${STAGE:-placed}
out=$build/$level
suffix=$([ "$stage" = final ] && echo _final || true)
work=$out/scan_shift$suffix${CASE:+_case}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${THREADS:-4}
mkdir -p "$work/cells"

# Databases and netlists of the stage
database=$(case $stage in placed) echo 4_2_scan.odb ;; final) echo 6_final.odb ;; esac)
if [ -z "$database" ]; then
  echo "SCAN FAIL: unknown stage $stage"
  exit 1
fi
netlists=("$work/$level.v")
databases=("$out/$database")
if [ "$level" = llc_slice ]; then
  netlists+=("$work/tag_bank.v")
  databases+=("$build/tag_bank/$database")
fi

# Write the stitched netlists from the databases without their physical cells, or take the final
# netlists as the flow wrote them
for i in "${!netlists[@]}"; do
  if [ "$stage" = final ] && { [ "$i" -gt 0 ] || [ -z "${CASE:-}" ]; }; then
    source_netlist=$(dirname "${databases[$i]}")/6_final.v
    echo "scan_shift: taking $source_netlist"
    [ -f "$source_netlist" ] || { echo "SCAN FAIL: no $source_netlist"; exit 1; }
    cp "$source_netlist" "${netlists[$i]}"
    continue
  fi
  echo "scan_shift: writing ${netlists[$i]} from ${databases[$i]}"
  echo "read_db ${databases[$i]}" > "$work/write_netlist.tcl"
  if [ "$i" -eq 0 ] && [ -n "${CASE:-}" ]; then
    echo "scan_shift: applying case $CASE"
    echo "source $CASE" >> "$work/write_netlist.tcl"
  fi
  cat >> "$work/write_netlist.tcl" <<TCL
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [\$master getName]]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical ${netlists[$i]}
TCL
  openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
    { tail -5 "$work/write_netlist.log"; echo "SCAN FAIL: no netlist"; exit 1; }
done

# Copy the kit's combinational models for both flavours, without the UDP tables that Verilator
# does not read; scan_cells.v stands in for the sequential ones
echo "scan_shift: preparing cell models from $cells"
models=(tb/macro_fault.sv)
for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v; do
  name=$(basename "$file" .v)
  sed '/^primitive/,/^endprimitive/d' "$file" > "$work/cells/$name.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$work/cells/$name.v" > "$work/cells/${name}_L.v"
  models+=("$work/cells/$name.v" "$work/cells/${name}_L.v")
done
models+=("$cells/empty.v" tb/scan/scan_cells.v rtl/macros/*.sv)

# Chain lengths from the chain description
plusargs=$(awk '/^chain / { printf "+length_%s=%s ", $2, $8 }' "$out/scan_chains.txt")
chains=$(grep -c '^chain ' "$out/scan_chains.txt")
echo "scan_shift: $chains chains, $plusargs"

# Build and run
echo "scan_shift: building with Verilator"
start=$(date +%s)
timeout 1800 verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module "${level}_scan_tb" -Mdir "$work/obj" \
  "${models[@]}" "${netlists[@]}" tb/scan/scan_checker.sv "tb/scan/${level}_scan_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "SCAN FAIL: the bench did not build"; exit 1; }
echo "scan_shift: built in $(( $(date +%s) - start )) s, running"
start=$(date +%s)
timeout 600 "$work/obj/V${level}_scan_tb" $plusargs | tee "$work/scan_shift.log" || true
echo "scan_shift: ran in $(( $(date +%s) - start )) s"
grep -q '^SCAN PASS' "$work/scan_shift.log"
