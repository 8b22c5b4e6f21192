#!/usr/bin/env bash
# Build the buffer unit testbench once and run each test.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=build/unit/buffer
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

echo "building the buffer testbench"
verilator --binary --timing --assert -j 2 -fno-inline -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module rbx_buffer_tb -Mdir "$build/obj" -o rbx_buffer_tb \
  rtl/rbx_pkg.sv rtl/rbx_clock_gate.sv tests/unit/buffer/sg13g2_slgcp_1.sv rtl/rbx_sram_2p.sv rtl/rbx_bist_collar.sv \
  rtl/rbx_buffer_writer.sv rtl/rbx_buffer_reader.sv rtl/rbx_buffer.sv \
  rtl/rbx_xbar_channel.sv rtl/rbx_read_xbar.sv \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/unit/buffer/rbx_buffer_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$build/build.log"
  echo "FAIL: build"
  exit 1
fi

passed=0
failed=0
run() {
  local name=$1
  shift
  echo "running $name"
  "$build/obj/rbx_buffer_tb" "$@" > "$build/$name.log" 2>&1
  grep -v '^- ' "$build/$name.log" | sed 's/^/  /'
  if [ "$(grep -E '^(PASS|FAIL)' "$build/$name.log" | tail -1 | cut -d: -f1)" = "PASS" ]; then
    passed=$((passed + 1))
    return 0
  fi
  return 1
}

for test in packing entries room line_rate drop release random; do
  if ! run "$test" "+test=$test" "+verilator+seed+7"; then
    failed=$((failed + 1))
  fi
done

# the bench must catch one corrupted beat
if run inject "+test=packing" "+inject" "+verilator+seed+7"; then
  passed=$((passed - 1))
  failed=$((failed + 1))
  echo "  the corrupted beat went unnoticed"
else
  passed=$((passed + 1))
  echo "  the corrupted beat was caught, as it must be"
fi

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
