#!/usr/bin/env bash
# Testbench runs on the final netlist or the RTL
set -uo pipefail

netlist=${NETLIST:-}
level=${GATE_LEVEL:-netlist}
fault=${GATE_FAULT:-}
runs=${GATE_RUNS:-}
simulate=${GATE_SIMULATE:-}
suffix=${fault:+_$fault}
[ "$level" = rtl ] && suffix=_rtl
out=${CHECK_DIR:-build/thomsonite_rbx/checks}/gate_runs$suffix
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
export THREADS=${THREADS:-2}

fail() {
  echo "gate: FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in python3 sha256sum; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "$simulate" ] || fail "GATE_SIMULATE names no simulation command"
[ -x "$simulate" ] || fail "simulation command $simulate is not executable"
case "$level" in
  netlist)
    [ -n "$netlist" ] || fail "NETLIST is not set"
    [ -f "$netlist" ] || fail "no netlist at $netlist"
    ;;
  rtl)
    [ -z "$fault" ] || fail "GATE_FAULT plants its fault in the netlist, not in the RTL"
    ;;
  *)
    fail "unknown GATE_LEVEL '$level', expected netlist or rtl"
    ;;
esac
for model in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
  [ -f "$model" ] || fail "no cell model $model"
done
mkdir -p "$out"

# Take the SRAM models that the sign-off configuration names and the bench files of the design description
mapfile -t sram_models < <(sed -n 's/^model = \[\(.*\)\]/\1/p' signoff/thomsonite_rbx.toml | tr -d '", ' | tr ',' '\n' | sort -u)
[ ${#sram_models[@]} -gt 0 ] || fail "no SRAM model named in signoff/thomsonite_rbx.toml"
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
[ ${#bench[@]} -gt 0 ] || fail "no bench files in design.json"
for file in "${sram_models[@]}" "${bench[@]}" scripts/gate_runs_tb.sv; do
  [ -f "$file" ] || fail "no source $file"
done

# Take the design as the RTL of the design description or as the netlist
if [ "$level" = rtl ]; then
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  [ ${#design[@]} -gt 0 ] || fail "no RTL files in design.json"
  for file in "${design[@]}"; do
    [ -f "$file" ] || fail "no source $file"
  done
  echo "gate: RTL of design.json, ${#design[@]} files, work in $out"
else
  design=("$netlist")
  echo "gate: netlist $netlist, sha256 $(sha256sum "$netlist" | cut -c1-16), work in $out"
fi

# Take the expected figures from the reference model and the bench package unless given
reopen=${GATE_REOPEN_CYCLES:-$(python3 -c 'import sys; sys.path.insert(0, "model"); import rbx_model; print(rbx_model.MBIST_REOPEN_CYCLES)' 2>/dev/null)}
idcode=${GATE_IDCODE:-$(sed -n "s/.*IDCODE_VALUE = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" tb/rbx_tb_pkg.sv | tr -d _)}
[ -n "$reopen" ] || fail "no MBIST reopening figure in the reference model"
[ -n "$idcode" ] || fail "no IDCODE in tb/rbx_tb_pkg.sv"
echo "gate: expecting the ports to reopen $reopen cycles after MBIST_DONE and IDCODE $idcode"

# GATE_FAULT=NAME ties one pin of one flop to a constant in a copy of the netlist, as the table of
# faults gives it
faults_file=${GATE_FAULTS:-tests/cases/gate_runs_faults.tsv}
if [ -n "$fault" ]; then
  [ -f "$faults_file" ] || fail "no table of faults at $faults_file"
  row=$(awk -F '\t' -v name="$fault" '$1 == name' "$faults_file")
  [ -n "$row" ] || fail "unknown GATE_FAULT '$fault', expected one of: $(awk -F '\t' '$1 !~ /^#/ && NF >= 5 {printf "%s ", $1}' "$faults_file")"
  IFS=$'\t' read -r _ flop pin value effect <<< "$row"
  [ -n "$flop" ] && [ -n "$pin" ] && [ -n "$value" ] && [ -n "$effect" ] || fail "$faults_file: row $fault is incomplete"
  echo "gate: fault $fault: $effect"
  python3 - "$netlist" "$out/netlist.v" "$flop" "$pin" "$value" <<'PYTHON' || fail "fault $fault not planted"
import re
import sys

source, target, flop, pin, value = sys.argv[1:]
text = open(source).read()
instance = re.escape(flop) + r"\S*\s+\("
found = list(re.finditer(instance, text))
if len(found) != 1:
    sys.exit(f"{len(found)} flops named {flop}* in the netlist, expected 1")
begin = found[0].start()
end = text.index(";", found[0].end())
cell = text[begin:end]
tied, count = re.subn(r"\." + re.escape(pin) + r"\([^()]*\)", f".{pin}({value})", cell)
if count != 1:
    sys.exit(f"{count} pins {pin} on {flop}")
open(target, "w").write(text[:begin] + tied + text[end:])
print(f"gate: fault: {cell.split()[0]} has its {pin} pin tied to {value}")
PYTHON
  design=("$out/netlist.v")
fi

# List the sources
defines=(+define+FUNCTIONAL)
[ "$level" = rtl ] && defines+=(+define+GATE_RTL)
printf '%s\n' "${defines[@]}" "${sram_models[@]}" "${design[@]}" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "${bench[@]}" scripts/gate_runs_tb.sv > "$out/files.f"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Read the listed misses: a run whose every bench error has the listed text is a miss, not a failure
misses_file=${GATE_MISS_LIST:-scripts/gate_runs_misses.tsv}
[ -f "$misses_file" ] || fail "no list of misses at $misses_file"
declare -A miss_text
while IFS=$'\t' read -r run text cause; do
  [[ -z "$run" || "$run" == \#* ]] && continue
  [ -n "$text" ] && [ -n "$cause" ] || fail "$misses_file: row for $run has no error text or cause"
  miss_text[$run]=$text
done < "$misses_file"

# Run each bench run with the monitor and report its figures
[ -n "$runs" ] || runs=$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
passed=0
failed=0
missed=0
for run in $runs; do
  log=$out/$run.log
  echo "gate: run $run"
  begin=$(date +%s)
  "$simulate" "$out/files.f" gate_runs_tb "$log" "+test=$run" "+period_ns=$period" \
    "+gate_reopen=$reopen" "+gate_idcode=$idcode"
  status=$?
  seconds=$(( $(date +%s) - begin ))
  grep -E '^(FIGURE|GATE )|^NOTE .*(rx_tready rises|MBIST done|MBIST_STATUS|place the rise|frames matched)' "$log" \
    | sed 's/^/  /'
  bench_verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  gate_verdict=$(grep -E '^GATE (PASS|FAIL)' "$log" | tail -n 1)
  bench_errors=$(sed -n 's/^BENCH FAIL .*: \([0-9]*\) errors$/\1/p' "$log" | tail -n 1)
  printed=$(grep -cE '^ERROR [0-9.]+ ns' "$log")
  listed=${miss_text[$run]:-}
  if [ "$status" -eq 0 ] && [ "$bench_verdict" = "BENCH PASS" ] && [ "$gate_verdict" = "GATE PASS" ] \
    && ! grep -qE '^(BENCH FAIL|GATE FAIL|GATE ERROR|ERROR)' "$log"; then
    if [ -n "$listed" ]; then
      failed=$((failed + 1))
      echo "gate: $run FAIL in $seconds s: passes, but $misses_file lists it as a miss; take it off the list"
    else
      passed=$((passed + 1))
      echo "gate: $run PASS in $seconds s"
    fi
  elif [ -n "$listed" ] && [ "$status" -eq 0 ] && [ "$gate_verdict" = "GATE PASS" ] \
    && [ "$bench_verdict" = "BENCH FAIL $run: $bench_errors errors" ] && [ "$printed" = "$bench_errors" ] \
    && ! grep -E '^ERROR [0-9.]+ ns' "$log" | grep -qvF -- "$listed"; then
    missed=$((missed + 1))
    echo "gate: $run MISS in $seconds s: $bench_errors bench errors, each '$listed', as listed in $misses_file"
  else
    failed=$((failed + 1))
    grep -m 5 -E '^ERROR' "$log" | cut -c1-220 | sed 's/^/  /'
    echo "gate: $run FAIL in $seconds s: status $status, ${bench_verdict:-no bench verdict}, ${gate_verdict:-no monitor verdict}, see $log"
  fi
done

echo "gate: $passed passed, $missed listed misses, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ] || fail "runs: $runs"
echo "gate: PASS"
