# nextpnr pre-pack script: four staging banks in each of the four EBR rows
import re

ROWS = (22, 46, 70, 82)
BANKS_PER_ROW = 4
EBR_PER_BANK = 6
GAP = 0

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites.setdefault(location.y, []).append((location.x, bel))

# The banks of a row sit side by side in its middle. Spread over the whole
# row they drew the crossbar's row copies and the read words along it on
# long horizontal wires. GAP leaves sites between neighbouring banks.
bank_sites = {}
for row_index, y in enumerate(ROWS):
    row = sorted(sites[y])
    spare = len(row) - BANKS_PER_ROW * EBR_PER_BANK - (BANKS_PER_ROW - 1) * GAP
    assert spare >= 0, f"EBR row {y} has only {len(row)} blocks"
    for slot in range(BANKS_PER_ROW):
        first = spare // 2 + slot * (EBR_PER_BANK + GAP)
        bank_sites[row_index * BANKS_PER_ROW + slot] = [bel for _, bel in row[first:first + EBR_PER_BANK]]

# block order in a bank: half 0 data low and high, half 0 check, half 1
# check, half 1 data low and high, so the check blocks sit by the check logic
SLOTS = {(0, "data", 0): 0, (0, "data", 1): 1, (0, "check", 0): 2,
         (1, "check", 0): 3, (1, "data", 0): 4, (1, "data", 1): 5}
pattern = re.compile(r"bank\[(\d+)\]\.staging_bank\.half([01])_(data|check)\.\d+\.(\d+)$")
placed = 0
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    match = pattern.search(name)
    assert match, f"EBR cell {name} belongs to no staging bank"
    slot = (int(match.group(2)), match.group(3), int(match.group(4)))
    assert slot in SLOTS, f"EBR cell {name} is no block of a bank half"
    cell.setAttr("BEL", bank_sites[int(match.group(1))][SLOTS[slot]])
    placed += 1

assert placed == len(bank_sites) * EBR_PER_BANK, f"{placed} staging EBR found"
print("staging floorplan:", placed, "EBR fixed")
