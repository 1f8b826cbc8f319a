#!/usr/bin/env python3
import json
import re
import sys
from collections import Counter

# estimates of the specification's logic table, LUT4 and EBR
UNITS = [
    ("ingress link", r"^(rx_gear|receiver|ingress|monitor)\.", 3500, 8),
    ("front path: parser, metadata and scatter lanes", r"^core\.front\.", 18000, 48),
    ("cursor engine", r"^core\.cursors\.", 6000, 4),
    ("crossbar and staging banks", r"^core\.staging\.", 17000, 64),
    ("batch control and egress builder", r"^core\.(control|egress|landed)\.", 2000, 4),
    ("block table queue", r"^core\.(table_queues|queue_|table_)", 0, 0),
    ("egress fifo and link", r"^(egress|transmitter|tx_gear|grant_crossing|notice_crossing)\.", 2000, 4),
    ("credit control", r"^credits\.", 0, 0),
    ("registers, counters, error log", r"^(registers|status|lane_tracker)\.", 2500, 2),
]


def main():
    if len(sys.argv) != 2:
        print("usage: unit_sizes.py NETLIST", file=sys.stderr)
        return 1
    design = json.load(open(sys.argv[1]))
    module = design["modules"]["c2r_top"]
    luts, ebr, other = Counter(), Counter(), Counter()
    for name, cell in module["cells"].items():
        name = re.sub(r"^\$flatten\\?", "", name).lstrip("\\")
        unit = next((label for label, pattern, _, _ in UNITS if re.search(pattern, name)), "top and unassigned")
        if cell["type"] == "LUT4":
            luts[unit] += 1
        elif cell["type"] == "CCU2C":
            luts[unit] += 2
        elif cell["type"] in ("DP16KD", "PDPW16KD"):
            ebr[unit] += 1
        elif cell["type"] == "TRELLIS_DPR16X4":
            luts[unit] += 4
        other[cell["type"]] += 1
    print(f"{'unit':50} {'LUT4':>8} {'est.':>8} {'EBR':>5} {'est.':>5}")
    for label, _, lut_estimate, ebr_estimate in UNITS + [("top and unassigned", "", 0, 0)]:
        print(f"{label:50} {luts[label]:8d} {lut_estimate:8d} {ebr[label]:5d} {ebr_estimate:5d}")
    print(f"{'total':50} {sum(luts.values()):8d} {51000:8d} {sum(ebr.values()):5d} {134:5d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
