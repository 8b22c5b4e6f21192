#!/bin/sh
# Build and run the ingress and cut-through unit tests under Verilator
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/ingress/unit"
mkdir -p "$build"
cd "$build"

rtl="$root/rtl/rbx_pkg.sv $root/rtl/rbx_crc64.sv"
tests="$root/tests/unit/ingress"

echo "run.sh: building the CRC testbench"
verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style --top-module rbx_crc64_tb \
  -Mdir crc $rtl "$tests/rbx_crc64_tb.sv" > crc_build.log 2>&1 || { cat crc_build.log; exit 1; }

echo "run.sh: building the ingress testbench"
verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style --assert --output-split 0 --top-module rbx_ingress_tb \
  -Mdir ingress $rtl "$root/rtl/rbx_ingress.sv" "$root/rtl/rbx_pass.sv" "$tests/rbx_ingress_tb.sv" \
  > ingress_build.log 2>&1 || { cat ingress_build.log; exit 1; }

status=0
for run in "crc/Vrbx_crc64_tb" "ingress/Vrbx_ingress_tb"; do
  echo "run.sh: running $run $*"
  ./$run "$@" | grep -v '^- ' | tee run.log
  grep -q ': PASS$' run.log || status=1
done

if [ $status -eq 0 ]; then
  echo "run.sh: PASS"
else
  echo "run.sh: FAIL"
fi
exit $status
