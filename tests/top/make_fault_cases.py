#!/usr/bin/env python3
import argparse
import os
import random
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "model"))

from c2r_model import formats as f
from c2r_model.cases import item_from_batch, write_case
from c2r_model.faults import case_outcomes
from c2r_model.workloads import I8, I16, I32, WORKLOADS, cols, make_batch, width_batch

GENERATOR = "tests/top/make_fault_cases.py"


def small(sequence, width=32, rows=24, skew="p4"):
    return item_from_batch(width_batch(width, skew, rows, sequence))


def faulted(sequence, faults, width=64, rows=40, skew="p8"):
    return item_from_batch(width_batch(width, skew, rows, sequence), faults=faults)


def large(sequence, faults=(), skew="p4", rows=2048):
    # about 60 KiB of rows, which drain for about 50 us
    return item_from_batch(width_batch(32, skew, rows, sequence), faults=faults)


def predicted(items):
    outcomes = case_outcomes([(item.sequence, item.faults, item.data) for item in items])
    for item, outcome in zip(items, outcomes):
        item.outcome = outcome
    return items


# The host cuts a batch after the fault's word and waits there, so every
# earlier batch is read whole. Faults of the egress and of staging leave the
# ingress stream whole.

def rx_reset_mid_batch():
    return [small(0), faulted(1, [("rx_reset", 9)]), small(2)]


def core_reset_mid_batch():
    return [small(0), faulted(1, [("core_reset", 9)]), small(2), small(3, 64)]


def tx_reset_mid_drain():
    # the reset comes about 11 us after batch 0's last input word
    return [large(0), faulted(1, [("tx_reset", 2)]), small(2)]


def reg_reset_mid_batch():
    return [small(0), faulted(1, [("reg_reset", 9)]), small(2)]


def clock_stop_mid_batch():
    # 3 us without the forwarded clock
    return [small(0), faulted(1, [("clock_stop", 3000)]), small(2)]


def drop_while_sending():
    # the first frame of a six-frame batch fails its CRC; the drop notice
    # reaches the host while the batch is still being sent
    return [small(0), faulted(1, [("crc", 0)], width=128, rows=64), small(2)]


def lane_fault_while_draining(kind):
    # batch 1 is cut about 4 us into its stream, while batch 0 drains
    return lambda: [large(0), faulted(1, [(kind, 300)], rows=200), small(2)]


def clock_stop_while_draining():
    return [large(0), faulted(1, [("clock_stop", 3000)], rows=200), small(2)]


def lost_end_notice():
    return [small(0), faulted(1, [("lose_notice", 0)]), small(2)]


def lost_frame_credit():
    # the header of the batch's second frame is spoiled, so the card never
    # sees the frame and learns of it from the next header's sent count
    return [small(0), faulted(1, [("lose_frame", 1)]), small(2, 64, 200)]


def tx_reset_two_notices():
    # the reset lands when the host still misses 300 block words of batch 0,
    # so its end notice and batch 1's are both in the egress FIFO
    first = large(0)
    words = len(first.outcome.words)
    first = large(0, [("tx_reset_notices", words - 300)])
    return [first, small(1, 64, 40, "p8"), small(2)]


def tx_reset_two_waiting():
    # the egress is held while batches 0 and 1 are sealed, the tx domain is
    # reset, and both follow in order once the egress is enabled again
    return [faulted(0, [("egress_hold", 0)]), small(1), faulted(2, [("tx_reset_waiting", 0)], 32, 24, "p4")]


def tx_reset_followed():
    # 2,048 header-only rows leave behind the prefix pass, and the reset lands
    # when the host holds 64 of the 513 block words, while the pass still runs
    followed = item_from_batch(WORKLOADS["header_only_p1"](2048, 0), faults=[("tx_reset_blocks", 64)])
    return [followed, small(1)]


def tx_reset_unconfirmed_notice():
    # the testbench resets the tx domain once the host has taken batch 1's
    # end notice and before its confirmation reaches the core, so an abort
    # for batch 1 follows and the host must take it as a repeat
    return [small(0), faulted(1, [("tx_reset_unconfirmed", 0)]), small(2), small(3, 64)]


def other_format(sequence):
    # a batch of the key-hash format, which the parser drops at its header
    # before it asks for a half
    rng = random.Random(660 + sequence)
    made = make_batch(sequence, cols(I32, I16), [], [rng.randrange(4) for _ in range(16)], 4, rng,
                      fmt=f.FORMAT_KEY_HASH, key_widths=(8,))
    return item_from_batch(made)


def notice_confirm_stall():
    # with the confirmations held back (+confirm_delay_ns), both halves wait
    # with their end notices unconfirmed while the two drops behind them ask
    # for a third notice
    return [faulted(0, [("confirm_stall", 0)], 32, 24, "p4"), small(1), other_format(2), other_format(3),
            small(4, 64, 40, "p8"), small(5)]


def staging_double_late():
    # one block of 7,600 words; word 7,400 is upset after the egress has
    # begun on the batch
    return [large(0, [("staging_double", 7400)], "one", 1900), small(1)]


def tail_batch(sequence, faults):
    # 48 rows and one variable column, whose tail words start at word 49
    rng = random.Random(650 + sequence)
    pids = [rng.randrange(5) for _ in range(48)]
    made = make_batch(sequence, cols(I32, I8, nullable=(1,)), [True], pids, 5, rng,
                      [[rng.randrange(0, 9) for _ in range(48)]])
    return item_from_batch(made, faults=faults)


# The reset reaches the card through an SPI write some 10 us after the host
# cut the batch at word 53, so it finds the tail section in work and waiting
# for the words that were never sent.

def rx_reset_in_tails():
    return [small(0), tail_batch(1, [("rx_reset", 53)]), small(2)]


def core_reset_in_tails():
    return [small(0), tail_batch(1, [("core_reset", 53)]), small(2), small(3, 64)]


CASES = {
    "rx_reset_mid_batch": rx_reset_mid_batch,
    "core_reset_mid_batch": core_reset_mid_batch,
    "tx_reset_mid_drain": tx_reset_mid_drain,
    "reg_reset_mid_batch": reg_reset_mid_batch,
    "clock_stop_mid_batch": clock_stop_mid_batch,
    "drop_while_sending": drop_while_sending,
    "lane_stuck0_draining": lane_fault_while_draining("lane_stuck0"),
    "lane_stuck1_draining": lane_fault_while_draining("lane_stuck1"),
    "lane_invert_draining": lane_fault_while_draining("lane_invert"),
    "lane_spoil_draining": lane_fault_while_draining("lane_spoil"),
    "clock_stop_draining": clock_stop_while_draining,
    "lost_end_notice": lost_end_notice,
    "lost_frame_credit": lost_frame_credit,
    "tx_reset_two_notices": tx_reset_two_notices,
    "tx_reset_two_waiting": tx_reset_two_waiting,
    "tx_reset_followed": tx_reset_followed,
    "staging_double_late": staging_double_late,
    "tx_reset_unconfirmed_notice": tx_reset_unconfirmed_notice,
    "notice_confirm_stall": notice_confirm_stall,
    "rx_reset_in_tails": rx_reset_in_tails,
    "core_reset_in_tails": core_reset_in_tails,
}


def main():
    parser = argparse.ArgumentParser(description="write the fault cases of the top-level testbench")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    for name in args.names or sorted(CASES):
        items = predicted(CASES[name]())
        write_case(os.path.join(args.out, name), items, GENERATOR)
        print(f"{name}: " + ", ".join(f"{i.sequence} {i.outcome.kind} {i.outcome.reason}" for i in items))


if __name__ == "__main__":
    main()
