#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import check_pinout

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")

CLOCKS = {"ref_clk": 25.0, "rx_clk_p": 300.0}
PULL_UP = {"board_rst_n", "spi_cs_n"}
SLOW_OUTPUTS = {"spi_miso", "irq_n"}


def top_ports(path):
    """Ports of an ANSI module header as {name: (direction, width)}."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    header = re.search(r"\bmodule\s+c2r_top\b[^(]*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no c2r_top header in {path}")
    ports = {}
    for item in header.group(1).split(","):
        item = " ".join(item.split())
        if not item:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+|logic\s+|wire logic\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)", item)
        if not match:
            raise ValueError(f"unparsed port declaration: {item}")
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else None
        ports[name] = ({"input": "in", "output": "out", "inout": "inout"}[direction], width)
    return ports


def lpf_entries(path, errors):
    locates, iobufs, frequencies = {}, {}, {}
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)"\s*;', line)
        if match:
            locates.setdefault(match.group(1), []).append(match.group(2))
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;', line)
        if match:
            attributes = dict(pair.split("=") for pair in match.group(2).split())
            iobufs.setdefault(match.group(1), []).append(attributes)
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;', line)
        if match:
            frequencies[match.group(2)] = float(match.group(3))
            continue
        errors.append(f"{os.path.basename(path)}:{number}: unparsed line: {line}")
    return locates, iobufs, frequencies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "c2r.lpf"))
    parser.add_argument("--top", default=os.path.join(ROOT, "rtl", "top", "c2r_top.sv"))
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--database", default=check_pinout.DATABASE)
    args = parser.parse_args()

    errors = []
    try:
        ports = top_ports(args.top)
        text = open(args.doc).read()
        database = json.load(open(args.database))
    except (OSError, ValueError) as error:
        print("FAIL:", error)
        return 1
    package = database["packages"][check_pinout.PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    locates, iobufs, frequencies = lpf_entries(args.lpf, errors)

    # pin table of the interface specification
    table = None
    for rows in check_pinout.tables(text):
        if rows and rows[0][:5] == ["Port", "Direction", "Standard", "Ball", "Complement"]:
            table = rows[1:]
    if table is None:
        print("FAIL: no pin table in", args.doc)
        return 1
    pins = {}
    for row in table:
        if len(row) != 7:
            errors.append(f"unparsed pin table row {row}")
            continue
        try:
            name, index, differential = check_pinout.expand(row[0])
        except ValueError as error:
            errors.append(str(error))
            continue
        port = name + "_p" if differential else name
        key = port if index is None else f"{port}[{index}]"
        pins[key] = {"port": port, "direction": row[1], "standard": row[2], "ball": row[3],
                     "complement": row[4], "bank": row[5], "note": row[6], "differential": differential}

    # every bit of every top port, and nothing else
    bits = {}
    for name, (direction, width) in ports.items():
        for index in ([None] if width is None else range(width)):
            bits[name if index is None else f"{name}[{index}]"] = direction
    for key in sorted(set(locates) | set(iobufs) | set(pins)):
        if key not in bits:
            errors.append(f"{key}: constrained or listed but not a port of c2r_top")

    balls = {}
    for key, direction in sorted(bits.items()):
        pin = pins.get(key)
        sites = locates.get(key, [])
        buffers = iobufs.get(key, [])
        if len(sites) != 1:
            errors.append(f"{key}: {len(sites)} LOCATE lines, expected one")
        if len(buffers) != 1:
            errors.append(f"{key}: {len(buffers)} IOBUF lines, expected one")
        if pin is None:
            errors.append(f"{key}: not in the pin table")
            continue
        if direction != pin["direction"]:
            errors.append(f"{key}: {direction} in c2r_top, {pin['direction']} in the pin table")
        if sites and sites[0] != pin["ball"]:
            errors.append(f"{key}: LOCATE on {sites[0]}, pin table says {pin['ball']}")
        attributes = buffers[0] if buffers else {}

        # io standard and buffer settings
        if buffers and attributes.get("IO_TYPE") != pin["standard"]:
            errors.append(f"{key}: IO_TYPE {attributes.get('IO_TYPE')}, pin table says {pin['standard']}")
        termination = attributes.get("DIFFRESISTOR")
        if pin["differential"] and direction == "in" and termination != "100":
            errors.append(f"{key}: LVDS input without DIFFRESISTOR=100")
        if termination is not None and not (pin["differential"] and direction == "in"):
            errors.append(f"{key}: DIFFRESISTOR on a port that is not an LVDS input")
        if key in PULL_UP and attributes.get("PULLMODE") != "UP":
            errors.append(f"{key}: needs PULLMODE=UP")
        if key in SLOW_OUTPUTS and (attributes.get("DRIVE") != "8" or attributes.get("SLEWRATE") != "SLOW"):
            errors.append(f"{key}: needs DRIVE=8 SLEWRATE=SLOW")

        # ball against the device database
        ball = sites[0] if sites else pin["ball"]
        if ball not in package:
            errors.append(f"{key}: {ball} is not a user ball of {check_pinout.PACKAGE}")
            continue
        location = package[ball]
        site = (location["row"], location["col"], location["pio"])
        info = metadata[site]
        function = info.get("function", "")
        used = [ball]
        if str(info["bank"]) != pin["bank"]:
            errors.append(f"{key}: {ball} is in bank {info['bank']}, pin table says {pin['bank']}")
        if pin["differential"]:
            partner = {"A": "B", "C": "D"}.get(site[2])
            if partner is None:
                errors.append(f"{key}: {ball} is pio {site[2]}, not the true pin of a pair")
            else:
                complement = pin["complement"]
                other = package.get(complement)
                if other is None or (other["row"], other["col"], other["pio"]) != (site[0], site[1], partner):
                    errors.append(f"{key}: {complement} is not the complement of {ball}")
                used.append(complement)
            if direction == "out" and site[2] != "A":
                errors.append(f"{key}: LVDS output on pio {site[2]}, only A/B pairs drive true LVDS")
        if key.startswith("rx_") and info["bank"] != 6:
            errors.append(f"{key}: ingress pin outside bank 6")
        if key.startswith("tx_") and info["bank"] not in (2, 3):
            errors.append(f"{key}: egress pin outside banks 2 and 3")
        if key == "rx_clk_p" and not function.startswith("PCLKT"):
            errors.append(f"{key}: {ball} has no PCLK function ({function or 'none'})")
        if key == "ref_clk" and not re.search(r"PCLKT|GPLL\dT_IN", function):
            errors.append(f"{key}: {ball} is neither a PCLK nor a PLL input ({function or 'none'})")
        for each in used:
            if each in balls:
                errors.append(f"{each}: used by {balls[each]} and {key}")
            balls[each] = key

    # clocks that enter on pins
    for clock, target in CLOCKS.items():
        if clock not in bits:
            errors.append(f"clock port {clock} missing from c2r_top")
        if frequencies.get(clock) != target:
            errors.append(f"{clock}: FREQUENCY {frequencies.get(clock)} MHz, expected {target}")

    for error in errors:
        print("FAIL:", error)
    if errors:
        return 1
    print(f"pins: {len(bits)} port bits of c2r_top on {len(balls)} balls match the pin table and {check_pinout.PACKAGE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
