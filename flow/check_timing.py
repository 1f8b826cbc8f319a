#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

# clock targets in MHz, each found by a pattern on nextpnr's clock net name
CLOCKS = {
    "reg_clk": (25.0, r"^ref_clk\$TRELLIS_IO_IN$"),
    "core_clk": (93.75, r"^core_clk$"),
    "rx_eclk": (300.0, None),
    "rx_sclk": (150.0, r"^rx_sclk$"),
    "tx_eclk": (300.0, None),
    "tx_sclk": (150.0, r"^tx_sclk$"),
}

# clocks that nextpnr does not time, passed by the netlist check instead, so
# they have no net pattern
EDGE_CLOCKS = ("rx_eclk", "tx_eclk")

# clock pairs of the crossing table, each bounded by the shorter period.
# reg_clk reaches tx_sclk only through the soft reset's reset_sync, and
# tx_sclk reaches reg_clk only through the tx domain's in-reset flag.
CROSSINGS = [
    ("rx_sclk", "core_clk"), ("core_clk", "rx_sclk"), ("core_clk", "tx_sclk"),
    ("tx_sclk", "core_clk"), ("reg_clk", "core_clk"), ("core_clk", "reg_clk"),
    ("rx_sclk", "reg_clk"), ("rx_sclk", "tx_sclk"), ("reg_clk", "rx_sclk"),
    ("reg_clk", "tx_sclk"), ("tx_sclk", "reg_clk"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("--edges", metavar="NETLIST",
                        help="synthesized netlist for the edge clock check, which stands in for their timing")
    args = parser.parse_args()

    failures = []
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print(f"FAIL: cannot read {args.report}: {error}")
        return 1
    for section in ("fmax", "critical_paths", "utilization"):
        if section not in report:
            print(f"FAIL: report has no {section} section")
            return 1

    # achieved frequency of every clock
    names = {}
    print(f"{'clock':10} {'net':28} {'target':>8} {'achieved':>9}")
    for clock, (target, pattern) in CLOCKS.items():
        # nextpnr does not time the edge clocks, so they pass only on a netlist
        # that shows them reaching edge clock and IOLOGIC cells alone
        if clock in EDGE_CLOCKS:
            if args.edges is None:
                failures.append(f"{clock}: not timed by nextpnr and no netlist given for the edge clock check")
                print(f"{clock:10} {'(untimed)':28} {target:8.2f} {'-':>9}  FAIL")
                continue
            checked = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "check_edge_clocks.py"), args.edges],
                                     capture_output=True, text=True)
            verdict = "PASS" if checked.returncode == 0 else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{clock}: edge clock netlist check failed: {checked.stdout.strip().splitlines()[-1:] or checked.stderr.strip()}")
            print(f"{clock:10} {'(netlist check)':28} {target:8.2f} {'-':>9}  {verdict}")
            continue
        # nextpnr names a clock after its global buffer net
        nets = [net for net in report["fmax"] if re.search(pattern, net.removeprefix("$glbnet$"))]
        if len(nets) != 1:
            failures.append(f"{clock}: {len(nets)} matching clocks in the report")
            print(f"{clock:10} {'(missing)':28} {target:8.2f} {'-':>9}  FAIL")
            continue
        names[nets[0]] = clock
        entry = report["fmax"][nets[0]]
        # nextpnr keeps periods in whole picoseconds, so 150 MHz reads 150.015;
        # a constraint above the target is allowed, one below it is not
        if entry["constraint"] < 0.999 * target:
            failures.append(f"{clock}: constrained at {entry['constraint']:.2f} MHz, below {target}")
        verdict = "PASS" if entry["achieved"] >= target else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{clock}: {entry['achieved']:.2f} MHz against {target}")
        print(f"{clock:10} {nets[0]:28} {target:8.2f} {entry['achieved']:9.2f}  {verdict}")
    for net in report["fmax"]:
        if net not in names:
            failures.append(f"clock net {net} is not one of the design's clocks")

    # routed delay of every crossing
    found = set()
    print()
    print(f"{'crossing':24} {'bound':>7} {'delay':>7}")
    for path in report["critical_paths"]:
        source = names.get(re.sub(r"^(pos|neg)edge ", "", path["from"]))
        destination = names.get(re.sub(r"^(pos|neg)edge ", "", path["to"]))
        if source is None or destination is None or source == destination:
            continue
        delay = sum(step["delay"] for step in path["path"] if step["type"] in ("clk-to-q", "routing", "logic", "setup"))
        bound = 1000.0 / max(CLOCKS[source][0], CLOCKS[destination][0])
        found.add((source, destination))
        verdict = "PASS" if delay <= bound else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{source} -> {destination}: {delay:.2f} ns against {bound:.2f} ns")
        print(f"{source + ' -> ' + destination:24} {bound:7.2f} {delay:7.2f}  {verdict}")
    for source, destination in CROSSINGS:
        if (source, destination) not in found:
            failures.append(f"{source} -> {destination}: no path in the report")

    # hold appears only in the log, as a list of violations after routing
    try:
        log = open(args.log).read()
    except OSError as error:
        print(f"FAIL: cannot read {args.log}: {error}")
        return 1
    routed = log.rfind("Routing complete")
    if routed < 0 or "Max frequency for clock" not in log[routed:]:
        failures.append("hold: no timing analysis after routing in the log")
    else:
        violations = re.findall(r"Hold/min time violation for [^\n]*", log[routed:])
        for violation in violations[:10]:
            print(violation)
        print(f"hold: {len(violations)} violations after routing")
        if violations:
            failures.append(f"hold: {len(violations)} violations")

    print()
    for failure in failures:
        print("FAIL:", failure)
    if failures:
        return 1
    print("timing: every clock and crossing met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
