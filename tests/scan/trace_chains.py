#!/usr/bin/env python3
import argparse
import re

CHAINS = 4

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
MODULE = re.compile(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", re.S)
OUTPUT = re.compile(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_$]*(?:\s*,\s*[A-Za-z_][A-Za-z0-9_$]*)*)")


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}


class Netlist:
    def __init__(self, path, model_paths):
        self.text = open(path).read()
        self.outputs = {}
        for model_path in model_paths:
            for match in MODULE.finditer(open(model_path).read()):
                names = set()
                for declaration in OUTPUT.finditer(match.group(2)):
                    names.update(name.strip() for name in declaration.group(1).split(","))
                self.outputs[match.group(1)] = names
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.parse()

    def parse(self):
        statement = []
        for match in TOKEN.finditer(self.text):
            token = match.group(0)
            if token == ";":
                self.statement(statement, match.end())
                statement = []
            else:
                statement.append((token, match.start()))
        if not self.instances:
            raise SystemExit("trace: no cell instances found")

    def statement(self, tokens, end):
        words = [token for token, _ in tokens]
        if len(words) < 3 or words[2] != "(" or words[0] in ("module", "input", "output", "inout", "wire", "assign"):
            return
        cell, name = words[0], words[1]
        if cell not in self.outputs:
            raise SystemExit(f"trace: no model for cell {cell} ({name})")
        instance = Instance(cell, name, tokens[0][1], end)
        position = 3
        while position < len(words):
            if words[position] != ".":
                position += 1
                continue
            pin = words[position + 1]
            depth = 0
            expression = []
            position += 2
            while True:
                word = words[position]
                if word == "(":
                    depth += 1
                    if depth == 1:
                        position += 1
                        continue
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(word)
                position += 1
            nets = self.nets(expression)
            instance.pins[pin] = nets
            output = pin in self.outputs[cell]
            for net in nets:
                if net is None:
                    continue
                if output:
                    if net in self.drivers:
                        raise SystemExit(f"trace: net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.instances[name] = instance

    @staticmethod
    def nets(expression):
        # single nets and bus bits only, constants are None
        items = []
        current = []
        for word in expression:
            if word in ("{", "}", ","):
                if current:
                    items.append(current)
                current = []
            else:
                current.append(word)
        if current:
            items.append(current)
        nets = []
        for item in items:
            if item[0][0].isdigit():
                nets.append(None)
            elif len(item) == 4 and item[1] == "[":
                nets.append(f"{item[0]}[{item[2]}]")
            else:
                nets.append(item[0])
        return nets

    def pin(self, instance, pin):
        nets = instance.pins.get(pin)
        if not nets or len(nets) != 1:
            return None
        return nets[0]

    def pad_port(self, instance):
        return self.pin(instance, "pad")

    def is_scan_flop(self, instance):
        return "SCD" in instance.pins and "SCE" in instance.pins

    def is_lockup(self, instance):
        return instance.cell.startswith("sg13g2_dllrq") and instance.name.lstrip("\\").startswith("scan_lockup_")


def through_buffer(instance):
    # input pin and inversion of a single-input driver, or None
    cell = instance.cell
    if re.match(r"sg13g2_(buf|dlygate4sd\d)_\d+$", cell):
        return "A", 0
    if re.match(r"sg13g2_inv_\d+$", cell):
        return "A", 1
    return None


def through_and(netlist, instance, test_mode):
    # the input that a two-input AND passes while its other input holds 1 in shift, or None
    if not re.match(r"sg13g2_and2_\d+$", instance.cell):
        return None
    for passed, held in (("A", "B"), ("B", "A")):
        if static_value(netlist, netlist.pin(instance, held), test_mode) == 1:
            return passed
    return None


def static_value(netlist, net, test_mode):
    parity = 0
    for _ in range(1000):
        if net is None or net not in netlist.drivers:
            return None
        instance, pin = netlist.drivers[net]
        step = through_buffer(instance)
        if step:
            parity ^= step[1]
            net = netlist.pin(instance, step[0])
        elif instance.cell == "sg13g2_tiehi":
            return 1 ^ parity
        elif instance.cell == "sg13g2_tielo":
            return parity
        elif pin == "p2c":
            port = netlist.pad_port(instance)
            if port not in test_mode:
                return None
            return test_mode[port] ^ parity
        else:
            return None
    return None


def clock_root(netlist, net, test_mode, cache):
    # pad port and inversion seen by a clock pin in shift mode
    path = []
    parity = 0
    root = None
    for _ in range(1000):
        if net in cache:
            root, inner = cache[net]
            parity ^= inner
            break
        path.append((net, parity))
        if net is None or net not in netlist.drivers:
            root = f"undriven net {net}"
            break
        instance, pin = netlist.drivers[net]
        step = through_buffer(instance)
        if step:
            parity ^= step[1]
            net = netlist.pin(instance, step[0])
        elif re.match(r"sg13g2_s?lgcp_\d+$", instance.cell):
            net = netlist.pin(instance, "CLK")
        elif re.match(r"sg13g2_mux2_\d+$", instance.cell):
            select = static_value(netlist, netlist.pin(instance, "S"), test_mode)
            if select is None:
                root = f"mux {instance.name} with unknown select"
                break
            net = netlist.pin(instance, "A1" if select else "A0")
        elif pin == "p2c":
            root = netlist.pad_port(instance)
            break
        else:
            root = f"{instance.cell} {instance.name}"
            break
    for seen, before in path:
        cache[seen] = (root, parity ^ before)
    return root, parity


def trace(netlist, chain, test_mode, cache):
    # back from the scan output pad to a scan input pad
    port = f"SCAN_OUT[{chain}]"
    if port not in netlist.drivers:
        return {"chain": chain, "error": f"{port} has no pad"}
    pad, _ = netlist.drivers[port]
    net = netlist.pin(pad, "c2p")
    elements = []
    parity = 0
    seen = set()
    while True:
        if net is None or net not in netlist.drivers:
            return {"chain": chain, "error": f"undriven or constant net {net} after {len(elements)} flops and latches"}
        if net in seen:
            return {"chain": chain, "error": f"loop at net {net}"}
        seen.add(net)
        instance, pin = netlist.drivers[net]
        step = through_buffer(instance)
        if step:
            parity ^= step[1]
            net = netlist.pin(instance, step[0])
        elif through_and(netlist, instance, test_mode):
            net = netlist.pin(instance, through_and(netlist, instance, test_mode))
        elif netlist.is_scan_flop(instance) and pin == "Q":
            elements.append((instance, "flop", clock_root(netlist, netlist.pin(instance, "CLK"), test_mode, cache)))
            net = netlist.pin(instance, "SCD")
        elif netlist.is_lockup(instance) and pin == "Q":
            elements.append((instance, "lockup", clock_root(netlist, netlist.pin(instance, "GATE_N"), test_mode, cache)))
            net = netlist.pin(instance, "D")
        elif pin == "p2c":
            source = netlist.pad_port(instance)
            if source != f"SCAN_IN[{chain}]":
                return {"chain": chain, "error": f"reaches {source} after {len(elements)} flops and latches"}
            break
        else:
            return {"chain": chain, "error": f"reaches {instance.cell} {instance.name} pin {pin} after {len(elements)} flops and latches"}
    elements.reverse()
    return {"chain": chain, "elements": elements, "invert": parity}


def shift_delay(result):
    # times in quarter periods: SCAN_IN changes a quarter period after a rising edge of CLK_IN,
    # SCAN_OUT is sampled just before the next rising edge
    valid = 1
    for instance, kind, (root, inverted) in result["elements"]:
        if root != "CLK_IN":
            result["error"] = f"{instance.name} clocked from {root} in shift"
            return None
        if kind == "flop":
            edge = 2 if inverted else 0
            valid = valid + 1 + (edge - valid - 1) % 4
        else:
            opening = 0 if inverted else 2
            if (valid - opening) % 4 >= 2:
                valid = valid + (opening - valid) % 4
    return -(-(valid - 3) // 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--args", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.models)
    test_mode = {"TEST_MODE": 1, "SCAN_EN": 1, "RST_N": 1}
    cache = {}
    plusargs = []
    on_chains = 0
    for chain in range(CHAINS):
        result = trace(netlist, chain, test_mode, cache)
        delay = -1
        if "elements" in result:
            delay = shift_delay(result)
        if delay is None or "error" in result:
            delay = -1
            print(f"chain {chain}: broken, {result['error']}")
            flops = lockups = falling = 0
        else:
            kinds = [kind for _, kind, _ in result["elements"]]
            flops = kinds.count("flop")
            lockups = kinds.count("lockup")
            falling = sum(1 for _, kind, (_, inverted) in result["elements"] if kind == "flop" and inverted)
            on_chains += flops
            print(f"chain {chain}: SCAN_IN[{chain}] -> SCAN_OUT[{chain}], {flops} flops ({falling} on the falling edge), "
                  f"{lockups} lockup latches, {'inverting' if result['invert'] else 'non-inverting'}, shift delay {delay} cycles")
        plusargs += [f"+delay{chain}={delay}", f"+flops{chain}={flops}", f"+lockups{chain}={lockups}",
                     f"+invert{chain}={result.get('invert', 0)}"]
    scan_flops = sum(1 for instance in netlist.instances.values() if netlist.is_scan_flop(instance))
    print(f"scan flops: {on_chains} on intact chains of {scan_flops} in the netlist")
    with open(arguments.args, "w") as output:
        output.write(" ".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
