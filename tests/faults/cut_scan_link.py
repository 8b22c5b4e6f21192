#!/usr/bin/env python3
# Cut one scan chain link in the final layout

import os
import re
import sys

LAYOUT = "build/thomsonite_rbx/final.def"

with open(LAYOUT) as stream:
    text = stream.read()

# Take the first scan input in the nets and a tie-low cell
nets = text.find("\nNETS ")
victim = re.compile(r"\( (\S+) SCD \)").search(text, nets) if nets >= 0 else None
tie = re.search(r"^    - (\S+) sg13g2_tielo ", text, re.MULTILINE)
if victim is None or tie is None:
    sys.exit(f"cut_scan_link: no scan input or no tie-low cell in {LAYOUT}")
tie_pin = f"( {tie.group(1)} L_LO )"
if text.find(tie_pin) < 0:
    sys.exit(f"cut_scan_link: {tie.group(1)} drives no net")

# Move the scan input off its chain onto the tie-low net
flop = victim.group(1)
text = text[:victim.start()] + text[victim.end():]
text = text.replace(tie_pin, f"{tie_pin} ( {flop} SCD )", 1)

# Write a new file: in a copy of the project the built files are hard links to the real ones
with open(LAYOUT + ".fault", "w") as stream:
    stream.write(text)
os.replace(LAYOUT + ".fault", LAYOUT)
print(f"cut_scan_link: {flop} SCD tied low by {tie.group(1)} in {LAYOUT}")
