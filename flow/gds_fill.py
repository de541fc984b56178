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

# outlines: the memories draw Metal1 to Metal4 and the pads every metal, so their outlines stand for
# their metal. Standard cells draw Metal1 alone, and filler cells only their rails, which the top
# cell's followpins cover, so Metal1 fill may stand between the rails of a filler cell.
pads = db.Region()
memories = db.Region()
cells = db.Region()
occupied = db.Region()
via_cells = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        via_cells.append(instance.cell_index)
        continue
    if name.startswith("sealring"):
        continue
    occupied.insert(instance.bbox())
    if name.startswith("sg13g2_fill_"):
        continue
    elif name.startswith("RM_IHPSG13"):
        memories.insert(instance.bbox())
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        pads.insert(instance.bbox())
    else:
        cells.insert(instance.bbox())
via_cells = sorted(set(via_cells))

def fill_cell(name, shapes, width, height):
    cell = layout.create_cell(name)
    for number, box in shapes:
        cell.shapes(layout.layer(number, 22)).insert(box)
    return cell.cell_index(), db.Box(0, 0, um(width), um(height))

def square(name, number, size, pitch):
    offset = um((pitch - size) / 2)
    box = db.Box(offset, offset, offset + um(size), offset + um(size))
    return fill_cell(name, [(number, box)], pitch, pitch)

# The fill is placed tile by tile, each with its own pattern origin. On the whole die at once, the
# fill step took the free area as one polygon and fitted about half the squares that the same rules
# fit tile by tile. Each tile stays half a spacing inside its edges, so neighbouring tiles keep the
# spacing rules too. Each later pattern fills what the earlier ones left.
#
# The fill step aligns each pattern to the edges of the free area, so every edge of the free area
# stands on the kit's 5 nm grid, and so does every box and square: the die, seal ring, wires and
# outlines are on the grid, and every margin and inset below is a multiple of 5 nm.
grid = um(0.005)

def on_grid(length):
    return length // grid * grid
tile_size = um(200.0)
area = inner.bbox()
tiles = []
for x in range(area.left, area.right, tile_size):
    for y in range(area.bottom, area.top, tile_size):
        tiles.append(db.Box(x, y, min(x + tile_size, area.right), min(y + tile_size, area.top)))

def fill_tiles(label, free_in, patterns):
    counts = [0] * len(patterns)
    for tile in tiles:
        free = free_in(tile)
        for index, (cell, box) in enumerate(patterns):
            if free.is_empty():
                break
            left = db.Region()
            unfilled = db.Region()
            before = top.child_instances()
            top.fill_region(free, cell, box, None, left, db.Vector(0, 0), unfilled)
            counts[index] += top.child_instances() - before
            free = left + unfilled
    print(f"fill: {label}, " + ", ".join(f"{count} arrays of pattern {index + 1}" for index, count in enumerate(counts)))

def clipped(region, tile, margin):
    return (region & db.Region(tile.enlarged(margin, margin))).sized(margin)

# Activ and GatPoly fill only where no cell, pad or macro stands, no device layer over a cell, kept
# 1.2 um from their outlines, beyond every spacing rule of the two fill layers (1.1 um at most). One
# tile holds an Activ square and a GatPoly bar beside it, 1.2 um from each other and from the next
# tile on every side, which gives 46 % Activ and 10 % GatPoly wherever a tile fits.
occupied.merge()
front_margin = um(1.2)
front_shapes = [(1, db.Box(0, 0, um(4.6), um(4.6))), (5, db.Box(um(5.8), 0, um(6.8), um(4.6)))]
front = fill_cell("bagley_fill_front", front_shapes, 8.0, 5.8)
fill_tiles("Activ and GatPoly", lambda tile: (inner & db.Region(tile)) - clipped(occupied, tile, front_margin) - keepout, [front])

# Metal fill keeps 0.45 um from the wires of the top cell and its vias and from other fill (the
# rule asks 0.42). Each square stands in a box of its pitch, at least half the spacing inside the
# box's edges, and the fill step never overlaps two boxes, however it shifts their grid. Large
# squares go first, then smaller ones in the room between the wires over the logic. On Metal1 to
# Metal4 the smaller squares stand exactly half the spacing inside their boxes, and the free area
# keeps the other half from the wires, so they come as close to the wires as the rule allows.
# Metal5 keeps the full spacing in the free area, since the fill over the memories already brings
# it near the 60 % limit of global density.
metals = [
    ("Metal1", 8, [pads, memories, cells], 0.45, True),
    ("Metal2", 10, [pads, memories], 0.45, True),
    ("Metal3", 30, [pads, memories], 0.45, True),
    ("Metal4", 50, [pads, memories], 0.45, True),
    ("Metal5", 67, [pads], 0.45, False),
    ("TopMetal1", 126, [pads], 3.5, None),
    ("TopMetal2", 134, [pads], 3.5, None),
]
for name, number, outlines, space, close in metals:
    margin = on_grid(um(space / 2)) if close else um(space)
    outline = db.Region()
    for region in outlines:
        outline += region
    outline.merge()

    def free_metal(tile):
        wires = db.Region()
        for datatype in (0, 2):
            iterator = top.begin_shapes_rec_touching(layout.layer(number, datatype), tile.enlarged(margin, margin))
            iterator.max_depth = 1
            iterator.unselect_all_cells()
            iterator.select_cells([top.cell_index()] + via_cells)
            wires.insert(iterator)
        blocked = wires.merged().sized(margin) + clipped(outline, tile, margin)
        inset = on_grid(margin // 2)
        return (inner & db.Region(tile.enlarged(-inset, -inset))) - blocked - keepout

    if close is None:
        patterns = [square(f"bagley_fill_{name}_0", number, 8.0, 11.0)]
    else:
        patterns = [square(f"bagley_fill_{name}_{index}", number, size, pitch)
                    for index, (size, pitch) in enumerate([(4.0, 5.0), (2.0, 2.0 + space), (1.0, 1.0 + space)])]
    fill_tiles(name, free_metal, patterns)

layout.write(output_file)
