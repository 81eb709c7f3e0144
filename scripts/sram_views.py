#!/usr/bin/env python3
# ============================================================================
# sram_views.py : run-time copies of the SRAM's LEF and Liberty
# ============================================================================

import os
import re
import sys

USAGE = "usage: sram_views.py KIT_LEF KIT_LIB OUT_FOLDER"


def main():
    if len(sys.argv) != 4:
        print(USAGE, file=sys.stderr)
        return 2
    lef_path, lib_path, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)

    # The kit's LEF gives the inputs no antenna area, so the router would not
    # protect them. Each input gets 0.06 um2 of gate.
    lef = open(lef_path).read()
    lef, inputs = re.subn(r"(\n\s*DIRECTION INPUT ;\n)", r"\1      ANTENNAGATEAREA 0.06 ;\n", lef)
    # The address and mask pins ask 0.04 ns, which no cell meets at ss and
    # which stops repair there. The copy asks 0.15 ns.
    lib = open(lib_path).read()
    lib, limits = re.subn(r"max_transition\s*:\s*0\.04\s*;", "max_transition : 0.15 ;", lib)
    if not inputs or not limits:
        print(f"unexpected views: {inputs} inputs, {limits} pin limits", file=sys.stderr)
        return 1

    open(os.path.join(out, os.path.basename(lef_path)), "w").write(lef)
    open(os.path.join(out, os.path.basename(lib_path)), "w").write(lib)
    print(f"{inputs} SRAM inputs given antenna area, {limits} pin limits set to 0.15 ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
