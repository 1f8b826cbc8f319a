#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
REFERENCE_MHZ = 25.0

# EHXPLLL ranges of the ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL timing
PFD_MHZ = (3.125, 400.0)
VCO_MHZ = (400.0, 800.0)
OUTPUT_MHZ = (3.125, 400.0)

PLLS = [
    ("core", "rtl/top/core_pll.sv", 93.75),
    ("tx", "rtl/link/tx_gearing.sv", 300.0),
]


def parameters(path):
    text = open(path).read()
    block = re.search(r"EHXPLLL\s*#\((.*?)\)\s*\w+\s*\(", text, re.S)
    if not block:
        raise ValueError(f"no EHXPLLL instance in {path}")
    values = dict(re.findall(r"\.(\w+)\s*\(\s*\"?([\w.]+)\"?\s*\)", block.group(1)))
    for name in ("CLKI_DIV", "CLKFB_DIV", "CLKOP_DIV", "CLKOP_CPHASE", "FEEDBK_PATH"):
        if name not in values:
            raise ValueError(f"{path}: EHXPLLL has no {name}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=ROOT)
    args = parser.parse_args()

    errors = []
    for name, path, target in PLLS:
        try:
            values = parameters(os.path.join(args.root, path))
        except (OSError, ValueError) as error:
            errors.append(str(error))
            continue
        if values["FEEDBK_PATH"] != "CLKOP":
            errors.append(f"{name}: feedback from {values['FEEDBK_PATH']}, only CLKOP is checked")
            continue
        input_divider, feedback_divider, output_divider = (int(values[key]) for key in ("CLKI_DIV", "CLKFB_DIV", "CLKOP_DIV"))
        pfd = REFERENCE_MHZ / input_divider
        output = pfd * feedback_divider
        vco = output * output_divider
        for label, value, (low, high) in (("PFD", pfd, PFD_MHZ), ("VCO", vco, VCO_MHZ), ("CLKOP", output, OUTPUT_MHZ)):
            if not low <= value <= high:
                errors.append(f"{name}: {label} {value:.3f} MHz outside {low} to {high} MHz")
        if abs(output - target) > 1e-6:
            errors.append(f"{name}: CLKOP {output:.3f} MHz, target {target} MHz")
        if int(values["CLKOP_CPHASE"]) != output_divider - 1:
            errors.append(f"{name}: CLKOP_CPHASE {values['CLKOP_CPHASE']}, expected CLKOP_DIV - 1 = {output_divider - 1}")
        print(f"{name}: PFD {pfd:.3f} MHz, VCO {vco:.3f} MHz, CLKOP {output:.3f} MHz")

    for error in errors:
        print("FAIL:", error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
