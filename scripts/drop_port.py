#!/usr/bin/env python3
# ============================================================================
# drop_port.py : netlist copy with one port made an inner wire
# ============================================================================

import re
import sys

USAGE = "usage: drop_port.py NETLIST PORT OUT"


def main():
    if len(sys.argv) != 4:
        print(USAGE, file=sys.stderr)
        return 2
    source, port, out = sys.argv[1:]
    # The port leaves the header and its declaration becomes a wire, so
    # whatever drove it stays in the copy.
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"no module header in {source}", file=sys.stderr)
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        print(f"{port} is no port of {source}", file=sys.stderr)
        return 1
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        print(f"no output declaration of {port}", file=sys.stderr)
        return 1
    open(out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
