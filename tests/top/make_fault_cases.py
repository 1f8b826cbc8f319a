#!/usr/bin/env python3
import argparse
import os
import random
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "model"))

from c2r_model import formats as f
from c2r_model.card import Outcome
from c2r_model.cases import item_from_batch, write_case
from c2r_model.workloads import I8, I32, cols, make_batch, width_batch

GENERATOR = "tests/top/make_fault_cases.py"


def small(sequence, width=32, rows=24, skew="p4"):
    return item_from_batch(width_batch(width, skew, rows, sequence))


def faulted(sequence, faults, outcome, width=64, rows=40, skew="p8"):
    item = item_from_batch(width_batch(width, skew, rows, sequence), faults=faults)
    item.outcome = outcome(sequence) if outcome else item.outcome
    return item


def dropped(reason):
    return lambda sequence: Outcome(sequence, "drop", reason)


def aborted(reason):
    return lambda sequence: Outcome(sequence, "abort", reason)


# The outcomes follow the reset rules of the specification and the link
# protocol chapter. The host cuts the batch after the fault's word and waits
# there, so every earlier batch is read whole and, except in the tx case,
# drained before the reset.

def rx_reset_mid_batch():
    # the cut batch was not read whole by the core: dropped with reason link
    return [small(0), faulted(1, [("rx_reset", 9)], dropped(f.REASON_LINK)), small(2)]


def core_reset_mid_batch():
    # no notice: the new epoch closes the cut batch, taken as reason 8 by the host
    return [small(0), faulted(1, [("core_reset", 9)], dropped(f.REASON_RESET)), small(2), small(3, 64)]


def tx_reset_mid_drain():
    # batch 0 is about 60 KiB of rows and drains for about 50 us; the reset
    # comes about 11 us after its last input word, so it is aborted and its
    # half swept, and batch 1 follows after the egress has trained again
    large = item_from_batch(width_batch(32, "p4", 2048, 0))
    late = item_from_batch(width_batch(64, "p8", 40, 1), faults=[("tx_reset", 2)])
    large.outcome = Outcome(0, "abort", f.REASON_EGRESS)
    return [large, late, small(2)]


def reg_reset_mid_batch():
    # the data path does not see a reset of the register block
    return [small(0), faulted(1, [("reg_reset", 9)], None), small(2)]


def clock_stop_mid_batch():
    # 3 us without the forwarded clock is a lost clock: rx reset, reason link
    return [small(0), faulted(1, [("clock_stop", 3000)], dropped(f.REASON_LINK)), small(2)]


def drop_while_sending():
    # the first frame of a six-frame batch fails its CRC; the drop notice
    # reaches the host while the batch is still being sent
    batch = item_from_batch(width_batch(128, "p8", 64, 1), faults=[("crc", 0)])
    return [small(0), batch, small(2)]


def tail_batch(sequence, faults, outcome):
    # 48 rows and one variable column, whose tail words start at word 49
    rng = random.Random(650 + sequence)
    pids = [rng.randrange(5) for _ in range(48)]
    made = make_batch(sequence, cols(I32, I8, nullable=(1,)), [True], pids, 5, rng,
                      [[rng.randrange(0, 9) for _ in range(48)]])
    item = item_from_batch(made, faults=faults)
    item.outcome = outcome(sequence) if outcome else item.outcome
    return item


# The reset reaches the card through an SPI write some 10 us after the host
# cut the batch at word 53, so it finds the tail section in work and waiting
# for the words that were never sent.

def rx_reset_in_tails():
    return [small(0), tail_batch(1, [("rx_reset", 53)], dropped(f.REASON_LINK)), small(2)]


def core_reset_in_tails():
    return [small(0), tail_batch(1, [("core_reset", 53)], dropped(f.REASON_RESET)), small(2), small(3, 64)]


CASES = {
    "rx_reset_mid_batch": rx_reset_mid_batch,
    "core_reset_mid_batch": core_reset_mid_batch,
    "tx_reset_mid_drain": tx_reset_mid_drain,
    "reg_reset_mid_batch": reg_reset_mid_batch,
    "clock_stop_mid_batch": clock_stop_mid_batch,
    "drop_while_sending": drop_while_sending,
    "rx_reset_in_tails": rx_reset_in_tails,
    "core_reset_in_tails": core_reset_in_tails,
}


def main():
    parser = argparse.ArgumentParser(description="write the fault cases of the top-level testbench")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    for name in args.names or sorted(CASES):
        items = CASES[name]()
        write_case(os.path.join(args.out, name), items, GENERATOR)
        print(f"{name}: " + ", ".join(f"{i.sequence} {i.outcome.kind} {i.outcome.reason}" for i in items))


if __name__ == "__main__":
    main()
