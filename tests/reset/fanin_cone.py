#!/usr/bin/env python3
"""Print the fan-in cone of an instance pin in a flat gate-level netlist, back to flops, latches,
pads and ports."""
import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "p2c"}
STOP_CELLS = re.compile(r"^sg13g2_(s?dfr|dll|dlh|sdl|IOPad)")


def read_netlist(path):
    text = open(path).read()
    drivers = {}
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        name = name.lstrip("\\")
        pins = dict((pin, net.strip().lstrip("\\").strip())
                    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return cells, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instance")
    parser.add_argument("pin")
    args = parser.parse_args()
    cells, drivers = read_netlist(args.netlist)
    if args.instance not in cells:
        sys.exit(f"cone: no instance {args.instance}")
    cell, pins = cells[args.instance]
    if args.pin not in pins:
        sys.exit(f"cone: {args.instance} has no pin {args.pin}")

    print(f"{args.instance} ({cell}) {args.pin} <- {pins[args.pin]}")
    seen = set()
    pending = [(pins[args.pin], 1)]
    while pending:
        net, depth = pending.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        indent = "  " * depth
        if net not in drivers:
            print(f"{indent}{net}: port or undriven")
            continue
        name, pin = drivers[net]
        cell, cell_pins = cells[name]
        inputs = [(p, n) for p, n in cell_pins.items() if p not in OUTPUT_PINS]
        if STOP_CELLS.match(cell):
            print(f"{indent}{net} <- {name} ({cell}) {pin}")
            continue
        print(f"{indent}{net} <- {name} ({cell}) {pin} <- " + ", ".join(f"{p} {n}" for p, n in inputs))
        for _, source in reversed(inputs):
            pending.append((source, depth + 1))


if __name__ == "__main__":
    main()
