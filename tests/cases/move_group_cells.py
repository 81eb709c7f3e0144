#!/usr/bin/env python3
# ============================================================================
# move_group_cells.py : layout copy with grouped cells moved apart
# ============================================================================
# The core reset synchroniser's second stage moves 200 um east, the fourth
# revision tie 60 um east, and the first tie leaves the group revision_ties.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def move(text, pattern, dx):
    found = re.search(rf"^(\s*-\s+{pattern}\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))",
                      text, re.M | re.S)
    if not found:
        sys.exit(f"{source}: no placed component like {pattern}")
    moved = f"{found.group(1)}{int(found.group(2)) + round(dx * scale)}{found.group(3)}"
    return text[:found.start()] + moved + text[found.end():]


text = move(text, r"u_core_reset_sync\.second_q\S*", 200.0)
text = move(text, r"u_regs\.u_revision\.g_bit\\\[3\\\]\.u_tie", 60.0)
group = re.search(r"^(\s*-\s+revision_ties\s+)(.*?);", text, re.M | re.S)
if not group:
    sys.exit(f"{source}: no group revision_ties")
members = [word for word in group.group(2).split() if "g_bit\\[0\\]" not in word]
text = text[:group.start()] + group.group(1) + " ".join(members) + " ;" + text[group.end():]
open(target, "w").write(text)
print(f"second stage and one tie moved, one tie out of the group: {target}")
