import re

import klayout.db as db

layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu

def um(value):
    return int(round(value / dbu))

# inside the seal ring
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
inner = seal.merged().holes()
inner.size(-um(2.0))

# process monitor keep-out, the placement blockage of the DEF
text = open(def_file).read()
scale = 1.0 / float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
keepout = db.Region()
for box in re.findall(r"- PLACEMENT\s+RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text):
    x1, y1, x2, y2 = (um(float(value) * scale) for value in box)
    keepout.insert(db.Box(x1, y1, x2, y2))

# Activ and GatPoly fill only where no cell, pad or macro stands, kept 1.5 um from their outlines,
# which lies beyond every spacing rule of the two fill layers
occupied = db.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith(("VIA_", "sealring")):
        occupied.insert(instance.bbox())
occupied.merge()
occupied.size(um(1.5))
free = inner - occupied - keepout

# one tile: an Activ square and a GatPoly bar beside it, 1.2 um apart (the rules ask 1.1), so that
# Activ comes to 40 % and GatPoly to 18 % wherever a tile fits
tile = layout.create_cell("bagley_fill_front")
tile.shapes(layout.layer(1, 22)).insert(db.Box(0, 0, um(4.4), um(4.4)))
tile.shapes(layout.layer(5, 22)).insert(db.Box(um(5.6), 0, um(7.6), um(4.4)))
tile_box = db.Box(0, 0, um(8.8), um(5.5))
before = top.child_instances()
top.fill_region(free, tile.cell_index(), tile_box, None)
tiles = top.child_instances() - before

print(f"fill: {tiles} Activ and GatPoly tiles over {free.area() * dbu * dbu / 1e6:.2f} mm2")

# Metal fill. The memories draw Metal1 to Metal4 and the pads every metal, so their outlines stand for
# their metal. Standard cells draw Metal1 alone, and filler cells only their rails, which the top
# cell's followpins cover, so Metal1 fill may stand between the rails of a filler cell. The wires are
# those of the top cell and its vias.
pads = db.Region()
memories = db.Region()
cells = db.Region()
via_cells = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        via_cells.append(instance.cell_index)
    elif name.startswith(("sealring", "bagley_fill", "sg13g2_fill_")):
        continue
    elif name.startswith("RM_IHPSG13"):
        memories.insert(instance.bbox())
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        pads.insert(instance.bbox())
    else:
        cells.insert(instance.bbox())
via_cells = sorted(set(via_cells))

def square_cell(name, number, size, pitch):
    square = layout.create_cell(name)
    offset = um((pitch - size) / 2)
    square.shapes(layout.layer(number, 22)).insert(db.Box(offset, offset, offset + um(size), offset + um(size)))
    return square.cell_index(), db.Box(0, 0, um(pitch), um(pitch))

# Large squares first, then small ones in what they leave, which is most of the room between the
# wires over the logic. Metal2 sets the sizes, since the memories hold little of it and the global
# density of Metal2 must still reach 35 %.
metals = [
    ("Metal1", 8, [pads, memories, cells], 0.6, [(4.0, 5.0), (1.4, 1.9)]),
    ("Metal2", 10, [pads, memories], 0.6, [(4.0, 5.0), (1.4, 1.9)]),
    ("Metal3", 30, [pads, memories], 0.6, [(4.0, 5.0), (1.4, 1.9)]),
    ("Metal4", 50, [pads, memories], 0.6, [(4.0, 5.0), (1.4, 1.9)]),
    ("Metal5", 67, [pads], 0.6, [(4.0, 5.0), (1.4, 1.9)]),
    ("TopMetal1", 126, [pads], 3.5, [(8.0, 11.0)]),
    ("TopMetal2", 134, [pads], 3.5, [(8.0, 11.0)]),
]
for name, number, outlines, space, squares in metals:
    wires = db.Region()
    for datatype in (0, 2):
        iterator = top.begin_shapes_rec(layout.layer(number, datatype))
        iterator.max_depth = 1
        iterator.unselect_all_cells()
        iterator.select_cells([top.cell_index()] + via_cells)
        wires.insert(iterator)
    blocked = wires.merged().sized(um(space))
    for region in outlines:
        blocked += region.sized(um(space))
    free = inner - blocked - keepout
    for index, (size, pitch) in enumerate(squares):
        fill_cell, fill_box = square_cell(f"bagley_fill_{name}_{index}", number, size, pitch)
        remaining = db.Region()
        before = top.child_instances()
        top.fill_region(free, fill_cell, fill_box, None, remaining, db.Vector(0, 0), None)
        print(f"fill: {name}, {top.child_instances() - before} arrays of {size:g} um squares over {free.area() * dbu * dbu / 1e6:.2f} mm2")
        free = remaining

layout.write(output_file)
