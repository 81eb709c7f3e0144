#!/usr/bin/env python3
# ============================================================================
# move_supply_pin.py : DEF copy with one VDD feed point moved
# ============================================================================

import re
import sys

source, target, shift = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
pin = re.search(r"\n\s*- VDD \+ NET VDD .*?;", text, re.S)
if not pin:
    sys.exit(f"{source}: no VDD pin")
port = re.search(r"\+ FIXED \( (-?\d+) (-?\d+) \)", pin.group(0))
if not port:
    sys.exit(f"{source}: VDD pin has no fixed port")
moved = pin.group(0).replace(port.group(0), f"+ FIXED ( {port.group(1)} {int(port.group(2)) + shift} )", 1)
open(target, "w").write(text.replace(pin.group(0), moved, 1))
print(f"VDD port at y = {int(port.group(2)) / 1000:.2f} um moved by {shift / 1000:.2f} um")
