#!/usr/bin/env python3
"""Fail unless the out-of-context link run met every clock and kept both FIFOs in EBR."""

import re
import sys

TARGETS = {"rx_sclk": 150.0, "tx_sclk": 150.0, "core_clk": 125.0}
EBR = 8


def fail(message):
    print(f"check_link: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: check_link.py STAT_TXT PNR_LOG")
    try:
        stat = open(sys.argv[1]).read()
        pnr = open(sys.argv[2]).read()
    except OSError as error:
        fail(str(error))

    # block RAM count from synthesis
    match = re.search(r"^\s*(\d+)\s+DP16KD\s*$", stat, re.M)
    if not match:
        fail("no DP16KD line in the synthesis statistics")
    if int(match.group(1)) != EBR:
        fail(f"{match.group(1)} DP16KD, expected {EBR}")

    # last report of each clock, after routing
    found = {}
    for clock, achieved, verdict, target in re.findall(
            r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", pnr):
        found[clock] = (float(achieved), float(target), verdict)
    for clock, wanted in TARGETS.items():
        names = [name for name in found if name.split("$")[0] == clock]
        if not names:
            fail(f"no max frequency line for {clock}")
        achieved, target, verdict = found[names[-1]]
        if abs(target - wanted) > 0.02:
            fail(f"{clock} constrained at {target} MHz, not {wanted}")
        # the printed figure is rounded, so nextpnr's own verdict decides at the edge
        if achieved < wanted or verdict != "PASS":
            fail(f"{clock} reaches {achieved} MHz, {verdict} at {wanted} MHz")
        print(f"check_link: {clock} {achieved:.2f} MHz against {wanted} MHz")
    print("check_link: PASS")


if __name__ == "__main__":
    main()
