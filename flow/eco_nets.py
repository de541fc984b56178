#!/usr/bin/env python3
"""Hold and splice the routed nets of an engineering change.

held:   writes a copy of a DEF in which every net but the changed ones is special, its wiring turned
        into special rectangles and vias, so that the router sees it as fixed and routes the changed
        nets alone.
splice: puts the changed nets' wiring from the router's DEF into the DEF of the change.
"""

import argparse
import re
import sys


# manufacturing grid of the kit
GRID_UM = 0.005


def fail(message):
    sys.exit(f"eco_nets: {message}")


def layer_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing = words[1], False
        elif layer and words[0] == "TYPE":
            routing = words[1] == "ROUTING"
        elif layer and routing and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1].rstrip(";"))
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    return widths


def sections(lines):
    """Line indices of each section's head and END line."""
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|SPECIALNETS|NETS) (\d+) ;", line)
        if match:
            found[match.group(1)] = [index, None]
        match = re.match(r"^END (VIAS|SPECIALNETS|NETS)\s*$", line)
        if match and match.group(1) in found:
            found[match.group(1)][1] = index
    for name in ("SPECIALNETS", "NETS"):
        if name not in found or found[name][1] is None:
            fail(f"no {name} section")
    return found


def entries(lines, head, end):
    """Each net of a section as (name, text), text being its lines up to the closing ';'."""
    result = []
    current = None
    for line in lines[head + 1:end]:
        if current is None:
            match = re.match(r"^\s*- (\S+)", line)
            if not match:
                fail(f"unexpected line in nets: {line.strip()}")
            current = [match.group(1), []]
        current[1].append(line)
        if line.rstrip().endswith(";"):
            result.append((current[0], current[1]))
            current = None
    if current is not None:
        fail(f"net {current[0]} is not closed")
    return result


def tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def special_net(name, text, widths, units):
    """The net's connections and use, with its wiring as special rectangles and vias."""
    words = tokens(" ".join(line.strip() for line in text))
    if words[-1] != ";":
        fail(f"net {name} does not end with ';'")
    words = words[2:-1]

    connections = []
    use = None
    shapes = []
    vias = []
    index = 0
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append(" ".join(words[index:close + 1]))
        index = close + 1

    while index < len(words):
        word = words[index]
        if word != "+":
            fail(f"net {name}: unexpected '{word}'")
        keyword = words[index + 1]
        index += 2
        if keyword == "USE":
            use = words[index]
            index += 1
            continue
        if keyword == "NONDEFAULTRULE":
            index += 1
            continue
        if keyword != "ROUTED":
            fail(f"net {name}: option {keyword} is not handled")
        # one path element after another, each starting with its layer
        while index < len(words) and words[index] != "+":
            if words[index] == "NEW":
                index += 1
            layer = words[index]
            index += 1
            if layer not in widths:
                fail(f"net {name}: layer {layer} has no width")
            while words[index] in ("TAPER",):
                index += 1
            half = round(widths[layer] * units / 2)
            points = []
            while index < len(words) and words[index] not in ("NEW", "+"):
                if words[index] == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if len(values) not in (2, 3):
                        fail(f"net {name}: point {values}")
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else half
                    points.append((x, y, extension))
                    index = close + 1
                elif words[index] == "RECT":
                    values = [int(value) for value in words[index + 2:index + 6]]
                    if len(points) != 1 or words[index + 1] != "(" or words[index + 6] != ")":
                        fail(f"net {name}: patch without one point")
                    x, y, _ = points[0]
                    box = [x + values[0], y + values[1], x + values[2], y + values[3]]
                    # the database keeps a special rectangle as a wire, so one side must be even;
                    # the router's patches may have two odd sides, and the copy grows by one
                    # manufacturing grid step
                    if (box[2] - box[0]) % 2 and (box[3] - box[1]) % 2:
                        box[2] += round(GRID_UM * units)
                    shapes.append(f"+ RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
                    points = []
                    index += 7
                else:
                    via = words[index]
                    if not points:
                        fail(f"net {name}: via {via} without a point")
                    x, y, _ = points[-1]
                    vias.append(f"{layer} {2 * half} ( {x} {y} ) {via}")
                    index += 1
                    if index < len(words) and words[index] == "(":
                        fail(f"net {name}: path goes on after via {via}")
            for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
                if x1 != x2 and y1 != y2:
                    fail(f"net {name}: diagonal segment")
                if (x1, y1) > (x2, y2):
                    (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
                if y1 == y2:
                    box = (x1 - e1, y1 - half, x2 + e2, y2 + half)
                else:
                    box = (x1 - half, y1 - e1, x2 + half, y2 + e2)
                shapes.append(f"+ RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")

    head = f"    - {name} {' '.join(connections)}".rstrip()
    body = [f"      {shape}" for shape in shapes]
    if vias:
        body.append(f"      + ROUTED {vias[0]}")
        body.extend(f"        NEW {via}" for via in vias[1:])
    tail = f"      + USE {use} ;" if use else "      ;"
    return [head + "\n"] + [line + "\n" for line in body] + [tail + "\n"]


def held(arguments):
    lines = open(arguments.def_file).readlines()
    units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    widths = layer_widths(arguments.lef)
    changed = set(open(arguments.changed).read().split())
    found = sections(lines)
    special_head, special_end = found["SPECIALNETS"]
    nets_head, nets_end = found["NETS"]

    special = entries(lines, special_head, special_end)
    nets = entries(lines, nets_head, nets_end)
    names = {name for name, _ in nets}
    missing = changed - names
    if missing:
        fail(f"changed nets not in the DEF: {' '.join(sorted(missing))}")

    held_lines = []
    routed = []
    for name, text in nets:
        if name in changed:
            routed.append(text)
        else:
            held_lines.extend(special_net(name, text, widths, units))

    output = lines[:special_head]
    output.append(f"SPECIALNETS {len(special) + len(nets) - len(routed)} ;\n")
    output.extend(lines[special_head + 1:special_end])
    output.extend(held_lines)
    output.append("END SPECIALNETS\n")
    output.extend(lines[special_end + 1:nets_head])
    output.append(f"NETS {len(routed)} ;\n")
    for text in routed:
        output.extend(text)
    output.extend(lines[nets_end:])
    open(arguments.output, "w").writelines(output)
    print(f"eco_nets: {len(nets) - len(routed)} nets held as special wiring, {len(routed)} left to route")


def via_definitions(lines, found):
    if "VIAS" not in found:
        return {}
    head, end = found["VIAS"]
    result = {}
    current = None
    for line in lines[head + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = match.group(1)
            result[current] = []
        if current is None:
            fail(f"unexpected line in vias: {line.strip()}")
        result[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return result


def splice(arguments):
    lines = open(arguments.def_file).readlines()
    routed_lines = open(arguments.routed).readlines()
    changed = set(open(arguments.changed).read().split())
    found = sections(lines)
    routed_found = sections(routed_lines)

    routed = {name: text for name, text in entries(routed_lines, *routed_found["NETS"]) if name in changed}
    missing = changed - set(routed)
    if missing:
        fail(f"changed nets not routed: {' '.join(sorted(missing))}")
    for name, text in routed.items():
        if "+ ROUTED" not in "".join(text):
            fail(f"net {name} has no wiring")

    # vias that the router made for the changed nets
    vias = via_definitions(lines, found)
    routed_vias = via_definitions(routed_lines, routed_found)
    added_vias = []
    for name, definition in routed_vias.items():
        used = any(re.search(rf"\s{re.escape(name)}\s", "".join(text) + " ") for text in routed.values())
        if used and name not in vias:
            added_vias.append(definition)
        elif used and vias[name] != definition:
            fail(f"via {name} differs between the two DEF files")

    # the scratch session's spacing rule stays behind: the wiring keeps its clearance without it
    rules = set()
    inside = False
    for line in lines:
        if line.startswith("NONDEFAULTRULES"):
            inside = True
        elif line.startswith("END NONDEFAULTRULES"):
            inside = False
        elif inside and re.match(r"^\s*- (\S+)", line):
            rules.add(line.split()[1])
    for name, text in routed.items():
        for rule in set(re.findall(r"\+ NONDEFAULTRULE (\S+)", "".join(text))) - rules:
            routed[name] = [re.sub(rf"\s*\+ NONDEFAULTRULE {re.escape(rule)}(?=\s|$)", "", line) for line in text]

    nets_head, nets_end = found["NETS"]
    output = []
    index = 0
    if added_vias:
        vias_head, vias_end = found["VIAS"]
        output.extend(lines[:vias_head])
        output.append(f"VIAS {len(vias) + len(added_vias)} ;\n")
        output.extend(lines[vias_head + 1:vias_end])
        for definition in added_vias:
            output.extend(definition)
        index = vias_end
    output.extend(lines[index:nets_head + 1])
    spliced = 0
    for name, text in entries(lines, nets_head, nets_end):
        if name in changed:
            output.extend(routed[name])
            spliced += 1
        else:
            output.extend(text)
    output.extend(lines[nets_end:])
    open(arguments.output, "w").writelines(output)
    print(f"eco_nets: {spliced} nets spliced, {len(added_vias)} vias added")


parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("held")
command.add_argument("def_file")
command.add_argument("--lef", required=True)
command.add_argument("--changed", required=True)
command.add_argument("--output", required=True)
command.set_defaults(run=held)
command = commands.add_parser("splice")
command.add_argument("def_file")
command.add_argument("--routed", required=True)
command.add_argument("--changed", required=True)
command.add_argument("--output", required=True)
command.set_defaults(run=splice)
arguments = parser.parse_args()
arguments.run(arguments)
