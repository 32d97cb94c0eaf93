"""A clock tree drawn over the die, from the listing of scripts/clock_dump.tcl (make clock-picture).

clock_picture.py LISTING -o PNG [--name TEXT] [--width PIXELS]

The die and its SRAMs are drawn dimmed, with the placed cells fainter still; over them each cell of the tree is a dot in
the colour of its level (cells from the clock pin, as scripts/clock_tree.tcl counts them), each clock gate a diamond,
and a straight line joins each cell to the cells that it drives, in the driver's colour and the wider the nearer the
pin. The nets from the last buffers to the flops are faint lines, the flops faint dots, and the SRAM clock pins small
squares. The PNG is a generated file, drawn by make clock-picture; the one committed as doc/abiu_pca_a_clock_tree.png
is a copy of it.
"""
import argparse
import math
import os
import sys

import klayout.db as db
import numpy

from die_picture import write_png

background = numpy.array((24, 24, 28), dtype=float)
cell_colour = numpy.array((150, 140, 120), dtype=float)
macro_colour = numpy.array((62, 62, 72), dtype=float)
macro_edge = numpy.array((110, 110, 125), dtype=float)
text_colour = numpy.array((230, 230, 230), dtype=float)
dim_text = numpy.array((150, 150, 160), dtype=float)
flop_colour = numpy.array((200, 200, 200), dtype=float)
sram_pin_colour = numpy.array((255, 255, 255), dtype=float)

# level colours from the pin (warm) to the leaves (cool), spread over however many levels the tree has
anchors = [(255, 70, 70), (255, 150, 40), (250, 225, 60), (130, 225, 80), (50, 205, 195), (80, 150, 255),
           (175, 110, 255)]

# supersampling of the drawn lines and dots
fine = 3


def fail(message):
    print(f"clock picture: FAIL  {message}")
    sys.exit(1)


def level_colours(count):
    colours = {}
    for level in range(1, count + 1):
        place = (level - 1) / max(1, count - 1) * (len(anchors) - 1)
        low = min(int(place), len(anchors) - 2)
        share = place - low
        colours[level] = numpy.array(anchors[low], dtype=float) * (1 - share) + numpy.array(anchors[low + 1]) * share
    return colours


def read_listing(path):
    tree = {"macros": [], "std": [], "cells": {}, "order": [], "sinks": [], "layout": None, "die": None, "port": None,
            "end": None}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "layout":
                    tree["layout"] = (words[1], words[2])
                elif kind == "die":
                    tree["die"] = [float(value) for value in words[1:5]]
                elif kind == "macro":
                    tree["macros"].append((words[1], [float(value) for value in words[3:7]]))
                elif kind == "std":
                    tree["std"].append([float(value) for value in words[1:5]])
                elif kind == "port":
                    tree["port"] = (words[1], float(words[2]), float(words[3]))
                elif kind == "cell":
                    name, master, level, x, y, driver = words[1:7]
                    tree["cells"][name] = {"master": master, "level": int(level), "x": float(x), "y": float(y),
                                           "driver": driver}
                    tree["order"].append(name)
                elif kind == "sink":
                    pin, sink_kind, level, x, y, driver = words[1:7]
                    tree["sinks"].append({"pin": pin, "kind": sink_kind, "level": int(level), "x": float(x),
                                          "y": float(y), "driver": driver})
                elif kind == "end":
                    tree["end"] = [int(value) for value in words[1:5]]
                else:
                    fail(f"{path} line {number}: unknown entry {kind}")
            except (ValueError, IndexError):
                fail(f"{path} line {number}: cannot read {line.strip()!r}")
    if tree["die"] is None or tree["port"] is None or tree["layout"] is None:
        fail(f"{path} lacks its layout, die or port line")
    if tree["end"] is None:
        fail(f"{path} has no end line: the listing is cut")
    return tree


def is_gate(master):
    return "dlclkp" in master


parser = argparse.ArgumentParser()
parser.add_argument("listing")
parser.add_argument("-o", dest="png", required=True)
parser.add_argument("--name", help="the layout's name in the title (the block and database by default)")
parser.add_argument("--width", type=int, default=1400)
arguments = parser.parse_args()

tree = read_listing(arguments.listing)
cells = tree["cells"]
clock, port_x, port_y = tree["port"]
gates = [name for name in tree["order"] if is_gate(cells[name]["master"])]
buffers = [name for name in tree["order"] if not is_gate(cells[name]["master"])]
flops = [sink for sink in tree["sinks"] if sink["kind"] == "flop"]
srams = [sink for sink in tree["sinks"] if sink["kind"] == "sram"]
found = [len(buffers), len(gates), len(flops), len(srams)]
if found != tree["end"]:
    fail(f"{arguments.listing} holds {found} buffers, gates, flops and SRAM pins, its end line says {tree['end']}")
for entry in list(cells.values()) + tree["sinks"]:
    if entry["driver"] != clock and entry["driver"] not in cells:
        fail(f"{arguments.listing}: driver {entry['driver']} is not a cell of the tree")
if not flops:
    fail(f"{arguments.listing}: {clock} reaches no flop")
levels = max(cell["level"] for cell in cells.values())
colours = level_colours(levels)
roots = [name for name in tree["order"] if name.startswith(clock + "_root")]

# the frame: title band above, legend to the right, the die scaled to the rest
die_x0, die_y0, die_x1, die_y1 = tree["die"]
legend_width = 262
margin = 12
title_height = 44
die_pixels = arguments.width - legend_width - 2 * margin
um_per_pixel = (die_x1 - die_x0) / die_pixels
die_rows = int(math.ceil((die_y1 - die_y0) / um_per_pixel))
width = arguments.width
height = title_height + die_rows + 2 * margin


def to_pixel(x, y):
    """Pixel column and row, as floats, of a point in um."""
    return margin + (x - die_x0) / um_per_pixel, title_height + margin + (die_y1 - y) / um_per_pixel


def blend(image, share, colour, opacity=1.0):
    image += (share * opacity)[:, :, None] * (numpy.asarray(colour, dtype=float) - image)


image = numpy.empty((height, width, 3))
image[:, :] = background

# placed cells, each pixel shaded by the share that they cover
window = db.Box(int(die_x0 * 1000), int(die_y0 * 1000), int(die_x0 * 1000 + die_pixels * um_per_pixel * 1000),
                int(die_y0 * 1000 + die_rows * um_per_pixel * 1000))
pitch = int(round(um_per_pixel * 1000))


def cover(region, columns, rows):
    area = region.rasterize(window.p1, db.Vector(pitch, pitch), columns, rows)
    return numpy.flipud(numpy.array(area, dtype=float) / float(pitch * pitch)).clip(0.0, 1.0)


std = db.Region()
for x0, y0, x1, y1 in tree["std"]:
    std.insert(db.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000)))
macros = db.Region()
for name, (x0, y0, x1, y1) in tree["macros"]:
    macros.insert(db.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000)))
die_area = numpy.s_[title_height + margin:title_height + margin + die_rows, margin:margin + die_pixels]
plot = image[die_area]
plot[:, :] = (34, 34, 40)
blend(plot, cover(std.merged(), die_pixels, die_rows), cell_colour, 0.22)
blend(plot, cover(macros.merged(), die_pixels, die_rows), macro_colour)
edges = macros.merged()
blend(plot, (cover(edges - edges.sized(-int(2 * pitch)), die_pixels, die_rows) * 2).clip(0, 1), macro_edge)
image[die_area] = plot

# the die's edge
top, left = title_height + margin, margin
image[top - 1, left - 1:left + die_pixels + 1] = image[top + die_rows, left - 1:left + die_pixels + 1] = (150, 150, 150)
image[top - 1:top + die_rows + 1, left - 1] = image[top - 1:top + die_rows + 1, left + die_pixels] = (150, 150, 150)

# lines and markers are drawn on a finer grid, in a window around them, and averaged down so that they are smooth
class Ink:
    """A fine mask over a window of whole pixels, left and top in pixels."""

    def __init__(self, xs, ys, reach):
        self.left = max(0, int(math.floor(min(xs) - reach)) - 1)
        self.top = max(0, int(math.floor(min(ys) - reach)) - 1)
        right = min(width, int(math.ceil(max(xs) + reach)) + 2)
        bottom = min(height, int(math.ceil(max(ys) + reach)) + 2)
        self.columns, self.rows = max(1, right - self.left), max(1, bottom - self.top)
        self.mask = numpy.zeros((self.rows * fine, self.columns * fine), dtype=bool)

    def stamp(self, xs, ys, radius):
        """Sets every fine pixel within the radius (fine pixels) of each point (pixels)."""
        xs = (numpy.asarray(xs, dtype=float) - self.left) * fine
        ys = (numpy.asarray(ys, dtype=float) - self.top) * fine
        reach = int(math.ceil(radius))
        for dy in range(-reach, reach + 1):
            for dx in range(-reach, reach + 1):
                if dx * dx + dy * dy > radius * radius + 0.25:
                    continue
                columns = numpy.round(xs + dx).astype(int)
                rows = numpy.round(ys + dy).astype(int)
                inside = (columns >= 0) & (columns < self.mask.shape[1]) & (rows >= 0) & (rows < self.mask.shape[0])
                self.mask[rows[inside], columns[inside]] = True

    def paint(self, colour, opacity=1.0):
        share = self.mask.reshape(self.rows, fine, self.columns, fine).mean(axis=(1, 3))
        part = image[self.top:self.top + self.rows, self.left:self.left + self.columns]
        blend(part, share, colour, opacity)


def lines(segments, thickness, colour, opacity=1.0):
    """Straight lines between pixel points, thickness in pixels."""
    if not segments:
        return
    ends = numpy.array(segments, dtype=float)
    ink = Ink(numpy.concatenate([ends[:, 0], ends[:, 2]]), numpy.concatenate([ends[:, 1], ends[:, 3]]), thickness)
    lengths = numpy.hypot(ends[:, 2] - ends[:, 0], ends[:, 3] - ends[:, 1]) * fine
    steps = numpy.maximum(1, numpy.ceil(lengths * 1.5)).astype(int) + 1
    index = numpy.repeat(numpy.arange(len(ends)), steps)
    starts = numpy.cumsum(steps) - steps
    share = (numpy.arange(index.size) - numpy.repeat(starts, steps)) / numpy.repeat(steps - 1, steps).clip(1)
    xs = ends[index, 0] + share * (ends[index, 2] - ends[index, 0])
    ys = ends[index, 1] + share * (ends[index, 3] - ends[index, 1])
    ink.stamp(xs, ys, thickness * fine / 2.0)
    ink.paint(colour, opacity)


def dots(points, radius, colour, opacity=1.0):
    if not points:
        return
    points = numpy.array(points, dtype=float)
    ink = Ink(points[:, 0], points[:, 1], radius)
    ink.stamp(points[:, 0], points[:, 1], radius * fine)
    ink.paint(colour, opacity)


def diamonds(points, radius, colour):
    if not points:
        return
    ink = Ink([x for x, y in points], [y for x, y in points], radius)
    reach = int(math.ceil(radius * fine))
    for x, y in points:
        column, row = int(round((x - ink.left) * fine)), int(round((y - ink.top) * fine))
        for dy in range(-reach, reach + 1):
            half = reach - abs(dy)
            if 0 <= row + dy < ink.mask.shape[0]:
                ink.mask[row + dy, max(0, column - half):column + half + 1] = True
    ink.paint(colour)


def squares(points, half, colour):
    if not points:
        return
    ink = Ink([x for x, y in points], [y for x, y in points], half)
    reach = int(round(half * fine))
    for x, y in points:
        column, row = int(round((x - ink.left) * fine)), int(round((y - ink.top) * fine))
        ink.mask[max(0, row - reach):row + reach + 1, max(0, column - reach):column + reach + 1] = True
    ink.paint(colour)


def place(name):
    if name == clock:
        return to_pixel(port_x, port_y)
    return to_pixel(cells[name]["x"], cells[name]["y"])


def level_of(name):
    return 0 if name == clock else cells[name]["level"]


# the nets to the flops, faint, and the flops as faint dots
leaf_lines = [place(sink["driver"]) + to_pixel(sink["x"], sink["y"]) for sink in flops]
lines(leaf_lines, 0.6, flop_colour, 0.40)
dots([to_pixel(sink["x"], sink["y"]) for sink in flops], 0.6, flop_colour, 0.45)


# the tree's lines, by the level of the cell that drives them, the leaves first so that the trunk lies on top
def thickness(level):
    share = (level - 1) / max(1, levels - 1)
    return 3.2 - 2.2 * share


def dot_radius(level):
    share = (level - 1) / max(1, levels - 1)
    return 4.2 - 2.4 * share


for level in range(levels, -1, -1):
    segments = [place(cells[name]["driver"]) + place(name) for name in tree["order"]
                if level_of(cells[name]["driver"]) == level]
    segments += [place(sink["driver"]) + to_pixel(sink["x"], sink["y"]) for sink in srams
                 if level_of(sink["driver"]) == level]
    if segments:
        colour = colours[max(1, level)]
        # a dark rim under the upper levels' lines keeps them apart from the leaves' crowd
        if level <= levels // 2:
            lines(segments, thickness(max(1, level)) + 2.0, background, 0.8)
        lines(segments, thickness(max(1, level)), colour)

# the SRAM clock pins
sram_points = [to_pixel(sink["x"], sink["y"]) for sink in srams]
squares(sram_points, 3.5, (0, 0, 0))
squares(sram_points, 2.5, sram_pin_colour)

# the buffers, leaves first, each with a dark rim
for level in range(levels, 0, -1):
    points = [place(name) for name in buffers if cells[name]["level"] == level]
    if points:
        dots(points, dot_radius(level) + 0.9, (0, 0, 0), 0.85)
        dots(points, dot_radius(level), colours[level])

# the clock gates, diamonds in their level's colour inside a white rim
gate_points = [place(name) for name in gates]
diamonds(gate_points, 7.5, (0, 0, 0))
diamonds(gate_points, 6.5, (255, 255, 255))
for level in range(1, levels + 1):
    points = [place(name) for name in gates if cells[name]["level"] == level]
    if points:
        diamonds(points, 3.8, colours[level])

# the clock pin
pin_x, pin_y = to_pixel(port_x, port_y)
diamonds([(pin_x, pin_y)], 7.0, (255, 255, 255))
diamonds([(pin_x, pin_y)], 4.5, colours[1])

# text, from the layout tool's own stroke font, shaded by the share of each pixel that it covers
font = db.TextGenerator.default_generator()
# the font's letters are 0.7 high on an advance of 0.6, all capitals
advance = 6.0 / 7.0


def text(x, y, string, size, colour=text_colour):
    """Writes a line whose letters are size pixels high with its top left corner at x, y; returns its width."""
    letters = font.text(string, 0.001, 1.0)
    if letters.is_empty():
        return 0
    box = letters.bbox()
    unit = 700.0 / size
    columns = int(math.ceil(box.width() / unit)) + 2
    rows = int(math.ceil(box.height() / unit)) + 2
    step = int(round(unit))
    area = letters.rasterize(db.Point(box.left - step, box.bottom - step), db.Vector(step, step), columns, rows)
    share = numpy.flipud(numpy.array(area, dtype=float) / float(step * step)).clip(0, 1)
    share = (share * 1.6).clip(0, 1)
    x, y = int(round(x)), int(round(y))
    rows = min(rows, height - y)
    columns = min(columns, width - x)
    if rows > 0 and columns > 0:
        part = image[y:y + rows, x:x + columns]
        blend(part, share[:rows, :columns], colour)
        image[y:y + rows, x:x + columns] = part
    return columns


def label(x, y, string, size=10):
    """A label with a dark box behind it, top left at x, y."""
    columns = int(len(string) * advance * size) + 8
    rows = size + 6
    part = image[int(y):int(y) + rows, int(x):int(x) + columns]
    part += 0.75 * (background - part)
    text(x + 4, y + 3, string, size)


# the title
name = arguments.name or f"{tree['layout'][0]}, {tree['layout'][1]}"
text(margin, 8, f"{clock} of {name}", 15)
text(margin, 28, f"{len(buffers)} buffers, {len(gates)} clock gates, {len(flops)} flops and {len(srams)} SRAM clock pins, "
     f"{levels} levels of cells from the pin", 11, dim_text)

# the pin and the root, labelled
label(pin_x + 10, pin_y - 24, f"{clock} pin ({port_x:.0f}, {port_y:.0f})")
for root in roots:
    root_x, root_y = place(root)
    dots([(root_x, root_y)], 7.5, (255, 255, 255))
    dots([(root_x, root_y)], 5.5, colours[cells[root]["level"]])
    label(root_x - 70, root_y + 10, f"root ({cells[root]['x']:.0f}, {cells[root]['y']:.0f})")
    # the trunk: the cells ahead of the root, named beside its longest run
    trunk = []
    name = cells[root]["driver"]
    while name != clock:
        trunk.append(name)
        name = cells[name]["driver"]
    runs = [(place(cells[name]["driver"]), place(name)) for name in trunk + [root]]
    (x0, y0), (x1, y1) = max(runs, key=lambda run: math.hypot(run[1][0] - run[0][0], run[1][1] - run[0][1]))
    label(x0 + 0.3 * (x1 - x0) + 10, y0 + 0.3 * (y1 - y0), f"trunk: {len(trunk)} cell{'' if len(trunk) == 1 else 's'} to the root")

# the legend: each level with its buffers, its gates and the flops that its cells clock
x = margin * 2 + die_pixels + 8
y = title_height + margin


def text_right(right, y, string, size, colour=text_colour):
    text(right - len(string) * advance * size, y, string, size, colour)


for string, right in (("level", 38), ("buffers", 100), ("gates", 150), ("flops", 205)):
    text_right(x + right, y, string, 9, dim_text)
y += 20
row = min(24, (die_rows - 200) // max(1, levels))
for level in range(1, levels + 1):
    count = sum(1 for name in buffers if cells[name]["level"] == level)
    gate_count = sum(1 for name in gates if cells[name]["level"] == level)
    flop_count = sum(1 for sink in flops if sink["level"] == level)
    dots([(x + 7, y + 5)], dot_radius(level) + 0.9, (0, 0, 0))
    dots([(x + 7, y + 5)], dot_radius(level), colours[level])
    text_right(x + 36, y, f"{level}", 10)
    text_right(x + 100, y, f"{count}", 10)
    if gate_count:
        diamonds([(x + 118, y + 5)], 6.0, (255, 255, 255))
        diamonds([(x + 118, y + 5)], 3.8, colours[level])
        text_right(x + 150, y, f"{gate_count}", 10)
    if flop_count:
        text_right(x + 205, y, f"{flop_count}", 10)
    y += row
y += 14
entries = [("diamond", "clock gate (sdlclkp)", gates), ("root", "planted root", roots), ("square", "SRAM clock pin", srams),
           ("flop", "flop and its net", flops), ("line", "driver to driven cell", buffers)]
for kind, string, present in entries:
    if not present:
        continue
    if kind == "diamond":
        diamonds([(x + 7, y + 5)], 7.0, (0, 0, 0))
        diamonds([(x + 7, y + 5)], 6.0, (255, 255, 255))
        diamonds([(x + 7, y + 5)], 3.8, colours[cells[gates[0]]["level"]])
    elif kind == "root":
        dots([(x + 7, y + 5)], 7.5, (255, 255, 255))
        dots([(x + 7, y + 5)], 5.5, colours[cells[roots[0]]["level"]])
    elif kind == "square":
        squares([(x + 7, y + 5)], 3.5, (0, 0, 0))
        squares([(x + 7, y + 5)], 2.5, sram_pin_colour)
    elif kind == "flop":
        lines([(x + 1, y + 10, x + 13, y + 2)], 0.5, flop_colour, 0.45)
        dots([(x + 13, y + 2)], 0.8, flop_colour, 0.7)
    else:
        lines([(x, y + 10, x + 14, y + 1)], 2.0, colours[levels // 2])
    text(x + 22, y, string, 10)
    y += 20
y += 6
for string in ("levels count cells from the", "clock pin; a sink takes its", "driver's level. lines take the",
               "driver's colour and are wider", "nearer the pin. dimmed: the", "SRAMs and the placed cells"):
    text(x, y, string, 9, dim_text)
    y += 14

# colours in steps of 8 keep the file small without a visible change
image = (numpy.round(image.clip(0, 255) / 8.0) * 8.0).clip(0, 255).astype(numpy.uint8)
write_png(image, arguments.png, f"drawn by make clock-picture (scripts/clock_picture.py) from {arguments.listing}")
print(f"clock picture: {clock}, {len(buffers)} buffers, {len(gates)} clock gates, {len(flops)} flops, "
      f"{len(srams)} SRAM clock pins, {levels} levels; {width} x {height} pixels of {um_per_pixel:.2f} um")
print(f"clock picture: {arguments.png} {os.path.getsize(arguments.png)} bytes")
