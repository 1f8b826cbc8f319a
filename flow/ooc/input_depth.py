#!/usr/bin/env python3
"""usage: input_depth.py NETLIST_JSON TOP REGEX [COUNT] [--path]

LUT levels into the CE, DI, LSR and M inputs of the flip-flops whose output
net matches REGEX, deepest first, with the number of source registers and
ports in each cone. --path prints the cells of the deepest path of each
input listed. Levels are counted as in port_depth.py."""

import json
import re
import sys
from functools import lru_cache

THROUGH = {
    "LUT4": ({"A", "B", "C", "D"}, {"Z"}),
    "CCU2C": ({"A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"}, {"S0", "S1", "COUT"}),
    "TRELLIS_DPR16X4": ({"RAD"}, {"DO"}),
}


def main():
    args = [a for a in sys.argv[1:] if a != "--path"]
    show_path = "--path" in sys.argv
    if len(args) < 3:
        sys.exit(__doc__)
    try:
        module = json.load(open(args[0]))["modules"][args[1]]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"input_depth: FAIL: {error}")
    pattern = re.compile(args[2])
    count = int(args[3]) if len(args) > 3 else 10
    cells = module["cells"]

    driver = {}
    for name, cell in cells.items():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    if not isinstance(bit, str):
                        driver[bit] = (name, pin)

    # shortest net name of each bit, ports first
    names = {}
    for net, info in module["netnames"].items():
        for i, bit in enumerate(info["bits"]):
            label = f"{net}[{i}]" if len(info["bits"]) > 1 else net
            if not isinstance(bit, str) and (bit not in names or len(label) < len(names[bit])):
                names[bit] = label
    for port, info in module["ports"].items():
        for i, bit in enumerate(info["bits"]):
            names[bit] = f"{port}[{i}]"

    @lru_cache(maxsize=None)
    def back(bit):
        # levels, sources and the deepest path ending at this bit
        label = names.get(bit, str(bit))
        if bit not in driver or cells[driver[bit][0]]["type"] not in THROUGH:
            return 0, frozenset([label]), (label,)
        name, out = driver[bit]
        best, sources, path = 0, set(), (label,)
        for pin in THROUGH[cells[name]["type"]][0]:
            for source in cells[name]["connections"].get(pin, []):
                if isinstance(source, str):
                    continue
                step = 0 if pin == "CIN" and out == "COUT" else 1
                levels, before, walk = back(source)
                sources |= before
                if levels + step > best:
                    best, path = levels + step, walk + (label,)
        return best, frozenset(sources), path

    sys.setrecursionlimit(100000)
    rows = []
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        register = names.get(cell["connections"]["Q"][0], name)
        if not pattern.search(register):
            continue
        for pin in ("CE", "DI", "LSR", "M"):
            for bit in cell["connections"].get(pin, []):
                if not isinstance(bit, str):
                    rows.append((register, pin) + back(bit))
    if not rows:
        sys.exit(f"input_depth: FAIL: no flip-flop matches {args[2]}")

    rows.sort(key=lambda row: -row[2])
    for register, pin, levels, sources, path in rows[:count]:
        print(f"{levels:3} {register} {pin} ({len(sources)} sources)")
        if show_path:
            for step in path:
                print(f"      {step}")


main()
