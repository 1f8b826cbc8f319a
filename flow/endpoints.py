#!/usr/bin/env python3
"""Usage: endpoints.py REPORT_JSON CLOCK PERIOD_NS [DEPTH]

Counts the register and block RAM inputs of one clock that arrive after the
period in a routed nextpnr --report with --detailed-timing-report, by unit.
The arrival is rebuilt from the net delays with fixed cell delays, so it can
read up to about 1.5 ns below nextpnr's own critical path."""
import collections
import functools
import json
import re
import sys

sys.setrecursionlimit(200000)
report, clock, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
depth = int(sys.argv[4]) if len(sys.argv) > 4 else 3

# cell delays in ns
CLOCK_TO_Q = 0.40
BLOCK_RAM_READ = 4.10
CARRY = 0.35
LUT = 0.18

nets = json.load(open(report))["detailed_net_timings"]
if not nets:
    sys.exit("endpoints: no detailed net timings in " + report)

inputs = collections.defaultdict(list)
registers = set()
for net in nets:
    if net["port"] == "Q":
        registers.add(net["driver"])
    for end in net["endpoints"]:
        inputs[end["cell"]].append((net, end["delay"][1]))

block_ram = re.compile(r"\.\d+\.\d+$")


def cell_delay(cell, port):
    if port == "Q":
        return CLOCK_TO_Q
    if port.startswith("DO") and block_ram.search(cell):
        return BLOCK_RAM_READ
    if port.startswith("COUT") or port.startswith("S"):
        return CARRY
    return LUT


@functools.lru_cache(None)
def arrival(cell, port):
    delay = cell_delay(cell, port)
    if port == "Q" or delay == BLOCK_RAM_READ:
        return delay
    latest = 0.0
    for net, wire in inputs[cell]:
        latest = max(latest, arrival(net["driver"], net["port"]) + wire)
    return latest + delay


late = []
for net in nets:
    for end in net["endpoints"]:
        if clock not in end.get("event", ""):
            continue
        cell = end["cell"]
        if cell in registers or block_ram.search(cell):
            time = arrival(net["driver"], net["port"]) + end["delay"][1]
            if time > period:
                late.append((time, cell, end["port"]))
late.sort(reverse=True)


def unit(cell):
    parts = [re.sub(r"\[\d+\]", "[]", part) for part in cell.split(".")[:-1]]
    return ".".join(parts[:depth]) or cell


groups = collections.defaultdict(lambda: [0, 0.0])
for time, cell, port in late:
    group = groups[unit(cell)]
    group[0] += 1
    group[1] = max(group[1], time)

print(f"{clock}: {len(late)} inputs later than {period} ns")
for name, (count, worst) in sorted(groups.items(), key=lambda item: -item[1][1]):
    print(f"{count:6d} {worst:6.2f} {name}")

print()
seen = set()
for time, cell, port in late:
    key = re.sub(r"_TRELLIS_FF_Q.*|\[\d+\]", "", cell)
    if key not in seen:
        seen.add(key)
        print(f"{time:6.2f} {cell} {port}")
