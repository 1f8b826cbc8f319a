# nextpnr pre-pack script: staging banks 0-7 in EBR row 46, 8-15 in row 70
import re

ROWS = (46, 70)
BANKS_PER_ROW = 8
EBR_PER_BANK = 4

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites.setdefault(location.y, []).append((location.x, bel))

# the 32 sites nearest the middle of each row keep the crossbar fan-out short
bank_sites = {}
for row_index, y in enumerate(ROWS):
    row = sorted(sites[y])
    spare = len(row) - BANKS_PER_ROW * EBR_PER_BANK
    assert spare >= 0, f"EBR row {y} has only {len(row)} blocks"
    row = row[spare // 2:spare // 2 + BANKS_PER_ROW * EBR_PER_BANK]
    for slot in range(BANKS_PER_ROW):
        bank_sites[row_index * BANKS_PER_ROW + slot] = [bel for _, bel in row[slot * EBR_PER_BANK:(slot + 1) * EBR_PER_BANK]]

# block order in a bank: half 0 then half 1, low bits first
pattern = re.compile(r"bank\[(\d+)\]\.staging_bank\.half([01])\.\d+\.(\d+)$")
placed = 0
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    match = pattern.search(name)
    assert match, f"EBR cell {name} belongs to no staging bank"
    bank, half, part = (int(group) for group in match.groups())
    assert part < 2, f"EBR cell {name} is not one of two blocks of a half"
    cell.setAttr("BEL", bank_sites[bank][2 * half + part])
    placed += 1

assert placed == len(bank_sites) * EBR_PER_BANK, f"{placed} staging EBR found"
print("staging floorplan:", placed, "EBR fixed")
