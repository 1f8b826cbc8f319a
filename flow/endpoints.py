#!/usr/bin/env python3
"""Usage: endpoints.py REPORT_JSON CLOCK PERIOD_NS [DEPTH]

Counts the register and block RAM inputs of one clock that arrive after the
period in a routed nextpnr --report with --detailed-timing-report, by unit.
The arrival is nextpnr's own latest arrival at each input, without the
setup time."""
import collections
import json
import re
import sys

report, clock, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
depth = int(sys.argv[4]) if len(sys.argv) > 4 else 3

nets = json.load(open(report)).get("detailed_net_timings")
if not nets:
    sys.exit("endpoints: no detailed net timings in " + report)

# a sink's second delay is nextpnr's latest arrival at it
register_input = re.compile(r"^(DI\d*|M|CE|LSR|WAD\d|WRE)$")
block_ram = re.compile(r"\.\d+\.\d+$")

late = {}
for net in nets:
    for end in net["endpoints"]:
        if clock not in end.get("event", ""):
            continue
        cell, port = end["cell"], end["port"]
        if not (register_input.match(port) or block_ram.search(cell)):
            continue
        time = end["delay"][1]
        if time > period and time > late.get((cell, port), 0.0):
            late[(cell, port)] = time
late = sorted(((time, cell, port) for (cell, port), time in late.items()), reverse=True)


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
