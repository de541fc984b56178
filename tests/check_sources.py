import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("log", help="floorplan log with the grid's feed points")
parser.add_argument("config", help="sign-off configuration")
arguments = parser.parse_args()

printed = {}
for line in open(arguments.log):
    match = re.match(r"pdn: source (\S+) (\S+) (\S+) (\S+)$", line.strip())
    if match:
        net, layer, x, y = match.groups()
        printed.setdefault(net, []).append((layer, round(float(x), 3), round(float(y), 3)))
if not printed:
    sys.exit(f"sources FAIL  no feed points in {arguments.log}")

configured = {}
with open(arguments.config, "rb") as stream:
    power = tomllib.load(stream).get("power", {})
for net, points in power.get("sources", {}).items():
    configured[net] = [(layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in points]

def decimal(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text

failures = 0
for net in sorted(set(printed) | set(configured)):
    layout_points = sorted(printed.get(net, []))
    config_points = sorted(configured.get(net, []))
    if layout_points == config_points:
        print(f"sources pass  {net}: {len(config_points)} feed points as in the layout")
        continue
    failures += 1
    missing = [point for point in layout_points if point not in config_points]
    stale = [point for point in config_points if point not in layout_points]
    print(f"sources FAIL  {net}: configuration lacks {missing}, names {stale} that the layout lacks")
    expected = ", ".join(f'["{layer}", {decimal(x)}, {decimal(y)}]' for layer, x, y in printed.get(net, []))
    print(f"              sources.{net} = [{expected}]")
sys.exit(1 if failures else 0)
