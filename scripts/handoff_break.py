#!/usr/bin/env python3
"""Copy of a Liberty view with the timing groups of one pin removed."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pin", required=True)
parser.add_argument("lib")
args = parser.parse_args()

output = []
in_pin = False
depth = 0
skip_depth = None
removed = 0
with open(args.lib) as text:
    for line in text:
        if re.match(rf'\s*pin\("{re.escape(args.pin)}"\)', line):
            in_pin = True
        opening = line.count("{")
        closing = line.count("}")
        if in_pin and skip_depth is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            skip_depth = depth
            removed += 1
        depth += opening - closing
        if skip_depth is not None:
            if depth == skip_depth:
                skip_depth = None
            continue
        if in_pin and re.match(r"\s*\}\s*$", line) and depth <= 2:
            in_pin = False
        output.append(line)

if not removed:
    sys.exit(f"{args.lib}: pin {args.pin} has no timing group")
sys.stdout.writelines(output)
print(f"{args.pin}: {removed} timing groups removed", file=sys.stderr)
