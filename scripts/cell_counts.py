#!/usr/bin/env python3
"""Placed cells of final layouts by kind, from their DEF files, side by side.

    python3 scripts/cell_counts.py NAME=FINAL.def [NAME=FINAL.def ...]

Kinds follow the names that the flow gives the cells it adds: hold buffers (hold*), repair buffers (rebuffer*,
load_slew*, split*, wire*, max_length*), port buffers (input*, output*), clock tree cells (clkbuf_*, clkload*, the
planned trees' clk_core_* and clk_reg_*, and the roots and pin buffers, *_root, *_pin), the routed slew step's
buffers (eco_slew*), antenna diodes (ANTENNA*), taps, fill and decap (by master), spares (spare*), and the rest as
the synthesized logic with what repair resized in place.
Every component is counted once; a DEF without a COMPONENTS section, or whose count differs from its header, fails.
"""
import re
import sys

KINDS = [
    ("hold buffers", lambda n, m: n.startswith("hold")),
    ("repair buffers", lambda n, m: re.match(r"(rebuffer|load_slew|split|wire|max_length|max_cap)", n)),
    ("port buffers", lambda n, m: re.match(r"(input|output)\d", n)),
    ("clock tree cells", lambda n, m: re.match(r"(clkbuf_|clkload|delaybuf|clk_(core|reg)_)", n) or re.search(r"_(root|pin)\d*$", n)),
    ("slew step buffers", lambda n, m: n.startswith("eco_slew")),
    ("antenna diodes", lambda n, m: n.startswith("ANTENNA")),
    ("spare cells", lambda n, m: n.startswith("spare")),
    ("tap cells", lambda n, m: "tapvpwrvgnd" in m),
    ("fill and decap", lambda n, m: re.search(r"__(fill|decap)", m) is not None),
]


def count(path):
    counts = {kind: 0 for kind, _ in KINDS}
    counts["logic"] = 0
    declared = None
    seen = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            name, master = match.group(1), match.group(2)
            if master.startswith("sky130_sram"):
                continue
            seen += 1
            for kind, test in KINDS:
                if test(name, master):
                    counts[kind] += 1
                    break
            else:
                counts["logic"] += 1
    if declared is None:
        sys.exit(f"cell counts: FAIL  {path} has no COMPONENTS section")
    macros = declared - seen
    if macros < 0 or macros > 8:
        sys.exit(f"cell counts: FAIL  {path} declares {declared} components and lists {seen} cells")
    return counts


def main(arguments):
    if not arguments:
        sys.exit(__doc__)
    layouts = []
    for argument in arguments:
        name, _, path = argument.partition("=")
        layouts.append((name, count(path)))
    kinds = [kind for kind, _ in KINDS] + ["logic"]
    print(f"{'kind':<20}" + "".join(f"{name:>12}" for name, _ in layouts))
    for kind in ["logic"] + kinds[:-1]:
        print(f"{kind:<20}" + "".join(f"{counts[kind]:>12,}" for _, counts in layouts))
    placed = lambda c: sum(v for k, v in c.items() if k not in ("fill and decap", "tap cells"))
    print(f"{'cells, no taps/fill':<20}" + "".join(f"{placed(counts):>12,}" for _, counts in layouts))
    buffers = lambda c: c["hold buffers"] + c["repair buffers"] + c["port buffers"] + c["slew step buffers"]
    print(f"{'buffers added':<20}" + "".join(f"{buffers(counts):>12,}" for _, counts in layouts))


if __name__ == "__main__":
    main(sys.argv[1:])
