#!/usr/bin/env bash
# Four-state reset check in Poppy
set -uo pipefail

levels=${RESET_LEVELS:-rtl netlist}
layout_def=${LAYOUT_DEF:-}
out=${CHECK_DIR:-build/thomsonite_rbx/checks}/reset${RESET_SKIP:+_skip_$RESET_SKIP}${RESET_WRONG_ORDER:+_wrong_order}
kit_ref=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
export THREADS=${THREADS:-2}
export BUILD_DIR=${BUILD_DIR:-build/thomsonite_rbx}
failed=0

fail() {
  echo "reset: FAIL: $*"
  exit 1
}

# Check the tools and the models
for tool in poppy python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
models=(
  "$kit_ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit_ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit_ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit_ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit_ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit_ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "no model $model"
done
mkdir -p "$out"

# Run the reset testbench on one level's sources. Assertions are left out: before the first reset
# their disable conditions are unknown, and the four-state start fails them where no output is judged.
# The netlist keeps the reset tree's names flat, so the testbench reads them there by another path.
# RESET_WRONG_ORDER=1 expects a wrong release order, to show that the check fails.
simulate() {
  local level=$1
  local list=$out/$level.f
  local log=$out/$level.log
  local defines=(+define+FUNCTIONAL)
  [ "$level" = netlist ] && defines+=(+define+RESET_NETLIST)
  printf '%s\n' "${models[@]}" >> "$list"
  echo "reset: simulating the $level"
  timeout 900 poppy sim -nospecify --no-assert "${defines[@]}" --seed 1 \
    --threads "$THREADS" --build-threads "$THREADS" --top reset_check_tb \
    -f "$list" scripts/reset_check_tb.sv ${RESET_SKIP:++skip=$RESET_SKIP} \
    ${RESET_WRONG_ORDER:++wrong_order} > "$log" 2>&1
  local status=$?
  grep -E '^(reset|RESET)' "$log"
  local verdict
  verdict=$(grep -E '^RESET CHECK (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "RESET CHECK PASS" ]; then
    echo "reset: $level PASS"
  else
    echo "reset: $level FAIL: status $status, ${verdict:-no verdict}, see $log"
    failed=1
  fi
}

for level in $levels; do
  case $level in
    rtl)
      # Take the sources that the design description lists
      python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$out/rtl.f" \
        || fail "design.json not read"
      missing=$(while read -r file; do [ -f "$file" ] || echo "$file"; done < "$out/rtl.f")
      if [ -n "$missing" ]; then
        echo "reset: rtl FAIL: sources missing: $missing"
        failed=1
        continue
      fi
      simulate rtl
      ;;
    netlist)
      # Write the netlist from the final layout
      if [ -z "$layout_def" ] || [ ! -f "$layout_def" ]; then
        echo "reset: netlist FAIL: no layout at '${layout_def}'"
        failed=1
        continue
      fi
      command -v openroad >/dev/null || fail "openroad not found"
      rm -f "$out/netlist.v"
      LAYOUT_DEF=$layout_def NETLIST_OUT=$out/netlist.v \
        timeout 1200 openroad -exit -no_init -no_splash scripts/write_netlist.tcl > "$out/write_netlist.log" 2>&1
      if [ ! -s "$out/netlist.v" ]; then
        echo "reset: netlist FAIL: netlist not written, see $out/write_netlist.log"
        failed=1
        continue
      fi
      echo "$out/netlist.v" > "$out/netlist.f"
      simulate netlist
      ;;
    *)
      fail "unknown level '$level', expected rtl or netlist"
      ;;
  esac
done

[ "$failed" -eq 0 ] || fail "levels: $levels"
echo "reset: PASS ($levels)"
