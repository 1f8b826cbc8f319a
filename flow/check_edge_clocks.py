#!/usr/bin/env python3
import argparse
import json
import sys
from collections import Counter, defaultdict

# cell inputs that carry an edge clock on to another edge clock net
PASSES = {
    ("ECLKSYNCB", "ECLKI"): "ECLKO",
    ("ECLKBRIDGECS", "CLK0"): "ECSOUT",
    ("ECLKBRIDGECS", "CLK1"): "ECSOUT",
    ("DELAYF", "A"): "Z",
    ("DELAYG", "A"): "Z",
    ("DLLDELD", "A"): "Z",
}

# cell inputs where an edge clock may end
ENDS = {
    ("IDDRX2F", "ECLK"),
    ("ODDRX2F", "ECLK"),
    ("CLKDIVF", "CLKI"),
    ("EHXPLLL", "CLKFB"),
    ("DDRDLLA", "CLK"),
}

GEARING = {"IDDRX2F": ("ECLK", "SCLK"), "ODDRX2F": ("ECLK", "SCLK")}


def top_module(design, name):
    modules = design.get("modules", {})
    if name not in modules:
        sys.exit(f"FAIL: no module {name} in the netlist")
    return modules[name]


def connectivity(module):
    drivers = defaultdict(list)
    sinks = defaultdict(list)
    for port, entry in module.get("ports", {}).items():
        for bit in entry["bits"]:
            if isinstance(bit, int):
                if entry["direction"] in ("input", "inout"):
                    drivers[bit].append(("port", "", port))
                if entry["direction"] in ("output", "inout"):
                    sinks[bit].append(("port", "", port))
    for name, cell in module.get("cells", {}).items():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"FAIL: cell {name} ({cell['type']}) has no port directions")
        for port, bits in cell["connections"].items():
            if port not in directions:
                sys.exit(f"FAIL: cell {name} ({cell['type']}) has no direction for port {port}")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions[port] in ("output", "inout"):
                    drivers[bit].append((cell["type"], name, port))
                if directions[port] in ("input", "inout"):
                    sinks[bit].append((cell["type"], name, port))
    return drivers, sinks


def net_names(module):
    names = {}
    for name, entry in sorted(module.get("netnames", {}).items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        for bit in entry["bits"]:
            if isinstance(bit, int) and bit not in names:
                names[bit] = name
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="c2r_top")
    args = parser.parse_args()

    try:
        design = json.load(open(args.netlist))
    except (OSError, ValueError) as error:
        print(f"FAIL: cannot read {args.netlist}: {error}")
        return 1
    module = top_module(design, args.top)
    cells = module.get("cells", {})
    drivers, sinks = connectivity(module)
    names = net_names(module)

    def single_bit(cell_name, port):
        bits = cells[cell_name]["connections"].get(port, [])
        return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None

    # the edge clocks start at the input of every edge clock synchronizer and bridge
    roots = []
    for name, cell in cells.items():
        for (kind, port) in PASSES:
            if cell["type"] == kind and kind in ("ECLKSYNCB", "ECLKBRIDGECS"):
                bit = single_bit(name, port)
                if bit is not None:
                    roots.append(bit)
    failures = []
    synchronizers = [name for name, cell in cells.items() if cell["type"] == "ECLKSYNCB"]
    if not synchronizers:
        failures.append("no ECLKSYNCB in the netlist")

    # walk every net that carries an edge clock
    edge_nets = set()
    pending = list(roots)
    while pending:
        bit = pending.pop()
        if bit in edge_nets:
            continue
        edge_nets.add(bit)
        for kind, name, port in sinks[bit]:
            if (kind, port) in PASSES:
                following = single_bit(name, PASSES[(kind, port)])
                if following is None:
                    failures.append(f"{kind} {name} has no {PASSES[(kind, port)]} net")
                else:
                    pending.append(following)
            elif (kind, port) not in ENDS:
                where = "top-level port" if kind == "port" else f"{kind} {name}"
                failures.append(f"edge clock {names.get(bit, bit)} reaches {where} at {port}")

    # every gearing element takes its edge clock from the walk and its sclk
    # from the divider of that edge clock
    divided = {}
    for name, cell in cells.items():
        if cell["type"] == "CLKDIVF":
            source = single_bit(name, "CLKI")
            output = single_bit(name, "CDIVX")
            if source not in edge_nets:
                failures.append(f"CLKDIVF {name} is not fed by an edge clock")
            if output is not None:
                divided[source] = output
    gearing = Counter()
    for name, cell in cells.items():
        if cell["type"] in GEARING:
            edge_port, slow_port = GEARING[cell["type"]]
            edge = single_bit(name, edge_port)
            slow = single_bit(name, slow_port)
            if edge not in edge_nets:
                failures.append(f"{cell['type']} {name} takes {edge_port} from {names.get(edge, edge)}, not an edge clock")
            elif divided.get(edge) != slow:
                failures.append(f"{cell['type']} {name} takes {slow_port} from {names.get(slow, slow)}, not the divider of its edge clock")
            gearing[(cell["type"], names.get(edge, edge))] += 1
    if not gearing:
        failures.append("no IDDRX2F or ODDRX2F in the netlist")

    # report each edge clock net with its loads
    print(f"{'edge clock net':32} {'driven by':24} loads")
    for bit in sorted(edge_nets, key=lambda bit: names.get(bit, str(bit))):
        source = ", ".join(f"{kind}.{port}" if kind != "port" else f"port {port}" for kind, _, port in drivers[bit]) or "nothing"
        loads = Counter(f"{kind}.{port}" for kind, _, port in sinks[bit])
        text = ", ".join(f"{count} {load}" for load, count in sorted(loads.items()))
        print(f"{names.get(bit, str(bit)):32} {source:24} {text}")
    print()
    for (kind, net), count in sorted(gearing.items()):
        print(f"{count:3d} {kind} on {net}")

    print()
    for failure in failures[:20]:
        print("FAIL:", failure)
    if len(failures) > 20:
        print(f"FAIL: {len(failures) - 20} more")
    if failures:
        return 1
    print(f"edge clocks: {len(edge_nets)} nets reach only edge clock and IOLOGIC cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
