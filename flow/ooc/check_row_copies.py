#!/usr/bin/env python3
"""Fail unless a synthesized unit keeps its own flip-flops for each RAM row's
copy of a register: by default the crossbar's lane data in the port stage and
in the head stage, or the copies named on the command line as
GROUP STAGE:WIDTH ..., for example sweep_copy top_copy:9."""

import json
import sys

ROWS = 4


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
    if len(sys.argv) == 2:
        group, stages = "row_copy", [("port_copy", 128), ("head_copy", 128)]
    elif len(sys.argv) > 3:
        group = sys.argv[2]
        try:
            stages = [(name, int(width)) for name, width in (item.split(":") for item in sys.argv[3:])]
        except ValueError:
            fail("a copy is given as STAGE:WIDTH")
    else:
        fail("usage: check_row_copies.py NETLIST_JSON [GROUP STAGE:WIDTH ...]")
    try:
        with open(sys.argv[1]) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        fail(str(error))

    modules = [module for module in netlist.get("modules", {}).values()
               if any(net.endswith(f"{group}[0].{stages[0][0]}") for net in module.get("netnames", {}))]
    if len(modules) != 1:
        fail(f"{len(modules)} modules hold the {group} copies")
    module = modules[0]

    drivers = {}
    for name, cell in module.get("cells", {}).items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = (name, cell["type"])

    report = []
    for stage, width in stages:
        copies = [find_net(module["netnames"], f"{group}[{row}].{stage}") for row in range(ROWS)]
        for row, bits in enumerate(copies):
            if len(bits) != width:
                fail(f"{group}[{row}].{stage} is {len(bits)} bits, not {width}")
            for bit in bits:
                if bit not in drivers or drivers[bit][1] != "TRELLIS_FF":
                    fail(f"a bit of {group}[{row}].{stage} is not driven by a flip-flop")
        for first in range(ROWS):
            for second in range(first + 1, ROWS):
                shared = sum(1 for a, b in zip(copies[first], copies[second])
                             if a == b or drivers[a][0] == drivers[b][0])
                if shared:
                    report.append(f"{shared} of {width} bits of {group}[{second}].{stage} "
                                  f"share the flip-flop of {group}[{first}]")

    if report:
        fail(", ".join(report))
    sizes = ", ".join(f"{stage} {width} bit{'s' if width > 1 else ''}" for stage, width in stages)
    print(f"check_row_copies: PASS: {ROWS} copies of {group} ({sizes}) on flip-flops of their own")


if __name__ == "__main__":
    main()
