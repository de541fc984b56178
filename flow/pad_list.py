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

# leads as the package numbers them: counterclockwise seen from the top, lead 1 at the north end of
# the west side
sides = {"west": [], "south": [], "east": [], "north": []}
for name, (cell, x, y) in pads.items():
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    along = {"west": -y, "south": x, "east": y, "north": -x}[side]
    # centre of the 80 x 180 um pad, turned on the east and west sides
    width, height = (80.0, 180.0) if side in ("north", "south") else (180.0, 80.0)
    sides[side].append((along, name, cell, x + width / 2, y + height / 2))

supplies = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
print(f"{'lead':>4}  {'side':<5}  {'x (um)':>8}  {'y (um)':>8}  {'pad':<24}  {'cell':<22}  {'kind':<6}  signal")
number = 0
for side in ("west", "south", "east", "north"):
    for _, name, cell, x, y in sorted(sides[side]):
        number += 1
        kind = "supply" if cell in supplies else "signal"
        signal = supplies.get(cell, ports.get(name, "?"))
        print(f"{number:>4}  {side:<5}  {x:>8.2f}  {y:>8.2f}  {name:<24}  {cell:<22}  {kind:<6}  {signal}")
if number != 72:
    sys.exit(f"{number} pads found, 72 expected")
