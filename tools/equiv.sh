#!/usr/bin/env bash
# Equivalence of the latest netlist to the RTL in eqcheck
set -uo pipefail

design=thomsonite_rbx
build_dir=${BUILD_DIR:-build/$design}
budget=${EQUIV_BUDGET:-3600}
kit_ref=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
platform_dir=${FLOW_HOME:-}/platforms/ihp-sg13g2
export THREADS=${THREADS:-2}
export BUILD_DIR=$build_dir
start=$SECONDS

fail() {
  echo "equiv: FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in gatesyn eqcheck openroad python3 timeout realpath; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -d "$build_dir" ] || fail "no build folder $build_dir"
[ -f design.json ] || fail "no design.json in $(pwd)"

# Work in the real build folder, with every input one folder below it: eqcheck refuses a path
# through a symbolic link (build is one) and inputs in its working folder.
work=$(realpath "$build_dir")
out=$work/equiv
stages=synth_stages
[ -f "$work/synth.v" ] || fail "no synthesized netlist in $work"
[ -f "$work/$stages/hints.lec" ] || fail "no synthesis stages in $work/$stages, synthesize again"
libs=()
for lib in \
  "$platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
  "$kit_ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
  "$platform_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"; do
  [ -f "$lib" ] || fail "no Liberty at $lib"
  libs+=("$(realpath "$lib")")
done
rm -rf "$out"
mkdir -p "$out"
echo "equiv: build folder $work"

# Take the final netlist, or write the placed one from its layout where the final one is missing or older
if [ -f "$work/final.v" ] && [ ! "$work/final.v" -ot "$work/3_place.def" ]; then
  netlist=$work/final.v
  echo "equiv: netlist $netlist"
elif [ -f "$work/3_place.def" ]; then
  netlist=$out/placed.v
  echo "equiv: writing the netlist from $work/3_place.def"
  LAYOUT_DEF=$work/3_place.def NETLIST_OUT=$netlist \
    timeout 1200 openroad -exit -no_init -no_splash scripts/write_netlist.tcl > "$out/write_netlist.log" 2>&1
  [ -s "$netlist" ] || fail "netlist not written, see $out/write_netlist.log"
else
  fail "no final netlist and no placed layout in $work"
fi

# Take the scan outputs off copies of both netlists. EQUIV_SWAP=1 also swaps the A1 and B1 inputs
# of the first a21oi gate in the layout's netlist, to see the check fail.
cat > "$out/copy_netlist.py" <<'EOF'
import re
import sys

source, target, port, swap = sys.argv[1:5]
text = open(source).read()

# Drop the port from the module header and declare it as a wire
header = re.search(r'module\s+\S+\s*\((.*?)\);', text, re.S)
names = [name.strip() for name in header.group(1).split(',')]
if port not in names:
    sys.exit(f'equiv: {port} is not a port of {source}')
kept = ',\n    '.join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
pattern = r'^(\s*)output(\s+\[[^\]]*\])?\s+' + re.escape(port) + r'\s*;'
text, count = re.subn(pattern, r'\1wire\2 ' + port + ';', text, count=1, flags=re.M)
if count != 1:
    sys.exit(f'equiv: no output declaration of {port} in {source}')

# Swap two inputs of one gate
if swap == '1':
    gate = re.search(r'sg13g2_a21oi_1\s+(\S+)\s*\((.*?)\);', text, re.S)
    if not gate:
        sys.exit('equiv: no a21oi gate to swap')
    exchange = {'.A1': '.B1', '.B1': '.A1'}
    pins, count = re.subn(r'(\.A1|\.B1)(\s*\()', lambda pin: exchange[pin.group(1)] + pin.group(2), gate.group(2))
    if count != 2:
        sys.exit('equiv: a21oi gate without A1 and B1')
    text = text[:gate.start(2)] + pins + text[gate.end(2):]
    print(f'equiv: swapped the A1 and B1 inputs of {gate.group(1)}')

open(target, 'w').write(text)
EOF
echo "equiv: taking scan_out off copies of synth.v and $(basename "$netlist")"
python3 "$out/copy_netlist.py" "$work/synth.v" "$out/synth.v" scan_out 0 || fail "copy of synth.v not written"
python3 "$out/copy_netlist.py" "$netlist" "$out/net.v" scan_out "${EQUIV_SWAP:-0}" || fail "copy of the netlist not written"

# Write the reference from the sources that the design description lists
echo "equiv: writing the reference"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$out/rtl.f" \
  || fail "design.json not read"
parameters=()
if [ -n "${TABLE_WAYS:-}" ]; then
  parameters=(-G "TABLE_WAYS=$TABLE_WAYS")
fi
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
mapfile -t sources < "$out/rtl.f"
timeout 1200 gatesyn ref --top "$design" "${parameters[@]}" "${lib_flags[@]}" --remove-port scan_out \
  --threads "$THREADS" --findings "$out/ref.findings" -o "$out/ref.v" "${sources[@]}" > "$out/ref.log" 2>&1 \
  || fail "reference not written, see $out/ref.log"
[ -s "$out/ref.v" ] && [ -f "$out/ref.v.boxes" ] || fail "reference incomplete, see $out/ref.log"
grep -q '^stop' "$out/ref.findings" && fail "reference stopped, see $out/ref.findings"
echo "equiv: reference findings: $(awk '{print $1}' "$out/ref.findings" | sort | uniq -c | awk '{printf "%s %s, ", $2, $1}' | sed 's/, $//')"

# Run one job from the real build folder. Only exit 0 with an equivalent verdict passes: 1 is a
# difference, 2 no answer, 3 to 5 a refused input.
prove() {
  local name=$1
  local log=$out/$name.out
  local begin=$SECONDS
  echo "equiv: $name: proving, at most $budget s on $THREADS threads"
  (cd "$work" && timeout $((budget + 600)) eqcheck --config "equiv/$name.yaml") 2>&1 \
    | tee "$log" | grep --line-buffered 'at work'
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -o 'Verdict: .*' "$log" | tail -n 1)
  echo "equiv: $name: ${verdict:-no verdict}"
  grep -E 'diagnosis|Found difference' "$log" | head -n 12 | sed "s/^.*\[eqcheck\] /equiv: $name: /"
  if [ "$status" -ne 0 ] || [[ "$verdict" != "Verdict: EQUIVALENT (exit 0)"* ]]; then
    echo "equiv: $name: FAIL, exit $status after $((SECONDS - begin)) s, see $log"
    failed=1
  else
    echo "equiv: $name: PASS after $((SECONDS - begin)) s"
  fi
}
quoted_libs=$(printf "'%s', " "${libs[@]}")
failed=0

# Prove synthesis against the RTL, guided by the synthesis stages. The RTL leaves some values open
# (reads past an array's end, x constants), which synthesis fills as it likes, so an x of the
# reference may take any value. With three clocks the guards against pulses and crossings are off.
cat > "$out/synthesis.yaml" <<EOF
input_paths:
  - ['equiv/ref.v', 'equiv/ref.v.boxes']
  - ['equiv/synth.v', 'equiv/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'axil_clk', 'tap_tck']
control_rule: off
constants: {scan_en: 0}
hints: ['$stages']
threads: $THREADS
budget_wall_s: $budget
report_json: 'equiv/synthesis.json'
log_file: 'equiv/synthesis.log'
EOF
prove synthesis

# Prove the layout's netlist against synthesis, register by register, since the layout keeps the
# registers and their names. A direct proof against the RTL ended with no answer after 900 s.
cat > "$out/layout.yaml" <<EOF
input_paths:
  - ['equiv/synth.v']
  - ['equiv/net.v']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [${quoted_libs%, }]
registers: paired
clock: ['clk', 'axil_clk', 'tap_tck']
control_rule: off
constants: {scan_en: 0}
threads: $THREADS
budget_wall_s: $budget
report_json: 'equiv/layout.json'
log_file: 'equiv/layout.log'
EOF
prove layout

[ "$failed" -eq 0 ] || fail "$(basename "$netlist") not proved equal to the RTL, $((SECONDS - start)) s"
echo "equiv: PASS, $(basename "$netlist") equals synth.v, which equals the RTL, $((SECONDS - start)) s"
