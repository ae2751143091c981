#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys
import tomllib
from fnmatch import fnmatch


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [item.strip() for item in match.group(2).split(";") if item.strip()]
    return found


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [tuple(int(v) for v in row) for row in rows]
    parts = sections(text)

    design["components"] = {}
    for item in parts.get("COMPONENTS", []):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }

    design["pins"] = {}
    for item in parts.get("PINS", []):
        match = re.match(r"-\s+(\S+)", item)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        design["pins"][match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    design["nets"] = {}
    for item in parts.get("NETS", []):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))

    design["special_layers"] = set()
    for item in parts.get("SPECIALNETS", []):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)\s", item))
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, ok, label, detail):
        print(f"{'PASS' if ok else 'FAIL'} {label}: {detail}")
        if not ok:
            self.failed += 1


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def expand_order(names, pins):
    ordered = []
    for name in names.split():
        if name in pins:
            ordered.append(name)
            continue
        bits = [pin for pin in pins if re.fullmatch(re.escape(name) + r"\[\d+\]", pin)]
        if not bits:
            raise SystemExit(f"check_floorplan: no pin {name} in the DEF")
        ordered += sorted(bits, key=lambda pin: -int(pin.rsplit("[", 1)[1][:-1]))
    return ordered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    settings = read_settings(args.config)
    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    limits = tomllib.load(open(f"signoff/{settings['DESIGN_NAME']}.limits.toml", "rb"))
    dbu = design["dbu"]
    die = design["die"]
    report = Report()

    # routing layers against the specification's limits
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    report.check(settings.get("MAX_ROUTING_LAYER") == top_layer, "routing layers",
                 f"flow routes up to {settings.get('MAX_ROUTING_LAYER')}, limit {top_layer}")
    report.check(settings.get("SUPPLY_PIN_LAYER") == supply_layer, "supply pin layer",
                 f"flow puts supply pins on {settings.get('SUPPLY_PIN_LAYER')}, limit {supply_layer}")
    supply = {pin: data for pin, data in design["pins"].items() if data["use"] in ("POWER", "GROUND")}
    report.check(bool(supply) and all(data["layer"] == supply_layer for data in supply.values()), "supply pins",
                 f"{len(supply)} supply pins on {sorted({data['layer'] for data in supply.values()})}")
    layer_number = lambda name: int(re.sub(r"\D", "", name) or 0)
    above = sorted(layer for layer in design["special_layers"] if layer_number(layer) > layer_number(top_layer))
    report.check(not above, "grid layers", f"power grid on {sorted(design['special_layers'])}")
    high_pins = [pin for pin, data in design["pins"].items()
                 if data["layer"] and layer_number(data["layer"]) > layer_number(top_layer)]
    report.check(not high_pins, "pin layers", f"{len(high_pins)} pins above {top_layer}")

    # core outline and utilization
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[4] for r in rows), max(r[1] + r[3] * r[5] + (r[5] or 0) for r in rows))
    row_height = sorted({r[1] for r in rows})
    row_height = row_height[1] - row_height[0] if len(row_height) > 1 else 0
    core = (core[0], core[1], core[2], max(r[1] for r in rows) + row_height)
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    target_aspect = float(settings.get("CORE_ASPECT_RATIO", "1"))
    aspect = height / width
    report.check(abs(aspect - target_aspect) / target_aspect <= 0.05, "outline",
                 f"core {width:.2f} x {height:.2f} um, height/width {aspect:.2f}, target {target_aspect}")

    macro_area = 0.0
    cell_area = 0.0
    missing = set()
    for name, comp in design["components"].items():
        size = sizes.get(comp["master"])
        if not size:
            missing.add(comp["master"])
            continue
        area = size[0] * size[1]
        if comp["master"].startswith("TAPCELL"):
            continue
        if size[1] > 0.3:
            macro_area += area
        else:
            cell_area += area
    if missing:
        raise SystemExit(f"check_floorplan: no LEF size for {sorted(missing)[:5]}")
    free = width * height - macro_area
    utilization = 100.0 * cell_area / free
    target = float(settings["CORE_UTILIZATION"])
    report.check(target - 3 <= utilization <= target + 3, "utilization",
                 f"{utilization:.1f}% of {free:.0f} um2, target {target:.0f}% within 3 points")

    # every cell inside the core, none inside a macro's keep-out
    outside = []
    for name, comp in design["components"].items():
        size = sizes[comp["master"]]
        if comp["at"] is None or size[1] > 0.3:
            continue
        x, y = comp["at"]
        if x < core[0] or y < core[1] or x + size[0] * dbu > core[2] + 1 or y + size[1] * dbu > core[3] + 1:
            outside.append(name)
    report.check(not outside, "cells in core", f"{len(outside)} cells outside the core {outside[:3]}")

    keepout = float(settings.get("MACRO_KEEPOUT", "0")) * dbu
    macros = [(name, comp) for name, comp in design["components"].items() if sizes[comp["master"]][1] > 0.3]
    if macros:
        intruders = []
        for name, comp in design["components"].items():
            size = sizes[comp["master"]]
            if size[1] > 0.3 or comp["at"] is None:
                continue
            x, y = comp["at"]
            for macro, data in macros:
                w, h = sizes[data["master"]]
                if data["orient"] in ("E", "W", "FE", "FW"):
                    w, h = h, w
                mx, my = data["at"]
                if x + size[0] * dbu > mx - keepout and x < mx + w * dbu + keepout and \
                        y + size[1] * dbu > my - keepout and y < my + h * dbu + keepout:
                    intruders.append(f"{name} at {macro}")
                    break
        report.check(not intruders, "macro keep-outs", f"{len(intruders)} cells within "
                     f"{keepout / dbu:.1f} um of a macro {intruders[:3]}")
        orientations = dict(item.split(":") for item in settings.get("MACRO_ORIENT", "").split())
        wrong = []
        for macro, data in macros:
            want = next((o for pattern, o in orientations.items() if fnmatch(data["master"], pattern)), None)
            if want and data["orient"] != want:
                wrong.append(f"{macro} {data['orient']} (wants {want})")
        report.check(not wrong, "macro orientation", f"{len(macros)} macros, wrong: {wrong[:4]}")

    # pin sides and order
    signal_pins = {pin: data for pin, data in design["pins"].items() if data["use"] not in ("POWER", "GROUND")}
    sides = {}
    for spec in settings.get("PIN_SIDES", "").split():
        side, patterns = spec.split(":", 1)
        for pattern in patterns.split(","):
            sides[pattern] = side
    wrong_side = []
    for pin, data in signal_pins.items():
        want = settings.get("PIN_SIDE")
        for pattern, side in sides.items():
            if fnmatch(pin, pattern):
                want = side
                break
        if data["at"] is None or (want and side_of(data["at"], die) != want):
            wrong_side.append(f"{pin} on {side_of(data['at'], die) if data['at'] else 'no place'} (wants {want})")
    report.check(not wrong_side, "pin sides", f"{len(signal_pins)} pins, wrong: {wrong_side[:4]}")

    if settings.get("PIN_ORDER"):
        order = expand_order(settings["PIN_ORDER"], signal_pins)
        xs = [signal_pins[pin]["at"][0] for pin in order if signal_pins[pin]["at"]]
        steps = sum(1 for a, b in zip(xs, xs[1:]) if b <= a)
        report.check(steps == 0 and len(order) == len(signal_pins), "pin order",
                     f"{len(order)} pins west to east, {steps} out of order")

    # scan chains, traced through the nets
    driven = {}
    for net, pins in design["nets"].items():
        for inst, term in pins:
            driven.setdefault((inst, term), net)
    readers = {}
    for net, pins in design["nets"].items():
        readers[net] = [(inst, term) for inst, term in pins]
    scan_flops = {name for name, comp in design["components"].items() if comp["master"].startswith("SDFH")}
    chains = int(settings.get("SCAN_CHAINS", "0"))
    first_port = int(settings.get("SCAN_FIRST_PORT", "0"))
    limit = int(settings.get("SCAN_MAX_FLOPS", "2000"))
    components = design["components"]

    def reached(net):
        # scan inputs and ports behind a net, through the buffers and inverters that repair added and
        # the gate that holds scan_out at 0 outside test mode
        flops, ports, nets = [], [], [net]
        for current in nets:
            for inst, term in readers.get(current, []):
                if inst == "PIN":
                    ports.append(term)
                elif term == "SI" and inst in scan_flops:
                    flops.append(inst)
                elif term == "A" and (re.match(r"(BUF|INV|HB|CKINV)", components[inst]["master"])
                                      or inst.startswith("scan_out_gate")):
                    output = driven.get((inst, "Y"))
                    if output and output not in nets:
                        nets.append(output)
        return flops, ports

    seen = set()
    lengths = []
    complete = True
    for chain in range(chains):
        port = first_port + chain
        net = driven.get(("PIN", f"scan_in[{port}]"))
        length = 0
        while net is not None:
            flops, ports = reached(net)
            if f"scan_out[{port}]" in ports and not flops:
                break
            if len(flops) != 1 or flops[0] in seen:
                complete = False
                break
            seen.add(flops[0])
            length += 1
            net = driven.get((flops[0], "QN"))
        if net is None:
            complete = False
        lengths.append(length)
    plain = [name for name, comp in design["components"].items()
             if comp["master"].startswith("DFFHQN")
             and not any(fnmatch(name, pattern) for pattern in settings.get("SCAN_EXCLUDE", "").split())]
    report.check(complete and seen == scan_flops and not plain, "scan chains",
                 f"{chains} chains of {lengths} flops, {len(scan_flops - seen)} scan flops off chain, "
                 f"{len(plain)} engine flops not swapped")
    report.check(all(length <= limit for length in lengths), "chain length",
                 f"longest {max(lengths, default=0)} flops, limit {limit}")

    print(f"check_floorplan: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
