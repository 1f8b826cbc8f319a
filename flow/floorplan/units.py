# nextpnr pre-place script: unit regions, with their block RAMs and multipliers
import collections
import os
import re
import sys

sys.path.insert(0, "flow/floorplan")
from regions import LOGIC_REGIONS, REGIONS, UNITS, tiles

LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}

# A region's LUT fill stays at or below MOST_FILL at the present size. The
# upgrade adds a tenth of the image to the lanes and the cursor engine, and
# those two regions must then stay at or below UPGRADE_FILL. Its Murmur3
# mixers need UPGRADE_MULT multipliers in the lanes' region.
MOST_FILL = 0.80
UPGRADE_FILL = 0.90
UPGRADE_REGIONS = ("front", "cursors")
UPGRADE_MULT = 48

# block RAM and multiplier sites are taken nearest these tiles first
ANCHORS = {
    "ingress link": (2, 76),
    "parser": (16, 58),
    "chunker": (35, 34),
    "credit control": (90, 58),
    "egress fifo and link": (124, 76),
}

patterns = [(unit, region, re.compile(pattern)) for unit, region, pattern in UNITS]


def unit_of(name):
    for unit, region, pattern in patterns:
        if pattern.search(name):
            return unit, region
    return None, None


# sites of every region
comb_sites = collections.Counter()
sites = collections.defaultdict(list)
tile_bels = collections.defaultdict(list)
site_region = {}
for region in REGIONS:
    for x, y in tiles(region):
        assert (x, y) not in site_region, f"regions {site_region[(x, y)]} and {region} overlap at X{x}/Y{y}"
        site_region[(x, y)] = region
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    region = site_region.get((location.x, location.y))
    if region is None:
        continue
    tile_bels[(location.x, location.y)].append(bel)
    bel_type = ctx.getBelType(bel)
    if bel_type == "TRELLIS_COMB":
        comb_sites[region] += 1
    elif bel_type in ("DP16KD", "MULT18X18D"):
        sites[(region, bel_type)].append((location.x, location.y, bel))

# units of the logic cells
assigned = {}
units = {}
for name, cell in ctx.cells:
    unit, region = unit_of(name)
    if unit is not None:
        units[name] = unit
        if cell.type in LOGIC:
            assigned[name] = region

# Cells that nextpnr places as one piece (a carry chain, a LUT with the
# flip-flop on its output, a LUT RAM with its write port) go to one region.
# A LUT is named after any of its nets, often another unit's, so the
# flip-flops' votes decide where a group has them.
parent = {}


def root(name):
    parent.setdefault(name, name)
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


following = {}
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    for user in net.users:
        together = (driver.port == "FCO" and user.port == "FCI") \
            or (driver.port == "F" and user.port == "DI" and user.cell.type == "TRELLIS_FF") \
            or driver.cell.type == "TRELLIS_RAMW" and user.port.startswith(("WAD", "WD"))
        if together:
            parent[root(driver.cell.name)] = root(user.cell.name)
        if driver.port == "FCO" and user.port == "FCI":
            following[driver.cell.name] = user.cell.name

groups = collections.defaultdict(list)
for name in parent:
    groups[root(name)].append(name)
types = {}
for name, cell in ctx.cells:
    types[name] = cell.type
for members in groups.values():
    votes = collections.Counter(assigned[name] for name in members
                                if name in assigned and types[name] == "TRELLIS_FF")
    if not votes:
        votes = collections.Counter(assigned[name] for name in members if name in assigned)
    if votes:
        region = votes.most_common(1)[0][0]
        for name in members:
            assigned[name] = region

# chains run along a row, four CCU2C to a tile
longest = collections.Counter()
for start in set(following) - set(following.values()):
    length = 1
    name = start
    while name in following:
        name = following[name]
        length += 1
    if start in assigned:
        longest[assigned[start]] = max(longest[assigned[start]], (length + 7) // 8)

for region, rectangles in REGIONS.items():
    x0, y0, x1, y1 = rectangles[0]
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    for x0, y0, x1, y1 in rectangles[1:]:
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                for bel in tile_bels[(x, y)]:
                    ctx.addBelToRegion(region, bel)

# logic into the regions
demand = collections.Counter()
flip_flops = collections.Counter()
matched = collections.Counter(units.values())
free = 0
for name, cell in ctx.cells:
    if cell.type not in LOGIC:
        continue
    region = assigned.get(name)
    if region is None:
        free += 1
        continue
    if os.environ["C2R_REGIONS"] == "1" and region in LOGIC_REGIONS:
        ctx.constrainCellToRegion(name, region)
    if cell.type == "TRELLIS_COMB":
        demand[region] += 1
    elif cell.type == "TRELLIS_RAMW":
        # a LUT RAM's write port takes the two LUTs of its slice
        demand[region] += 2
    else:
        flip_flops[region] += 1

for unit, region, _ in UNITS:
    assert matched[unit] > 0, f"floorplan unit {unit} matched no cell, so its instance was renamed"

# block RAMs and multipliers fixed inside their regions, serpentine along the
# EBR rows unless the unit has an anchor
by_unit = collections.defaultdict(list)
# A multiplier is named after one of its inputs, which can come from another
# unit, so it goes to the unit that takes most of its product bits.
neighbours = collections.defaultdict(collections.Counter)
for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or driver.type != "MULT18X18D":
        continue
    for user in net.users:
        if user.cell.name in units:
            neighbours[driver.name][units[user.cell.name]] += 1

used = collections.Counter()
for name, cell in ctx.cells:
    if cell.type == "MULT18X18D" and neighbours[name]:
        units[name] = neighbours[name].most_common(1)[0][0]
    if cell.type not in ("DP16KD", "MULT18X18D") or name not in units:
        continue
    if ".staging.bank[" in name:
        used[("scatter", cell.type)] += 1
    else:
        by_unit[(units[name], cell.type)].append((name, cell))

taken = set()
for (unit, bel_type), cells in sorted(by_unit.items()):
    region = next(region for label, region, _ in UNITS if label == unit)
    free_sites = [site for site in sites[(region, bel_type)] if site[2] not in taken]
    if unit in ANCHORS:
        ax, ay = ANCHORS[unit]
        free_sites.sort(key=lambda site: (abs(site[0] - ax) + abs(site[1] - ay), site[1], site[0]))
    else:
        rows = sorted({y for _, y, _ in free_sites})
        free_sites.sort(key=lambda site: (site[1], site[0] if rows.index(site[1]) % 2 == 0 else -site[0]))
    assert len(cells) <= len(free_sites), \
        f"floorplan region {region} has {len(free_sites)} free {bel_type} sites for the {len(cells)} of {unit}"
    for (name, cell), (_, _, bel) in zip(sorted(cells), free_sites):
        cell.setAttr("BEL", bel)
        taken.add(bel)
        used[(region, bel_type)] += 1

# fill and upgrade room, every region reported before any stops the run
problems = []
print(f"floorplan: {'region':10} {'LUTs':>6} {'sites':>6} {'fill':>5} {'FF':>6} {'EBR':>7} {'MULT':>7} {'chain':>5} {'width':>5}")
for region, rectangles in REGIONS.items():
    fill = demand[region] / comb_sites[region]
    width = max(x1 - x0 + 1 for x0, _, x1, _ in rectangles)
    ebr = f"{used[(region, 'DP16KD')]}/{len(sites[(region, 'DP16KD')])}"
    mult = f"{used[(region, 'MULT18X18D')]}/{len(sites[(region, 'MULT18X18D')])}"
    print(f"floorplan: {region:10} {demand[region]:6d} {comb_sites[region]:6d} {100 * fill:4.0f}% "
          f"{flip_flops[region]:6d} {ebr:>7} {mult:>7} {longest[region]:5d} {width:5d}")
    if fill > MOST_FILL:
        problems.append(f"region {region} is {100 * fill:.0f}% full, above {100 * MOST_FILL:.0f}%")
    if longest[region] > width:
        problems.append(f"region {region} is narrower than its longest carry chain")

total = sum(demand.values())
growth = total // 10
grown = (sum(demand[region] for region in UPGRADE_REGIONS) + growth) / sum(comb_sites[region] for region in UPGRADE_REGIONS)
print(f"floorplan: upgrade of {growth} LUTs fills {' and '.join(UPGRADE_REGIONS)} to {100 * grown:.0f}%")
if grown > UPGRADE_FILL:
    problems.append(f"no room for the upgrade, {100 * grown:.0f}% above {100 * UPGRADE_FILL:.0f}%")
spare_mult = len(sites[("front", "MULT18X18D")]) - used[("front", "MULT18X18D")]
if spare_mult < UPGRADE_MULT:
    problems.append(f"{spare_mult} spare MULT18 in front, {UPGRADE_MULT} needed")

# Cells outside every unit (core and top level glue, reset trees, most
# synchronizers) are left to the placer. A sudden rise means that a unit's
# instance was renamed and its logic no longer follows a pattern.
logic = free + len(assigned)
print(f"floorplan: {free} logic cells left to the placer")
if free > 0.06 * logic:
    problems.append(f"{free} logic cells match no unit")
assert not problems, "floorplan: " + ", ".join(problems)
