#!/usr/bin/env python3
"""Utilization and threshold-voltage mix of a routed level, from its DEF."""

import argparse
import re
import sys
from collections import Counter

from check_floorplan import read_def, read_lef_sizes

# the specification allows super-low Vt on at most a quarter of the cells
SLVT_LIMIT_PCT = 25.0


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    dbu = design["dbu"]
    rows = design["rows"]
    if not rows or not design["components"]:
        print(f"FAIL cell mix: no rows or no components in {args.def_file}")
        return 1

    # core from the rows, as the floorplan made it
    x0 = min(r[0] for r in rows)
    y0 = min(r[1] for r in rows)
    x1 = max(r[0] + r[2] * r[4] for r in rows)
    row_ys = sorted({r[1] for r in rows})
    row_height = row_ys[1] - row_ys[0] if len(row_ys) > 1 else 0
    y1 = row_ys[-1] + row_height
    core_area = (x1 - x0) * (y1 - y0) / dbu / dbu
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu

    # cells by kind; fillers and decaps fill the rows and count as free space
    macro_area = 0.0
    cell_area = 0.0
    counts = Counter()
    missing = set()
    for comp in design["components"].values():
        master = comp["master"]
        size = sizes.get(master)
        if size is None:
            missing.add(master)
            continue
        area = size[0] * size[1]
        if size[1] > 0.3:
            macro_area += area
            continue
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        cell_area += area
        kind = flavour(master)
        if kind is None:
            missing.add(master)
            continue
        counts[kind] += 1
    if missing:
        print(f"FAIL cell mix: no size or flavour for {sorted(missing)[:5]}")
        return 1

    total = sum(counts.values())
    utilization = 100.0 * cell_area / (core_area - macro_area)
    filled = 100.0 * (cell_area + macro_area) / core_area
    print(f"cell mix: die {(die[2] - die[0]) / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um ({die_area:.0f} um2), "
          f"core {(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um ({core_area:.0f} um2)")
    print(f"cell mix: {total} cells, {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"utilization {utilization:.1f}% beside the macros, {filled:.1f}% with them")
    shares = {kind: 100.0 * counts[kind] / total for kind in ("R", "L", "SL")}
    print("cell mix: " + ", ".join(f"{kind}VT {counts[kind]} ({shares[kind]:.1f}%)" for kind in ("R", "L", "SL")))
    ok = shares["SL"] <= SLVT_LIMIT_PCT
    print(f"{'PASS' if ok else 'FAIL'} SLVT share: {shares['SL']:.1f}% of cells, limit {SLVT_LIMIT_PCT:.0f}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
