#!/usr/bin/env bash
# Planted out-of-range indices
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
here=tests/cases/array_bounds
build=${ARRAY_BOUNDS_BUILD:-build/array_bounds}

# patch | patched file | unit bench | top-level run | the assertion that must fail
cases=(
  "ingress_lan_no_wrap|rbx_ingress.sv|ingress|+test=workload|assert (int'(h_slot) < SLOTS);"
  "ddt_lookup_slot_past_end|rbx_ddt.sv|ddt|+test=workload|assert (rd2_slot < SW'(SLOTS));"
  "buffer_reader_past_end|rbx_buffer.sv|buffer|+test=workload|reader_b < 2'd3);"
)

caught=0
missed=0

# report whether a log shows the assertion at the given line
judge() {
  local what=$1 log=$2 place=$3
  local line
  line=$(grep -h -m 1 -F "$place: Assertion failed" "$log" 2>/dev/null)
  if [ -n "$line" ]; then
    caught=$((caught + 1))
    echo "  $what: caught"
    echo "    $line"
  else
    missed=$((missed + 1))
    echo "  $what: MISSED, no failure of $place in $log"
  fi
}

for entry in "${cases[@]}"; do
  IFS='|' read -r name file unit run assertion <<< "$entry"
  copy=$build/$name
  echo "case $name"

  # copy the RTL and unit benches, then plant the fault
  rm -rf "$copy"
  mkdir -p "$copy/tests"
  cp -r rtl "$copy/"
  cp -r tests/unit "$copy/tests/"
  if ! patch -d "$copy" -p1 --quiet < "$here/$name.patch"; then
    missed=$((missed + 2))
    echo "  the patch does not apply"
    continue
  fi
  number=$(grep -n -F "$assertion" "$copy/rtl/$file" | head -1 | cut -d: -f1)
  if [ -z "$number" ]; then
    missed=$((missed + 2))
    echo "  no assertion '$assertion' in $file"
    continue
  fi
  place="$file:$number"
  echo "  expecting a failure of $place"

  # run the unit bench in the copy, whose logs stay under its own build folder
  echo "  running the $unit unit bench"
  (cd "$copy" && bash "tests/unit/$unit/run.sh") > "$copy/unit.out" 2>&1
  # the benches' own logs only, since the simulator's generated sources hold the message text too
  unit_log=$(grep -rl --include='*.log' -F "$place: Assertion failed" "$copy/build" 2>/dev/null | head -1)
  judge "$unit unit bench" "${unit_log:-$copy/unit.out}" "$place"

  # run one top-level run on the copy
  echo "  running the top-level bench, $run"
  RBX_RTL="$copy/rtl" RBX_BUILD="$copy/tb" RBX_RUNS="^\\$run\$" bash tb/run.sh > "$copy/top.out" 2>&1
  judge "top-level $run" "$copy/tb/run.${run#+}.log" "$place"
done

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
