#!/usr/bin/env python3
"""Writes a module that sets the output of every TRELLIS_FF in a netlist from
Yosys write_verilog (with attributes) to x one picosecond into the run, in
place of the value that configuration would give it.

Two kinds of flip-flop keep their value. A register that the RTL declares with
an initial value relies on configuration by design. A flip-flop whose
asynchronous set or reset is active at that moment is held by it on the
device for as long as the input is active, while the Yosys model acts only on
the rising edge, which has passed by then."""
import argparse
import re
import sys
from pathlib import Path

START = re.compile(r"^\s*TRELLIS_FF #\($")
NAME = re.compile(r"^\s*\) (\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) \($")
SOURCE = re.compile(r'^\s*\(\* src = "([^"]*)" \*\)$')
DECLARED = re.compile(r"^\s*(?:logic|reg|bit)\b[^;=(]*?\b(\w+)\s*=\s*[^=;][^;]*;")


def declared_values(rtl):
    found = set()
    for path in sorted(Path(rtl).rglob("*.sv")):
        for line in path.read_text().splitlines():
            match = DECLARED.match(line.split("//")[0])
            if match:
                found.add((path.name, match.group(1)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instance")
    parser.add_argument("rtl")
    args = parser.parse_args()
    declared = declared_values(args.rtl)
    patterns = {(file, name): re.compile(rf"(^\\?|\.){name}_TRELLIS_FF_Q(_\d+)?\s*$") for file, name in declared}

    flops = []
    source = ""
    parameters = None
    with open(args.netlist) as text:
        for line in text:
            match = SOURCE.match(line)
            if match:
                source = match.group(1)
            elif START.match(line):
                parameters = []
            elif parameters is not None and line.lstrip().startswith(")"):
                match = NAME.match(line)
                if match is None:
                    sys.exit(f"unknown_start: cannot read the instance name in: {line.strip()}")
                keeps = [key for key, pattern in patterns.items()
                         if f"/{key[0]}:" in "/" + source and pattern.search(match.group(1))]
                flops.append((match.group(1), any('.SRMODE("ASYNC")' in entry for entry in parameters), keeps))
                parameters = None
            elif parameters is not None:
                parameters.append(line.strip())
    if not flops:
        sys.exit(f"unknown_start: no TRELLIS_FF in {args.netlist}")
    used = {key for _, _, keeps in flops for key in keeps}
    for file, name in sorted(declared - used):
        sys.exit(f"unknown_start: {name} of {file} has an initial value but no flip-flop in the netlist")

    print("module unknown_start;")
    print("  initial begin")
    print("    #1;")
    for name, asynchronous, keeps in flops:
        path = f"{args.instance}.{name}"
        if keeps:
            continue
        if asynchronous:
            print(f"    if ({path}.muxlsr !== 1'b1) {path}.Q = 1'bx;")
        else:
            print(f"    {path}.Q = 1'bx;")
    print("  end")
    print("endmodule")
    kept = sum(1 for _, _, keeps in flops if keeps)
    held = sum(1 for _, asynchronous, keeps in flops if asynchronous and not keeps)
    print(f"unknown_start: {len(flops)} flip-flops, {kept} keep the initial value of the RTL "
          f"({', '.join(f'{name} of {file}' for file, name in sorted(used))}), "
          f"{held} keep their value while an asynchronous set or reset is active", file=sys.stderr)


if __name__ == "__main__":
    main()
