#!/usr/bin/env bash
# Clock-path slew check
set -uo pipefail

sdc_dir=${SDC_DIR:-constraints}
modes=${CLOCK_SLEW_MODES:-func shift mbist}
corners=${CLOCK_SLEW_CORNERS:-slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
spef_dir=${SPEF_DIR:-build/signoff/thomsonite_rbx/parasitics}
layout_def=${LAYOUT_DEF:-}
out=${CHECK_DIR:-build/thomsonite_rbx/checks}/clock_slew
export THREADS=${THREADS:-2}
export BUILD_DIR=${BUILD_DIR:-build/thomsonite_rbx}
failed=0

fail() {
  echo "clock slew: FAIL: $*"
  exit 1
}

# Look for a clock-path limit in the constraints, continued lines joined
ls "$sdc_dir"/*.sdc >/dev/null 2>&1 || fail "no constraints in $sdc_dir"
limits=$(sed -e ':join' -e '/\\$/N; s/\\\n//; tjoin' "$sdc_dir"/*.sdc | sed -e 's/#.*//' | grep -E 'set_max_transition.*-clock_path' || true)
[ -n "$limits" ] || fail "$sdc_dir/*.sdc set no set_max_transition -clock_path, so there is no clock-path limit to judge by"
echo "clock slew: limits in $sdc_dir:"
echo "$limits" | sed 's/^ */  /'

# Check the layout and parasitics
command -v openroad >/dev/null || fail "openroad not found"
[ -n "$layout_def" ] && [ -f "$layout_def" ] || fail "no layout at '$layout_def'"
mkdir -p "$out"

# Measure each mode at each corner in a session of its own
for mode in $modes; do
  [ -f "$sdc_dir/$mode.sdc" ] || fail "no constraints $sdc_dir/$mode.sdc for mode $mode"
  for corner in $corners; do
    spef=$spef_dir/$corner.spef
    if [ ! -f "$spef" ]; then
      echo "clock slew: $mode $corner FAIL: no parasitics at $spef"
      failed=1
      continue
    fi
    log=$out/${mode}_$corner.log
    MODE=$mode CORNER=$corner SDC_FILE=$sdc_dir/$mode.sdc SPEF_FILE=$spef LAYOUT_DEF=$layout_def \
      timeout 1800 openroad -exit -no_init -no_splash scripts/check_clock_slew.tcl > "$log" 2>&1
    status=$?
    grep -E '^Clock slew' "$log"

    # Accept only a session that ends cleanly with its summary and verdict, and no line of another form
    summary="^Clock slew: $mode $corner: [0-9]+ pin edges checked, 0 without a limit, worst .* against [0-9.]+ ns$"
    over="^Clock slew: $mode $corner: .* [0-9.]+ ns over [0-9.]+ ns$"
    verdict="^Clock slew: $mode $corner PASS$"
    unparsed=$(grep -E '^Clock slew' "$log" | grep -vE "$summary|$over|$verdict" || true)
    if [ "$status" -ne 0 ] || [ -n "$unparsed" ] || ! grep -qE "$summary" "$log" || ! grep -qE "$verdict" "$log"; then
      echo "clock slew: $mode $corner FAIL: status $status, see $log"
      failed=1
    fi
  done
done

[ "$failed" -eq 0 ] || fail "modes $modes at $corners"
echo "clock slew: PASS"
