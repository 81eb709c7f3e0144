#!/usr/bin/env python3
# ============================================================================
# rtl_files.py : RTL file list of the design
# ============================================================================
import glob
import json
import os
import re
import sys


# design.json's list serves once it holds the top module.
def main():
    files, top = [], "solano_lvp"
    if os.path.exists("design.json"):
        with open("design.json") as handle:
            design = json.load(handle)
        files, top = design.get("files") or [], design.get("top") or top
    defines_top = re.compile(rf"^\s*module\s+{re.escape(top)}\b", re.M)
    if not any(os.path.exists(f) and defines_top.search(open(f).read()) for f in files):
        files = sorted(glob.glob("rtl/*.sv"))
    print(" ".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
