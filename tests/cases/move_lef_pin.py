#!/usr/bin/env python3
# ============================================================================
# move_lef_pin.py : abstract copy with one pin moved along its edge
# ============================================================================

import re
import sys

source, target, name, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
pin = re.search(rf"^  PIN {re.escape(name)}\s*$.*?^  END {re.escape(name)}\s*$", text, re.S | re.M)
if not pin:
    sys.exit(f"{source}: no pin {name}")
rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) ;", pin.group(0))
if not rect:
    sys.exit(f"{source}: pin {name} has no rectangle")
lx, ly, ux, uy = (float(value) for value in rect.groups())
moved_rect = f"RECT  {lx + shift:.3f} {ly:.3f} {ux + shift:.3f} {uy:.3f} ;"
moved = pin.group(0).replace(rect.group(0), moved_rect, 1)
open(target, "w").write(text.replace(pin.group(0), moved, 1))
print(f"{name} moved by {shift:.2f} um in x")
