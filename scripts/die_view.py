"""Pictures of a routed die from its DEF: placed cells, macros and the signal routing of each layer.

die_view.py --def DEF --lef LEF.. -o PNG [--congestion REPORT] [--width PIXELS] [--window X0 Y0 X1 Y1]
    [--nets FILE] [--cells FILE]

With --congestion, the die is dimmed and every gcell edge that the global-route report lists over capacity is marked
on it, orange to red by the tracks short. --window draws a part of the die (um). With --nets and --cells, the picture
is dimmed and the wires of the listed nets and the outlines of the listed cells are drawn over it.
"""
import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

from die_picture import write_png

background = numpy.array((32, 32, 32), dtype=float)
cell_colour = numpy.array((190, 185, 160), dtype=float)
macro_colour = numpy.array((95, 95, 105), dtype=float)

# layer, colour and opacity at full cover; the lower layers are drawn first
routing_layers = (
    ("met1", (60, 130, 255), 0.45),
    ("met2", (255, 60, 60), 0.40),
    ("met3", (40, 200, 90), 0.35),
    ("met4", (255, 210, 40), 0.40),
)

# physical cells that only fill rows
filler = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|tap)_")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("-o", dest="png", required=True)
parser.add_argument("--congestion")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--window", type=float, nargs=4)
parser.add_argument("--nets")
parser.add_argument("--cells")
arguments = parser.parse_args()
# names as the DEF reader gives them, without the escapes of the database's names
net_names = set(line.strip().replace("\\", "") for line in open(arguments.nets) if line.strip()) if arguments.nets else set()
cell_names = set(line.strip().replace("\\", "") for line in open(arguments.cells) if line.strip()) if arguments.cells else set()

# the DEF's instances and signal wires, without the power grid, vias, pins and labels
config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.abspath(name) for name in arguments.lef]
missing = [name for name in config.lef_files if not os.path.isfile(name)]
if missing:
    sys.exit(f"die_view: LEF files not found: {missing}")
for setting in ("special_routing", "via_geometry", "pins", "lef_pins", "labels", "lef_labels", "obstructions",
                "blockages", "fills", "regions", "placement_blockages"):
    setattr(config, "produce_" + setting, False)
config.produce_routing = True
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
# the cells' LEF names a foreign layout, which the reader would otherwise leave as empty ghost cells
config.macro_resolution_mode = 1
config.produce_net_names = True
config.net_property_name = 1
config.instance_property_name = 2
options = db.LoadLayoutOptions()
options.lefdef_config = config
options.warn_level = 0
layout = db.Layout()
layout.read(arguments.def_file, options)
top_cells = list(layout.top_cells())
if len(top_cells) != 1:
    sys.exit(f"die_view: the DEF gave {len(top_cells)} top cells")
top = top_cells[0]

# pixel grid over the die
die = top.bbox()
if die.empty():
    sys.exit("die_view: the DEF has an empty die")
if arguments.window:
    x0, y0, x1, y1 = (int(round(value / layout.dbu)) for value in arguments.window)
    die = die & db.Box(x0, y0, x1, y1)
    if die.empty():
        sys.exit("die_view: the window lies outside the die")
pixel = (die.width() + arguments.width - 1) // arguments.width
width = (die.width() + pixel - 1) // pixel
height = (die.height() + pixel - 1) // pixel


def cover(region):
    """Share of each pixel that the region covers, north row first."""
    if region.is_empty():
        return numpy.zeros((height, width))
    area = region.rasterize(die.p1, db.Vector(pixel, pixel), width, height)
    return numpy.flipud(numpy.array(area, dtype=float) / float(pixel * pixel)).clip(0.0, 1.0)


def blend(image, share, colour):
    image += share[:, :, None] * (numpy.asarray(colour, dtype=float) - image)


# placed cells and macros by their outlines, which give the instances their extent
cells = db.Region()
macros = db.Region()
marked_cells = db.Region()
counts = {"cells": 0, "macros": 0}
for instance in top.each_inst():
    master = instance.cell
    if cell_names and instance.property(2) in cell_names:
        marked_cells += db.Region(instance.bbox())
    if master.name.startswith("VIA_") or filler.match(master.name):
        continue
    box = db.Region(instance.bbox())
    if master.name.startswith("sky130_sram_"):
        macros += box
        counts["macros"] += 1
    else:
        cells += box
        counts["cells"] += 1
if not arguments.window and (counts["macros"] == 0 or counts["cells"] == 0):
    sys.exit(f"die_view: {counts['cells']} cells and {counts['macros']} macros in the DEF")

image = numpy.empty((height, width, 3))
image[:, :] = background
blend(image, cover(cells.merged()), cell_colour)
blend(image, cover(macros.merged()), macro_colour)

# routing, each layer shaded by the share of the pixel that its wires cover
wire_counts = {}
for name, colour, opacity in routing_layers:
    index = layout.find_layer(name)
    if index is None:
        sys.exit(f"die_view: no {name} wires in the DEF")
    wires = db.Region(top.begin_shapes_rec(index))
    wire_counts[name] = wires.count()
    # a pixel of 2 to 3 um holds a few tracks, so half of its area counts as full
    blend(image, (cover(wires.merged()) * 2.0).clip(0.0, 1.0) * opacity, colour)

# the listed nets and cells over the dimmed picture
found_nets = set()
if net_names or cell_names:
    image = background + 0.35 * (image - background)
    for name, colour, opacity in routing_layers:
        index = layout.find_layer(name)
        wires = db.Region()
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            net = shape.property(1)
            if net in net_names:
                found_nets.add(net)
                wires.insert(shape.polygon.transformed(iterator.trans()))
            iterator.next()
        # a wire is drawn at least two pixels wide
        blend(image, (cover(wires.merged().sized(pixel)) * 3.0).clip(0.0, 1.0), colour)
    outline = marked_cells.merged().sized(int(1.0 / layout.dbu)) - marked_cells.merged()
    blend(image, (cover(outline) * 3.0).clip(0.0, 1.0), (255, 255, 255))
    missing = net_names - found_nets
    if missing:
        sys.exit(f"die_view: no wires of {sorted(missing)[:5]} in the DEF")
    if marked_cells.is_empty():
        sys.exit("die_view: none of the listed cells is in the DEF")

# the die edge
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (200, 200, 200)

marked = 0
if arguments.congestion:
    image = background + 0.45 * (image - background)
    edges = []
    congestion = 0
    violations = 0
    with open(arguments.congestion) as file:
        for line in file:
            violations += line.startswith("violation type:")
            match = re.search(r"congestion:(\d+)", line)
            if match:
                congestion = int(match.group(1))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                edges.append((congestion, [float(value) for value in match.groups()]))
    if len(edges) != violations:
        sys.exit(f"die_view: {violations} violations in {arguments.congestion}, but {len(edges)} boxes read")
    units = layout.dbu
    # an edge is a few pixels wide at most, so each is drawn at least 7 pixels across, the worst on top
    for congestion, (x0, y0, x1, y1) in sorted(edges):
        level = min(1.0, congestion / 8.0)
        colour = (255, int(170 * (1 - level)), 30)
        column = int((x0 + x1) / 2 / units - die.left) // pixel
        row = height - 1 - int((y0 + y1) / 2 / units - die.bottom) // pixel
        half = max(3, int((x1 - x0) / units / pixel / 2))
        top_row, left = max(0, row - half), max(0, column - half)
        image[top_row:row + half + 1, left:column + half + 1] = (0, 0, 0)
        image[top_row + 1:row + half, left + 1:column + half] = colour
        marked += 1

# colours in steps of 16 keep the file small without a visible change
image = (numpy.round(image.clip(0, 255) / 16.0) * 16.0).clip(0, 255).astype(numpy.uint8)
write_png(image, arguments.png)

# the file names its generator in a text chunk behind the header
with open(arguments.png, "rb") as file:
    data = file.read()
body = b"tEXtComment\x00" + f"generated by scripts/die_view.py from {arguments.def_file}".encode()
text_chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
header_end = 8 + 8 + 13 + 4
with open(arguments.png, "wb") as file:
    file.write(data[:header_end] + text_chunk + data[header_end:])

summary = ", ".join(f"{name} {count}" for name, count in wire_counts.items())
print(f"die_view: {width} x {height} pixels of {pixel * layout.dbu:.2f} um, {counts['cells']} cells, "
      f"{counts['macros']} macros, wires: {summary}" + (f", {marked} gcell edges over capacity" if arguments.congestion else ""))
print(f"die_view: {arguments.png} {os.path.getsize(arguments.png)} bytes")
