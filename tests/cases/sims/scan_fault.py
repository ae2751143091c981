#!/usr/bin/env python3
"""Bad inputs for the scan simulation: a copy of a placed netlist with one scan fault.

swap: the scan inputs of two flops on different chains trade nets, so the chains cross.
enable: one flop's shift enable is tied low, so it captures its functional input in shift.
"""
import re
import sys


def pin(cell, name):
    found = re.search(rf"\.{name}\(([^()]*)\)", cell)
    return found.group(1).strip() if found else None


def chain_heads(text, flops):
    """The chain of each scan flop, named by the net it starts from, traced back through buffers and
    inverters."""
    through = {}
    for cell in re.finditer(r"^\s*(?:BUF|INV|HB)\w+ [^(]*\((.*?)\);", text, flags=re.S | re.M):
        output, source = pin(cell.group(0), "Y"), pin(cell.group(0), "A")
        if output and source:
            through[output] = source
    by_output = {pin(flop.group(0), "QN"): index for index, flop in enumerate(flops)}
    heads = {}
    for index, flop in enumerate(flops):
        net, seen = pin(flop.group(0), "SI"), 0
        while True:
            while net in through:
                net = through[net]
            if net not in by_output or seen > len(flops):
                break
            net, seen = pin(flops[by_output[net]].group(0), "SI"), seen + 1
        heads[index] = net
    return heads


def main():
    fault, source, target = sys.argv[1:4]
    text = open(source).read()
    flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+ [^(]*\((.*?)\);", text, flags=re.S))
    if len(flops) < 600:
        sys.exit(f"{source}: only {len(flops)} scan flops")
    first = flops[100]
    if fault == "swap":
        # A swap within one chain would close a loop, which the tracer finds before the simulation runs.
        heads = chain_heads(text, flops)
        others = [index for index in range(600, len(flops)) if heads[index] != heads[100]]
        if not others:
            sys.exit(f"{source}: every scan flop is on the chain of {heads[100]}")
        second = flops[others[0]]
    else:
        second = flops[600]

    if fault == "swap":
        inputs = [re.search(r"\.SI\(([^()]*)\)", flop.group(0)).group(1) for flop in (first, second)]
        edits = [(second, inputs[0]), (first, inputs[1])]
        for flop, net in edits:
            cell = re.sub(r"\.SI\([^()]*\)", f".SI({net})", flop.group(0))
            text = text[:flop.start()] + cell + text[flop.end():]
    elif fault == "enable":
        cell = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", first.group(0))
        text = text[:first.start()] + cell + text[first.end():]
    else:
        sys.exit(f"unknown fault {fault}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
