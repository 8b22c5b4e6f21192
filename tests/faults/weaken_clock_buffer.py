#!/usr/bin/env python3
# Weaken the first strong clock buffer in the final layout

import os
import re
import sys

LAYOUT = "build/thomsonite_rbx/final.def"

with open(LAYOUT) as stream:
    text = stream.read()

# Find a clock tree buffer of drive 16, or 8 if there is none
buffer = None
for strength in (16, 8):
    buffer = re.search(rf"^    - (clk\S*|\S*cts\S*) sg13g2_buf_{strength} ", text, re.MULTILINE)
    if buffer:
        break
if buffer is None:
    sys.exit(f"weaken_clock_buffer: no clock buffer of drive 8 or 16 in {LAYOUT}")

# Give it the smallest buffer, whose pins are named alike
old = buffer.group(0)
text = text[:buffer.start()] + re.sub(r"sg13g2_buf_\d+ $", "sg13g2_buf_1 ", old) + text[buffer.end():]

# Write a new file: in a copy of the project the built files are hard links to the real ones
with open(LAYOUT + ".fault", "w") as stream:
    stream.write(text)
os.replace(LAYOUT + ".fault", LAYOUT)
print(f"weaken_clock_buffer: {buffer.group(1)} from sg13g2_buf_{strength} to sg13g2_buf_1 in {LAYOUT}")
