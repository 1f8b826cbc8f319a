#!/usr/bin/env python3
"""Fail unless the synthesized crossbar keeps its own flip-flops for each RAM
row's copy of the lane data, in the port stage and in the head stage."""

import json
import sys

PAIRS = (("row_data0", "row_data1"), ("head_data0", "head_data1"))
WIDTH = 256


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
               if any(net.split(".")[-1] == "row_data0" for net in module.get("netnames", {}))]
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
    for first, second in PAIRS:
        first_bits = find_net(module["netnames"], first)
        second_bits = find_net(module["netnames"], second)
        if len(first_bits) != WIDTH or len(second_bits) != WIDTH:
            fail(f"{first} and {second} are {len(first_bits)} and {len(second_bits)} bits, not {WIDTH}")

        shared = 0
        for a, b in zip(first_bits, second_bits):
            for bit in (a, b):
                if bit not in drivers or drivers[bit][1] != "TRELLIS_FF":
                    fail(f"a bit of {first} or {second} is not driven by a flip-flop")
            if a == b or drivers[a][0] == drivers[b][0]:
                shared += 1
        if shared:
            report.append(f"{shared} of {WIDTH} bits of {second} share the flip-flop of {first}")

    if report:
        fail(", ".join(report))
    print(f"check_row_copies: PASS: {len(PAIRS)} pairs of lane data copies, {WIDTH} bits each, on flip-flops of their own")


if __name__ == "__main__":
    main()
