#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict


class InputError(Exception):
    pass


def fail(path, line, message):
    raise InputError(f"{path}:{line}: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# abstract

def parse_lef(path):
    size = None
    pins = {}
    pin = None
    in_port = False
    skip_until = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if skip_until:
            if (words == ["END"] and skip_until == "OBS") or words[:2] == ["END", skip_until]:
                skip_until = None
            continue
        keyword = words[0]
        if pin is not None and keyword in ("DIRECTION", "USE", "LAYER") and (len(words) != 3 or words[2] != ";"):
            fail(path, number, f"unread {keyword} of {pin['name']}: {line.strip()}")

        if pin is None:
            if keyword == "SIZE":
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    fail(path, number, f"unread SIZE: {line.strip()}")
                size = (number_of(path, number, words[1]), number_of(path, number, words[3]))
            elif keyword == "PIN":
                if len(words) != 2:
                    fail(path, number, f"unread PIN: {line.strip()}")
                pin = {"name": words[1], "line": number, "direction": None, "use": "SIGNAL", "shapes": []}
                layer = None
            elif keyword in ("OBS", "PROPERTYDEFINITIONS", "UNITS", "SITE"):
                skip_until = keyword if keyword != "SITE" else words[1]
            continue

        if in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if len(words) != 6 or words[5] != ";" or layer is None:
                    fail(path, number, f"unread RECT of {pin['name']}: {line.strip()}")
                pin["shapes"].append((layer, *[number_of(path, number, word) for word in words[1:5]]))
            elif words == ["END"]:
                in_port = False
            else:
                fail(path, number, f"unread shape of {pin['name']}: {line.strip()}")
        elif keyword == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
        elif keyword.startswith("ANTENNA") or keyword == "SHAPE":
            pass
        elif words == ["END", pin["name"]]:
            if pin["direction"] is None or not pin["shapes"]:
                fail(path, pin["line"], f"pin {pin['name']} has no direction or no shape")
            pins[pin["name"]] = pin
            pin = None
        else:
            fail(path, number, f"unread line in pin {pin['name']}: {line.strip()}")
    if size is None:
        fail(path, 0, "no SIZE")
    if pin is not None:
        fail(path, pin["line"], f"pin {pin['name']} has no END")
    if not pins:
        fail(path, 0, "no pins")
    return size, pins


def number_of(path, line, word):
    try:
        return float(word)
    except ValueError:
        fail(path, line, f"not a number: {word}")


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def edge_of(path, pin, size):
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    width, height = size
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    if y0 == 0:
        return "south"
    if y1 == height:
        return "north"
    fail(path, pin["line"], f"pin {pin['name']} is not on an edge")


def pin_rows(path, size, pins):
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(path, pin["line"], f"signal pin {name} has {len(pin['shapes'])} shapes, one expected")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        edge = edge_of(path, pin, size)
        base, bit = split_bit(name)
        groups[(base, pin["direction"], edge, layer)].append((bit, (x0 + x1) / 2, (y0 + y1) / 2))

    rows = []
    for (base, direction, edge, layer), bits in groups.items():
        bits.sort(key=lambda entry: -1 if entry[0] is None else entry[0])
        along = 2 if edge in ("west", "east") else 1
        first, last = bits[0], bits[-1]
        if first[0] is None:
            label = base
        else:
            label = f"{base}[{last[0]}:{first[0]}]" if len(bits) > 1 else f"{base}[{first[0]}]"
        pitch = ""
        if len(bits) > 1:
            positions = sorted(entry[along] for entry in bits)
            steps = [b - a for a, b in zip(positions, positions[1:])]
            pitch = f"{(positions[-1] - positions[0]) / (len(bits) - 1):.2f}"
            if max(steps) - min(steps) > 0.005:
                pitch += f" ({min(steps):.2f} to {max(steps):.2f})"
        rows.append({
            "edge": edge, "position": first[along], "base": base, "label": label, "direction": direction, "layer": layer,
            "bits": len(bits), "first": f"{first[1]:.2f}, {first[2]:.2f}",
            "last": f"{last[1]:.2f}, {last[2]:.2f}" if len(bits) > 1 else "", "pitch": pitch,
        })
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (order[row["edge"]], row["position"]))
    return rows


def supply_rows(path, size, pins):
    rows = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        straps = sorted((y0 + y1) / 2 for layer, x0, y0, x1, y1 in pin["shapes"] if x0 == 0 and x1 == size[0])
        if len(straps) < 2:
            fail(path, pin["line"], f"supply pin {name} has fewer than two straps across the block")
        steps = {round(b - a, 3) for a, b in zip(straps, straps[1:])}
        rows.append({
            "name": name, "use": pin["use"].lower(), "layer": ", ".join(layers), "straps": len(straps),
            "first": f"{straps[0]:.2f}", "last": f"{straps[-1]:.2f}",
            "pitch": " or ".join(f"{step:.2f}" for step in sorted(steps)),
        })
    if not rows:
        fail(path, 0, "no supply pins")
    return sorted(rows, key=lambda row: row["name"])


# timing models

PUNCTUATION = set("(){};:,")
TOKEN = re.compile(r'(?P<skip>/\*.*?\*/|\\[ \t]*\r?\n)|(?P<token>"(?:[^"\\\n]|\\.)*"|[(){};:,]|[^\s(){};:,"\\]+)|(?P<stray>\S)',
                   re.S)


def liberty_tokens(path, text):
    newlines = [index for index, character in enumerate(text) if character == "\n"]
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group("skip"):
            continue
        line = bisect.bisect_left(newlines, match.start()) + 1
        if match.group("stray"):
            fail(path, line, f"unread character {match.group()!r}")
        tokens.append((match.group(), line))
    return tokens


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = liberty_tokens(path, read_text(path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(path, tokens[-1][1] if tokens else 0, "unexpected end of file")
        value, line = tokens[position]
        if expected is not None and value != expected:
            fail(path, line, f"expected {expected!r}, found {value!r}")
        position += 1
        return value, line

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def unquote(value):
        return value[1:-1] if value.startswith('"') else value

    def statement(parent):
        name, line = take()
        if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
            fail(path, line, f"unread statement at {name!r}")
        if peek() == ":":
            take(":")
            value, value_line = take()
            if value in PUNCTUATION:
                fail(path, value_line, f"attribute {name} has no value")
            if peek() == ";":
                take(";")
            elif position < len(tokens) and tokens[position][1] == value_line:
                fail(path, value_line, f"attribute {name} is not closed")
            parent.attributes[name] = unquote(value)
            return
        take("(")
        arguments = []
        while peek() != ")":
            value, value_line = take()
            if value in PUNCTUATION:
                fail(path, value_line, f"unread argument {value!r} of {name}")
            arguments.append(unquote(value))
            if peek() == ",":
                take(",")
        take(")")
        if peek() == "{":
            take("{")
            group = Group(name, arguments, line)
            while peek() != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            if peek() == ";":
                take(";")
            parent.complex[name].append((arguments, line))

    root = Group("file", [], 0)
    while position < len(tokens):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        fail(path, 0, "one library group expected")
    return libraries[0]


def float_list(path, line, text):
    try:
        return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]
    except ValueError:
        fail(path, line, f"unread numbers {text!r}")


def interpolate(path, line, axis, values, point):
    if len(axis) == 1:
        return values[0], values[0], 0.0
    # below the first index the table goes on along its first segment, as timing tools extend it; a timing model
    # written from a layout may start its load index a little above the 0.02 pF that the tables are read at
    if point > axis[-1] or point < axis[0] - (axis[1] - axis[0]):
        fail(path, line, f"{point} lies outside the table's index {axis[0]} to {axis[-1]}")
    upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, point)))
    weight = (point - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
    return values[upper - 1], values[upper], weight


class TimingModel:
    def __init__(self, path, conditions):
        self.path = path
        self.conditions = conditions
        library = parse_liberty(path)
        if library.attributes.get("time_unit") != "1ns":
            fail(path, library.line, "time unit is not 1ns")
        if [arguments for arguments, line in library.complex.get("capacitive_load_unit", [])] != [["1", "pF"]]:
            fail(path, library.line, "capacitance unit is not 1 pF")
        try:
            self.voltage = float(library.attributes["nom_voltage"])
            self.temperature = float(library.attributes["nom_temperature"])
        except (KeyError, ValueError):
            fail(path, library.line, "no nominal voltage or temperature")
        self.templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            fail(path, library.line, "one cell expected")
        self.pins = {}
        for group in cells[0].groups:
            members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
            for pin in members:
                self.pins[pin.arguments[0]] = pin

    def table(self, group):
        statements = group.complex.get("values", [])
        if len(statements) != 1:
            fail(self.path, group.line, f"table {group.kind} needs one values statement")
        texts, line = statements[0]
        values = [float_list(self.path, line, text) for text in texts]
        name = group.arguments[0] if group.arguments else "scalar"
        if name == "scalar":
            if len(values) != 1 or len(values[0]) != 1:
                fail(self.path, line, "scalar table with more than one value")
            return values[0][0]
        if name not in self.templates:
            fail(self.path, group.line, f"no template {name}")
        template = self.templates[name]
        variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
        indices = []
        for axis in range(1, len(variables) + 1):
            source = group if f"index_{axis}" in group.complex else template
            if f"index_{axis}" not in source.complex:
                fail(self.path, group.line, f"template {name} has no index_{axis}")
            index_texts, index_line = source.complex[f"index_{axis}"][0]
            indices.append(float_list(self.path, index_line, ",".join(index_texts)))
        for variable in variables:
            if variable not in self.conditions:
                fail(self.path, group.line, f"no condition for table variable {variable}")
        if len(variables) == 1:
            if len(values) != 1 or len(values[0]) != len(indices[0]):
                fail(self.path, line, "table size differs from its index")
            low, high, weight = interpolate(self.path, line, indices[0], values[0], self.conditions[variables[0]])
            return low + weight * (high - low)
        if len(values) != len(indices[0]) or any(len(row) != len(indices[1]) for row in values):
            fail(self.path, line, "table size differs from its index")
        row_low, row_high, row_weight = interpolate(self.path, line, indices[0], values, self.conditions[variables[0]])
        results = []
        for row in (row_low, row_high):
            low, high, weight = interpolate(self.path, line, indices[1], row, self.conditions[variables[1]])
            results.append(low + weight * (high - low))
        return results[0] + row_weight * (results[1] - results[0])

    def arcs(self, name):
        pin = self.pins.get(name)
        if pin is None:
            fail(self.path, 0, f"no pin {name}")
        found = []
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            if kind is None or clock is None:
                fail(self.path, timing.line, f"timing of {name} without a type or related pin")
            tables = [self.table(group) for group in timing.groups
                      if group.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not tables:
                fail(self.path, timing.line, f"timing of {name} without a table")
            found.append((kind, clock, "sdf_cond" in timing.attributes, max(tables)))
        return found


def port_rows(pins, models, signal_rows):
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or name in ("clk_core", "clk_reg"):
            continue
        groups[(split_bit(name)[0], pin["direction"])].append(name)
    order = {}
    for index, row in enumerate(signal_rows):
        order.setdefault(row["base"], index)

    inputs, outputs = [], []
    for (base, direction), names in sorted(groups.items(), key=lambda item: order[item[0][0]]):
        bits = [split_bit(name)[1] for name in names]
        label = base if bits == [None] else f"{base}[{max(bits)}:{min(bits)}]"
        worst = defaultdict(dict)
        for corner, model in models.items():
            for name in names:
                for kind, clock, early, value in model.arcs(name):
                    if kind in ("setup_rising", "hold_rising"):
                        key = (clock, kind.split("_")[0])
                    elif kind == "rising_edge" and not early:
                        key = (clock, "output")
                    else:
                        continue
                    worst[key][corner] = max(worst[key].get(corner, value), value)
        clocks = sorted({clock for clock, kind in worst}) or [""]
        for clock in clocks:
            figures = {kind: worst.get((clock, kind), {}) for kind in ("setup", "hold", "output")}
            row = {"label": label, "clock": clock, **figures}
            (inputs if direction == "input" else outputs).append(row)
    return inputs, outputs


# clock trees

CLOCK_LINE = re.compile(r"clocks: (\S+) at (\S+), (\d+) flops, insertion delay (-?[\d.]+) to (-?[\d.]+) ns, "
                        r"mean (-?[\d.]+) ns, skew (-?[\d.]+) ns")


def parse_clocks(path, corner):
    found = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not re.match(r"clocks: clk_\w+ at ", line):
            continue
        match = CLOCK_LINE.fullmatch(line.strip())
        if not match:
            fail(path, number, f"unread clock line: {line.strip()}")
        clock, at, flops, low, high, mean, skew = match.groups()
        if at != corner:
            fail(path, number, f"report of corner {at}, {corner} expected")
        found[clock] = {"flops": int(flops), "low": float(low), "high": float(high),
                        "mean": float(mean), "skew": float(skew)}
    for clock in ("clk_core", "clk_reg"):
        if clock not in found:
            fail(path, 0, f"no insertion delay of {clock}")
    return found


# tables

def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        for cell in row[1:]:
            lines.append(f"     - {cell}".rstrip())
    return lines + [""]


def figure(values, corner):
    return f"{values[corner]:.2f}" if corner in values else "none"


def write_tables(output, size, pins, supplies, inputs, outputs, clocks, models, conditions):
    corners = list(models)
    labels = [f"{corner} ({model.voltage:.2f} V, {model.temperature:g} C)" for corner, model in models.items()]
    lines = [
        ".. generated by make integration-tables from the abstract, the timing models and the clock reports",
        "",
        ".. begin pins",
        "",
        f"The abstract is {size[0]:.2f} x {size[1]:.2f} um. Pin centres are given in um from its lower left corner, "
        "for the lowest and the highest bit of each bus.",
        "",
    ]
    lines += list_table("Signal pins", ["Port", "Direction", "Edge", "Layer", "Bits", "Lowest bit (x, y)",
                                        "Highest bit (x, y)", "Mean pitch (steps)"],
                        [[f"``{row['label']}``", row["direction"], row["edge"], row["layer"], row["bits"], row["first"],
                          row["last"], row["pitch"]] for row in pins], [18, 9, 8, 7, 6, 16, 16, 20])
    lines += [".. end pins", "", ".. begin supplies", ""]
    lines += list_table("Supply pins", ["Pin", "Use", "Layer", "Straps across the block", "Lowest (y)", "Highest (y)",
                                        "Pitch"],
                        [[f"``{row['name']}``", row["use"], row["layer"], row["straps"], row["first"], row["last"],
                          row["pitch"]] for row in supplies], [12, 12, 10, 18, 16, 16, 16])
    lines += [".. end supplies", "", ".. begin ports", ""]
    lines += [
        f"Figures are in ns at the block's pins, for the worst bit of each port, from the timing models of the corners "
        f"{', '.join(labels[:-1])} and {labels[-1]}, at {conditions['data']:g} ns transition on clock and data and "
        f"{conditions['load'] * 1000:g} fF of load.",
        "",
    ]
    header = ["Port", "Clock"] + [f"{kind}, {corner}" for corner in corners for kind in ("Setup", "Hold")]
    lines += list_table("Input setup and hold", header,
                        [[f"``{row['label']}``", f"``{row['clock']}``" if row["clock"] else "none"]
                         + [figure(row[kind], corner) for corner in corners for kind in ("setup", "hold")]
                         for row in inputs], [18, 10] + [12] * (2 * len(corners)))
    header = ["Port", "Clock"] + [f"Clock to output, {corner}" for corner in corners]
    lines += list_table("Clock to output", header,
                        [[f"``{row['label']}``", f"``{row['clock']}``"] + [figure(row["output"], corner)
                                                                            for corner in corners]
                         for row in outputs], [22, 12] + [22] * len(corners))
    lines += [".. end ports", "", ".. begin clocks", ""]
    rows = []
    for clock in ("clk_core", "clk_reg"):
        for corner in corners:
            entry = clocks[corner][clock]
            rows.append([f"``{clock}``", corner, entry["flops"], f"{entry['low']:.3f} to {entry['high']:.3f}",
                         f"{entry['mean']:.3f}", f"{entry['skew']:.3f}"])
    lines += list_table("Clock insertion delay in ns, from the pin to the flops", ["Clock", "Corner", "Flops",
                        "Insertion delay", "Mean", "Skew"], rows, [14, 14, 10, 24, 14, 14])
    lines += [".. end clocks", ""]
    with open(output, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="pin, port timing and clock tables for the integration notes")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "CLOCKS"),
                        help="a corner's name, timing model and clock report, once for each corner")
    parser.add_argument("--transition", type=float, default=0.1, help="clock and data transition in ns")
    parser.add_argument("--load", type=float, default=0.020, help="output load in pF")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    conditions = {"data": args.transition, "load": args.load,
                  "related_pin_transition": args.transition, "constrained_pin_transition": args.transition,
                  "input_net_transition": args.transition, "total_output_net_capacitance": args.load}
    try:
        size, pins = parse_lef(args.lef)
        signal_rows = pin_rows(args.lef, size, pins)
        supplies = supply_rows(args.lef, size, pins)
        models = {}
        clocks = {}
        for name, liberty, report in args.corner:
            models[name] = TimingModel(liberty, conditions)
            clocks[name] = parse_clocks(report, name)
            signals = {pin for pin, entry in pins.items() if entry["use"] not in ("POWER", "GROUND")}
            if set(models[name].pins) != signals:
                difference = sorted(set(models[name].pins) ^ signals)
                fail(liberty, 0, f"pins differ from the abstract: {', '.join(difference[:5])}")
        inputs, outputs = port_rows(pins, models, signal_rows)
        write_tables(args.output, size, signal_rows, supplies, inputs, outputs, clocks, models, conditions)
    except InputError as error:
        print(f"integration tables: FAIL {error}")
        return 1
    print(f"integration tables: wrote {args.output}, {len(signal_rows)} pin rows, {len(inputs)} input and "
          f"{len(outputs)} output rows, {len(args.corner)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
