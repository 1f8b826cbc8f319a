# nextpnr pre-place script: staging banks 0-7 in EBR row 46, 8-15 in row 70
import re

ROWS = (46, 70)
BANKS_PER_ROW = 8
EBR_PER_BANK = 4

columns = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        columns.setdefault(location.y, []).append(location.x)

# the 32 columns nearest the middle of the row keep the crossbar fan-out short
regions = {}
for row_index, y in enumerate(ROWS):
    xs = sorted(columns[y])
    spare = len(xs) - BANKS_PER_ROW * EBR_PER_BANK
    assert spare >= 0, f"EBR row {y} has only {len(xs)} blocks"
    xs = xs[spare // 2:spare // 2 + BANKS_PER_ROW * EBR_PER_BANK]
    for slot in range(BANKS_PER_ROW):
        bank = row_index * BANKS_PER_ROW + slot
        group = xs[slot * EBR_PER_BANK:(slot + 1) * EBR_PER_BANK]
        name = f"staging_bank_{bank}"
        ctx.createRectangularRegion(name, group[0], y, group[-1], y)
        regions[bank] = name

pattern = re.compile(r"bank\[(\d+)\]\.staging_bank\.half[01]")
placed = {bank: 0 for bank in regions}
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    match = pattern.search(name)
    assert match, f"EBR cell {name} belongs to no staging bank"
    bank = int(match.group(1))
    ctx.constrainCellToRegion(name, regions[bank])
    placed[bank] += 1

assert all(count == EBR_PER_BANK for count in placed.values()), placed
print("staging floorplan:", sum(placed.values()), "EBR constrained")
