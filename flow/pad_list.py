import re
import sys

text = open(sys.argv[1]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pads = {}
for name, cell, x, y in re.findall(r"- (\S+) (sg13g2_IOPad\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", components):
    pads[name] = (cell, float(x) / units, float(y) / units)

# the port nets are written among the special nets
ports = {pad: port.replace("\\", "") for port, pad in re.findall(r"\( PIN (\S+) \) \( (\S+) pad \)", text)}

# clockwise from the north-west corner
sides = {"north": [], "east": [], "south": [], "west": []}
for name, (cell, x, y) in pads.items():
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    along = {"north": x, "east": -y, "south": -x, "west": y}[side]
    sides[side].append((along, name, cell, x, y))

print(f"{'number':>6}  {'side':<6} {'x (um)':>9} {'y (um)':>9}  {'pad':<28} {'cell':<20} port")
number = 0
for side in ("north", "east", "south", "west"):
    for _, name, cell, x, y in sorted(sides[side]):
        number += 1
        print(f"{number:>6}  {side:<6} {x:>9.2f} {y:>9.2f}  {name:<28} {cell:<20} {ports.get(name, '-')}")
