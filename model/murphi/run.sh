#!/usr/bin/env bash
# Duplicate-discard protocol models: check each, then check that each broken variant fails
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d /tmp/ddt_murphi.XXXXXX)
trap 'rm -rf "$work"' EXIT
threads=2
limit=300
failed=0

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool is missing (the models need the Debian package rumur and a C compiler)"
    exit 1
  fi
done

# Build one variant: name, model file, then sed expressions that set its constants
build() {
  local name=$1 model=$2
  shift 2
  cp "$here/$model" "$work/$name.m"
  for expression in "$@"; do
    sed -i "$expression" "$work/$name.m"
  done
  rumur --threads $threads --deadlock-detection stuck --output "$work/$name.c" "$work/$name.m" \
    > "$work/$name.gen.log" 2>&1 || { cat "$work/$name.gen.log"; return 1; }
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1 \
    || { tail -20 "$work/$name.cc.log"; return 1; }
}

# Run one variant that must pass
check() {
  local name=$1 model=$2
  shift 2
  echo "model $name: building"
  if ! build "$name" "$model" "$@"; then
    echo "FAIL  $name: does not build"
    failed=1
    return
  fi
  echo "model $name: checking (limit $limit s)"
  local start=$SECONDS
  timeout $limit "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  local states
  states=$(grep -E "^\s+[0-9]+ states," "$work/$name.log" | tail -1 | sed 's/^\s*//')
  if [ $status -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
    printf "pass  %-16s %4d s  %s\n" "$name" $((SECONDS - start)) "$states"
  else
    printf "FAIL  %-16s %4d s  exit %d\n" "$name" $((SECONDS - start)) $status
    grep -A3 "error trace for" "$work/$name.log" | head -4
    cp "$work/$name.log" "/tmp/ddt_murphi_$name.log"
    echo "      trace kept in /tmp/ddt_murphi_$name.log"
    failed=1
  fi
}

# Run one broken variant that must fail with the given message
expect_fail() {
  local name=$1 model=$2 message=$3
  shift 3
  echo "broken $name: building"
  if ! build "$name" "$model" "$@"; then
    echo "FAIL  $name: does not build"
    failed=1
    return
  fi
  timeout $limit "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$message" "$work/$name.log"; then
    printf "pass  %-16s fails as it must: %s\n" "$name" "$message"
  else
    printf "FAIL  %-16s was not caught (exit %d)\n" "$name" $status
    failed=1
  fi
}

# the message model, whole
check messages ddt_messages.m

# the pipeline model, once with the sweep and one slot per client, once with two slots
check pipeline-sweep ddt_pipeline.m 's/^  DEPTH: .*;/  DEPTH: 1;/' 's/^  SWEEP: .*;/  SWEEP: true;/'
check pipeline-depth ddt_pipeline.m 's/^  DEPTH: .*;/  DEPTH: 2;/' 's/^  SWEEP: .*;/  SWEEP: false;/' 's/^  CROSS: .*;/  CROSS: false;/'

# each rule taken out must be caught
expect_fail no-stored ddt_messages.m 'the first good copy is delivered' \
  's/^  FIX_STORED: true;/  FIX_STORED: false;/'
expect_fail no-pending ddt_messages.m 'forwarded at most once each way' \
  's/^  FIX_PENDING: true;/  FIX_PENDING: false;/'
expect_fail no-way-track ddt_pipeline.m "mark update overwrites another key's entry" \
  's/^  FIX_WAY: true;/  FIX_WAY: false;/' 's/^  DEPTH: .*;/  DEPTH: 1;/' 's/^  SWEEP: .*;/  SWEEP: true;/'
expect_fail no-sweep-cancel ddt_pipeline.m 'sweep clears a live entry' \
  's/^  FIX_SWEEP: true;/  FIX_SWEEP: false;/' 's/^  DEPTH: .*;/  DEPTH: 1;/' 's/^  SWEEP: .*;/  SWEEP: true;/'

if [ $failed -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $failed
