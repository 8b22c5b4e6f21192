#!/usr/bin/env bash
# Scan shift check
set -uo pipefail

layout_def=${LAYOUT_DEF:-}
out=${CHECK_DIR:-build/thomsonite_rbx/checks}/scan${SCAN_FAULT:+_$SCAN_FAULT}
kit_ref=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
cell_lib=$kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export THREADS=${THREADS:-2}
export BUILD_DIR=${BUILD_DIR:-build/thomsonite_rbx}

fail() {
  echo "scan: FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in openroad yosys verilator timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "$layout_def" ] || fail "LAYOUT_DEF is not set"
[ -f "$layout_def" ] || fail "no layout at $layout_def"
[ -f "$cell_lib" ] || fail "no cell Liberty at $cell_lib"
mkdir -p "$out"
echo "scan: layout $layout_def, work in $out"

# Make two-state cell models from the Liberty functions
echo "scan: cell models from $(basename "$cell_lib")"
timeout 600 yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out/cells.v" \
  >/dev/null 2>&1 || fail "cell models not written, see $out/cells.log"

# Trace the chains and write the netlist
echo "scan: tracing the chains"
rm -f "$out/netlist.v" "$out/chains.tsv"
LAYOUT_DEF=$layout_def NETLIST_OUT=$out/netlist.v CHAINS_OUT=$out/chains.tsv \
  timeout 1200 openroad -exit -no_init -no_splash scripts/scan_chains.tcl > "$out/trace.log" 2>&1
trace_status=$?
grep -E '^Scan (trace|fault)' "$out/trace.log"
[ -s "$out/netlist.v" ] && [ -s "$out/chains.tsv" ] || fail "trace stopped with status $trace_status, see $out/trace.log"
if [ "$trace_status" -ne 0 ] && ! grep -q '^Scan trace: [0-9]* faults' "$out/trace.log"; then
  fail "trace stopped with status $trace_status, see $out/trace.log"
fi

# Give each chain's shift cycles and inversion to the testbench; a chain that did not trace gets none and fails there
plusargs=()
while IFS=$'\t' read -r chain clock flops falling cycles inverted fault; do
  [ "$chain" = chain ] && continue
  if [ "$fault" = none ]; then
    plusargs+=("+length$chain=$cycles" "+inverted$chain=$inverted")
  fi
done < "$out/chains.tsv"
[ ${#plusargs[@]} -gt 0 ] || fail "no chain traced"

# Build the simulation
echo "scan: building the simulation"
sram_models=(
  "$kit_ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit_ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit_ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit_ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
rm -rf "$out/obj"
timeout 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -O1 --build-jobs "$THREADS" -CFLAGS -O1 +define+FUNCTIONAL \
  --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift \
  "$out/cells.v" scripts/clock_gate_cells.v "${sram_models[@]}" "$out/netlist.v" scripts/scan_shift_tb.sv \
  > "$out/build.log" 2>&1 || fail "simulation not built, see $out/build.log"

# Shift through every chain
echo "scan: simulating"
timeout 1200 "$out/obj/scan_shift" "${plusargs[@]}" > "$out/shift.log" 2>&1
sim_status=$?
grep -E '^(scan|SCAN)' "$out/shift.log"
last=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$out/shift.log" | tail -n 1)
[ -n "$last" ] || fail "simulation ended with status $sim_status and no verdict, see $out/shift.log"

if [ "$trace_status" -ne 0 ] || [ "$sim_status" -ne 0 ] || [ "$last" != "SCAN SHIFT PASS" ]; then
  fail "trace status $trace_status, simulation status $sim_status"
fi
echo "scan: PASS"
