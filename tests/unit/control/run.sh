#!/usr/bin/env bash
# Control units testbench: builds once, runs every test, then checks that a hidden fault fails
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/control"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$out"

echo "building the control testbench"
verilator --binary --timing -j 2 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  +define+FUNCTIONAL -I"$sram" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module control_tb -Mdir "$out/obj" -o control_tb \
  "$root/rtl/rbx_pkg.sv" \
  "$root/rtl/rbx_sync.sv" \
  "$root/rtl/rbx_reset_sync.sv" \
  "$root/rtl/rbx_bist_collar.sv" \
  "$root/rtl/rbx_mbist.sv" \
  "$root/rtl/rbx_ctrl.sv" \
  "$root/rtl/rbx_regs.sv" \
  "$root/rtl/rbx_tap.sv" \
  "$root/rtl/rbx_sram_2p.sv" \
  "$root/rtl/rbx_sram_1p.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell.v" \
  "$root/tests/unit/control/control_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "FAIL: build"; exit 1; }

failed=0
seed=1
for test in regs counters axi_reset core_reset tap mbist mbist_fault; do
  log="$out/$test.log"
  start=$(date +%s.%N)
  "$out/obj/control_tb" +test=$test +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  seed=$((seed + 1))
  grep -E "^ERROR" "$log" | head -5
  if grep -q "^PASS $test\$" "$log" && ! grep -q "^ERROR\|^FAIL" "$log"; then
    printf "pass  %-12s %5.1f s\n" "$test" "$seconds"
  else
    printf "FAIL  %-12s %5.1f s  (see %s)\n" "$test" "$seconds" "$log"
    failed=1
  fi
done

# the bench must catch a fault that it was not told about
log="$out/hidden_fault.log"
"$out/obj/control_tb" +test=mbist +hidden_fault +verilator+rand+reset+2 > "$log" 2>&1
if grep -q "^FAIL mbist" "$log" && grep -q "MBIST_FAIL" "$log"; then
  echo "pass  hidden fault is reported"
else
  echo "FAIL  hidden fault went unnoticed (see $log)"
  failed=1
fi

if [ $failed = 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $failed
