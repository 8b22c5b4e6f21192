#!/usr/bin/env bash
# Egress unit testbench: builds once, runs every test, then checks that a broken input fails
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/egress"
out="$root/build/egress"
mkdir -p "$out"

echo "building the egress testbench"
verilator --binary --timing -j 2 --assert -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module rbx_egress_tb -Mdir "$out/obj" -o rbx_egress_tb \
  "$root/rtl/rbx_pkg.sv" \
  "$root/rtl/rbx_crc64.sv" \
  "$root/rtl/rbx_clock_gate.sv" \
  "$here/sg13g2_slgcp_1.sv" \
  "$root/rtl/rbx_egress_reframe.sv" \
  "$root/rtl/rbx_egress_port.sv" \
  "$root/rtl/rbx_egress.sv" \
  "$here/egress_tb_pkg.sv" \
  "$here/egress_harness.sv" \
  "$here/rbx_egress_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "FAIL: build"; exit 1; }

failed=0
seed=1
for test in translate back_to_back holds cut_through held_behind stall reset close; do
  log="$out/$test.log"
  start=$(date +%s.%N)
  "$out/obj/rbx_egress_tb" +test=$test +verilator+seed+$seed > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  seed=$((seed + 1))
  grep -E "^\[" "$log"
  grep -E "^ERROR|Assertion failed" "$log" | head -5
  if grep -q "^PASS $test$" "$log" && ! grep -q -E "^ERROR|Assertion failed" "$log"; then
    printf "pass  %-13s %5.1f s\n" "$test" "$seconds"
  else
    printf "FAIL  %-13s %5.1f s  (see %s)\n" "$test" "$seconds" "$log"
    failed=1
  fi
done

# one payload byte flipped after the expected frame was built must be caught
log="$out/broken_input.log"
"$out/obj/rbx_egress_tb" +test=translate +break +verilator+seed+1 > "$log" 2>&1
if grep -q "^FAIL translate" "$log" && grep -q "differs at byte" "$log"; then
  echo "pass  a broken input byte is reported"
else
  echo "FAIL  a broken input byte went unnoticed (see $log)"
  failed=1
fi

# s_held for the shown source only, or none after a held cut-through head, must be caught
planted_held() {
  local mode=$1
  local test=$2
  local seed=$3
  local what=$4
  local log="$out/planted_held_$mode.log"
  "$out/obj/rbx_egress_tb" +test=$test +planted_held=$mode +verilator+seed+$seed > "$log" 2>&1
  if grep -q "^FAIL $test" "$log" && grep -q "s_held .*, expected" "$log"; then
    echo "pass  $what is reported"
  else
    echo "FAIL  $what went unnoticed (see $log)"
    failed=1
  fi
}
planted_held source holds 3 "s_held for the shown source only"
planted_held cut_through held_behind 5 "s_held missing after a held cut-through head"

if [ $failed = 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $failed
