#!/usr/bin/env python3
import argparse
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))
sys.path.insert(0, here)

from make_fault_cases import f, faulted, large, predicted, small, write_case
from c2r_model.card import Outcome

GENERATOR = "tests/top/make_epoch_cases.py"

# core_reset_idle holds the core in reset for its argument in us, of which the
# releasing CONTROL transfer takes 10.72 us, so holds of 12 to 22 us leave 1.3
# to 11.3 us between the two transfers. core_reset_gap sets that time in ns
# for the core_reset of its batch.
FIRST_IDLE_HOLDS = (12, 14, 17, 20, 22, 13, 19)
SECOND_IDLE_HOLDS = (21, 15, 12, 18, 22, 16, 13, 20)


def many_core_resets():
    # 17 core resets, so the card epoch wraps: one cutting a batch in flight,
    # seven behind a batch still draining (the first of them lands about 11 us
    # after its last input word, the rest find the links idle), one more in
    # flight and eight behind the second draining batch
    items = predicted([small(0), faulted(1, [("core_reset", 9)]), large(2), small(3),
                       faulted(4, [("core_reset", 9)]), large(5), small(6)])
    items[1].faults.append(("core_reset_gap", 1000))
    items[4].faults.append(("core_reset_gap", 12000))
    items[3].faults = [("core_reset_idle", hold) for hold in FIRST_IDLE_HOLDS]
    items[6].faults = [("core_reset_idle", hold) for hold in SECOND_IDLE_HOLDS]

    # the draining batches are lost with the core's state
    for index in (2, 5):
        items[index].outcome = Outcome(items[index].sequence, "drop", f.REASON_RESET)
    return items


CASES = {
    "core_reset_epochs": many_core_resets,
}


def main():
    parser = argparse.ArgumentParser(description="write the card epoch cases of the top-level testbench")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    for name in args.names or sorted(CASES):
        items = CASES[name]()
        write_case(os.path.join(args.out, name), items, GENERATOR)
        print(f"{name}: " + ", ".join(f"{i.sequence} {i.outcome.kind} {i.outcome.reason}" for i in items))


if __name__ == "__main__":
    main()
