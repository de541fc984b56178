#!/usr/bin/env python3
import argparse
import bisect
import collections
import os
import re
import sys

BUCKET = 10000
NEAR_VIA = 5.0

# orientation as the matrix (xx, xy, yx, yy) applied to cell coordinates
ORIENTATIONS = {
    'N': (1, 0, 0, 1), 'S': (-1, 0, 0, -1), 'W': (0, -1, 1, 0), 'E': (0, 1, -1, 0),
    'FN': (-1, 0, 0, 1), 'FS': (1, 0, 0, -1), 'FW': (0, 1, 1, 0), 'FE': (0, -1, -1, 0),
}


# technology and cell views
def lef_statements(path):
    with open(path) as source:
        for line in source:
            line = line.split('#', 1)[0].strip()
            if line:
                yield line.rstrip(';').split()


def read_tech(path):
    layers = {}
    block = None
    for words in lef_statements(path):
        if block is None:
            keyword = words[0].upper()
            if keyword in ('UNITS', 'PROPERTYDEFINITIONS'):
                block = (keyword, words[0])
            elif keyword in ('LAYER', 'VIA', 'VIARULE', 'SITE', 'MACRO', 'NONDEFAULTRULE') and len(words) > 1:
                block = (keyword, words[1])
                if keyword == 'LAYER':
                    layers[words[1]] = {'type': None, 'limit': None}
        elif words[0] == 'END' and words[1:] == [block[1]]:
            block = None
        elif block[0] == 'LAYER' and words[0] == 'TYPE':
            layers[block[1]]['type'] = words[1]
        elif block[0] == 'LAYER' and words[:2] == ['DCCURRENTDENSITY', 'AVERAGE'] and len(words) == 3:
            layers[block[1]]['limit'] = float(words[2])
    return layers


def read_cells(paths, pin_names):
    cells = {}
    for path in paths:
        macro = pin = layer = None
        for words in lef_statements(path):
            if words[0] == 'MACRO':
                macro = words[1]
                cells[macro] = {'class': None, 'size': (0.0, 0.0), 'origin': (0.0, 0.0), 'rects': []}
            elif macro is None:
                continue
            elif words[0] == 'CLASS' and pin is None:
                cells[macro]['class'] = words[1]
            elif words[0] == 'SIZE':
                cells[macro]['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'ORIGIN':
                cells[macro]['origin'] = (float(words[1]), float(words[2]))
            elif words[0] == 'PIN':
                pin = words[1] if words[1] in pin_names else None
            elif words[0] == 'END' and words[1:] == [macro]:
                macro = pin = None
            elif pin and words[0] == 'LAYER':
                layer = words[1]
            elif pin and words[0] == 'RECT':
                numbers = [float(value) for value in words[1:] if value != 'MASK'][-4:]
                cells[macro]['rects'].append((pin, layer, *numbers))
            elif pin and words[0] == 'END' and words[1:] == [pin]:
                pin = None
    return cells


def placed_box(cell, x, y, orientation, dbu, box):
    width, height = cell['size']
    xx, xy, yx, yy = ORIENTATIONS[orientation]
    corners = [(xx * px + xy * py, yx * px + yy * py) for px, py in ((0, 0), (width, height))]
    shift_x = x / dbu - min(corner[0] for corner in corners)
    shift_y = y / dbu - min(corner[1] for corner in corners)
    origin_x, origin_y = cell['origin']
    ends = [(px + origin_x, py + origin_y) for px, py in ((box[0], box[1]), (box[2], box[3]))]
    points = [(xx * px + xy * py + shift_x, yx * px + yy * py + shift_y) for px, py in ends]
    return (round(min(p[0] for p in points) * dbu), round(min(p[1] for p in points) * dbu),
            round(max(p[0] for p in points) * dbu), round(max(p[1] for p in points) * dbu))


# the routed design
def def_statements(source, end):
    text = []
    for line in source:
        if line.startswith(end):
            return
        text.append(line.strip())
        if line.rstrip().endswith(';'):
            yield ' '.join(text)
            text = []


def read_def(path, nets):
    design = {'dbu': 1000, 'vias': {}, 'components': [], 'nets': {}}
    with open(path) as source:
        for line in source:
            if line.startswith('UNITS DISTANCE MICRONS'):
                design['dbu'] = int(line.split()[3])
            elif line.startswith('VIAS '):
                for statement in def_statements(source, 'END VIAS'):
                    name, via = read_via(statement)
                    design['vias'][name] = via
            elif line.startswith('COMPONENTS '):
                for statement in def_statements(source, 'END COMPONENTS'):
                    match = re.search(r'^- \S+ (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', statement)
                    if match:
                        design['components'].append(
                            (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
            elif line.startswith('SPECIALNETS '):
                for statement in def_statements(source, 'END SPECIALNETS'):
                    name = statement.split()[1]
                    if name in nets:
                        design['nets'][name] = read_special_net(statement)
    return design


def read_via(statement):
    name = statement.split()[1]
    fields = {}
    for part in statement.rstrip(' ;').split('+')[1:]:
        words = part.split()
        fields[words[0]] = words[1:]
    if 'VIARULE' not in fields or 'PATTERN' in fields:
        return name, None
    cut_x, cut_y = (int(value) for value in fields['CUTSIZE'])
    bottom, cut, top = fields['LAYERS']
    space_x, space_y = (int(value) for value in fields['CUTSPACING'])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields['ENCLOSURE'])
    rows, columns = (int(value) for value in fields.get('ROWCOL', ['1', '1']))
    origin_x, origin_y = (int(value) for value in fields.get('ORIGIN', ['0', '0']))
    offsets = [int(value) for value in fields.get('OFFSET', ['0', '0', '0', '0'])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left = origin_x - width // 2
    low = origin_y - height // 2
    cuts = [(left + cut_x // 2 + column * (cut_x + space_x), low + cut_y // 2 + row * (cut_y + space_y))
            for row in range(rows) for column in range(columns)]
    box = (left, low, left + width, low + height)
    bottom_box = (box[0] - bottom_x + offsets[0], box[1] - bottom_y + offsets[1],
                  box[2] + bottom_x + offsets[0], box[3] + bottom_y + offsets[1])
    top_box = (box[0] - top_x + offsets[2], box[1] - top_y + offsets[3],
               box[2] + top_x + offsets[2], box[3] + top_y + offsets[3])
    return name, {'bottom': bottom, 'cut': cut, 'top': top, 'cuts': cuts,
                  'bottom_box': bottom_box, 'top_box': top_box}


def read_special_net(statement):
    net = {'pins': set(re.findall(r'\( \* (\S+) \)', statement)), 'wires': [], 'rects': [], 'vias': []}
    for part in re.split(r'\+ (?:ROUTED|FIXED|COVER|SHIELD \S+|RECT)|\bNEW\b', statement)[1:]:
        part = re.sub(r'\+ (?:SHAPE|STYLE|MASK) \S+', '', part).rstrip(' ;')
        words = part.split()
        if words[1] == '(':
            x0, y0, x1, y1 = (int(value) for value in re.findall(r'-?\d+', part)[:4])
            net['rects'].append((words[0], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            continue
        layer, width = words[0], int(words[1])
        points = []
        via = None
        for match in re.finditer(r'\( (\S+) (\S+)(?: \S+)? \)|(\S+)$', ' '.join(words[2:])):
            if match.group(3):
                via = match.group(3)
                continue
            x = points[-1][0] if match.group(1) == '*' else int(match.group(1))
            y = points[-1][1] if match.group(2) == '*' else int(match.group(2))
            points.append((x, y))
        for start, end in zip(points, points[1:]):
            net['wires'].append((layer, width, start, end))
        if via:
            net['vias'].append((via, points[-1]))
    return net


# shapes of one supply net
def gap(point, box):
    return max(box[0] - point[0], point[0] - box[2], box[1] - point[1], point[1] - box[3], 0)


def inside(point, box, margin=0):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


class Buckets:
    def __init__(self):
        self.items = []
        self.buckets = collections.defaultdict(list)

    def add(self, key, box, item):
        index = len(self.items)
        self.items.append((box, item))
        for bucket_x in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for bucket_y in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.buckets[(key, bucket_x, bucket_y)].append(index)

    def at(self, key, point):
        items = self.items
        x, y = point
        found = []
        for index in self.buckets.get((key, x // BUCKET, y // BUCKET), ()):
            box = items[index][0]
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                found.append(items[index])
        return found

    def near(self, key, point, margin):
        found = {}
        for bucket_x in range((point[0] - margin) // BUCKET, (point[0] + margin) // BUCKET + 1):
            for bucket_y in range((point[1] - margin) // BUCKET, (point[1] + margin) // BUCKET + 1):
                for index in self.buckets.get((key, bucket_x, bucket_y), ()):
                    if inside(point, self.items[index][0], margin):
                        found[index] = self.items[index]
        return list(found.values())


class Grid:
    def __init__(self, design, net, cells, placements):
        self.design = design
        self.net = net
        self.cells = cells
        self.placements = placements
        self.shapes = Buckets()
        self.vias = Buckets()
        self.placed = {}
        for layer, width, start, end in net['wires']:
            half = width // 2
            box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                   max(start[0], end[0]) + half, max(start[1], end[1]) + half)
            self.shapes.add(layer, box, (width, 'rail' if layer == 'Metal1' else 'strap'))
        for layer, box in net['rects']:
            self.shapes.add(layer, box, (None, 'strap'))
        for name, (x, y) in net['vias']:
            via = design['vias'][name]
            if via is None:
                raise ValueError(f'the supply via {name} is not a plain cut array')
            boxes = []
            for layer, box in ((via['bottom'], via['bottom_box']), (via['top'], via['top_box'])):
                box = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                self.shapes.add(layer, box, (None, 'via metal'))
                boxes.append(box)
            self.vias.add(via['bottom'], boxes[0], (boxes[1], len(self.vias.items)))
        for index, (master, x, y, orientation) in enumerate(design['components']):
            if cells.get(master, {}).get('class') in ('BLOCK', 'PAD'):
                kind = 'macro pin' if cells[master]['class'] == 'BLOCK' else 'pad pin'
                for layer, box in self.pin_boxes(index):
                    self.shapes.add(layer, box, (None, kind))

    def pin_boxes(self, index):
        if index not in self.placed:
            master, x, y, orientation = self.design['components'][index]
            cell = self.cells[master]
            self.placed[index] = [
                (layer, placed_box(cell, x, y, orientation, self.design['dbu'], box))
                for pin, layer, *box in cell['rects'] if pin in self.net['pins']]
        return self.placed[index]

    def at(self, layer, point):
        return [(box, *item) for box, item in self.shapes.at(layer, point)]

    def cell_pins_at(self, layer, point):
        found = []
        for _, index in self.placements.at(None, point):
            for pin_layer, box in self.pin_boxes(index):
                if pin_layer == layer and inside(point, box):
                    found.append((box, None, 'cell pin'))
        return found

    def nearest_via(self, bottom, a, b):
        reach = round(NEAR_VIA * self.design['dbu'])
        distances = [(max(gap(a, bottom_box), gap(b, top_box)), index)
                     for bottom_box, (top_box, index) in self.vias.near(bottom, a, reach)]
        return min((item for item in distances if item[0] <= reach), default=(None, None))[1]


def across(shape, a, b):
    box, width, _ = shape
    if a[1] == b[1] and a[0] != b[0]:
        extent = box[3] - box[1]
    elif a[0] == b[0] and a[1] != b[1]:
        extent = box[2] - box[0]
    else:
        extent = min(box[2] - box[0], box[3] - box[1])
    return extent if width is None else min(extent, width)


def index_placements(design, cells):
    placements = Buckets()
    for index, (master, x, y, orientation) in enumerate(design['components']):
        cell = cells.get(master)
        if cell and cell['class'] == 'CORE' and cell['rects']:
            width, height = (round(size * design['dbu']) for size in cell['size'])
            if orientation in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            placements.add(None, (x, y, x + width, y + height), index)
    return placements


# the solver's current files
def read_currents(path, dbu, order):
    edges = []
    with open(path) as source:
        header = source.readline().strip().split(',')
        if len(header) != 7 or header[0] != 'Node0 Layer' or header[6] != 'Current':
            raise ValueError(f'{path}: unexpected columns {header}')
        for line in source:
            fields = line.strip().split(',')
            first = (fields[0], (round(float(fields[1]) * dbu), round(float(fields[2]) * dbu)))
            second = (fields[3], (round(float(fields[4]) * dbu), round(float(fields[5]) * dbu)))
            if order.get(first[0], -1) > order.get(second[0], -1):
                first, second = second, first
            edges.append((*first, *second, abs(float(fields[6])) * 1000.0))
    return edges


def node_lines(edges):
    lines = collections.defaultdict(set)
    for layer_a, a, layer_b, b, _ in edges:
        for layer, point in ((layer_a, a), (layer_b, b)):
            lines[(layer, 0, point[1])].add(point[0])
            lines[(layer, 1, point[0])].add(point[1])
    return {key: sorted(values) for key, values in lines.items()}


# The solver gives an array neither one edge nor one edge per cut. It joins each cut to a node of
# the metal on either side and merges nodes up to about 2 um apart, so a short array ends as one
# edge and a long one as several, each standing for a run of cuts. The files do not name the cuts
# behind an edge, so each array is tried with its cuts and with its centre, joined to the node
# before them along the metal or to the nearest one within 5 um, and the first guess that names
# only edges of the file gives the counts.
def centre_line(grid, lines, layer, point):
    shapes = grid.at(layer, point)
    if not shapes:
        return None
    box = max(shapes, key=lambda shape: max(shape[0][2] - shape[0][0], shape[0][3] - shape[0][1]))[0]
    axis = 0 if box[2] - box[0] >= box[3] - box[1] else 1
    centre = (box[1] + box[3]) // 2 if axis == 0 else (box[0] + box[2]) // 2
    reach = round(NEAR_VIA * grid.design['dbu'])
    low = max(box[axis], point[axis] - reach)
    high = min(box[axis + 2], point[axis] + reach)
    along = lines.get((layer, axis, centre), [])
    along = along[bisect.bisect_left(along, low):bisect.bisect_right(along, high)]
    return (axis, centre, along) if along else None


def node_for_cut(line, point, nearest):
    if line is None:
        return None
    axis, centre, along = line
    position = bisect.bisect_right(along, point[axis])
    if nearest:
        value = min(along[max(position - 1, 0):position + 1], key=lambda value: abs(value - point[axis]))
    else:
        value = along[position - 1] if position else along[0]
    return (value, centre) if axis == 0 else (centre, value)


def count_cuts(grid, lines, via_edges):
    cuts = collections.Counter()
    resolved = set()
    found = {}
    for index, (name, (x, y)) in enumerate(grid.net['vias']):
        via = grid.design['vias'][name]
        spread = [((x + cut_x, y + cut_y), 1) for cut_x, cut_y in via['cuts']]
        centred = [((x, y), len(via['cuts']))]
        for points, nearest in ((spread, False), (centred, True), (centred, False), (spread, True)):
            guess = collections.Counter()
            for point, weight in points:
                for layer in (via['bottom'], via['top']):
                    if (layer, point) not in found:
                        found[(layer, point)] = centre_line(grid, lines, layer, point)
                key = (via['bottom'], node_for_cut(found[(via['bottom'], point)], point, nearest),
                       via['top'], node_for_cut(found[(via['top'], point)], point, nearest))
                if key not in via_edges:
                    break
                guess[key] += weight
            else:
                cuts.update(guess)
                resolved.add(index)
                break
    return cuts, resolved


def micron(point, dbu):
    return f'({point[0] / dbu:.2f}, {point[1] / dbu:.2f})'


def judge(edges, grid, cuts, dbu, cut_between, net_name, worst, unmatched):
    for layer_a, a, layer_b, b, current in edges:
        if layer_a != layer_b:
            layer = cut_between.get((layer_a, layer_b), f'{layer_a} to {layer_b}')
            count = cuts.get((layer_a, a, layer_b, b))
            if not count:
                continue
            density = current / count
            point = b
            group = 'grid'
            where = f'{net_name}, {count} cut{"s" if count > 1 else ""}'
        else:
            layer = layer_a
            point = ((a[0] + b[0]) // 2, (a[1] + b[1]) // 2)
            both = [shape for shape in grid.at(layer, a) if inside(b, shape[0])]
            if not both:
                both = [shape for shape in grid.cell_pins_at(layer, a) if inside(b, shape[0])]
            # the solver feeds each cell through one node of its pin, so the cells' own pin metal is
            # reported apart from the grid
            if both:
                width, kind = max((across(shape, a, b), shape[2]) for shape in both)
                group = 'cell pins' if kind == 'cell pin' else 'grid'
            else:
                here = grid.at(layer, a) or grid.cell_pins_at(layer, a)
                there = grid.at(layer, b) or grid.cell_pins_at(layer, b)
                if not here or not there:
                    unmatched.append((layer, point))
                    continue
                width = min(max(across(shape, a, b) for shape in here), max(across(shape, a, b) for shape in there))
                kind = 'joint'
                group = 'cell pins' if 'cell pin' in {shape[2] for shape in here + there} else 'grid'
            density = current / (width / dbu)
            where = f'{net_name} {kind} {width / dbu:g} um wide'
        record = worst.setdefault((layer, group), {'density': -1.0, 'densities': []})
        record['densities'].append(density)
        if density > record['density']:
            record.update(density=density, point=point, where=where)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--currents', required=True, help='folder with NET.current.csv')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--cell-lef', action='append', default=[])
    parser.add_argument('--nets', nargs='+', default=['VDD', 'VSS'])
    args = parser.parse_args()

    layers = read_tech(args.tech_lef)
    order = {name: position for position, name in enumerate(layers)}
    names = list(layers)
    cut_between = {(names[position - 1], names[position + 1]): name
                   for position, name in enumerate(names[1:-1], 1) if layers[name]['type'] == 'CUT'}
    design = read_def(args.def_file, set(args.nets))
    dbu = design['dbu']
    pin_names = set().union(*(net['pins'] for net in design['nets'].values()))
    cells = read_cells(args.cell_lef, pin_names)
    placements = index_placements(design, cells)

    failures = []
    remarks = []
    worst = {}
    for net_name in args.nets:
        path = os.path.join(args.currents, f'{net_name}.current.csv')
        if net_name not in design['nets']:
            failures.append(f'{net_name} has no special wiring in the DEF')
            continue
        if not os.path.exists(path):
            failures.append(f'{path} is missing')
            continue
        edges = read_currents(path, dbu, order)
        grid = Grid(design, design['nets'][net_name], cells, placements)
        via_edges = {edge[:4] for edge in edges if edge[0] != edge[2]}
        cuts, resolved = count_cuts(grid, node_lines(edges), via_edges)

        # an edge left over beside an array that gave no other edge carries the whole array, and
        # any other is held to the limit of one cut
        unmatched = []
        spare = collections.defaultdict(list)
        for key in via_edges - set(cuts):
            index = grid.nearest_via(key[0], key[1], key[3])
            if index is None:
                unmatched.append((cut_between.get(key[::2], key[0]), key[1]))
            else:
                spare[index].append(key)
        one_cut = collections.Counter()
        for index, keys in spare.items():
            if index not in resolved and len(keys) == 1:
                cuts[keys[0]] += len(design['vias'][grid.net['vias'][index][0]]['cuts'])
                continue
            for key in keys:
                cuts[key] += 1
                one_cut[cut_between.get(key[::2], key[0])] += 1

        judge(edges, grid, cuts, dbu, cut_between, net_name, worst, unmatched)
        if unmatched:
            counts = collections.Counter(layer for layer, _ in unmatched)
            failures.append(f'{net_name}: {len(unmatched)} segments match no wire, via or pin '
                            f'({", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))}), '
                            f'first on {unmatched[0][0]} at {micron(unmatched[0][1], dbu)}')
        if one_cut:
            remarks.append(f'{net_name}: {sum(one_cut.values())} via edges held to the limit of one cut, their array '
                         f'not resolved ({", ".join(f"{layer} {count}" for layer, count in sorted(one_cut.items()))})')

    failed = 0
    for layer, group in sorted(worst, key=lambda key: (order.get(key[0], len(order)), key[1] != 'grid')):
        record = worst[(layer, group)]
        limit = layers.get(layer, {}).get('limit')
        if limit is None:
            failures.append(f'{layer} carries current but the technology LEF gives it no DC current density limit')
            continue
        unit = 'mA per cut' if layers[layer]['type'] == 'CUT' else 'mA/um'
        over = sum(1 for density in record['densities'] if density > limit)
        label = layer if group == 'grid' else f'{layer} {group}'
        print(f'em  {"FAIL" if over else "pass"}  {label} worst {record["density"]:.3g} {unit} of {limit:g} '
              f'at {micron(record["point"], dbu)}, {record["where"]}' + (f', {over} over the limit' if over else ''))
        failed += bool(over)
    for remark in remarks:
        print(f'em  note  {remark}')
    for failure in dict.fromkeys(failures):
        print(f'em  FAIL  {failure}')
    failed += len(set(failures))
    print(f'em  {"FAIL" if failed else "pass"}  {len(worst)} layer groups judged, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
