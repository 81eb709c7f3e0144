#!/usr/bin/env python3
# ============================================================================
# add_ready_arc.py : timing model copy with a valid-to-ready arc
# ============================================================================
# The copy gains a combinational arc from s_axil_awvalid to s_axil_arready,
# as release 1.1's models had, which the hand-off check of the registered
# ready outputs must find.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r'^(\s*)pin\("s_axil_arready"\) \{\n', text, re.M)
if not pin:
    sys.exit(f"{source}: no pin s_axil_arready")
indent = pin.group(1) + "  "
arc = (f"{indent}timing() {{\n"
       f"{indent}  related_pin : \"s_axil_awvalid\";\n"
       f"{indent}  timing_type : combinational;\n"
       f"{indent}  cell_rise(scalar) {{ values(\"1.0\"); }}\n"
       f"{indent}  cell_fall(scalar) {{ values(\"1.0\"); }}\n"
       f"{indent}  rise_transition(scalar) {{ values(\"0.1\"); }}\n"
       f"{indent}  fall_transition(scalar) {{ values(\"0.1\"); }}\n"
       f"{indent}}}\n")
open(target, "w").write(text[:pin.end()] + arc + text[pin.end():])
print(f"arc s_axil_awvalid to s_axil_arready added to {target}")
