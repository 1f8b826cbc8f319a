# nextpnr pre-pack script: four staging banks in each of the four EBR rows
import os
import re

ROWS = (22, 46, 70, 82)
BANKS_PER_ROW = 4
EBR_PER_BANK = 4

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites.setdefault(location.y, []).append((location.x, bel))

# Each bank's four blocks are adjacent and the banks are spread over the
# whole row, because the banks' own nets beside their blocks carried most of
# the router's overuse when the 32 blocks sat side by side in the middle.
# C2R_BANKS=central keeps the 32 middle sites.
spread = os.environ.get("C2R_BANKS", "spread") != "central"
bank_sites = {}
for row_index, y in enumerate(ROWS):
    row = sorted(sites[y])
    spare = len(row) - BANKS_PER_ROW * EBR_PER_BANK
    assert spare >= 0, f"EBR row {y} has only {len(row)} blocks"
    for slot in range(BANKS_PER_ROW):
        if spread:
            first = round(slot * len(row) / BANKS_PER_ROW + spare / (2 * BANKS_PER_ROW))
        else:
            first = spare // 2 + slot * EBR_PER_BANK
        bank_sites[row_index * BANKS_PER_ROW + slot] = [bel for _, bel in row[first:first + EBR_PER_BANK]]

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
