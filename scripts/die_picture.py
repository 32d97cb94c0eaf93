"""Die pictures without a GUI: the DEF's outline and macros, and PNG output."""
import re
import struct
import zlib

import numpy

scale = 0.4
sizes = {"sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5), "sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54)}


def die_with_macros(def_path):
    """An image of the die, dark, with the SRAMs in grey; returns the image."""
    die = None
    units = None
    macros = []
    with open(def_path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(n) for n in re.findall(r"-?\d+", line)][2:4]
            match = re.match(r"\s*- (\S*u_sram) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                macros.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
            if line.startswith("PINS") or line.startswith("NETS"):
                break
    width = int(die[0] / units * scale) + 1
    height = int(die[1] / units * scale) + 1
    image = numpy.full((height, width, 3), 30, dtype=numpy.uint8)
    for master, x, y in macros:
        w, h = sizes[master]
        paint(image, x, y, x + w, y + h, (90, 90, 90))
    return image


def paint(image, x0, y0, x1, y1, colour):
    """Fills a box given in microns."""
    height = image.shape[0]
    image[max(0, height - int(y1 * scale)):height - int(y0 * scale), int(x0 * scale):max(int(x0 * scale) + 1, int(x1 * scale))] = colour


def dot(image, x, y, colour):
    height, width = image.shape[:2]
    image[min(height - 1, height - 1 - int(y * scale)), min(width - 1, int(x * scale))] = colour


def write_png(image, path, comment=None):
    height, width = image.shape[:2]
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        if comment:
            file.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        file.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        file.write(chunk(b"IEND", b""))
