#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports of its module turned into plain wires."""

import re
import sys


def main():
    ports = set(sys.argv[1:])
    text = sys.stdin.read()

    # port list of the module header
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit("equiv_netlist: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"equiv_netlist: no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # declarations
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2",
                              text, flags=re.M)
        if count != 1:
            sys.exit(f"equiv_netlist: {count} declarations of output {port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
