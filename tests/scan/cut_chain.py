#!/usr/bin/env python3
import argparse
import re

from trace_chains import CHAINS, Netlist, trace


def verilog_name(net):
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.models)
    test_mode = {"TEST_MODE": 1, "SCAN_EN": 1, "RST_N": 1}
    cache = {}
    chain = trace(netlist, arguments.chain, test_mode, cache)
    other = trace(netlist, (arguments.chain + 1) % CHAINS, test_mode, cache)
    for result in (chain, other):
        if "error" in result:
            raise SystemExit(f"cut: chain {result['chain']} is already broken, {result['error']}")

    # the flop in the middle of the chain takes its scan data from the middle of the next chain
    flops = [instance for instance, kind, _ in chain["elements"] if kind == "flop"]
    victim = flops[len(flops) // 2]
    donors = [instance for instance, kind, _ in other["elements"] if kind == "flop"]
    donor_net = netlist.pin(donors[len(donors) // 2], "Q")
    text = netlist.text
    statement = text[victim.start:victim.end]
    rewired, count = re.subn(r"\.SCD\(\s*(\\\S+\s|[^)\s]+)\s*\)", lambda _: f".SCD({verilog_name(donor_net)})", statement)
    if count != 1:
        raise SystemExit(f"cut: no single SCD pin on {victim.name}")
    with open(arguments.out, "w") as output:
        output.write(text[:victim.start] + rewired + text[victim.end:])
    print(f"cut: chain {arguments.chain} at flop {len(flops) // 2} of {len(flops)} ({victim.name.lstrip(chr(92))}), "
          f"SCD now on {donor_net.lstrip(chr(92))} of chain {other['chain']}")


if __name__ == "__main__":
    main()
