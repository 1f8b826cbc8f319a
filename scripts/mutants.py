#!/usr/bin/env python3
"""Planted-bug checks.

draw: picks lines from the design, constraints and flow files and a fault from
OPERATORS for each, and appends rows to the table. Rows are never rewritten by
this script; a row whose anchor text no longer exists is an error until the
table is edited by hand to follow the line.

run: applies each row's fault to a copy of the tree and runs the row's check,
which must fail.
"""
import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants" / "table.csv"
FIELDS = ["id", "file", "anchor", "operator", "check", "note"]

# operator name -> (pattern that the line must match, replacement)
OPERATORS = {
    "eq-to-ne": (r"==", "!="),
    "ne-to-eq": (r"!=", "=="),
    "and-to-or": (r"&&", "||"),
    "or-to-and": (r"\|\|", "&&"),
    "plus-to-minus": (r"(?<=[\w\])]) \+ (?=[\w(])", " - "),
    "minus-to-plus": (r"(?<=[\w\])]) - (?=[\w(])", " + "),
    "invert-if": (r"\bif \((.*)\)(\s*(begin)?\s*)$", r"if (!(\1))\2"),
    "invert-if-statement": (r"\bif \(([^()]*)\) (?=\w)", r"if (!(\1)) "),
    "const-plus-one": (r"(?<![\w'.])(\d+)(?![\w'.])", None),
    "hold-register": (r"^(\s*)(\w+(\[[^\]]*\])*) <= [^;]+;", r"\1\2 <= \2;"),
    "lpf-io-type": (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    "lpf-site": (r'SITE "([A-Z]+)(\d+)"', None),
}


def load():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def save(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def apply(text, operator):
    pattern, replacement = OPERATORS[operator]
    if operator == "const-plus-one":
        return re.sub(pattern, lambda m: str(int(m.group(1)) + 1), text, count=1)
    if operator == "lpf-site":
        return re.sub(pattern, lambda m: f'SITE "{m.group(1)}{int(m.group(2)) + 1}"', text, count=1)
    return re.sub(pattern, replacement, text, count=1)


def candidates(path, operator):
    pattern = OPERATORS[operator][0]
    lines = (ROOT / path).read_text().splitlines()
    found = []
    for line in lines:
        code = line.split("//")[0]
        if code.strip() and re.search(pattern, code) and lines.count(line) == 1:
            found.append(line)
    return found


def draw(args):
    rows = load()
    rng = random.Random(args.seed)
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    drawn = 0
    for _ in range(100 * args.count):
        if drawn == args.count:
            break
        operator = rng.choice(args.operators)
        path = rng.choice(args.files)
        lines = candidates(path, operator)
        if not lines:
            print(f"draw: no line of {path} takes {operator}, drawing again")
            continue
        drawn += 1
        rows.append({"id": str(next_id), "file": path, "anchor": rng.choice(lines),
                     "operator": operator, "check": args.check, "note": ""})
        print(f"draw: row {next_id} {path} {operator}")
        next_id += 1
    save(rows)


def run(args):
    rows = load()
    if not rows:
        print("mutants: table is empty", file=sys.stderr)
        return 1
    if args.ids:
        rows = [row for row in rows if row["id"] in args.ids]
    work = Path(args.work)
    survivors = []
    equivalent = [row for row in rows if row.get("note", "").startswith("equivalent")]
    for row in equivalent:
        print(f"mutants: row {row['id']} not run, {row['note']}")
    rows = [row for row in rows if row not in equivalent]
    for row in rows:
        copy = work / f"mutant-{row['id']}"
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(ROOT, copy, ignore=shutil.ignore_patterns(".git", "build"), symlinks=False)
        (copy / "build").mkdir()
        target = copy / row["file"]
        lines = target.read_text().splitlines(keepends=True)
        matches = [i for i, line in enumerate(lines) if line.rstrip("\n") == row["anchor"]]
        if len(matches) != 1:
            print(f"mutants: row {row['id']} anchor found {len(matches)} times in {row['file']}", file=sys.stderr)
            return 1
        index = matches[0]
        mutated = apply(lines[index], row["operator"])
        if mutated == lines[index]:
            print(f"mutants: row {row['id']} operator {row['operator']} does not change its line", file=sys.stderr)
            return 1
        lines[index] = mutated
        target.write_text("".join(lines))
        print(f"mutants: row {row['id']} {row['file']}:{index + 1} {row['operator']}: {row['check']}", flush=True)
        result = subprocess.run(row["check"], shell=True, cwd=copy,
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=args.timeout)
        if result.returncode == 0:
            print(f"mutants: row {row['id']} survived")
            survivors.append(row["id"])
        else:
            print(f"mutants: row {row['id']} caught (exit {result.returncode})")
    print(f"mutants: {len(rows) - len(survivors)} caught, {len(survivors)} survived")
    return 1 if survivors else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--operators", nargs="+", default=list(OPERATORS))
    draw_parser.add_argument("--files", nargs="+", required=True)
    draw_parser.add_argument("--check", required=True)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--work", default=str(ROOT / "build" / "mutants"))
    run_parser.add_argument("--timeout", type=int, default=900)
    run_parser.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
