#!/usr/bin/env python3
"""Floorplan picture of a routed top: cells coloured by unit, blocks outlined, pins by group."""

import argparse
import fnmatch
import re
import sys
from collections import deque

import klayout.db as db
import klayout.lay as lay

# units by the first level of an instance's name; the clock and reset cells form one group
UNITS = [
    ("ingress", ["u_ingress"], "#2f7ed8"),
    ("control", ["u_control"], "#e8a33d"),
    ("estimator", ["u_estimator"], "#3aa655"),
    ("APB", ["u_apb"], "#a35bd1"),
    ("clocks and resets", ["u_clk_mux", "u_pclk_mux", "u_rst_sync", "u_apb_rst_sync", "clk_*", "pclk_*"],
     "#d94a4a"),
]
OTHER_COLOUR = "#b0b0b0"

# pin groups by port name, drawn outside the die edge they sit on
PIN_GROUPS = [
    ("samples", ["smp_*"], "#2f7ed8"),
    ("report", ["rpt_*"], "#e8a33d"),
    ("estimate port", ["est_*"], "#3aa655"),
    ("APB", ["p*"], "#a35bd1"),
    ("clocks, resets, test", ["*"], "#d94a4a"),
]

PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")

# nets this wide are clocks, resets and scan enables, which would carry every unit into every other
FANOUT_LIMIT = 24


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    with open(path) as text:
        content = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content).groups()]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.S | re.M).group(1)
    components = {}
    for record in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          record, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            components[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                                match.group(5))

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", content, re.S | re.M).group(1)
    pins = {}
    for record in section.split(";"):
        if "USE POWER" in record or "USE GROUND" in record:
            continue
        match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record, re.S)
        if match:
            pins[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", content, re.S | re.M).group(1)
    nets = []
    for record in section.split(";"):
        members = [name.replace("\\", "") for name in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", record.split("+")[0])]
        members = [name for name in members if name != "PIN"]
        if members:
            nets.append(members)
    return die, components, pins, nets


def unit_of(name):
    head = name.split(".")[0]
    for index, (_, patterns, _) in enumerate(UNITS):
        if any(fnmatch.fnmatchcase(head, pattern) for pattern in patterns):
            return index
    return None


def assign_units(components, nets):
    # Most logic cells carry no hierarchy in their names, so they take the unit of the nearest named cell
    # through the netlist.
    neighbours = {name: [] for name in components}
    for members in nets:
        if len(members) > FANOUT_LIMIT:
            continue
        for member in members:
            if member in neighbours:
                neighbours[member].extend(other for other in members if other != member)
    unit = {}
    queue = deque()
    for name in components:
        found = unit_of(name)
        if found is not None:
            unit[name] = found
            queue.append(name)
    while queue:
        name = queue.popleft()
        for other in neighbours[name]:
            if other not in unit:
                unit[other] = unit[name]
                queue.append(other)
    return unit


def text_region(string, size, x, y, align="left", vertical=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, 0.001, size / generator.dheight())
    if vertical:
        region.transform(db.ICplxTrans(1.0, 90.0, False, 0, 0))
    box = region.bbox()
    shift_x = {"left": -box.left, "centre": -box.center().x, "right": -box.right}[align]
    shift_y = -box.center().y if vertical else -box.bottom
    return region.moved(int(x * 1000 + shift_x), int(y * 1000 + shift_y))


def frame(box, width):
    outer = db.Region(box.to_itype(0.001))
    return outer - outer.sized(-int(width * 1000))


def placed_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components, pins, nets = read_def(args.def_file)
    unit = assign_units(components, nets)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    die_box = db.DBox(*die)
    text_size = die_box.height() / 22

    unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]
    other_layer = layout.layer(9, 0)
    lane_layer = layout.layer(20, 0)
    memory_layer = layout.layer(21, 0)
    lane_frame_layer = layout.layer(24, 0)
    memory_frame_layer = layout.layer(25, 0)
    die_layer = layout.layer(22, 0)
    label_layer = layout.layer(23, 0)
    pin_layers = [layout.layer(30 + index, 0) for index in range(len(PIN_GROUPS))]

    top.shapes(die_layer).insert(frame(die_box, 0.8))

    # cells, lanes and memories
    missing = set()
    memories = []
    drawn = 0
    for name, (master, x, y, orient) in components.items():
        if master.startswith(PHYSICAL_CELLS):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        box = placed_box(x, y, orient, *sizes[master])
        if master == "acq_lane":
            top.shapes(lane_layer).insert(box)
            top.shapes(lane_frame_layer).insert(frame(box, 0.8))
            label = name.removeprefix("u_lane")
            top.shapes(label_layer).insert(text_region(f"LANE {label}", text_size, box.center().x,
                                                       box.top - 2 * text_size, "centre"))
        elif master.startswith(("fakeram", "fakeregfile")):
            top.shapes(memory_layer).insert(box)
            top.shapes(memory_frame_layer).insert(frame(box, 0.6))
            memories.append((name, box))
        else:
            layer = unit_layers[unit[name]] if name in unit else other_layer
            top.shapes(layer).insert(box)
            drawn += 1
    if missing:
        sys.exit(f"floorplan: no LEF size for {sorted(missing)}")

    # memory names, upright in the tall narrow ones
    for name, box in memories:
        label = name.split(".")[1].removeprefix("u_") if "." in name else name
        vertical = box.height() > 2 * box.width()
        size = min(text_size * 0.7, (box.width() if vertical else box.height()) * 0.6)
        top.shapes(label_layer).insert(text_region(label, size, box.center().x,
                                                   box.center().y - (0 if vertical else size / 2),
                                                   "centre", vertical))

    # pins: a mark outside the edge they sit on, and each group's name beside its span
    mark = die_box.height() / 60
    spans = {}
    for name, (x, y) in pins.items():
        group = next(index for index, (_, patterns, _) in enumerate(PIN_GROUPS)
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
        if x <= die_box.left + 1:
            box = db.DBox(die_box.left - 3 * mark, y - mark / 2, die_box.left, y + mark / 2)
            edge = "west"
        else:
            box = db.DBox(x - mark / 2, die_box.bottom - 3 * mark, x + mark / 2, die_box.bottom)
            edge = "south"
        top.shapes(pin_layers[group]).insert(box)
        span = spans.setdefault((group, edge), [x, y, x, y])
        spans[(group, edge)] = [min(span[0], x), min(span[1], y), max(span[2], x), max(span[3], y)]
    for (group, edge), (left, bottom, right, top_y) in spans.items():
        if PIN_GROUPS[group][1] == ["*"]:
            continue
        if edge == "south":
            region = text_region(PIN_GROUPS[group][0], text_size * 0.8, (left + right) / 2,
                                 die_box.bottom - 4 * mark - text_size * 1.2, "centre")
        else:
            region = text_region(PIN_GROUPS[group][0], text_size * 0.8, die_box.left - 4 * mark,
                                 (bottom + top_y) / 2 - text_size * 0.4, "right")
        top.shapes(label_layer).insert(region)

    # legends under the die: cells by unit, then pins by group
    entries = [(label, unit_layers[index]) for index, (label, _, _) in enumerate(UNITS)]
    entries.append(("unassigned", other_layer))
    rows = [("cells", entries),
            ("pins", [(label, pin_layers[index]) for index, (label, _, _) in enumerate(PIN_GROUPS)])]
    for row, (title, row_entries) in enumerate(rows):
        y = die_box.bottom - 4 * mark - text_size * (3.2 + 1.6 * row)
        top.shapes(label_layer).insert(text_region(title, text_size * 0.8, die_box.left - 4 * mark, y, "right"))
        x = die_box.left
        for label, layer in row_entries:
            top.shapes(layer).insert(db.DBox(x, y, x + text_size * 0.8, y + text_size * 0.8))
            region = text_region(label, text_size * 0.8, x + text_size * 1.2, y)
            top.shapes(label_layer).insert(region)
            x = region.bbox().right * 0.001 + text_size * 2

    # drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)

    def style(layer, colour, width=0):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        node.width = width
        view.insert_layer(view.end_layers(), node)

    style(lane_layer, "#e4eaf2")
    style(memory_layer, "#e3f0e3")
    style(die_layer, "#404040")
    style(other_layer, OTHER_COLOUR)
    for layer, (_, _, colour) in zip(unit_layers, UNITS):
        style(layer, colour)
    style(lane_frame_layer, "#1a3d6d")
    style(memory_frame_layer, "#1e5c2c")
    for layer, (_, _, colour) in zip(pin_layers, PIN_GROUPS):
        style(layer, colour)
    style(label_layer, "#000000")

    view.max_hier()
    view.zoom_fit()
    bounds = top.dbbox()
    height = int(args.width * bounds.height() / bounds.width())
    view.save_image(args.out, args.width, height)
    counts = {label: top.shapes(layer).size() - 1 for (label, _, _), layer in zip(UNITS, unit_layers)}
    counts["unassigned"] = top.shapes(other_layer).size() - 1
    print(f"floorplan: {drawn} cells ({', '.join(f'{label} {count}' for label, count in counts.items())}), "
          f"{len(pins)} pins, {args.width} x {height} px, {args.out}")


if __name__ == "__main__":
    main()
