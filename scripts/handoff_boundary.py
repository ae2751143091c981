#!/usr/bin/env python3
"""Boundary view of a hand-off level for one mode: wrapper netlist, port constraints and expected arcs."""

import argparse
import fnmatch
import re
import sys

# commands that constrain a block at its ports; the rest are kept only when they name no inner object
BOUNDARY_COMMANDS = {
    "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay", "set_output_delay",
    "set_load", "set_input_transition", "set_driving_cell", "set_case_analysis", "set_false_path",
    "set_max_delay", "set_min_delay", "set_multicycle_path", "set_timing_derate", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_clock_groups",
}
INNER_COMMANDS = {"set_sense", "set_disable_timing", "create_generated_clock", "set_clock_latency"}
SKIPPED_COMMANDS = {"current_design", "set_units"}
INNER_OBJECTS = ("get_pins", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins")


def fail(message):
    print(f"handoff-check: FAIL {message}")
    sys.exit(1)


def read_ports(netlist, module):
    ports = []
    found = False
    with open(netlist) as text:
        for line in text:
            if not found:
                found = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = None if msb is None else (int(msb), int(lsb))
                ports.append((direction, name, width))
            elif ports and not line.strip().startswith("//") and line.strip():
                break
    if not found:
        fail(f"{netlist}: no module {module}")
    if not ports:
        fail(f"{netlist}: module {module} declares no ports")
    return ports


def port_bits(ports):
    bits = {}
    for direction, name, width in ports:
        if width is None:
            bits[name] = direction
        else:
            step = -1 if width[0] >= width[1] else 1
            for index in range(width[0], width[1] + step, step):
                bits[f"{name}[{index}]"] = direction
    return bits


def read_commands(sdc):
    with open(sdc) as text:
        joined = text.read().replace("\\\n", " ")
    commands = []
    for number, line in enumerate(joined.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            commands.append((number, line))
    return commands


def objects(command, query):
    names = []
    for braced, bare in re.findall(rf"{query} (?:\{{([^}}]*)\}}|([^\s\]{{]+))\]", command):
        names.extend((braced or bare).split())
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--untimed", default="", help="port patterns with no arc, MODE:PATTERN for one mode")
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--boundary-sdc", required=True)
    parser.add_argument("--expect", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.module)
    bits = port_bits(ports)

    untimed = []
    for pattern in args.untimed.split():
        mode, _, name = pattern.rpartition(":")
        if mode in ("", args.mode):
            untimed.append(name)

    # constraints at the ports, and what they ask of the timing model
    kept = []
    clocks = []
    setup = {}
    hold = set()
    outputs = {}
    constant = set()
    no_hold = set()
    for number, command in read_commands(args.sdc):
        name = command.split()[0]
        if name in SKIPPED_COMMANDS or name in INNER_COMMANDS:
            continue
        if name not in BOUNDARY_COMMANDS:
            fail(f"{args.sdc} line {number}: command {name} is not known to the boundary check")
        if name in ("set_input_delay", "set_output_delay"):
            command = re.sub(r"-reference_pin \[get_pins (\{[^}]*\}|\S+)\] ", "", command)
            clock = objects(command, "get_clocks")
            port = objects(command, "get_ports")
            if len(clock) != 1 or len(port) != 1:
                fail(f"{args.sdc} line {number}: expected one clock and one port in {command[:80]}")
            if name == "set_input_delay":
                if " -max" in command or " -min" not in command:
                    setup.setdefault(port[0], set()).add(clock[0])
                if " -min" in command or " -max" not in command:
                    hold.add(port[0])
            else:
                outputs.setdefault(port[0], set()).add(clock[0])
        elif any(query in command for query in INNER_OBJECTS):
            continue
        elif name == "create_clock":
            clocks.append(re.search(r"-name (\S+)", command).group(1))
        elif name == "set_case_analysis":
            constant.update(objects(command, "get_ports"))
        elif name == "set_false_path" and command.startswith("set_false_path -hold") and " -to " not in command:
            no_hold.update(objects(command, "get_ports"))
        kept.append(command)

    for port in list(setup) + list(outputs):
        if port not in bits:
            fail(f"{args.sdc}: port {port} is not a port of {args.module}")

    def timed(port):
        return port not in constant and not any(fnmatch.fnmatchcase(port, pattern) for pattern in untimed)

    expected_setup = sorted(port for port in setup if timed(port))
    expected_hold = sorted(port for port in hold if timed(port) and port not in no_hold)
    expected_outputs = sorted(port for port in outputs if timed(port))

    with open(args.boundary_sdc, "w") as out:
        out.write("\n".join(kept) + "\n")

    with open(args.expect, "w") as out:
        out.write(f"set expected_clocks {{{' '.join(clocks)}}}\n")
        out.write(f"set expected_ports {{{' '.join(sorted(bits))}}}\n")
        out.write(f"set expected_setup {{{' '.join(expected_setup)}}}\n")
        out.write(f"set expected_hold {{{' '.join(expected_hold)}}}\n")
        out.write(f"set expected_outputs {{{' '.join(expected_outputs)}}}\n")

    # the level as one cell between ports of the same names
    wrapper = args.module + "_wrapper"
    declarations = []
    connections = []
    for direction, name, width in ports:
        vector = "" if width is None else f"[{width[0]}:{width[1]}] "
        declarations.append(f"  {direction} {vector}{name};")
        connections.append(f"    .{name}({name})")
    with open(args.wrapper, "w") as out:
        out.write(f"module {wrapper} ({', '.join(name for _, name, _ in ports)});\n")
        out.write("\n".join(declarations) + "\n")
        out.write(f"  {args.module} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")

    print(f"boundary: {args.module} {args.mode} {len(kept)} port constraints, clocks {' '.join(clocks)}, "
          f"{len(expected_setup)} inputs with setup, {len(expected_hold)} with hold, "
          f"{len(expected_outputs)} outputs")


if __name__ == "__main__":
    main()
