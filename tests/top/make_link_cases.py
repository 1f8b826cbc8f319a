#!/usr/bin/env python3
import argparse
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))
sys.path.insert(0, here)

from make_fault_cases import faulted, predicted, small, write_case

GENERATOR = "tests/top/make_link_cases.py"

# Each fault of CASES runs with the links trained, before the first batch is
# sent, and the two small batches behind it must end as if nothing had
# happened. The outcomes are predicted without the fault, which the reference
# model does not know, and the fault is attached afterwards.

CASES = {
    # core reset, then a tx reset while the ingress retrains
    "tx_reset_ingress_retrain": ("tx_reset_in_retrain", 0),
    # an rx reset after which lane 15, which carries the frame magic, moves
    # by one bit once the lanes are deskewed
    "lane_slip_aligned": ("lane_slip_aligned", 15),
    # rx soft reset of about 21 us with STATUS read during it
    "rx_reset_no_failure": ("rx_reset_quiet", 0),
    # rx soft reset, then the forwarded clock stopped for 3 us
    "rx_reset_flags": ("rx_reset_flags", 3000),
    # board reset, forwarded clock stopped 0.5 us later, reset released 3 us after that
    "board_reset_clock_stopped": ("board_reset_no_clock", 3000),
    # core held in reset for 20 us
    "core_reset_held_idle": ("core_reset_idle", 20),
}

# An rx soft reset between batches, after batch 1 was dropped for a bad CRC
# and batch 2 ended. The receiver restarts from the batch after the last one
# the parser ended or dropped, 3, which the host's idle frames name, so no
# marker follows. Restarting from the batch after the last drop, 2, the idle
# frames would be one ahead of it, and their marker would drop batch 2 a
# second time, after its end notice.
AFTER_DROP = {
    "rx_reset_after_drop": ("rx_reset_quiet", 0),
}


def case_items(name):
    if name in AFTER_DROP:
        items = predicted([small(0), faulted(1, [("crc", 0)]), small(2), small(3)])
        items[3].faults = [AFTER_DROP[name]]
        return items
    items = predicted([small(0), small(1)])
    items[0].faults = [CASES[name]]
    return items


def main():
    parser = argparse.ArgumentParser(description="write the link reset cases of the top-level testbench")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    for name in args.names or sorted(CASES) + sorted(AFTER_DROP):
        items = case_items(name)
        write_case(os.path.join(args.out, name), items, GENERATOR)
        print(f"{name}: " + ", ".join(f"{i.sequence} {i.outcome.kind} {i.outcome.reason}" for i in items))


if __name__ == "__main__":
    main()
