#!/usr/bin/env python3
import re
import sys

TARGET_MHZ = 125.0
EBR = 44

# LUT4 with every CCU2C counted as two, the specification's estimate for the
# metadata and scatter lanes (the front end alone was 14,258 at 079e90d)
LUT_LIMIT = 18000


def fail(message):
    print(f"check_front: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: check_front.py STAT PNR_LOG NEXTPNR_STATUS")
    try:
        stat = open(sys.argv[1]).read()
        pnr = open(sys.argv[2]).read()
    except OSError as error:
        fail(str(error))
    if sys.argv[3] != "0":
        fail(f"nextpnr-ecp5 exited with status {sys.argv[3]}")

    # size after synthesis
    cells = dict((name, int(count)) for count, name in
                 re.findall(r"^\s+(\d+)\s+(LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4)\s*$", stat, re.M))
    for cell in ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD"):
        if cell not in cells:
            fail(f"no {cell} count in {sys.argv[1]}")
    luts = cells["LUT4"] + 2 * cells["CCU2C"]
    if luts > LUT_LIMIT:
        fail(f"{luts} LUT4 with CCU2C as two, more than {LUT_LIMIT}")
    if cells["DP16KD"] != EBR:
        fail(f"{cells['DP16KD']} DP16KD after synthesis, expected {EBR}")

    # final report after routing
    if "Routing complete" not in pnr:
        fail("routing did not complete")
    frequencies = re.findall(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", pnr)
    if not frequencies:
        fail("no max frequency line in the nextpnr log")
    clock, achieved, verdict, target = frequencies[-1]
    if float(target) != TARGET_MHZ:
        fail(f"clock {clock} constrained at {target} MHz, not {TARGET_MHZ}")
    # the printed figure is rounded, so nextpnr's own verdict decides at the edge
    if float(achieved) < TARGET_MHZ or verdict != "PASS":
        fail(f"clock {clock} reaches {achieved} MHz, {verdict} at {TARGET_MHZ} MHz")

    usage = dict(re.findall(r"^Info:\s+(\w+):\s+(\d+)/\s*\d+", pnr, re.M))
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
        if cell not in usage:
            fail(f"no {cell} line in the nextpnr utilisation report")

    print(f"check_front: PASS: {clock} {achieved} MHz, LUT4 {luts} with CCU2C as two, "
          f"FF {cells['TRELLIS_FF']}, EBR {cells['DP16KD']}, COMB {usage['TRELLIS_COMB']}")


if __name__ == "__main__":
    main()
