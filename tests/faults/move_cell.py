#!/usr/bin/env python3
# Move one placed cell of the placed layout to another place
#   move_cell.py CASE

import os
import re
import sys

LAYOUT = "build/thomsonite_rbx/3_place.def"

# Cases: a transmit register 1.7 mm from its pin, and a flop of the east stage in the control column
CASES = {
    "port_register": ("u_egress_ring_a.u_port.tx_tdata[0]$_DFF_P_", 2900.0, 1300.0),
    "reset_load": ("u_egress_ring_b.reset_seen$_DFF_PN1_", 100.0, 700.0),
}
cell, x_um, y_um = CASES[sys.argv[1]]

with open(LAYOUT) as stream:
    text = stream.read()

# DEF escapes the brackets of a name
name = re.escape(cell.replace("[", "\\[").replace("]", "\\]"))
pattern = re.compile(r"(\n    - " + name + r" \S+ [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")
found = pattern.search(text)
if found is None:
    sys.exit(f"move_cell: no placed cell {cell} in {LAYOUT}")
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x, y = round(x_um * units), round(y_um * units)
print(f"move_cell: {cell} from ({found.group(2)} {found.group(3)}) to ({x} {y})")
text = text[:found.start()] + f"{found.group(1)}{x} {y}{found.group(4)}" + text[found.end():]

# Write a new file: in a copy of the project the built files are hard links to the real ones
with open(LAYOUT + ".fault", "w") as stream:
    stream.write(text)
os.replace(LAYOUT + ".fault", LAYOUT)
