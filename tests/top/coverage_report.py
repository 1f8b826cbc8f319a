"""Line coverage of the RTL files from a Verilator lcov file, worst files first."""

import argparse
import os
import re
import sys

DATA_LINE = re.compile(r"^DA:(\d+),(\d+)(,.*)?$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("rtl")
    parser.add_argument("--minimum", type=float, default=90.0, help="least RTL line coverage in percent")
    args = parser.parse_args()
    # the release target may be raised for a run, never lowered
    if args.minimum < 90.0:
        sys.exit(f"FAIL: minimum {args.minimum}% is below the 90% release target")
    info_path, rtl_root = args.info, os.path.realpath(args.rtl)
    files = {}
    current = None
    with open(info_path) as info:
        for number, line in enumerate(info, 1):
            line = line.strip()
            if line.startswith("SF:"):
                path = os.path.realpath(line[3:])
                current = files.setdefault(path, {}) if path.startswith(rtl_root + os.sep) else None
            elif line.startswith("DA:"):
                match = DATA_LINE.match(line)
                if match is None:
                    sys.exit(f"FAIL: cannot parse {info_path}:{number}: {line}")
                if current is not None:
                    point = int(match.group(1))
                    current[point] = max(current.get(point, 0), int(match.group(2)))
            elif line == "end_of_record":
                current = None

    if not files:
        sys.exit(f"no RTL file under {rtl_root} in {info_path}")

    rows = []
    for path, lines in files.items():
        hit = sum(1 for count in lines.values() if count > 0)
        rows.append((hit / len(lines), os.path.relpath(path, os.path.dirname(rtl_root)), hit, len(lines)))
    rows.sort()

    total_hit = sum(row[2] for row in rows)
    total = sum(row[3] for row in rows)
    print(f"{'file':40} {'lines':>7} {'hit':>7} {'cover':>7}")
    for share, name, hit, count in rows:
        print(f"{name:40} {count:7d} {hit:7d} {100 * share:6.1f}%")
    share = 100 * total_hit / total if total else 0.0
    print(f"{'RTL total':40} {total:7d} {total_hit:7d} {share:6.1f}%")
    if total == 0 or share < args.minimum:
        print(f"FAIL: RTL line coverage {share:.1f}% is below {args.minimum:.0f}%")
        return 1
    print(f"coverage: {share:.1f}% of {total} RTL line points, at least {args.minimum:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
