#!/usr/bin/env python3
import argparse
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "model"))

from make_fullrate import WORKLOADS, read_list, train
from c2r_model.cases import item_from_batch, write_case

GENERATOR = "tests/top/make_fullrate_cases.py"

# full-length workloads of the rate list that the top-level suite runs whole
NAMES = ("nullbyte_1_uniform", "bytes_32_uniform")


def main():
    parser = argparse.ArgumentParser(description="write full-length rate workloads as top-level cases")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases", "fullrate"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    entries = {entry["name"]: entry for entry in read_list(WORKLOADS)}
    unknown = [name for name in args.names if name not in entries]
    if unknown:
        sys.exit(f"not in {os.path.relpath(WORKLOADS, root)}: {' '.join(unknown)}")
    for name in args.names or NAMES:
        entry = entries[name]
        batches = train(entry)
        items = [item_from_batch(batch) for batch in batches]
        others = [f"{item.sequence} {item.outcome.kind}" for item in items if item.outcome.kind != "end"]
        if others:
            sys.exit(f"{name}: batches not ended: {', '.join(others)}")
        write_case(os.path.join(args.out, name), items, GENERATOR,
                   f"workload {name} of the rate list, schema {entry['schema']}, skew {entry['skew']}")
        rows = sum(len(batch.partition_ids) for batch in batches)
        print(f"{name}: {len(items)} batches, {rows} rows, {sum(len(item.data) for item in items)} columnar bytes")


if __name__ == "__main__":
    main()
