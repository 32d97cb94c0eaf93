#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one block: which masks differ, and where."""
import argparse
import collections
import sys

import klayout.db as db

# sky130 drawing layers by GDS number
NAMES = {
    (64, 20): 'nwell', (64, 59): 'pwell', (65, 20): 'diff', (65, 44): 'tap', (66, 20): 'poly', (66, 44): 'licon1',
    (67, 20): 'li1', (67, 44): 'mcon', (68, 20): 'met1', (68, 44): 'via', (69, 20): 'met2', (69, 44): 'via2',
    (70, 20): 'met3', (70, 44): 'via3', (71, 20): 'met4', (71, 44): 'via4', (72, 20): 'met5', (78, 44): 'hvtp',
    (93, 44): 'nsdm', (94, 20): 'psdm', (95, 20): 'npc', (81, 4): 'areaid.sc', (236, 0): 'prBoundary',
}


def name(info):
    return NAMES.get((info.layer, info.datatype), f'{info.layer}/{info.datatype}')


def fail(message):
    print(f'gds layers: FAIL  {message}')
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument('base')
parser.add_argument('changed')
parser.add_argument('--allow', default='', help='comma-separated layers that may differ')
args = parser.parse_args()
allowed = {item.strip() for item in args.allow.split(',') if item.strip()}

layouts = []
for path in (args.base, args.changed):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f'cannot read {path}: {error}')
    if len(layout.top_cells()) != 1:
        fail(f'{path} has {len(layout.top_cells())} top cells')
    layouts.append(layout)
base, changed = layouts
if base.top_cell().name != changed.top_cell().name:
    fail(f'top cells {base.top_cell().name} and {changed.top_cell().name}')
unknown = allowed - set(NAMES.values())
if unknown:
    fail(f'unknown layers {sorted(unknown)}')

infos = {}
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)


def index_of(layout, info):
    found = layout.find_layer(info)
    return found if found is not None and found >= 0 else None


# cell definitions below the top: a library cell that differs changes every layer it draws
differences = collections.defaultdict(list)
for cell in base.each_cell():
    if cell.cell_index() == base.top_cell().cell_index():
        continue
    other = changed.cell_by_name(cell.name) if changed.has_cell(cell.name) else None
    if other is None:
        continue
    other_cell = changed.cell(other)
    for key, info in infos.items():
        mine, theirs = index_of(base, info), index_of(changed, info)
        first = db.Region(cell.shapes(mine)) if mine is not None else db.Region()
        second = db.Region(other_cell.shapes(theirs)) if theirs is not None else db.Region()
        if not (first ^ second).is_empty():
            differences[key].append(f'cell {cell.name} drawn differently')

# placements in the top cell: each one that differs marks the area of its cell for a comparison below
placements = []
for layout in layouts:
    count = collections.Counter()
    boxes = {}
    for instance in layout.top_cell().each_inst():
        key = (instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb)
        count[key] += 1
        boxes[key] = instance.bbox()
    placements.append((count, boxes))
moved = []
for side, (count, boxes) in enumerate(placements):
    other_count = placements[1 - side][0]
    for key, number in count.items():
        if other_count.get(key, 0) != number:
            moved.append((key, boxes[key]))

# per layer: the top cell's own shapes, and everything drawn around each placement that differs
changed_layers = {}
for key, info in sorted(infos.items()):
    mine, theirs = index_of(base, info), index_of(changed, info)
    first = db.Region(base.top_cell().shapes(mine)) if mine is not None else db.Region()
    second = db.Region(changed.top_cell().shapes(theirs)) if theirs is not None else db.Region()
    areas = list((first ^ second).each_merged())
    for (cell_name, trans, na, nb), box in moved:
        clip = db.Region(box)
        around = []
        for layout, index in ((base, mine), (changed, theirs)):
            region = db.Region()
            if index is not None:
                region = db.Region(layout.top_cell().begin_shapes_rec_touching(index, box)) & clip
            around.append(region)
        areas.extend((around[0] ^ around[1]).each_merged())
    if differences.get(key):
        areas.extend([None] * len(differences[key]))
    if areas:
        changed_layers[key] = areas

print(f'gds layers: {args.base} against {args.changed}')
print(f'gds layers: {len(moved)} placements differ in the top cell')
for (cell_name, trans, na, nb), box in moved[:10]:
    print(f'  placement {cell_name} at {trans}')
failed = []
for key, info in sorted(infos.items()):
    label = name(info)
    if key in changed_layers:
        areas = [area for area in changed_layers[key] if area is not None]
        extent = db.Box()
        for area in areas:
            extent += area.bbox()
        where = f', within {extent.to_s()} (dbu)' if areas else ''
        status = 'changed' if label in allowed else 'CHANGED, not allowed'
        print(f'  {label:12s} {status}: {len(changed_layers[key])} areas{where}')
        if label not in allowed:
            failed.append(label)
    else:
        print(f'  {label:12s} unchanged')
for key, notes in differences.items():
    for note in notes[:5]:
        print(f'  {name(infos[key])}: {note}')
if failed:
    fail(f'layers outside the allowed set differ: {", ".join(failed)}')
print(f'gds layers: pass  only {", ".join(name(infos[key]) for key in sorted(changed_layers)) or "no layer"} differ')
