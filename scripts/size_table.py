#!/usr/bin/env python3
"""Cell counts of a level: by unit from a synthesized netlist, or by kind from a routed DEF."""

import argparse
import re
import sys
from collections import Counter, deque

# output pins of the kit's cells, the memories and the lane; every other pin is an input
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out", "clk_sel_w", "clk_sel_n", "scan_out"}
OUTPUT_PREFIX = "pk_"
INSTANCE = re.compile(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    text = open(path).read()
    cells = []
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        # a block's bus pins take concatenations of nets
        pins = {pin: [net for net in re.split(r"[{},\s]+", nets) if net]
                for pin, nets in CONNECTION.findall(body)}
        cells.append((name.lstrip("\\"), master, pins))
    return cells


# clock muxes, clock gates and reset synchronisers, counted together
CLOCK_AND_RESET = re.compile(r"(^|\.)(u_clk_mux|u_pclk_mux|u_\w*rst_sync|u_\w*gate|gen_select_sync\[\d+\]|u_rate_sync)$")


def is_block(master):
    return master.startswith(("acq_lane", "fake"))


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith(OUTPUT_PREFIX)


def unit_of(name, master, opened, wrappers):
    if name.startswith("_"):
        return None
    parts = name.split(".")[:-1]
    if ".".join(parts[:2]) in wrappers and parts[0] in opened:
        return parts[0] + ".macro ports"
    for depth in range(1, len(parts) + 1):
        if CLOCK_AND_RESET.search(".".join(parts[:depth])):
            return "clock and reset"
    if is_block(master) and parts[:1] != ["u_estimator"]:
        return "into the lanes"
    if not parts:
        return "own registers"
    if parts[0] in opened and len(parts) > 1:
        return ".".join(parts[:2])
    return parts[0]


def by_unit(path, opened):
    cells = read_netlist(path)

    # registers, blocks and named instances carry their unit in the name
    wrappers = {".".join(name.split(".")[:2]) for name, master, pins in cells
                if is_block(master) and name.count(".") >= 2}
    unit = {}
    for name, master, pins in cells:
        label = unit_of(name, master, opened, wrappers)
        if label:
            unit[name] = label

    # the unnamed logic goes to the unit of the nearest named instance it feeds
    drivers = {}
    for name, master, pins in cells:
        for pin, nets in pins.items():
            if is_output(pin):
                for net in nets:
                    drivers.setdefault(net, []).append(name)
    inputs = {name: [net for pin, nets in pins.items() if not is_output(pin) for net in nets]
              for name, master, pins in cells}
    queue = deque(name for name in unit)
    while queue:
        name = queue.popleft()
        for net in inputs.get(name, []):
            for driver in drivers.get(net, []):
                if driver not in unit:
                    unit[driver] = unit[name]
                    queue.append(driver)

    registers = Counter()
    logic = Counter()
    for name, master, pins in cells:
        label = unit.get(name, "to output ports")
        if is_block(master):
            continue
        if "CLK" in pins and "DFF" in master:
            registers[label] += 1
        else:
            logic[label] += 1
    return registers, logic


def print_units(path, opened):
    registers, logic = by_unit(path, opened)
    rows = sorted(set(registers) | set(logic), key=lambda u: -(registers[u] + logic[u]))
    width = max(len(u) for u in rows + ["unit"])
    print(f"{'unit':<{width}}  {'registers':>9}  {'logic':>7}  {'cells':>7}")
    for label in rows:
        total = registers[label] + logic[label]
        print(f"{label:<{width}}  {registers[label]:>9,}  {logic[label]:>7,}  {total:>7,}")
    print(f"{'total':<{width}}  {sum(registers.values()):>9,}  {sum(logic.values()):>7,}  "
          f"{sum(registers.values()) + sum(logic.values()):>7,}")


# placed instances by kind, from the names the flow gives the cells it adds
KINDS = [
    ("filler and decap", lambda name, master: re.search(r"FILL|DECAP", master)),
    ("tap", lambda name, master: "TAPCELL" in master),
    ("block", lambda name, master: master.startswith(("acq_lane", "fake"))),
    ("clock buffer", lambda name, master: re.match(r"(clkbuf|clk_\w*(trunk|pad)|scan_clk_trunk|\w+_clock\d*$"
                                                    r"|u_clock_gate_pad)", name)),
    ("hold buffer", lambda name, master: name.startswith("hold")),
    ("repair buffer", lambda name, master: re.match(r"(rebuffer|load_slew|max_length|split)", name)),
    ("scan output gate", lambda name, master: re.match(r"scan_out", name)),
    ("port buffer", lambda name, master: re.match(r"(input\d+|output\d+|[a-z_]+_buffer\d*)$", name)),
    ("remapped logic", lambda name, master: name.startswith("remap")),
    ("logic", lambda name, master: True),
]


def read_components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    return [(name.replace("\\", ""), master)
            for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M)]


def print_kinds(path):
    kinds = Counter()
    for name, master in read_components(path):
        for kind, test in KINDS:
            if test(name, master):
                kinds[kind] += 1
                break
    placed = 0
    for kind, test in KINDS:
        print(f"{kind:<18}  {kinds[kind]:>7,}")
        if kind not in ("filler and decap", "block"):
            placed += kinds[kind]
    print(f"{'placed, no fill':<18}  {placed:>7,}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--open", nargs="*", default=[], help="units to count by their submodules")
    parser.add_argument("--def", dest="def_file")
    args = parser.parse_args()
    if args.netlist:
        print_units(args.netlist, set(args.open))
    if args.def_file:
        print_kinds(args.def_file)
    if not args.netlist and not args.def_file:
        parser.error("give --netlist or --def")
    return 0


if __name__ == "__main__":
    sys.exit(main())
