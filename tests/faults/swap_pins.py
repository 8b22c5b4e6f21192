#!/usr/bin/env python3
# Swap two port pins in the placed layout

import os
import re
import sys

LAYOUT = "build/thomsonite_rbx/3_place.def"
PINS = ("ring_a_rx_tdata[0]", "ring_a_rx_tdata[1]")

with open(LAYOUT) as stream:
    text = stream.read()

# Find where each pin is placed
spans = []
for pin in PINS:
    start = text.find(f"\n    - {pin} + NET ")
    found = re.compile(r"\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \)").search(text, start) if start >= 0 else None
    if found is None:
        sys.exit(f"swap_pins: no placed pin {pin} in {LAYOUT}")
    spans.append(found.span())
    print(f"swap_pins: {pin} {found.group(0)}")

# Exchange the two locations
(first_start, first_end), (second_start, second_end) = sorted(spans)
text = (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
        + text[first_start:first_end] + text[second_end:])

# Write a new file: in a copy of the project the built files are hard links to the real ones
with open(LAYOUT + ".fault", "w") as stream:
    stream.write(text)
os.replace(LAYOUT + ".fault", LAYOUT)
print(f"swap_pins: swapped {PINS[0]} and {PINS[1]} in {LAYOUT}")
