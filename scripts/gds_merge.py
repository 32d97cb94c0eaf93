"""Stream a routed DEF to GDS with the cells' and macros' own layouts.

gds_merge.py TECH.lyt DEF GDS_OUT LEF.. -- CELL_GDS..
"""
import os
import re
import sys

import klayout.db as db

arguments = sys.argv[1:]
split = arguments.index("--")
technology_file, def_file, gds_file = arguments[:3]
lef_files = [os.path.abspath(name) for name in arguments[3:split]]
gds_files = [os.path.abspath(name) for name in arguments[split + 1:]]

# the kit's technology with every LEF named by its full path, written beside the DEF
with open(technology_file) as file:
    text = file.read()
entries = "".join(f"<lef-files>{name}</lef-files>" for name in lef_files)
text, count = re.subn(r"<lef-files>[^<]*</lef-files>", entries, text)
if count != 1:
    sys.exit(f"gds_merge: {technology_file} has {count} lef-files entries, expected one")
design_folder = os.path.dirname(os.path.abspath(def_file))
local_technology = os.path.join(design_folder, os.path.splitext(os.path.basename(gds_file))[0] + ".lyt")
with open(local_technology, "w") as file:
    file.write(text)

technology = db.Technology.create_technology("abiu_pca_stream")
technology.load(local_technology)
options = technology.load_layout_options
missing = [name for name in options.lefdef_config.lef_files if not os.path.isfile(name)]
if missing:
    sys.exit(f"gds_merge: LEF files not found: {missing}")

layout = db.Layout()
layout.read(def_file, options)
top_cells = list(layout.top_cells())
if len(top_cells) != 1:
    sys.exit(f"gds_merge: the DEF gave {len(top_cells)} top cells")
top = top_cells[0]
via_count = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
if via_count == 0:
    sys.exit("gds_merge: the DEF gave no via cells, so the LEF paths did not resolve")

# cells that the DEF places, by name, before the layouts are read over them
placed = set()
for instance in top.each_inst():
    placed.add(instance.cell.name)

# each library layout replaces the abstract of the same name
for name in gds_files:
    load = db.LoadLayoutOptions()
    load.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(name, load)

found = set()
for gds in gds_files:
    library = db.Layout()
    library.read(gds)
    found.update(cell.name for cell in library.each_cell())
lacking = sorted(name for name in placed if name not in found and not name.startswith("VIA_"))
if lacking:
    sys.exit(f"gds_merge: no layout for {len(lacking)} placed cells: {lacking[:10]}")

# library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# pin shapes on datatype 16 are copied to the drawing datatype 20, so that they count as metal
copied = 0
for layer_name, layer_number in (("li1", 67), ("met1", 68), ("met2", 69), ("met3", 70), ("met4", 71), ("met5", 72)):
    pin = layout.find_layer(layer_number, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer_number, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1

# no time stamps, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds_merge: {top.name} with {len(placed)} cell kinds, {via_count} vias, {copied} pin shapes copied to drawing")
