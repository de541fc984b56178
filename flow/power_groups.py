#!/usr/bin/env python3
"""Power by group and the registers of the free clock, from a sign-off power run.

Reads the clock sinks that the clock report writes from the routed database (each register and
the cell that drives its clock, past buffers and inverters), and the sign-off's per-instance
power and pin activity of the workload run at the typical corner.
"""

import argparse
import collections
import re
import sys

CLOCK_ROOT = "u_pad_CLK_IN"
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clock_trunk_|sram_clock_|split)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def plain(name):
    return name.replace("\\", "")


def group_of(instance):
    parts = plain(instance).split(".")
    unit = parts[1] if len(parts) > 2 and parts[0] == "u_core" else parts[0]
    register = re.sub(r"\$.*$", "", ".".join(parts[2:] if unit != parts[0] else parts[1:]))
    register = re.sub(r"\[\d+\]", "", register)
    return unit, register


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_groups: unexpected header in {path}")
        total = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[plain(fields[0])] = (fields[1], float(fields[total]))
    return power


def read_activity(path):
    rates = {}
    with open(path) as lines:
        for line in lines:
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.strip())
            if not match:
                sys.exit(f"power_groups: unparsed activity line: {line.strip()[:80]}")
            rates[plain(match.group(1))] = float(match.group(2))
    if not rates:
        sys.exit(f"power_groups: no pin activity in {path}")
    return rates


def read_sinks(path):
    sinks = {}
    with open(path) as table:
        if table.readline().split("\t")[:3] != ["instance", "cell", "source"]:
            sys.exit(f"power_groups: unexpected header in {path}")
        for line in table:
            instance, cell, source, _ = line.rstrip("\n").split("\t")
            sinks[plain(instance)] = (cell, plain(source))
    return sinks


def kind(instance, cell):
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    if re.match(r"sg13g2_s?dfrbp|sg13g2_dllrq", cell):
        return "register clock pins and state"
    if cell.startswith("sg13g2_buf_") and CLOCK_TREE.match(instance):
        return "clock tree buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power run")
    parser.add_argument("--activity", required=True, help="activity.tcl of the sign-off power run")
    args = parser.parse_args()

    power = read_power(args.power)
    rates = read_activity(args.activity)
    sinks = read_sinks(args.sinks)

    # power by group
    groups = collections.defaultdict(lambda: [0, 0.0])
    for instance, (cell, watts) in power.items():
        group = groups[kind(instance, cell)]
        group[0] += 1
        group[1] += watts
    print("power by group (mW)")
    print(f"{'group':34s} {'cells':>7s} {'mW':>8s}")
    for name, (cells, watts) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{name:34s} {cells:7d} {watts * 1e3:8.3f}")
    print(f"{'total':34s} {sum(g[0] for g in groups.values()):7d} {sum(g[1] for g in groups.values()) * 1e3:8.3f}")

    # registers by clock source
    missing = [instance for instance in sinks if instance not in power]
    if missing:
        sys.exit(f"power_groups: {len(missing)} clock sinks have no power figure, first {missing[0]}")
    gates = {instance for instance, (cell, _) in sinks.items() if cell.startswith("sg13g2_slgcp")}
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for instance, (cell, source) in sinks.items():
        if not re.match(r"sg13g2_s?dfrbp|sg13g2_dllrq", cell):
            continue
        clock = "free" if source == CLOCK_ROOT else "gated" if source in gates else "other"
        entry = registers[(clock,) + group_of(instance)]
        entry[0] += 1
        entry[1] += rates.get(instance + ".CLK", float("nan")) / 2
        entry[2] += rates.get(instance + ".Q", 0.0) / 2
        entry[3] += power[instance][1]
    titles = {
        "free": "registers that take every clk edge, with no gate between them and the CLK_IN pad",
        "gated": "registers behind a clock gate",
        "other": "registers of the rck, sck and sclk domains",
    }
    for clock in ("free", "gated", "other"):
        rows = [(key, value) for key, value in registers.items() if key[0] == clock]
        print()
        print(f"{titles[clock]} (clock and data rates per register, in the workload)")
        print(f"{'unit':18s} {'group':38s} {'registers':>9s} {'clock MHz':>9s} {'data /s':>9s} {'mW':>7s}")
        count = 0
        watts = 0.0
        for (_, unit, register), (number, clock_rate, data_rate, total) in sorted(rows, key=lambda row: -row[1][3]):
            count += number
            watts += total
            print(f"{unit:18s} {register[:38]:38s} {number:9d} {clock_rate / number / 1e6:9.2f} {data_rate / number:9.0f} {total * 1e3:7.3f}")
        print(f"{'total':57s} {count:9d} {'':9s} {'':9s} {watts * 1e3:7.3f}")


if __name__ == "__main__":
    main()
