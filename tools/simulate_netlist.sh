#!/usr/bin/env bash
# Netlist simulation in Poppy
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 FILE_LIST TOP LOG [PLUSARGS...]"
  exit 2
fi
list=$1
top=$2
log=$3
shift 3

# Cap the threads at two, since several runs may go side by side
threads=${THREADS:-2}
[ "$threads" -gt 2 ] && threads=2

command -v poppy >/dev/null || { echo "poppy not found" | tee "$log"; exit 1; }

# Run in four states from unknown, with the kit's cell models and no timing
timeout "${SIMULATION_TIMEOUT:-1800}" poppy sim -nospecify --seed 1 \
  --threads "$threads" --build-threads "$threads" --top "$top" -f "$list" "$@" > "$log" 2>&1
