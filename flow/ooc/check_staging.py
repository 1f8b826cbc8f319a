#!/usr/bin/env python3
"""Fail unless the out-of-context staging run met its clock and mapped every
staging half's data and check bits into EBR."""

import re
import sys

TARGET_MHZ = 125.0
BANKS = 16
EBR = 96
LUT_LIMIT = 17000


def fail(message):
    print(f"check_staging: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: check_staging.py SYNTH_LOG PNR_LOG")
    try:
        synth = open(sys.argv[1]).read()
        pnr = open(sys.argv[2]).read()
    except OSError as error:
        fail(str(error))

    # data and check bits of every half of every bank in block RAM
    data = set(re.findall(r"mapping memory \S*bank\[(\d+)\]\.staging_bank\.(half[01])_data via \$__PDPW16KD_", synth))
    if len(data) != 2 * BANKS:
        fail(f"{len(data)} of {2 * BANKS} staging data halves mapped to PDPW16KD")
    check = set(re.findall(r"mapping memory \S*bank\[(\d+)\]\.staging_bank\.(half[01])_check via \$__DP16KD_", synth))
    if len(check) != 2 * BANKS:
        fail(f"{len(check)} of {2 * BANKS} staging check halves mapped to DP16KD")

    # size of both units after synthesis, last statistics block
    luts = re.findall(r"^\s+(\d+)\s+LUT4$", synth, re.M)
    if not luts:
        fail("no LUT4 count in the synthesis log")
    if int(luts[-1]) > LUT_LIMIT:
        fail(f"{luts[-1]} LUT4 after synthesis, more than {LUT_LIMIT}")

    # final report after routing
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
    if int(usage["DP16KD"]) != EBR:
        fail(f"{usage['DP16KD']} EBR used, expected {EBR}")
    if "Routing complete" not in pnr:
        fail("routing did not complete")

    print(f"check_staging: PASS: {clock} {achieved} MHz, LUT4 {luts[-1]}, "
          f"COMB {usage['TRELLIS_COMB']} FF {usage['TRELLIS_FF']} "
          f"RAMW {usage.get('TRELLIS_RAMW', '0')} EBR {usage['DP16KD']}")


if __name__ == "__main__":
    main()
