#!/usr/bin/env python3
"""Bad inputs for the scan simulation: a copy of a placed netlist with one scan fault.

swap: the scan inputs of two flops, 500 flops apart in file order, trade nets.
enable: one flop's shift enable is tied low, so it captures its functional input in shift.
"""
import re
import sys


def main():
    fault, source, target = sys.argv[1:4]
    text = open(source).read()
    flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+ [^(]*\((.*?)\);", text, flags=re.S))
    if len(flops) < 600:
        sys.exit(f"{source}: only {len(flops)} scan flops")
    first, second = flops[100], flops[600]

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
