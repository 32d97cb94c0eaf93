#!/usr/bin/env python3
import argparse
import math
import re
import sys


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# technology

def parse_tech(path, site_name):
    layers = {}
    site = None
    name = None
    in_site = False
    for line in read_text(path).splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layers[name] = {}
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif words == ["SITE", site_name]:
            in_site = True
        elif words == ["END", site_name]:
            in_site = False
        elif in_site and words[0] == "SIZE" and len(words) == 5:
            site = (float(words[1]), float(words[3]))
        elif name and words[0] in ("TYPE", "DIRECTION") and len(words) == 3:
            layers[name][words[0].lower()] = words[1]
        elif name and words[0] in ("PITCH", "OFFSET", "WIDTH") and words[-1] == ";":
            layers[name].setdefault(words[0].lower(), [float(word) for word in words[1:-1]])
    for layer in ("met1", "met2", "met3"):
        found = layers.get(layer, {})
        if found.get("type") != "ROUTING" or not all(key in found for key in ("direction", "pitch", "offset", "width")):
            raise InputError(f"{path}: no routing layer {layer} with direction, pitch, offset and width")
    if site is None:
        raise InputError(f"{path}: no size of site {site_name}")
    return layers, site


# layout

def parse_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise InputError(f"{path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    tracks = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        axis, start, count, step, layer = match.groups()
        tracks[(layer, axis)] = (int(start) / scale, int(step) / scale)
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"^\s*- (\S+)", entry)
        if not name:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or len(places) != 1 or places[0][2] != "N":
            pins[name.group(1)] = None
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        x, y = int(places[0][0]), int(places[0][1])
        pins[name.group(1)] = (layer, ((x + int(x0)) / scale, (y + int(y0)) / scale,
                                       (x + int(x1)) / scale, (y + int(y1)) / scale))
    return die, tracks, pins


def parse_abstract(path):
    pins = {}
    name = None
    layer = None
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            name = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"]:
            pins.setdefault(name, []).append((layer, tuple(float(word) for word in words[1:5])))
    return pins


def on_grid(value, start, step):
    return abs((value - start) / step - round((value - start) / step)) < 1e-3


def steps(values):
    return sorted({round(b - a, 3) for a, b in zip(values, values[1:])})


# one edge's pin group and the channel that its met1 pins need

def edge_figures(side, prefix, die, tracks, pins, abstract, layers, site):
    names = sorted(name for name in pins if name.startswith(prefix))
    if not names:
        raise InputError(f"no pin named {prefix}*")
    edge_x = die[0] if side == "west" else die[2]
    by_layer = {}
    for name in names:
        if pins[name] is None:
            raise InputError(f"{name} is not one shape placed N")
        layer, rect = pins[name]
        touches = rect[0] == edge_x if side == "west" else rect[2] == edge_x
        if not touches:
            raise InputError(f"{name} is not on the {side} edge")
        if abstract.get(name) != [(layer, rect)]:
            raise InputError(f"{name}: the abstract has {abstract.get(name)}, the layout {layer} {rect}")
        by_layer.setdefault(layer, []).append((name, rect))
    if "met1" not in by_layer:
        raise InputError(f"no met1 pin among {prefix}*")

    figures = {"names": len(names), "layers": {}}
    for layer, entries in sorted(by_layer.items()):
        centres = sorted((rect[1] + rect[3]) / 2 for name, rect in entries)
        start, step = tracks.get((layer, "Y"), (None, None))
        if start is None or not all(on_grid(centre, start, step) for centre in centres):
            raise InputError(f"{prefix}* pins on {layer} are not all on its tracks")
        sizes = sorted({(round(rect[2] - rect[0], 3), round(rect[3] - rect[1], 3)) for name, rect in entries})
        figures["layers"][layer] = {
            "count": len(entries), "first": centres[0], "last": centres[-1], "steps": steps(centres), "sizes": sizes,
            "bottom": min(rect[1] for name, rect in entries), "top": max(rect[3] for name, rect in entries)}
    rects = [pins[name][1] for name in names]
    bottom = min(rect[1] for rect in rects)
    top = max(rect[3] for rect in rects)
    figures.update(bottom=bottom, top=top)

    # the met3 tracks of the group's span carry its met3 pins, so its met1 pins leave the span on met2, half to each
    # end, in a staircase of one met2 track for each pin, and turn onto met3 tracks beyond the span. One more met2
    # track allows for the chip's grid, which need not start at the block's edge.
    met1 = figures["layers"]["met1"]["count"]
    north = met1 // 2
    south = met1 - north
    met2_pitch = layers["met2"]["pitch"][0]
    met3_pitch = layers["met3"]["pitch"][0]
    columns = max(north, south)
    width = (columns + 1) * met2_pitch
    figures.update(
        north=north, south=south, columns=columns, width=width,
        reach_bottom=bottom - south * met3_pitch, reach_top=top + north * met3_pitch,
        rails=math.floor((top - bottom) / site[1]),
        x_range=(edge_x - width, edge_x) if side == "west" else (edge_x, edge_x + width))
    return figures


def microns(value):
    return f"{value:,.2f}"


def span(low, high):
    return f"y = {microns(low)} to {microns(high)} um"


def layer_cell(figure):
    sizes = ", ".join(f"{w:g} x {h:g} um" for w, h in figure["sizes"])
    pitch = " and ".join(f"{step:g}" for step in figure["steps"])
    return (f"{figure['count']} pins, centres {span(figure['first'], figure['last'])}, "
            f"{pitch} um apart, {sizes}")


def write_table(path, command, sources, edges, layers, site):
    rows = []
    for layer in ("met1", "met3"):
        rows.append((f"Pins on {layer}", [layer_cell(figures["layers"][layer]) if layer in figures["layers"] else "none"
                                          for side, prefix, figures in edges]))
    rows += [
        ("Whole pin group, shapes", [f"{figures['names']} pins, {span(figures['bottom'], figures['top'])}"
                                     for side, prefix, figures in edges]),
        ("Row rails that rows beside the edge would put in that span", [f"{figures['rails']} ({site[1]:g} um rows)"
                                                                        for side, prefix, figures in edges]),
        ("met1 pins taken to each end of the span on met2", [f"{figures['north']} north, {figures['south']} south"
                                                              for side, prefix, figures in edges]),
        ("met2 tracks of the fan-out", [f"{figures['columns']} at {layers['met2']['pitch'][0]:g} um, and one for "
                                        "the offset of the chip's tracks" for side, prefix, figures in edges]),
        ("Channel beside the edge, block coordinates", [f"{figures['width']:.2f} um wide, x = "
                                                        f"{microns(figures['x_range'][0])} to "
                                                        f"{microns(figures['x_range'][1])} um"
                                                        for side, prefix, figures in edges]),
        ("No rows, and no met1 or met2 but the bus's", [span(figures["bottom"], figures["top"])
                                                        for side, prefix, figures in edges]),
        ("No met2 but the bus's, rows allowed", [f"{span(figures['reach_bottom'], figures['bottom'])} and "
                                                 f"{span(figures['top'], figures['reach_top'])}"
                                                 for side, prefix, figures in edges]),
        ("met3 tracks where the fan-out turns", [f"{figures['south']} below and {figures['north']} above that span, "
                                                 f"{layers['met3']['pitch'][0]:g} um apart"
                                                 for side, prefix, figures in edges]),
    ]
    with open(path, "w") as output:
        output.write(f".. generated by scripts/pin_channel.py ({command}) from {', '.join(sources)}, do not edit\n\n")
        output.write(".. list-table:: Capture bus pins of the compact derivative and the channel beside each edge\n")
        output.write("   :header-rows: 1\n   :widths: 28 36 36\n\n")
        output.write("   * - Figure\n")
        for side, prefix, figures in edges:
            output.write(f"     - {side.capitalize()} edge (``{prefix}*``)\n")
        for title, cells in rows:
            output.write(f"   * - {title}\n")
            for cell in cells:
                output.write(f"     - {cell}\n")
        output.write("\n.. list-table:: Routing layers beside the edges, from the technology LEF\n")
        output.write("   :header-rows: 1\n   :widths: 16 28 28 28\n\n")
        output.write("   * - Layer\n     - Direction\n     - Track pitch (um)\n     - Minimum width (um)\n")
        for layer in ("met1", "met2", "met3"):
            found = layers[layer]
            output.write(f"   * - {layer}\n     - {found['direction'].lower()}\n"
                         f"     - {' and '.join(f'{value:g}' for value in found['pitch'])}\n"
                         f"     - {found['width'][0]:g}\n")


def main():
    parser = argparse.ArgumentParser(description="the met1 pins of a pin group and the channel that they need")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--tech", required=True, help="the technology LEF")
    parser.add_argument("--group", action="append", required=True, help="EDGE=PREFIX, west or east")
    parser.add_argument("--site", default="unithd")
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", default="make pin-channel")
    options = parser.parse_args()
    try:
        layers, site = parse_tech(options.tech, options.site)
        for layer, axis in (("met1", "horizontal"), ("met2", "vertical"), ("met3", "horizontal")):
            if layers[layer]["direction"].lower() != axis:
                raise InputError(f"{options.tech}: {layer} is not {axis}")
        die, tracks, pins = parse_def(options.def_file)
        abstract = parse_abstract(options.lef)
        edges = []
        for group in options.group:
            side, _, prefix = group.partition("=")
            if side not in ("west", "east") or not prefix:
                raise InputError(f"--group {group}: give west=PREFIX or east=PREFIX")
            figures = edge_figures(side, prefix, die, tracks, pins, abstract, layers, site)
            edges.append((side, prefix, figures))
            met1 = figures["layers"]["met1"]
            print(f"pin channel: {side} {prefix}* met1 {met1['count']} pins y {met1['first']:.3f} to {met1['last']:.3f} "
                  f"step {met1['steps']}, group y {figures['bottom']:.3f} to {figures['top']:.3f}, "
                  f"{figures['columns']} met2 tracks, width {figures['width']:.2f} um, "
                  f"met2 y {figures['reach_bottom']:.2f} to {figures['reach_top']:.2f}")
        write_table(options.out, options.command, [options.def_file, options.lef, options.tech], edges, layers, site)
    except InputError as error:
        print(f"pin channel: FAIL  {error}")
        return 1
    print(f"pin channel: {len(edges)} edges written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
