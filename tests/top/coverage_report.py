"""Line coverage of the RTL files from a Verilator lcov file, worst files first."""

import os
import sys


def main():
    info_path, rtl_root = sys.argv[1], os.path.realpath(sys.argv[2])
    files = {}
    current = None
    with open(info_path) as info:
        for line in info:
            line = line.strip()
            if line.startswith("SF:"):
                path = os.path.realpath(line[3:])
                current = files.setdefault(path, {}) if path.startswith(rtl_root + os.sep) else None
            elif line.startswith("DA:") and current is not None:
                number, hits = line[3:].split(",")[:2]
                current[int(number)] = max(current.get(int(number), 0), int(hits))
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
    print(f"{'RTL total':40} {total:7d} {total_hit:7d} {100 * total_hit / total:6.1f}%")


if __name__ == "__main__":
    main()
