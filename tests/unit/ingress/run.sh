#!/bin/sh
# Build and run the ingress and cut-through unit tests under Verilator
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/ingress/unit"
mkdir -p "$build"
cd "$build"

rtl="$root/rtl/rbx_pkg.sv $root/rtl/rbx_crc64.sv"
gate="$root/rtl/rbx_clock_gate.sv $root/tests/unit/ingress/sg13g2_slgcp_1.sv"
tests="$root/tests/unit/ingress"

echo "run.sh: building the CRC testbench"
verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style --top-module rbx_crc64_tb \
  -Mdir crc $rtl "$tests/rbx_crc64_tb.sv" > crc_build.log 2>&1 || { cat crc_build.log; exit 1; }

echo "run.sh: building the ingress testbench"
verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style --assert --output-split 0 --top-module rbx_ingress_tb \
  -Mdir ingress $rtl $gate "$root/rtl/rbx_ingress.sv" "$root/rtl/rbx_pass.sv" "$tests/rbx_ingress_tb.sv" \
  > ingress_build.log 2>&1 || { cat ingress_build.log; exit 1; }

status=0
for run in "crc/Vrbx_crc64_tb" "ingress/Vrbx_ingress_tb"; do
  echo "run.sh: running $run $*"
  ./$run "$@" | grep -v '^- ' | tee run.log
  grep -q ': PASS$' run.log || status=1
done

# a corrupted payload byte and a table answer past its bound must both fail
echo "run.sh: running ingress/Vrbx_ingress_tb +corrupt, which must fail"
./ingress/Vrbx_ingress_tb +corrupt > corrupt.log 2>&1 || true
if grep -q '^ingress: FAIL' corrupt.log; then
  echo "run.sh: a corrupted frame is reported"
else
  echo "run.sh: a corrupted frame went unnoticed (see $build/corrupt.log)"
  status=1
fi

echo "run.sh: running ingress/Vrbx_ingress_tb +late_answers, which must fail"
./ingress/Vrbx_ingress_tb +late_answers > late.log 2>&1 || true
if grep -q 'rbx_ingress.sv:[0-9]*: Assertion failed' late.log; then
  echo "run.sh: a late table answer trips the answer bound"
else
  echo "run.sh: a late table answer went unnoticed (see $build/late.log)"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "run.sh: PASS"
else
  echo "run.sh: FAIL"
fi
exit $status
