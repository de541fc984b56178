"""Write a copy of the final GDS without some of its antenna diodes, for ``make check-antenna``.

The placement puts an ``sg13g2_antennanp`` diode on the core edge in front of each output pad's
data input and the MISO pad's enable (instances ``pad_diode_*`` in the DEF), and the router's
antenna repair adds its own (``ANTENNA_*``). With ``pads`` the copy loses the first kind, with
``all`` both. Each instance is found in the GDS by its cell and its origin: at the DEF's
placement point for an unflipped row (N), and one row height (3.78 um) above it for a flipped
one (FS), whose GDS instance is mirrored. An instance named in the DEF and not found stops the
script.

usage: $PYTHON_EXE tests/antenna/drop_diodes.py pads|all FINAL.def FINAL.gds OUT.gds
"""
import re
import sys

import klayout.db as db

DIODE = "sg13g2_antennanp"
ROW_UM = 3.78
PREFIXES = {"pads": "pad_diode_", "all": "(?:pad_diode_|ANTENNA_)"}


def diodes(def_path, prefix):
    units = None
    places = {}
    pattern = re.compile(r"^\s*-\s+(" + prefix + r"\S+)\s+" + DIODE + r"\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            match = pattern.match(line)
            if match:
                places[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    if units is None:
        sys.exit("drop_diodes: no UNITS line in the DEF")
    return units, places


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in PREFIXES:
        sys.exit(__doc__)
    mode, def_path, gds_path, out_path = sys.argv[1:]
    units, places = diodes(def_path, PREFIXES[mode])
    if not places:
        sys.exit("drop_diodes: no such diode in the DEF")
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    diode = layout.cell(DIODE)
    if diode is None:
        sys.exit("drop_diodes: no cell " + DIODE + " in the GDS")
    scale = layout.dbu * units
    row = round(ROW_UM * units)
    found = {}
    for inst in list(top.each_inst()):
        if inst.cell_index != diode.cell_index():
            continue
        trans = inst.trans
        x = round(trans.disp.x * scale)
        y = round(trans.disp.y * scale) - (row if trans.is_mirror() else 0)
        if (x, y) in places:
            found[places[(x, y)]] = (x, y)
            inst.delete()
    missing = sorted(set(places.values()) - set(found))
    if missing:
        sys.exit("drop_diodes: not found in the GDS: " + ", ".join(missing))
    layout.write(out_path)
    for name in sorted(found):
        x, y = found[name]
        print(f"drop_diodes: removed {name} at ({x / units:.2f}, {y / units:.2f}) um")
    print(f"drop_diodes: {len(found)} diodes removed")


if __name__ == "__main__":
    main()
