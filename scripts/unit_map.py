"""Each unit's cells in its own colour over the macros: unit_map.py LISTING DEF PNG."""
import sys

from die_picture import die_with_macros, dot, write_png

colours = {
    "loop0": (230, 60, 60), "loop1": (250, 160, 40), "loop2": (60, 120, 240), "loop3": (60, 200, 230),
    "hop": (90, 200, 90), "fifo": (200, 80, 220), "pass1": (240, 240, 80), "pass2": (150, 150, 60),
    "registers": (255, 255, 255),
}

listing, def_path, png_path = sys.argv[1:4]
image = die_with_macros(def_path)
with open(listing) as file:
    for line in file:
        unit, x, y, register = line.split()
        dot(image, float(x), float(y), colours.get(unit, (160, 160, 160)))
write_png(image, png_path)
