import json
import sys

netlist = sys.argv[1]
try:
    with open(netlist) as handle:
        cells = json.load(handle)["modules"]["cursor_engine"]["cells"]
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"FAIL: cannot read cursor_engine from {netlist}: {error}")

errors = []

# cursor store: 16 block RAMs in 512 x 36 mode with the output register
store = {name: cell for name, cell in cells.items() if cell["type"] == "DP16KD"}
if len(store) != 16:
    errors.append(f"{len(store)} DP16KD instead of 16")
for name, cell in sorted(store.items()):
    parameters = cell["parameters"]
    for port in ("A", "B"):
        if parameters.get(f"REGMODE_{port}") != "OUTREG":
            errors.append(f"{name}: REGMODE_{port} is {parameters.get(f'REGMODE_{port}')}, not OUTREG")
        if int(parameters.get(f"DATA_WIDTH_{port}", "0"), 2) != 36:
            errors.append(f"{name}: DATA_WIDTH_{port} is not 36")
    if not name.startswith("g_bank["):
        errors.append(f"{name}: block RAM outside the cursor store")

# no LUT RAM: the base tables are in the scatter lanes
lut_ram = [name for name, cell in cells.items() if cell["type"] == "TRELLIS_DPR16X4"]
if lut_ram:
    errors.append(f"{len(lut_ram)} TRELLIS_DPR16X4, the engine should have none")

# no copy of a cursor word kept in flip-flops or LUT RAM of its own
errors += [f"{name}: {cell['type']} left in the cursor store" for name, cell in cells.items()
           if cell["type"] != "DP16KD" and name.startswith("g_bank[")]

if errors:
    for line in errors[:20]:
        print(f"FAIL: {line}")
    sys.exit(1)
print("PASS: 16 DP16KD with output registers, no LUT RAM")
