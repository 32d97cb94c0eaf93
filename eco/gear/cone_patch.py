#!/usr/bin/env python3
"""Fan-in cones of the registers that the gear change touches, as a Tcl patch for the routed database."""
import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?df|s?edf|dl|sdl|dlclkp|sdlclkp|conb)")


def output_pins(lef_files):
    outputs = defaultdict(set)
    for lef in lef_files:
        macro = pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    cells = {}
    pattern = re.compile(r"^\s*(sky130\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+|[^()\s]+)(?:\s*\[\d+\])?)\s*\)", pins):
            connections[pin] = net_name(net)
        cells[unescape(name)] = (master, connections)
    return ports, cells


ESCAPED = set()


def unescape(name):
    if name.startswith("\\"):
        ESCAPED.add(name[1:])
        return name[1:]
    return name


def net_name(net):
    net = net.strip()
    if net.startswith("\\"):
        head, _, rest = net.partition(" ")
        ESCAPED.add(head[1:] + rest.strip())
        return head[1:] + rest.strip()
    return net.replace(" ", "")


def db(name):
    """The database keeps the brackets of an escaped name behind backslashes."""
    if name in ESCAPED:
        name = name.replace("[", "\\[").replace("]", "\\]")
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--seed", required=True, help="pattern of the new registers' names")
    parser.add_argument("--keep", nargs="*", default=[], help="endpoint registers patched by hand, as name prefixes")
    parser.add_argument("-o", "--out", required=True)
    options = parser.parse_args()

    outputs = output_pins(options.lef)
    ports, cells = read_netlist(options.netlist)
    options.seed = sorted(name for name in cells if re.match(options.seed, name))
    driver = {}
    loads = defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, kind in ports.items():
        if kind == "input":
            driver[port] = ("", port)

    def combinational(name):
        return not SEQUENTIAL.match(cells[name][0]) and cells[name][0] not in ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")

    # endpoints reached from the changed registers through gates
    endpoints = set()
    front = [cells[seed][1]["Q"] for seed in options.seed]
    seen = set(front)
    while front:
        net = front.pop()
        for name, pin in loads[net]:
            if combinational(name):
                for out_pin in outputs[cells[name][0]]:
                    out_net = cells[name][1].get(out_pin)
                    if out_net and out_net not in seen:
                        seen.add(out_net)
                        front.append(out_net)
            else:
                endpoints.add((name, pin))
    for net in seen:
        if net in ports:
            sys.exit(f"cone_patch: the change reaches output {net}")
    for name, pin in sorted(endpoints):
        if not SEQUENTIAL.match(cells[name][0]):
            sys.exit(f"cone_patch: the change reaches macro pin {name}/{pin}")
    patched = sorted(e for e in endpoints if not any(e[0].startswith(prefix) for prefix in options.keep))
    kept = sorted(e for e in endpoints if any(e[0].startswith(prefix) for prefix in options.keep))

    # fan-in cones of the patched endpoints and of the new registers
    cone = set()
    leaves = {}
    front = [cells[name][1][pin] for name, pin in patched]
    for seed in options.seed:
        front += [net for pin, net in cells[seed][1].items() if pin not in outputs[cells[seed][0]] and pin != "CLK"]
    visited = set()
    while front:
        net = front.pop()
        if net in visited:
            continue
        visited.add(net)
        if net not in driver:
            sys.exit(f"cone_patch: net {net} has no driver")
        name, pin = driver[net]
        if name and combinational(name):
            cone.add(name)
            front += [n for p, n in cells[name][1].items() if p not in outputs[cells[name][0]]]
        else:
            leaves[net] = (name, pin)

    # registers on the same clock leaf as each new one, nearest first in the layout; those of its own cone come first
    clocked = defaultdict(list)
    for name, (master, connections) in cells.items():
        if "CLK" in connections and master.startswith("sky130_fd_sc_hd__df") and name not in options.seed:
            clocked[connections["CLK"]].append(name)
    cone_registers = {name for name, pin in leaves.values() if name}

    with open(options.out, "w") as out:
        out.write("set gear_flops {\n")
        for seed in options.seed:
            master, connections = cells[seed]
            same = clocked[connections["CLK"]]
            references = [name for name in same if name in cone_registers] or same[:400]
            if not references:
                sys.exit(f"cone_patch: no register shares the clock of {seed}")
            out.write(f"    {{{db(seed)} {master} {{{' '.join(f'{p} {db(n)}' for p, n in sorted(connections.items()))}}} "
                      f"{{{' '.join(db(name) for name in references)}}}}}\n")
        out.write("}\nset gear_cells {\n")
        for name in sorted(cone):
            master, connections = cells[name]
            out.write(f"    {{{db(name)} {master} {{{' '.join(f'{p} {db(n)}' for p, n in sorted(connections.items()))}}}}}\n")
        out.write("}\nset gear_leaves {\n")
        for net, (name, pin) in sorted(leaves.items()):
            out.write(f"    {{{db(net)} {db(name)} {pin}}}\n")
        out.write("}\nset gear_endpoints {\n")
        for name, pin in patched:
            out.write(f"    {{{db(name)} {pin} {db(cells[name][1][pin])}}}\n")
        out.write("}\n")
    print(f"cone_patch: {len(options.seed)} new registers, {len(patched)} endpoints patched, {len(kept)} left to the select, "
          f"{len(cone)} gates, {len(leaves)} leaf nets")


if __name__ == "__main__":
    main()
