#!/usr/bin/env bash
# Build the buffer unit testbench, run each test, then check that smaller FIFOs, no lag limits, the
# old pin limit, a stored-frame limit that acts for every reader, no low-descriptor rule and no space
# limit fail.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${RBX_UNIT_BUILD:-build/unit/buffer}
# RBX_RTL names a copy of rtl/ to try instead
rtl=${RBX_RTL:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# build one testbench; the arguments after its folder set its parameters
build_bench() {
  local dir=$1
  shift
  verilator --binary --timing --assert -j 2 -fno-inline -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --top-module rbx_buffer_tb -Mdir "$build/$dir" -o rbx_buffer_tb "$@" \
    "$rtl/rbx_pkg.sv" "$rtl/rbx_clock_gate.sv" tests/unit/buffer/sg13g2_slgcp_1.sv "$rtl/rbx_sram_2p.sv" \
    "$rtl/rbx_bist_collar.sv" "$rtl/rbx_buffer_writer.sv" "$rtl/rbx_buffer_reader.sv" "$rtl/rbx_buffer.sv" \
    "$rtl/rbx_xbar_channel.sv" "$rtl/rbx_read_xbar.sv" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tests/unit/buffer/rbx_buffer_tb.sv > "$build/$dir.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -30 "$build/$dir.log"
    echo "FAIL: build of $dir"
    exit 1
  fi
}

echo "building the buffer testbench from $rtl"
build_bench obj

passed=0
failed=0
run() {
  local dir=$1
  local name=$2
  shift 2
  echo "running $name"
  "$build/$dir/rbx_buffer_tb" "$@" > "$build/$name.log" 2>&1
  grep -v '^- ' "$build/$name.log" | sed 's/^/  /'
  if [ "$(grep -E '^(PASS|FAIL)' "$build/$name.log" | tail -1 | cut -d: -f1)" = "PASS" ]; then
    return 0
  fi
  return 1
}

# a run that must fail, and fail for the stated reason
expect_failure() {
  local dir=$1
  local name=$2
  local reason=$3
  local pattern=$4
  shift 4
  if run "$dir" "$name" "$@"; then
    failed=$((failed + 1))
    echo "  $reason went unnoticed"
  elif grep -qE "$pattern" "$build/$name.log"; then
    passed=$((passed + 1))
    echo "  $reason was caught, as it must be"
  else
    failed=$((failed + 1))
    echo "  the run failed, but not for $reason"
  fi
}

# tests that fail on the design as it stands, each with the error that it must still show
misses=tests/unit/buffer/misses.tsv
listed() {
  awk -F'\t' -v test="$1" 'NR > 1 && $1 == test {found = 1} END {exit !found}' "$misses"
}

for test in packing entries room line_rate lan_rate full_rate drop release random status_burst collision pin lag \
  shared_port slow_reader unserved entries_low entries_low_long short_holds held_descriptors; do
  if listed "$test"; then
    continue
  fi
  if run obj "$test" "+test=$test" "+verilator+seed+7"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# run each listed miss: it must still fail with its error, and one that passes must leave the list
listed_misses=0
while IFS=$'\t' read -r test pattern reason; do
  [ "$test" = test ] && continue
  if [ -z "$test" ] || [ -z "$pattern" ] || [ -z "$reason" ]; then
    failed=$((failed + 1))
    echo "  unreadable row in $misses: '$test'"
    continue
  fi
  if run obj "$test" "+test=$test" "+verilator+seed+7"; then
    failed=$((failed + 1))
    echo "  listed miss $test passes now; take it off $misses"
  elif grep -qE "$pattern" "$build/$test.log"; then
    listed_misses=$((listed_misses + 1))
    echo "  MISS $test, listed: $reason"
  else
    failed=$((failed + 1))
    echo "  listed miss $test failed, but not with '$pattern'"
  fi
done < "$misses"

# a reader reported held throughout turns slow
expect_failure obj unserved_held "an unserved reader turning slow on held reports" \
  "unserved: LAN A's reader turned slow with no first beat held" "+test=unserved" "+plant_held" "+verilator+seed+7"
expect_failure obj entries_low_held "a reader turning slow on held reports" \
  "entries low: LAN A's reader turned slow with no first beat held" "+test=entries_low" "+plant_held" "+verilator+seed+7"

# the bench must catch one corrupted beat
expect_failure obj inject "the corrupted beat" "frame [0-9]+ beat 3 data" "+test=packing" "+inject" "+verilator+seed+7"

# a lower half written while port B reads it inside a frame must trip the collision check
expect_failure obj planted_collision "the planted read of a half being written" \
  "Assertion failed in .*read_collision" "+test=collision" "+plant" "+verilator+seed+7"

# one word less in each channel leaves the egress idle between frames at line rate
echo "building the testbench with one word less in every channel"
build_bench less_words -GRING_WORDS=5 -GLAN_WORDS=4
expect_failure less_words ring_less_words "idle at line rate with 5 words from a ring buffer" \
  "9-beat backlog: .* egress idle with frames waiting" "+test=line_rate" "+verilator+seed+7"
expect_failure less_words lan_less_words "idle at line rate with 4 words from a LAN buffer" \
  "9-beat frames: ring . egress idle with frames waiting" "+test=lan_rate" "+verilator+seed+7"

# one start word less lets a LAN channel run dry inside a frame
echo "building the testbench with one start word less from the LAN buffers"
build_bench less_start -GLAN_START_WORDS=1
expect_failure less_start lan_less_start "a LAN channel running dry with 1 start word" \
  "Assertion failed in .*_from_lan_.\.start_rule" "+test=lan_rate" "+verilator+seed+7"

# without lag limits a reader whose egress holds its frames takes space and descriptors from the others
# An allowance of 511 beats leaves every frame at least 40 stored frames, more than the 32 descriptors.
echo "building the testbench with no lag limits"
build_bench no_pin -GPIN_BEATS=1023 -GENTRY_BEATS=511
expect_failure no_pin pin_no_limit "a held reader costing the others frames" \
  "pin: [0-9]+ frames lost to the readers that keep up" "+test=pin" "+verilator+seed+7"
expect_failure no_pin lag_no_limit "a held frame kept past a lag limit" \
  "past a lag limit the held frame was taken" "+test=lag" "+verilator+seed+7"
expect_failure no_pin slow_no_limit "a slow reader costing the others frames" \
  "slow reader, line rate: [0-9]+ frames lost to the readers that keep up" "+test=slow_reader" "+verilator+seed+7"

# the full buffer behind a frame in an upper half, which only a build without lag limits reaches
if run no_pin collision_no_limit "+test=collision" "+verilator+seed+7"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# The old pin limit of 232 beats, counted without the frame, is a limit of 402 on pin plus frame
# for a 170-beat frame, so it skips the frame that a LAN reader holds behind the other ring's.
echo "building the testbench with the old pin limit for a 170-beat frame"
build_bench old_pin -GPIN_BEATS=402
expect_failure old_pin lag_old_limit "the old pin limit skipping a frame within the lag limits" \
  "MAC hold, five 16-beat frames behind: within the lag limits the held frame was skipped" "+test=lag" "+verilator+seed+7"

# A stored-frame limit that acts for every reader skips a frame that waits at a busy port with frames
# stored behind it, also while only a slow reader holds the descriptors, and skips an unserved
# reader's frame before it holds 25 descriptors.
echo "building the testbench with the stored-frame limit on for every reader"
build_bench limits_always -GLIMITS_ALWAYS=1
expect_failure limits_always shared_port_always "a frame skipped at a busy port" \
  "seven frames behind: LAN A's reader lost [0-9]+ frames past a lag limit, though no MAC hold made it slow" "+test=shared_port" "+verilator+seed+7"
expect_failure limits_always short_holds_always "a frame skipped after short first-beat holds" \
  "short holds, seven behind: LAN A's reader lost [0-9]+ frames past a lag limit, though no MAC hold made it slow" "+test=short_holds" "+verilator+seed+7"
expect_failure limits_always held_descriptors_always "a frame skipped while a slow reader held the descriptors" \
  "ring frame, slow LAN A: LAN B's reader skipped or dropped [1-9][0-9]* frames" "+test=held_descriptors" "+verilator+seed+7"
expect_failure limits_always entries_low_always "a skip before the reader held 25 descriptors" \
  "entries low: LAN A's reader skipped holding [0-9]+ descriptors, before it held 25" "+test=entries_low" "+verilator+seed+7"

# Without the low-descriptor rule an unserved reader past the stored-frame limit holds every descriptor.
echo "building the testbench with descriptors never low"
build_bench no_entries_low -GNO_ENTRIES_LOW=1
expect_failure no_entries_low entries_low_off "an unserved reader costing the others frames" \
  "entries low: [0-9]+ frames lost to the readers that keep up" "+test=entries_low" "+verilator+seed+7"
expect_failure no_entries_low entries_low_no_skip "an unserved reader that never skips" \
  "entries low: LAN A never skipped past the stored-frame limit" "+test=entries_low" "+verilator+seed+7"
expect_failure no_entries_low entries_low_never_low "a reader never flagged for 25 descriptors" \
  "entries low: LAN A's reader never held 25 descriptors" "+test=entries_low" "+verilator+seed+7"

# Without the space limit a reader that its port never serves fills the buffer.
echo "building the testbench without the space limit"
build_bench no_space -GPIN_BEATS=1023
expect_failure no_space unserved_no_space "an unserved reader costing the others frames" \
  "unserved: [0-9]+ frames lost to the readers that keep up" "+test=unserved" "+verilator+seed+7"
expect_failure no_space unserved_no_skip "an unserved reader that never skips" \
  "unserved: LAN A never skipped a frame unread" "+test=unserved" "+verilator+seed+7"

echo "$passed passed, $failed failed, $listed_misses listed misses"
if [ "$failed" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
