#!/usr/bin/env python3
# worst register inputs of one clock, from a report written with --detailed-timing-report
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("clock", help="clock net without the $glbnet$ prefix, e.g. rx_sclk")
    parser.add_argument("count", nargs="?", type=int, default=20)
    args = parser.parse_args()

    report = json.load(open(args.report))
    if "detailed_net_timings" not in report:
        print(f"endpoints: {args.report} has no detailed net timings", file=sys.stderr)
        return 1
    event = f"posedge $glbnet${args.clock}"

    # the arrival at a sink is the latest over the paths that reach it
    arrivals = {}
    for net in report["detailed_net_timings"]:
        if net["event"] != event:
            continue
        for sink in net["endpoints"]:
            if sink["event"] != event:
                continue
            delay = sink["delay"][1] if isinstance(sink["delay"], list) else sink["delay"]
            key = (sink["cell"], sink["port"])
            if key not in arrivals or arrivals[key][0] < delay:
                arrivals[key] = (delay, net["driver"])
    if not arrivals:
        print(f"endpoints: no path inside {args.clock}", file=sys.stderr)
        return 1

    # one line per register, named without yosys's cell suffixes
    shown = set()
    for (cell, port), (delay, driver) in sorted(arrivals.items(), key=lambda item: -item[1][0]):
        register = re.sub(r"_TRELLIS_FF_Q[_0-9]*$", "", cell)
        if (register, port) in shown:
            continue
        shown.add((register, port))
        print(f"{delay:6.2f} {register}.{port}")
        if len(shown) == args.count:
            break
    return 0


if __name__ == "__main__":
    sys.exit(main())
