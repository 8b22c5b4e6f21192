#!/usr/bin/env python3
# Tie one control flop's reset high in the final layout

import os
import re
import sys

LAYOUT = "build/thomsonite_rbx/final.def"

with open(LAYOUT) as stream:
    text = stream.read()

# Find the AXI write address flag's reset pin and a tie-high cell
victim = re.search(r"\( (u_regs\.aw_full\S*) RESET_B \)", text)
tie = re.search(r"^    - (\S+) sg13g2_tiehi ", text, re.MULTILINE)
if victim is None or tie is None:
    sys.exit(f"drop_reset: no reset pin of u_regs.aw_full or no tie-high cell in {LAYOUT}")
tie_pin = f"( {tie.group(1)} L_HI )"
if text.find(tie_pin) < 0:
    sys.exit(f"drop_reset: {tie.group(1)} drives no net")

# Move the reset pin onto the tie-high net
flop = victim.group(1)
text = text[:victim.start()] + text[victim.end():]
text = text.replace(tie_pin, f"{tie_pin} ( {flop} RESET_B )", 1)

# Write a new file: in a copy of the project the built files are hard links to the real ones
with open(LAYOUT + ".fault", "w") as stream:
    stream.write(text)
os.replace(LAYOUT + ".fault", LAYOUT)
print(f"drop_reset: {flop} RESET_B tied high by {tie.group(1)} in {LAYOUT}")
