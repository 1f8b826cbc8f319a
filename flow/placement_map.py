#!/usr/bin/env python3
"""Usage: placement_map.py CELLS_CSV OUT_SVG [TITLE]

Draws the placed cells that flow/floorplan/placed_cells.py wrote, each tile
in the colour of the unit with most cells there, with the region outlines.
rsvg-convert renders it to the PNG kept with a run record."""
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan"))
from regions import LOGIC_REGIONS, REGIONS, UNITS, tiles

COLOURS = [
    "#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2",
    "#bcbd22", "#17becf", "#393b79", "#ad494a", "#637939", "#7b4173",
]
OTHER = "#9a9a9a"
SCALE = 8
WIDTH, HEIGHT = 127, 96
LEGEND = 330

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__)
source, target = sys.argv[1:3]
title = sys.argv[3] if len(sys.argv) == 4 else ""
labels = [unit for unit, _, _ in UNITS]
colour = dict(zip(labels, COLOURS))
patterns = [(unit, re.compile(pattern)) for unit, _, pattern in UNITS]

# cells per tile and unit
counts = collections.defaultdict(collections.Counter)
totals = collections.Counter()
with open(source) as handle:
    for line in handle:
        name, cell_type, x, y = line.rstrip("\n").rsplit(",", 3)
        if cell_type not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
            continue
        unit = next((label for label, pattern in patterns if pattern.search(name)), "other")
        counts[(int(x), int(y))][unit] += 1
        totals[unit] += 1
if not counts:
    sys.exit("placement_map: no placed cells in " + source)

out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH * SCALE + LEGEND}" height="{HEIGHT * SCALE + 24}" '
       f'font-family="sans-serif" font-size="13">',
       '<rect width="100%" height="100%" fill="#ffffff"/>',
       f'<text x="4" y="17">{title}</text>',
       '<g transform="translate(0,24)">']

# tiles, paler where few cells sit
for (x, y), units in sorted(counts.items()):
    unit, number = units.most_common(1)[0]
    opacity = 0.3 + 0.7 * min(1.0, sum(units.values()) / 12)
    out.append(f'<rect x="{x * SCALE}" y="{y * SCALE}" width="{SCALE}" height="{SCALE}" '
               f'fill="{colour.get(unit, OTHER)}" fill-opacity="{opacity:.2f}"/>')

# region outlines on every tile edge that leaves the region, dashed where
# the region holds only block RAM and multiplier sites
owner = {}
for region in REGIONS:
    for tile in tiles(region):
        owner[tile] = region
paths = {True: [], False: []}
for (x, y), region in owner.items():
    path = paths[region in LOGIC_REGIONS]
    if owner.get((x - 1, y)) != region:
        path.append(f"M{x * SCALE},{y * SCALE}v{SCALE}")
    if owner.get((x + 1, y)) != region:
        path.append(f"M{(x + 1) * SCALE},{y * SCALE}v{SCALE}")
    if owner.get((x, y - 1)) != region:
        path.append(f"M{x * SCALE},{y * SCALE}h{SCALE}")
    if owner.get((x, y + 1)) != region:
        path.append(f"M{x * SCALE},{(y + 1) * SCALE}h{SCALE}")
out.append(f'<path d="{"".join(paths[True])}" stroke="#000000" stroke-width="2" fill="none"/>')
out.append(f'<path d="{"".join(paths[False])}" stroke="#000000" stroke-width="2" stroke-dasharray="4,3" fill="none"/>')
for region, rectangles in REGIONS.items():
    x0, y0, _, _ = rectangles[0]
    out.append(f'<text x="{x0 * SCALE + 4}" y="{y0 * SCALE + 14}" font-weight="bold">{region}</text>')

# legend
left = WIDTH * SCALE + 12
for row, unit in enumerate(labels + ["other"]):
    top = 8 + row * 20
    out.append(f'<rect x="{left}" y="{top}" width="14" height="14" fill="{colour.get(unit, OTHER)}"/>')
    out.append(f'<text x="{left + 20}" y="{top + 12}">{unit} ({totals[unit]})</text>')
out.append("</g></svg>")

with open(target, "w") as handle:
    handle.write("\n".join(out) + "\n")
print(f"placement_map: {sum(totals.values())} cells on {len(counts)} tiles")
