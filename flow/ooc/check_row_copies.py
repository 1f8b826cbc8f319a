#!/usr/bin/env python3
"""Fail unless the synthesized crossbar keeps its own flip-flops for each RAM
row's copy of the lane data, in the port stage and in the head stage."""

import json
import sys

ROWS = 4
STAGES = ("port_copy", "head_copy")
WIDTH = 128


def fail(message):
    print(f"check_row_copies: FAIL: {message}")
    sys.exit(1)


def find_net(netnames, name):
    # the name alone in the crossbar's own netlist, behind its instance path once flattened
    found = [net for net in netnames if net == name or net.endswith("." + name)]
    if len(found) != 1:
        fail(f"{len(found)} nets named {name}")
    return netnames[found[0]]["bits"]


def main():
    if len(sys.argv) != 2:
        fail("usage: check_row_copies.py NETLIST_JSON")
    try:
        with open(sys.argv[1]) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        fail(str(error))

    modules = [module for module in netlist.get("modules", {}).values()
               if any(net.endswith("row_copy[0].port_copy") for net in module.get("netnames", {}))]
    if len(modules) != 1:
        fail(f"{len(modules)} modules hold the lane data copies")
    module = modules[0]

    drivers = {}
    for name, cell in module.get("cells", {}).items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = (name, cell["type"])

    report = []
    for stage in STAGES:
        copies = [find_net(module["netnames"], f"row_copy[{row}].{stage}") for row in range(ROWS)]
        for row, bits in enumerate(copies):
            if len(bits) != WIDTH:
                fail(f"row_copy[{row}].{stage} is {len(bits)} bits, not {WIDTH}")
            for bit in bits:
                if bit not in drivers or drivers[bit][1] != "TRELLIS_FF":
                    fail(f"a bit of row_copy[{row}].{stage} is not driven by a flip-flop")
        for first in range(ROWS):
            for second in range(first + 1, ROWS):
                shared = sum(1 for a, b in zip(copies[first], copies[second])
                             if a == b or drivers[a][0] == drivers[b][0])
                if shared:
                    report.append(f"{shared} of {WIDTH} bits of row_copy[{second}].{stage} "
                                  f"share the flip-flop of row_copy[{first}]")

    if report:
        fail(", ".join(report))
    print(f"check_row_copies: PASS: {ROWS} lane data copies in each of {len(STAGES)} stages, {WIDTH} bits each, on flip-flops of their own")


if __name__ == "__main__":
    main()
