#!/usr/bin/env python3
"""LUT levels between each port of a synthesized unit and its registers.

usage: port_depth.py NETLIST_JSON TOP [--limit N] [--except PORT ...] [--path PORT]

For an input port, the most cells on any path from the port to a flip-flop,
block RAM or LUT RAM write input. For an output port, the most cells on any
path from a flip-flop or RAM output to the port. A carry chain counts as one
level, and so does a LUT RAM read. With --limit the run fails when a port
other than those excepted has more levels than the limit. --path prints the
cells of the deepest path of one port.
"""

import argparse
import json
import sys
from collections import defaultdict
from functools import lru_cache

# input pins through which a cell is combinational, and the outputs they reach
THROUGH = {
    "LUT4": ({"A", "B", "C", "D"}, {"Z"}),
    "CCU2C": ({"A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"}, {"S0", "S1", "COUT"}),
    "TRELLIS_DPR16X4": ({"RAD"}, {"DO"}),
}

def fail(message):
    print(f"port_depth: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--limit", type=int)
    parser.add_argument("--except", dest="excepted", nargs="*", default=[])
    parser.add_argument("--path")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        fail(str(error))
    module = netlist.get("modules", {}).get(args.top)
    if module is None:
        fail(f"no module {args.top} in {args.netlist}")

    # per net bit, the combinational cell pins that read it, and the driver
    readers = defaultdict(list)
    driver = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in THROUGH and kind not in ("TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B"):
            fail(f"cell {name} of type {kind} is not known")
        for pin, direction in cell["port_directions"].items():
            for bit in cell["connections"][pin]:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    driver[bit] = (name, pin)
                elif kind in THROUGH and pin in THROUGH[kind][0]:
                    readers[bit].append((name, pin))

    cells = module["cells"]

    def outputs_of(name, pin):
        kind = cells[name]["type"]
        outs = THROUGH[kind][1]
        return [(out, bit) for out in outs for bit in cells[name]["connections"].get(out, [])
                if not isinstance(bit, str)]

    @lru_cache(maxsize=None)
    def forward(bit):
        # most levels from this net bit to a register input, and the cells on the way
        best = (0, ())
        for name, pin in readers.get(bit, []):
            for out, next_bit in outputs_of(name, pin):
                step = 0 if pin == "CIN" and out == "COUT" else 1
                levels, cells_after = forward(next_bit)
                if step + levels > best[0]:
                    best = (step + levels, (name,) + cells_after)
        return best

    @lru_cache(maxsize=None)
    def backward(bit):
        # most levels from a register output to this net bit, and the cells on the way
        if bit not in driver:
            return (0, ())
        name, out = driver[bit]
        kind = cells[name]["type"]
        if kind not in THROUGH:
            return (0, ())
        best = (0, ())
        for pin in THROUGH[kind][0]:
            for source in cells[name]["connections"].get(pin, []):
                if isinstance(source, str):
                    continue
                step = 0 if pin == "CIN" and out == "COUT" else 1
                levels, cells_before = backward(source)
                if step + levels > best[0]:
                    best = (step + levels, cells_before + (name,))
        return best

    sys.setrecursionlimit(100000)
    over = []
    for port, info in module["ports"].items():
        bits = [bit for bit in info["bits"] if not isinstance(bit, str)]
        if not bits:
            continue
        walk = forward if info["direction"] == "input" else backward
        levels, path = max(walk(bit) for bit in bits)
        print(f"{info['direction']:6} {port:32} {levels}")
        if port == args.path:
            for name in path:
                print(f"       {name}")
        if args.limit is not None and levels > args.limit and port not in args.excepted:
            over.append(f"{port} ({levels})")

    if over:
        fail(f"more than {args.limit} levels at {', '.join(over)}")


if __name__ == "__main__":
    main()
