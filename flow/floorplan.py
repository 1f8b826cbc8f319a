# nextpnr pre-place script of the whole design, run from the repository root
import os
import re

# logic regions, x0, y0, x1, y1 on the 127 x 96 grid of the LFE5U-85F
REGIONS = {
    "metadata": (2, 2, 124, 45),
    "scatter": (8, 47, 118, 69),
    "ingress": (1, 40, 24, 94),
    "egress": (102, 12, 125, 94),
    "registers": (56, 1, 120, 8),
}

GROUPS = [
    ("scatter", r"^core\.front\.(lanes\[\d\]\.scatter|chunker)\.|^core\.staging\.crossbar\."),
    ("metadata", r"^core\.front\.|^core\.cursors\."),
    ("ingress", r"^(rx_gear|receiver|ingress|monitor)\."),
    ("egress", r"^(egress|transmitter|tx_gear|grant_crossing|notice_crossing)\."),
    ("registers", r"^(registers|status|lane_tracker)\."),
]

LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "TRELLIS_SLICE"}

# the tx PLL sits at the lower right corner, beside bank 3 and its edge clock
FIXED = {
    "tx_gear.pll": "X124/Y94/EHXPLL_LR",
}


class StagingView:
    """ctx with every block RAM outside the staging banks hidden, so that the
    staging area's own floorplan script places its banks unchanged"""

    def __init__(self, context):
        self._context = context

    def __getattr__(self, name):
        return getattr(self._context, name)

    @property
    def cells(self):
        # the map's iterator cannot be taken by a comprehension, only by a for loop
        visible = []
        for name, cell in self._context.cells:
            if cell.type != "DP16KD" or ".staging.bank[" in name:
                visible.append((name, cell))
        return visible


# staging banks in the four EBR rows
exec(open("flow/floorplan/staging_banks.py").read(), {"ctx": StagingView(ctx)})

# clock primitives
fixed = 0
for name, cell in ctx.cells:
    if name in FIXED:
        ctx.bindBel(FIXED[name], cell, STRENGTH_USER)
        fixed += 1
assert fixed == len(FIXED), f"{fixed} of {len(FIXED)} clock primitives found"

# Link regions, used only when C2R_LINK_REGIONS=1 and the unit regions are
# off. They keep the receiver's trainers and deframer beside bank 6 and the
# transmitter beside banks 2 and 3. They are off by default: the one run with
# them was still in router1 with about 35,000 overused arcs after 81 minutes.
LINK_REGIONS = {
    "receiver": (1, 42, 20, 88),
    "transmitter": (108, 10, 125, 93),
}

LINK_GROUPS = [
    ("receiver", r"^(rx_gear|receiver|lane_tracker)\."),
    ("transmitter", r"^(tx_gear|transmitter)\."),
]

# Only C2R_REGIONS=1 applies the unit regions below, since the static placer
# has not legalized the whole design with them. Otherwise only the block RAM
# and PLL sites are fixed (and the link regions when asked).
if os.environ.get("C2R_REGIONS", "0") != "1":
    if os.environ.get("C2R_LINK_REGIONS", "0") == "1":
        for name, (x0, y0, x1, y1) in LINK_REGIONS.items():
            ctx.createRectangularRegion(name, x0, y0, x1, y1)

        counts = {region: 0 for region in LINK_REGIONS}
        patterns = [(region, re.compile(pattern)) for region, pattern in LINK_GROUPS]
        for name, cell in ctx.cells:
            if cell.type not in LOGIC:
                continue
            for region, pattern in patterns:
                if pattern.search(name):
                    ctx.constrainCellToRegion(name, region)
                    counts[region] += 1
                    break

        for region, count in counts.items():
            assert count > 0, f"link region {region} matched no cell"
        print("floorplan:", ", ".join(f"{region} {count}" for region, count in counts.items()))
else:
    for name, (x0, y0, x1, y1) in REGIONS.items():
        ctx.createRectangularRegion(name, x0, y0, x1, y1)

    # logic of each unit into its region, block RAM and multipliers left to the placer
    counts = {region: 0 for region in REGIONS}
    patterns = [(region, re.compile(pattern)) for region, pattern in GROUPS]
    for name, cell in ctx.cells:
        if cell.type not in LOGIC:
            continue
        for region, pattern in patterns:
            if pattern.search(name):
                ctx.constrainCellToRegion(name, region)
                counts[region] += 1
                break

    for region, count in counts.items():
        assert count > 0, f"floorplan region {region} matched no cell"
    print("floorplan:", ", ".join(f"{region} {count}" for region, count in counts.items()))

    # LUT fill of each region, which must leave the upgrade its tenth and the
    # placer some slack; regions that overlap share their LUTs, so this is a floor
    MOST_FILL = 0.85
    capacity = {region: 0 for region in REGIONS}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != "TRELLIS_COMB":
            continue
        location = ctx.getBelLocation(bel)
        for region, (x0, y0, x1, y1) in REGIONS.items():
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                capacity[region] += 1

    luts = {region: 0 for region in REGIONS}
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_COMB":
            for region, pattern in patterns:
                if pattern.search(name):
                    luts[region] += 1
                    break

    for region in REGIONS:
        fill = luts[region] / capacity[region]
        print(f"floorplan: {region} {luts[region]} of {capacity[region]} LUTs, {100 * fill:.0f}%")
        assert fill <= MOST_FILL, f"floorplan region {region} is {100 * fill:.0f}% full, above {100 * MOST_FILL:.0f}%"
