"""Global-route overflow over the macros, red by the tracks short: congestion_map.py REPORT DEF PNG."""
import re
import sys

from die_picture import die_with_macros, paint, write_png

report, def_path, png_path = sys.argv[1:4]
image = die_with_macros(def_path)
edges = []
congestion = 0
with open(report) as file:
    for line in file:
        match = re.search(r"congestion:(\d+)", line)
        if match:
            congestion = int(match.group(1))
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            edges.append((congestion, [float(value) for value in match.groups()]))
for congestion, (x0, y0, x1, y1) in sorted(edges):
    level = min(1.0, congestion / 8.0)
    paint(image, x0, y0, x1, y1, (int(120 + 135 * level), int(200 * (1 - level)), 40))
write_png(image, png_path)
print(f"congestion_map: {len(edges)} gcell edges over capacity")
