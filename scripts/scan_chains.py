#!/usr/bin/env python3
"""Scan chains of a placed netlist, traced from each scan_out back to its scan_in.

Writes one line per chain (port, flops, inversion parity) for the scan simulation. A block
instance on a chain (a lane at the top) counts with the chains traced in its own netlist.
"""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def statements(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    # escaped names end at white space and may hold any other character
    names = {}

    def keep(match):
        key = f"@{len(names)}@"
        names[key] = match.group(0).strip()
        return key + " "

    text = re.sub(r"\\\S+\s", keep, text)
    for statement in text.split(";"):
        yield " ".join(statement.split()), names


def bits(value, names):
    value = value.strip()
    if value.startswith("{"):
        parts = [part.strip() for part in value[1:-1].split(",")]
    else:
        parts = [value]
    parts = [names.get(part, part) for part in parts if part]
    # the last element of a concatenation is bit 0
    return list(reversed(parts))


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.alias = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        for statement, names in statements(path):
            if not statement or statement.startswith(("module", "endmodule", "wire")):
                continue
            words = statement.split()
            if words[0] in ("input", "output"):
                width = 1
                match = re.match(r"(input|output)\s*\[(\d+):(\d+)\]\s*(.*)", statement)
                if match:
                    width = int(match.group(2)) - int(match.group(3)) + 1
                    port_names = match.group(4)
                else:
                    port_names = statement.split(None, 1)[1]
                for name in port_names.split(","):
                    self.ports[name.strip()] = (words[0], width)
                continue
            if words[0] == "assign":
                left, right = statement[len("assign"):].split("=")
                left = names.get(left.strip(), left.strip())
                right = names.get(right.strip(), right.strip())
                self.alias[left] = right
                continue
            match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement)
            if not match:
                continue
            cell, instance, body = match.groups()
            instance = names.get(instance, instance)
            self.cells[instance] = cell
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", body):
                nets = bits(value, names)
                for index, net in enumerate(nets):
                    key = pin if len(nets) == 1 and not value.strip().startswith("{") else f"{pin}[{index}]"
                    connections[key] = net
            self.pins[instance] = connections
            for pin, net in connections.items():
                if self.is_output(cell, pin):
                    self.drivers.setdefault(net, []).append((instance, pin))

    @staticmethod
    def is_output(cell, pin):
        if "ASAP7" in cell:
            return pin in OUTPUT_PINS
        return pin.startswith(("scan_out", "pk_", "clk_sel", "rd_out", "rdata_out"))

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name


def port_bits(netlist, port):
    width = netlist.ports.get(port, ("", 0))[1]
    return [f"{port}[{index}]" for index in range(width)] if width > 1 else [port] if width else []


def trace(netlist, out_port, blocks, visited):
    """Walk back from out_port to a scan_in bit: flops, parity, buffers and inverters, the scan_in bit or a fault."""
    net = netlist.net(out_port)
    flops = 0
    parity = 0
    cells = 0
    scan_inputs = {netlist.net(bit): bit for bit in port_bits(netlist, "scan_in")}
    while True:
        if net in scan_inputs:
            return flops, parity, cells, scan_inputs[net], None
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return flops, parity, cells, None, f"net {net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        cell = netlist.cells[instance]
        if cell.startswith("SDFH"):
            if instance in visited:
                return flops, parity, cells, None, f"{instance} is on the chain twice or on two chains"
            visited.add(instance)
            flops += 1
            parity ^= 1
            net = netlist.pins[instance].get("SI")
        elif cell.startswith(("BUF", "HB")):
            cells += 1
            net = netlist.pins[instance].get("A")
        elif cell.startswith(("INV", "CKINV")):
            cells += 1
            parity ^= 1
            net = netlist.pins[instance].get("A")
        elif cell.startswith("AND2") and instance.split("/")[-1].startswith("scan_out_gate"):
            # the gate that holds scan_out at 0 outside test mode passes the chain in test mode
            cells += 1
            net = netlist.pins[instance].get("A")
        elif cell in blocks and pin.startswith("scan_out"):
            index = int(re.search(r"\[(\d+)\]", pin).group(1)) if "[" in pin else 0
            block_flops, block_parity = blocks[cell][index]
            flops += block_flops
            parity ^= block_parity
            net = netlist.pins[instance].get(f"scan_in[{index}]", netlist.pins[instance].get("scan_in"))
        else:
            return flops, parity, cells, None, f"{instance} ({cell}) pin {pin} drives the chain"
        if net is None:
            return flops, parity, cells, None, f"{instance} has no scan input connected"
        net = netlist.net(net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=CHAINS",
                        help="chains of a block instantiated in this netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    blocks = {}
    for item in args.block:
        module, path = item.split("=")
        chains = {}
        for line in open(path):
            port, flops, parity = line.split()
            chains[int(re.search(r"(\d+)", port).group(1)) if "[" in port else 0] = (int(flops), int(parity))
        blocks[module] = chains

    netlist = Netlist(args.netlist)
    outputs = port_bits(netlist, "scan_out")
    if not outputs:
        print(f"FAIL scan chains: {args.netlist} has no scan_out port")
        return 1

    failed = False
    visited = set()
    lines = []
    for out_port in outputs:
        flops, parity, cells, source, problem = trace(netlist, out_port, blocks, visited)
        expected = out_port.replace("scan_out", "scan_in")
        if problem:
            print(f"FAIL chain {out_port}: broken after {flops} flops, {problem}")
            failed = True
        elif source != expected:
            # still listed, so that the simulation shows what the crossing does
            print(f"FAIL chain {out_port}: starts at {source}, not {expected}, after {flops} flops")
            failed = True
            lines.append(f"{out_port} {flops} {parity}\n")
        else:
            print(f"chain {expected} -> {out_port}: {flops} flops, {cells} buffers and inverters, "
                  f"output {'inverted' if parity else 'true'}")
            lines.append(f"{out_port} {flops} {parity}\n")

    # every scan flop of this netlist belongs to exactly one chain
    scan_flops = {name for name, cell in netlist.cells.items() if cell.startswith("SDFH")}
    missing = sorted(scan_flops - visited)
    if missing:
        print(f"FAIL scan chains: {len(missing)} of {len(scan_flops)} scan flops on no chain, such as {missing[0]}")
        failed = True
    else:
        print(f"all {len(scan_flops)} scan flops of {args.netlist} are on the chains")

    with open(args.output, "w") as handle:
        handle.writelines(lines)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
