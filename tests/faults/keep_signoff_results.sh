#!/usr/bin/env bash
# Keep the sign-off files that the faults read
set -euo pipefail

run=${1:-build/signoff/thomsonite_rbx}
keep=build/faults/signoff
files=(ir/VDD.current.csv ir/VSS.current.csv parasitics/fast_1p32V_m40C.spef)

# Check that the run left every file
for file in "${files[@]}"; do
  [ -s "$run/$file" ] || { echo "keep: FAIL: no $run/$file"; exit 1; }
done

# Link each file, or copy it where the folders lie on different disks
mkdir -p "$keep/ir" "$keep/parasitics"
for file in "${files[@]}"; do
  ln -f "$run/$file" "$keep/$file" 2>/dev/null || cp -f "$run/$file" "$keep/$file"
  echo "keep: $run/$file"
done
echo "keep: ${#files[@]} files in $keep"
