#!/usr/bin/env python3
# Triple the analysed current of the VDD grid

import csv
import os
import sys

CURRENTS = "build/faults/signoff/ir/VDD.current.csv"
FACTOR = 3.0

# Scale the last field of every row
rows = 0
with open(CURRENTS, newline="") as source, open(CURRENTS + ".fault", "w", newline="") as target:
    reader = csv.reader(source)
    writer = csv.writer(target, lineterminator="\n")
    header = next(reader, None)
    if header is None:
        sys.exit(f"scale_current: {CURRENTS} is empty")
    writer.writerow(header)
    for row in reader:
        row[-1] = repr(FACTOR * float(row[-1]))
        writer.writerow(row)
        rows += 1

# Replace the file: in a copy of the project the built files are hard links to the real ones
os.replace(CURRENTS + ".fault", CURRENTS)
print(f"scale_current: {rows} rows of {CURRENTS} scaled by {FACTOR:g}")
