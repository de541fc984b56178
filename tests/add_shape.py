import sys

import klayout.db as kdb

source, target, layer, datatype, x, y, size = sys.argv[1:8]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
box = kdb.DBox(float(x), float(y), float(x) + float(size), float(y) + float(size))
top.shapes(layout.layer(int(layer), int(datatype))).insert(box)
layout.write(target)
print(f'{layer}/{datatype} box {box} added to {top.name}')
