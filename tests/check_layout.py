#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SIGNAL_LAYERS = ('Metal1', 'Metal5')
STRAP_LAYERS = ('Metal5', 'TopMetal1', 'TopMetal2')
RAIL_LAYER = 'Metal1'
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
KEEPOUT = 300.0


def lef_statements(path):
    with open(path) as source:
        for line in source:
            line = line.split('#', 1)[0].strip()
            if line:
                yield line.rstrip(';').split()


def read_tech(path):
    layers = []
    vias = {}
    block = None
    for words in lef_statements(path):
        keyword = words[0].upper()
        if block is None:
            if keyword in ('UNITS', 'PROPERTYDEFINITIONS'):
                block = (keyword, words[0])
            elif keyword in ('LAYER', 'VIA', 'VIARULE', 'SITE', 'MACRO', 'NONDEFAULTRULE') and len(words) > 1:
                block = (keyword, words[1])
                if keyword == 'VIA':
                    vias[words[1]] = set()
        elif keyword == 'END' and words[1:] == [block[1]]:
            block = None
        elif block[0] == 'LAYER' and keyword == 'TYPE' and words[1] in ('ROUTING', 'CUT'):
            layers.append(block[1])
        elif block[0] == 'VIA' and keyword == 'LAYER':
            vias[block[1]].add(words[1])
    return layers, vias


def read_cells(paths):
    views = {'MACRO': {}, 'SITE': {}}
    for path in paths:
        block = None
        for words in lef_statements(path):
            if block is None:
                if words[0] == 'PROPERTYDEFINITIONS':
                    block = (None, words[0])
                elif words[0] in views:
                    block = (views[words[0]], words[1])
                    views[words[0]][words[1]] = {'class': (), 'size': (0.0, 0.0)}
            elif words[0] == 'END' and words[1:] == [block[1]]:
                block = None
            elif block[0] is None:
                continue
            elif words[0] == 'CLASS' and not block[0][block[1]]['class']:
                block[0][block[1]]['class'] = tuple(words[1:])
            elif words[0] == 'SIZE':
                block[0][block[1]]['size'] = (float(words[1]), float(words[3]))
    return views['MACRO'], views['SITE']


def def_statements(source, end):
    text = []
    for line in source:
        if line.startswith(end):
            return
        text.append(line.strip())
        if line.rstrip().endswith(';'):
            yield ' '.join(text)
            text = []


def route_parts(statement):
    for part in re.split(r'\+ (?:ROUTED|FIXED|COVER|NOSHIELD|RECT|POLYGON)\b|\bNEW\b', statement)[1:]:
        words = part.split()
        if not words:
            continue
        shape = re.search(r'\+ SHAPE (\S+)', part)
        part = re.sub(r'RECT \([^)]*\)|\+ \S+ \S+', '', part)
        points = re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', part)
        via = re.search(r'\)\s+([A-Za-z_][^\s()]*)(?:\s+DO\b|\s*;?\s*$)', part)
        yield words[0], shape.group(1) if shape else None, points, via.group(1) if via else None


def read_def(path):
    design = {'dbu': 1000, 'rows': [], 'vias': {}, 'components': [], 'nets': [], 'special': []}
    with open(path) as source:
        for line in source:
            if line.startswith('UNITS DISTANCE MICRONS'):
                design['dbu'] = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                design['die'] = [int(value) for value in re.findall(r'-?\d+', line)]
            elif line.startswith('ROW '):
                words = line.split()
                step = [int(value) for value in words[11:13]] if 'STEP' in words else [0, 0]
                design['rows'].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]), *step))
            elif line.startswith('VIAS '):
                for statement in def_statements(source, 'END VIAS'):
                    layers = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', statement)
                    design['vias'][statement.split()[1]] = set(layers.groups()) if layers else set()
            elif line.startswith('COMPONENTS '):
                for statement in def_statements(source, 'END COMPONENTS'):
                    design['components'].append(statement.split()[2])
            elif line.startswith('SPECIALNETS '):
                for statement in def_statements(source, 'END SPECIALNETS'):
                    use = re.search(r'\+ USE (\S+)', statement)
                    design['special'].append((statement.split()[1], use.group(1) if use else 'SIGNAL',
                                              list(route_parts(statement))))
            elif line.startswith('NETS '):
                for statement in def_statements(source, 'END NETS'):
                    use = re.search(r'\+ USE (\S+)', statement)
                    design['nets'].append((statement.split()[1], use.group(1) if use else 'SIGNAL',
                                           list(route_parts(statement))))
    return design


def location(points, dbu):
    if not points:
        return 'no point'
    return f'({int(points[0][0]) / dbu:.2f}, {int(points[0][1]) / dbu:.2f})'


def keepout_shapes(path, square, die):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        return False, f'{len(tops)} top cells in {path}'
    top = tops[0]

    # the seal ring stands on the die's edge, so the GDS outline must be the DEF's die
    outline = top.dbbox()
    offsets = [abs(value - expected) for value, expected in
               zip((outline.left, outline.bottom, outline.right, outline.top), die)]
    if max(offsets) > 1.0:
        return False, f'GDS outline {outline} is not the DEF die {die}'

    # a boundary marker that spans the whole die (the top cell's and the seal ring's) is no shape in
    # the square
    window = kdb.DBox(*square)
    inside = kdb.Region(window.to_itype(layout.dbu))
    die_box = kdb.DBox(*die)
    found = []
    layers = markers = 0
    for index in layout.layer_indexes():
        layers += 1
        shapes = kdb.Region()
        texts = 0
        iterator = top.begin_shapes_rec_overlapping(index, window)
        while not iterator.at_end():
            shape = iterator.shape()
            box = shape.dbbox().transformed(iterator.dtrans())
            if shape.is_text():
                texts += inside.interacting(kdb.Region(box.enlarged(0.001, 0.001).to_itype(layout.dbu))).count()
            elif box.enlarged(1.0, 1.0).contains(die_box.p1) and box.enlarged(1.0, 1.0).contains(die_box.p2):
                markers += 1
            elif shape.is_box() or shape.is_polygon() or shape.is_path():
                shapes.insert(shape.polygon.transformed(iterator.trans()))
            iterator.next()
        count = (shapes & inside).count()
        if count or texts:
            found.append(f'{layout.get_info(index)} {count} shapes {texts} texts')
    where = f'{square[2] - square[0]:.0f} x {square[3] - square[1]:.0f} um at ({square[0]:.2f}, {square[1]:.2f})'
    if found:
        return False, f'{len(found)} layers with shapes in the {where}: ' + ', '.join(found)
    return True, f'no shape on any of {layers} layers in the {where} ({markers} die outlines not counted)'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--cell-lef', action='append', default=[])
    parser.add_argument('--gds', required=True)
    args = parser.parse_args()

    layers, lef_vias = read_tech(args.tech_lef)
    cells, sites = read_cells(args.cell_lef)
    design = read_def(args.def_file)
    dbu = design['dbu']
    via_layers = {**lef_vias, **design['vias']}
    failures = 0

    def result(name, ok, text):
        nonlocal failures
        print(f'{name:<14} {"pass" if ok else "FAIL"}  {text}')
        failures += not ok

    # signal routing
    # The sign-off routing check counts the chip's ports, which are the pads' bond pins on TopMetal2, as
    # signal routing above Metal5, so this item stands in for it on the routed wires and vias alone.
    lowest, highest = (layers.index(name) for name in SIGNAL_LAYERS)
    allowed = set(layers[lowest:highest + 1])
    wires = vias = 0
    stray = []
    unknown = set()
    for name, _, parts in design['nets'] + [net for net in design['special'] if net[1] not in ('POWER', 'GROUND')]:
        for layer, _, points, via in parts:
            if via:
                vias += 1
                if via not in via_layers:
                    unknown.add(via)
                elif not via_layers[via] <= allowed:
                    stray.append((name, via, points))
                    continue
            else:
                wires += 1
            if layer not in allowed:
                stray.append((name, layer, points))
    text = f'{len(design["nets"])} nets, {wires} wires and {vias} vias on {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[1]}'
    if stray:
        first = stray[0]
        text = (f'{len(stray)} wires or vias outside {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[1]}, '
                f'first {first[1]} of {first[0]} at {location(first[2], dbu)}')
    if unknown:
        text += f', vias with no definition: {" ".join(sorted(unknown))}'
    result('signal layers', not stray and not unknown, text)

    # supply straps
    counts = collections.Counter()
    stray = []
    supplies = [net for net in design['special'] if net[1] in ('POWER', 'GROUND')]
    for name, _, parts in supplies:
        for layer, shape, points, via in parts:
            if via:
                counts['vias'] += 1
            elif shape == 'FOLLOWPIN':
                counts['rails'] += 1
                if layer != RAIL_LAYER:
                    stray.append((name, f'{shape} {layer}', points))
            else:
                counts[(shape if shape in ('STRIPE', 'RING') else 'other', shape or 'wire', layer)] += 1
                if layer not in STRAP_LAYERS:
                    stray.append((name, f'{shape or "wire"} {layer}', points))
    straps = collections.Counter()
    for key, count in counts.items():
        if isinstance(key, tuple) and key[0] != 'other':
            straps[key[2]] += count
    others = [f'{key[1]} on {key[2]} {count}' for key, count in sorted(counts.items(), key=str)
              if isinstance(key, tuple) and key[0] == 'other']
    text = (f'{", ".join(net[0] for net in supplies if net[2])}: straps and rings on '
            + ', '.join(f'{layer} {straps[layer]}' for layer in STRAP_LAYERS)
            + ''.join(f', {other}' for other in others)
            + f', rails on {RAIL_LAYER} {counts["rails"]}, vias {counts["vias"]}')
    if stray:
        first = stray[0]
        text = (f'{len(stray)} supply wires off their layers, '
                f'first {first[1]} of {first[0]} at {location(first[2], dbu)}')
    result('strap layers', not stray, text)

    # utilization as the placement check counts it: cells without fillers, and macros, over the core (the
    # rows' extent) less the keep-out
    cell_area = macro_area = 0.0
    missing = set()
    for master in design['components']:
        cell = cells.get(master)
        if cell is None:
            missing.add(master)
            continue
        area = cell['size'][0] * cell['size'][1]
        if cell['class'][:1] == ('BLOCK',):
            macro_area += area
        elif cell['class'][:1] == ('CORE',) and cell['class'][1:2] != ('SPACER',):
            cell_area += area
    boxes = []
    for site, x, y, columns, rows, step_x, step_y in design['rows']:
        if site not in sites:
            missing.add(site)
        elif sites[site]['class'][:1] == ('CORE',):
            width, height = (round(size * dbu) for size in sites[site]['size'])
            boxes.append((x, y, x + (columns - 1) * step_x + width, y + (rows - 1) * step_y + height))
    core = None
    if missing or not boxes:
        text = f'no LEF for {" ".join(sorted(missing))}' if missing else 'no core rows in the DEF'
        result('utilization', False, text)
    else:
        core = [min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes)]
        core_area = (core[2] - core[0]) / dbu * (core[3] - core[1]) / dbu - KEEPOUT * KEEPOUT
        utilization = (cell_area + macro_area) / core_area
        result('utilization', abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
               f'{100 * utilization:.2f} %, {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f} asked '
               f'(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core less keep-out {core_area:.0f} um2)')

    # process monitor keep-out in the core's northeast corner, empty on every layer of the GDS
    if core is None:
        result('keep-out', False, 'no core rows in the DEF')
    elif 'die' not in design:
        result('keep-out', False, 'no DIEAREA in the DEF')
    else:
        square = [core[2] / dbu - KEEPOUT, core[3] / dbu - KEEPOUT, core[2] / dbu, core[3] / dbu]
        die = [value / dbu for value in design['die'][:2] + design['die'][-2:]]
        ok, text = keepout_shapes(args.gds, square, die)
        result('keep-out', ok, text)

    print(f'{failures} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
