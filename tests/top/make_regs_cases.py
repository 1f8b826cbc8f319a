#!/usr/bin/env python3
import argparse
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "model"))

from c2r_model import formats as f
from c2r_model.card import Outcome
from c2r_model.cases import item_from_batch, write_case
from c2r_model.workloads import width_batch

GENERATOR = "tests/top/make_regs_cases.py"


def small(sequence, faults=(), width=32, rows=24, skew="p4"):
    return item_from_batch(width_batch(width, skew, rows, sequence), faults=faults)


def abandoned(sequence, pairs):
    # the next batch's first frame ends this one with a marker of reason frame
    item = small(sequence, [("abandon", pairs)])
    item.outcome = Outcome(sequence, "drop", f.REASON_FRAME)
    return item


def bytes_in_abandoned():
    # each abandoned batch leaves one first frame of 8 words in the FIFO
    return [abandoned(0, 4), small(1), abandoned(2, 4), small(3)]


def first_cycle_access():
    # ID is read at power-up with spi_cs_n 20 ns into the first reg_clk cycle,
    # and the reg resets come from CONTROL in the middle of batch 1
    return [small(0, [("power_up_access", 20)]), small(1, [("reg_first_cycle", 9)]), small(2)]


def frame_counts_failure():
    # two isolated bad frames, then three in a row ahead of batch 3, which
    # fail the link; batch 3 follows once it has trained again
    return [small(0), small(1, [("crc", 0)]), small(2, [("crc", 0)]), small(3, [("crc_run", 0)]), small(4)]


def bad_frame_log():
    # frames of 2 to 6 words, so several headers pass while a bad frame's
    # count crosses to the core; one bad frame in each of batches 1 to 4
    spoiled = [small(sequence, [("short_frames", 6), ("crc", frame)]) for sequence, frame in ((1, 3), (2, 6), (3, 2), (4, 5))]
    return [small(0)] + spoiled + [small(5)]


def random_start():
    return [small(0)]


CASES = {
    "bytes_in_abandoned": bytes_in_abandoned,
    "first_cycle_access": first_cycle_access,
    "frame_counts_failure": frame_counts_failure,
    "bad_frame_log": bad_frame_log,
    "random_start": random_start,
}


def main():
    parser = argparse.ArgumentParser(description="write the register and counter cases of the top-level testbench")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    for name in args.names or sorted(CASES):
        items = CASES[name]()
        write_case(os.path.join(args.out, name), items, GENERATOR)
        print(f"{name}: " + ", ".join(f"{i.sequence} {i.outcome.kind} {i.outcome.reason}" for i in items))


if __name__ == "__main__":
    main()
