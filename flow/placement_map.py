#!/usr/bin/env python3
"""Usage: placement_map.py PLACED_SVG OUT_SVG

Turns nextpnr's --placed-svg into a small map of placed cells per tile, which
rsvg-convert renders to the PNG kept with a run record."""
import re
import sys
from collections import Counter

PITCH = 50.0
source, target = sys.argv[1:3]

cells = Counter()
tiles = set()
rect = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="[\d.]+" height="[\d.]+" stroke="[^"]*" fill="([^"]*)"')
with open(source) as handle:
    for line in handle:
        found = rect.match(line)
        if not found:
            continue
        x, y, fill = float(found.group(1)), float(found.group(2)), found.group(3)
        tile = (int(x // PITCH), int(y // PITCH))
        if fill == "none":
            tiles.add(tile)
        elif fill != "#fff":
            cells[tile] += 1

if not tiles or not cells:
    sys.exit("placement_map: no tiles or no placed cells found in " + source)

width = max(x for x, _ in tiles) + 1
height = max(y for _, y in tiles) + 1
most = max(cells.values())
scale = 8
with open(target, "w") as out:
    out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * scale}" height="{height * scale}">\n')
    out.write(f'<rect width="100%" height="100%" fill="#ffffff"/>\n')
    for (x, y), count in sorted(cells.items()):
        shade = int(255 - 215 * count / most)
        out.write(f'<rect x="{x * scale}" y="{y * scale}" width="{scale}" height="{scale}" '
                  f'fill="rgb({shade},{shade},255)"/>\n')
    out.write("</svg>\n")
print(f"placement_map: {sum(cells.values())} cells on {len(cells)} tiles, at most {most} a tile")
