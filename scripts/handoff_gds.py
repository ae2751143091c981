#!/usr/bin/env python3
"""A hand-off GDS read back in KLayout and held against the abstract's macro size."""

import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"handoff-check: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--size", required=True, help="file with the LEF macro's name, width and height in um")
parser.add_argument("--tolerance", type=float, default=0.001, help="um")
args = parser.parse_args()

with open(args.size) as text:
    fields = text.read().split()
if len(fields) != 3:
    fail(f"{args.size}: expected name, width and height, found {fields}")
name, width, height = fields[0], float(fields[1]), float(fields[2])

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds} does not load: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [name]:
    fail(f"{args.gds}: top cells {tops}, the LEF names {name}")

# The abstract's SIZE is the die, so the GDS box is compared from the origin: a shape beyond the die on any
# side fails as well as a box of the wrong size.
box = layout.top_cell().dbbox()
expected = db.DBox(0, 0, width, height)
corners = [(box.left, 0), (box.bottom, 0), (box.right, width), (box.top, height)]
if box.empty() or any(abs(found - wanted) > args.tolerance for found, wanted in corners):
    fail(f"{args.gds}: bounding box {box}, the LEF's SIZE gives {expected}")

print(f"handoff-check: {name}.gds top cell {name}, box {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, matches the LEF")
