"""Draw each unit's cells in its own colour over the macros: unit_map.py LISTING DEF PNG."""
import re
import struct
import sys
import zlib

import numpy

colours = {
    "loop0": (230, 60, 60), "loop1": (250, 160, 40), "loop2": (60, 120, 240), "loop3": (60, 200, 230),
    "hop": (90, 200, 90), "fifo": (200, 80, 220), "pass1": (240, 240, 80), "pass2": (150, 150, 60),
    "registers": (255, 255, 255),
}
scale = 0.4

listing, def_path, png_path = sys.argv[1:4]
die = None
macros = []
units = None
with open(def_path) as file:
    for line in file:
        if die is None and line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = numbers[2:4]
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = re.match(r"\s*- (\S*u_sram) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            macros.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))

width = int(die[0] / units * scale) + 1
height = int(die[1] / units * scale) + 1
image = numpy.full((height, width, 3), 30, dtype=numpy.uint8)

sizes = {"sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5), "sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54)}
for master, x, y in macros:
    w, h = sizes[master]
    x0, x1 = int(x * scale), int((x + w) * scale)
    y0, y1 = int(y * scale), int((y + h) * scale)
    image[height - y1:height - y0, x0:x1] = (90, 90, 90)

with open(listing) as file:
    for line in file:
        unit, x, y, register = line.split()
        colour = colours.get(unit, (160, 160, 160))
        px = min(width - 1, int(float(x) * scale))
        py = min(height - 1, height - 1 - int(float(y) * scale))
        image[py, px] = colour

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
with open(png_path, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(rows, 6)))
    file.write(chunk(b"IEND", b""))
