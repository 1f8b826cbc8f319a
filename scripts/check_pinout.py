#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"


def tables(text):
    """Yield each list-table as a list of rows, each a list of cell strings."""
    lines = text.split("\n")
    i = 0
    while i < len(lines):
        if not lines[i].startswith(".. list-table::"):
            i += 1
            continue
        rows = []
        i += 1
        while i < len(lines) and (lines[i].startswith("   ") or not lines[i].strip()):
            line = lines[i]
            if line.startswith("   * - "):
                rows.append([line[7:].strip()])
            elif line.startswith("     - "):
                rows[-1].append(line[7:].strip())
            elif line.rstrip() == "     -":
                rows[-1].append("")
            elif line.startswith("       ") and rows:
                rows[-1][-1] += " " + line.strip()
            i += 1
        yield rows


def expand(port):
    """'rx_data_p[3] / rx_data_n[3]' -> ('rx_data', 3, True); 'ref_clk' -> ('ref_clk', None, False)."""
    match = re.fullmatch(r"(\w+)_p(?:\[(\d+)\])? / (\w+)_n(?:\[(\d+)\])?", port)
    if match:
        index = int(match.group(2)) if match.group(2) is not None else None
        if match.group(1) != match.group(3) or match.group(2) != match.group(4):
            raise ValueError(f"pair names disagree: {port}")
        return match.group(1), index, True
    if not re.fullmatch(r"\w+", port):
        raise ValueError(f"unparsed port name: {port}")
    return port, None, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "interface.rst"))
    parser.add_argument("--database", default=DATABASE)
    args = parser.parse_args()

    database = json.load(open(args.database))
    package = database["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    text = open(args.doc).read()

    bank_table = port_table = None
    for rows in tables(text):
        if rows and rows[0][:3] == ["Bank", "Side", "VCCIO"]:
            bank_table = rows[1:]
        if rows and rows[0][:5] == ["Port", "Direction", "Standard", "Ball", "Complement"]:
            port_table = rows[1:]
    errors = []
    if bank_table is None or port_table is None:
        print("FAIL: bank or port table not found in", args.doc)
        return 1
    vccio = {int(row[0]): row[2] for row in bank_table}

    def site(ball):
        if ball not in package:
            errors.append(f"{ball}: not a user ball of {PACKAGE}")
            return None
        location = package[ball]
        return location["row"], location["col"], location["pio"]

    seen_balls = {}
    seen_ports = {}
    for row in port_table:
        if len(row) != 7:
            errors.append(f"unparsed row {row}")
            continue
        port, direction, standard, ball, complement, bank, note = row
        try:
            name, index, differential = expand(port)
        except ValueError as error:
            errors.append(str(error))
            continue
        key = (name, index)
        if key in seen_ports:
            errors.append(f"{port}: listed twice")
        seen_ports[key] = (direction, standard)
        true_site = site(ball)
        if true_site is None:
            continue
        info = metadata[true_site]
        function = info.get("function", "")
        for used in [ball] + ([complement] if differential else []):
            if used in seen_balls:
                errors.append(f"{used}: used by {seen_balls[used]} and {port}")
            seen_balls[used] = port
        if str(info["bank"]) != bank:
            errors.append(f"{port}: ball {ball} is in bank {info['bank']}, table says {bank}")
        if differential:
            if standard != "LVDS":
                errors.append(f"{port}: pair with standard {standard}")
            partner = {"A": "B", "C": "D"}.get(true_site[2])
            if partner is None:
                errors.append(f"{port}: true ball {ball} is pio {true_site[2]}, not A or C")
            else:
                complement_site = site(complement)
                if complement_site != (true_site[0], true_site[1], partner):
                    errors.append(f"{port}: {complement} is not the complement of {ball}")
            if vccio.get(info["bank"]) != "2.5 V":
                errors.append(f"{port}: LVDS in bank {info['bank']} at {vccio.get(info['bank'])}")
        else:
            if standard != "LVCMOS33":
                errors.append(f"{port}: single-ended standard {standard}")
            if complement:
                errors.append(f"{port}: single-ended port with a complement")
            if vccio.get(info["bank"]) != "3.3 V":
                errors.append(f"{port}: LVCMOS33 in bank {info['bank']} at {vccio.get(info['bank'])}")

        if name in ("rx_clk", "rx_data"):
            if info["bank"] != 6 or direction != "in":
                errors.append(f"{port}: ingress pair must be an input in bank 6")
        if name in ("tx_clk", "tx_data"):
            if info["bank"] not in (2, 3) or direction != "out" or true_site[2] != "A":
                errors.append(f"{port}: egress pair must be an output on an A/B pair of bank 2 or 3")
        if name == "rx_clk" and function != "PCLKT6_0":
            errors.append(f"{port}: rx_clk on {function or 'a plain pin'}, must be PCLKT6_0")
        if name == "ref_clk" and (info["bank"] != 0 or not re.search(r"PCLKT|GPLL\dT_IN", function)):
            errors.append(f"{port}: ref_clk must be on a primary clock or PLL input of bank 0")
        if name in ("spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "irq_n", "board_rst_n") and info["bank"] != 1:
            errors.append(f"{port}: must be in bank 1")

    expected = {("rx_clk", None), ("tx_clk", None), ("ref_clk", None), ("board_rst_n", None),
                ("spi_sck", None), ("spi_cs_n", None), ("spi_mosi", None), ("spi_miso", None), ("irq_n", None)}
    expected |= {("rx_data", i) for i in range(16)} | {("tx_data", i) for i in range(16)}
    for missing in sorted(expected - set(seen_ports), key=str):
        errors.append(f"port {missing[0]}{'' if missing[1] is None else f'[{missing[1]}]'} has no pin")
    for extra in sorted(set(seen_ports) - expected, key=str):
        errors.append(f"unknown port {extra}")

    for error in errors:
        print("FAIL:", error)
    if errors:
        return 1
    print(f"pinout: {len(seen_ports)} ports on {len(seen_balls)} balls match {PACKAGE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
