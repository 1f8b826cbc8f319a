#!/usr/bin/env python3
import argparse
import os
import random
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "model"))

from c2r_model.cases import item_from_batch, write_case
from c2r_model.workloads import make_batch

GENERATOR = "tests/top/make_header_cases.py"

ROWS = 2048
PARTITIONS = 256

# ID seeds of the committed cases: 56, 58 and 64 came out worst of seeds 1 to
# 96 when the first frame waited for the first three blocks, and 2421 and
# 19513 have the lowest partition's first word filled by one of the last rows
SEEDS = (56, 58, 64, 2421, 19513)


def partition_ids(seed):
    rng = random.Random(seed)
    return [rng.randrange(PARTITIONS) for _ in range(ROWS)], rng


def header_only_random(seed):
    # one empty string column, so every row is its 2-byte length alone, and
    # one batch a case, so that each is measured from its own last input word
    pids, rng = partition_ids(seed)
    return [item_from_batch(make_batch(1, [], [False], pids, PARTITIONS, rng, [[0] * ROWS]))]


def first_blocks(seed, count=3):
    """(partition, last row) of the lowest occupied partitions."""
    pids, _ = partition_ids(seed)
    last = {}
    for row, pid in enumerate(pids):
        last[pid] = row
    return [(pid, last[pid]) for pid in sorted(last)[:count]]


def first_word_row(seed):
    """Row that fills the lowest occupied partition's first word: its fourth row, or its last."""
    pids, _ = partition_ids(seed)
    rows = [row for row, pid in enumerate(pids) if pid == min(pids)]
    return rows[min(3, len(rows) - 1)]


def main():
    parser = argparse.ArgumentParser(description="write header-only cases of 2,048 rows over 256 random partition IDs")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--seeds", nargs=2, type=int, metavar=("FIRST", "LAST"),
                        help="write the seeds FIRST to LAST in place of the committed ones, for a search")
    args = parser.parse_args()
    seeds = range(args.seeds[0], args.seeds[1] + 1) if args.seeds else SEEDS
    for seed in seeds:
        name = f"header_only_random_{seed}"
        items = header_only_random(seed)
        write_case(os.path.join(args.out, name), items, GENERATOR, f"partition ID seed {seed}")
        blocks = ", ".join(f"partition {pid} to row {row}" for pid, row in first_blocks(seed))
        print(f"{name}: " + ", ".join(f"batch {i.sequence} {i.outcome.kind} {i.outcome.blocks}" for i in items)
              + f"; first blocks {blocks}; first word filled by row {first_word_row(seed)}")


if __name__ == "__main__":
    main()
