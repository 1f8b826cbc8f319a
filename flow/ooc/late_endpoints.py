#!/usr/bin/env python3
# setup arrival at every register and RAM input of a routed nextpnr SDF, with
# the endpoints later than the period grouped by register and the worst path
# of each group. usage: late_endpoints.py SDF [PERIOD_PS] [GROUPS] [PATHS] [REGEX]
import collections
import re
import sys

IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) \(([-\d:]+)\)")
SETUP = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \(posedge (\S+)\) \(([-\d:]+)\)")
WIRE = re.compile(r"\(INTERCONNECT (\S+) (\S+) \(([-\d:]+)\)")
OUTPUT = re.compile(r"/(F|FCO|OFX\d|Q|DO[AB]\d+|P\d+)$")


def slowest(triple):
    return int(triple.split(":")[2])


def name(text):
    return text.replace("\\", "")


def group(pin):
    cell = pin.split("/")[0]
    cell = re.sub(r"(_TRELLIS_FF_Q|\$DPRAM|_DOB|_RAMW|\.0\.0).*", "", cell)
    return re.sub(r"\[\d+\]$", "", cell)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: late_endpoints.py SDF [PERIOD_PS] [GROUPS] [PATHS] [REGEX]")
    period = float(sys.argv[2]) if len(sys.argv) > 2 else 8000
    groups_shown = int(sys.argv[3]) if len(sys.argv) > 3 else 40
    paths_shown = int(sys.argv[4]) if len(sys.argv) > 4 else 12
    pattern = re.compile(sys.argv[5]) if len(sys.argv) > 5 else None

    # arcs of the cells and the wires, launch times and setup times
    arcs = collections.defaultdict(list)
    launch = {}
    setup = {}
    instance = None
    for line in open(sys.argv[1]):
        line = line.strip()
        if line.startswith("(INSTANCE"):
            instance = name(line[len("(INSTANCE"):].rstrip(")").strip())
        elif line.startswith("(INTERCONNECT"):
            source, sink, delay = WIRE.match(line).groups()
            arcs[name(source)].append((name(sink), slowest(delay)))
        elif line.startswith("(IOPATH"):
            pin_in, pin_out, delay = IOPATH.match(line).groups()
            if "CLK" in pin_in or pin_in == "WCK":
                pin = f"{instance}/{pin_out}"
                launch[pin] = max(launch.get(pin, 0), slowest(delay))
            else:
                arcs[f"{instance}/{pin_in}"].append((f"{instance}/{pin_out}", slowest(delay)))
        elif line.startswith("(SETUPHOLD"):
            match = SETUP.match(line)
            if match:
                pin = f"{instance}/{match.group(1)}"
                setup[pin] = max(setup.get(pin, -10**9), slowest(match.group(3)))

    # latest arrival in topological order
    waiting = collections.Counter()
    pins = set(arcs)
    for source, sinks in arcs.items():
        for sink, _ in sinks:
            waiting[sink] += 1
            pins.add(sink)
    arrival = dict(launch)
    before = {}
    ready = [pin for pin in pins if waiting[pin] == 0]
    visited = 0
    while ready:
        pin = ready.pop()
        visited += 1
        for sink, delay in arcs.get(pin, ()):
            if pin in arrival and arrival[pin] + delay > arrival.get(sink, -1):
                arrival[sink] = arrival[pin] + delay
                before[sink] = pin
            waiting[sink] -= 1
            if waiting[sink] == 0:
                ready.append(sink)
    if visited != len(pins):
        sys.exit(f"late_endpoints: {len(pins) - visited} pins on a combinational loop")

    # endpoints are timed inputs; unclocked outputs go to the ports, which are not timed
    ends = sorted(((time + max(setup.get(pin, 0), 0), pin) for pin, time in arrival.items()
                   if pin in setup or (pin not in arcs and pin not in launch and not OUTPUT.search(pin))),
                  reverse=True)
    late = [(time, pin) for time, pin in ends if time > period]
    print(f"{len(late)} endpoints past {period:.0f} ps, worst {ends[0][0] if ends else 0} ps, "
          f"total {sum(time - period for time, _ in late) / 1000:.1f} ns")
    by_group = collections.defaultdict(list)
    for time, pin in late:
        by_group[group(pin)].append(time)
    for label, times in sorted(by_group.items(), key=lambda item: -max(item[1]))[:groups_shown]:
        print(f"{len(times):5d} {max(times) / 1000:6.2f}  {label}")

    shown = set()
    for time, pin in late:
        label = group(pin)
        if label in shown or (pattern and not pattern.search(label)):
            continue
        shown.add(label)
        if len(shown) > paths_shown:
            break
        print(f"\n{time / 1000:.2f} {pin}")
        trace = [pin]
        while trace[-1] in before:
            trace.append(before[trace[-1]])
        for step in reversed(trace):
            if OUTPUT.search(step):
                print(f"   {arrival[step] / 1000:6.2f} {step}")


if __name__ == "__main__":
    main()
