#!/usr/bin/env python3
import argparse
import os
import random
import sys
from dataclasses import replace

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "model"))

from c2r_model import formats as f
from c2r_model.card import Outcome
from c2r_model.cases import CaseItem, item_from_batch, write_case
from c2r_model.host import encode_batch
from c2r_model.workloads import I8, I16, I64, cols, make_batch, width_batch

GENERATOR = "tests/top/make_data_cases.py"

# the testbench fails these cases when the link goes quiet with a batch open
WATCH = ("progress_watch", 0)


def small(sequence, faults=()):
    return item_from_batch(width_batch(32, "p4", 24, sequence), faults=faults)


def cut_item(batch, words, faults=()):
    # the host's last frame ends after `words` batch words
    data = encode_batch(batch)[:words * f.WORD_BYTES]
    return CaseItem(batch.sequence, data, faults)


def outcome_of(item, kind, reason):
    item.outcome = Outcome(item.sequence, kind, reason)
    return item


def section_start(batch, kind):
    tails = [sum(len(value) for value in values) for values in batch.variable_values]
    word = f.HEADER_BYTES // f.WORD_BYTES
    for section, _, size in f.section_plan(batch.schema.fixed, batch.schema.variable, batch.rows, tails):
        if section == kind:
            return word, f.roundup(size, f.WORD_BYTES) // f.WORD_BYTES
        word += f.roundup(size, f.WORD_BYTES) // f.WORD_BYTES
    raise KeyError(kind)


def prefix_only(sequence, rows, partitions, seed):
    # 5-byte rows: null byte, 16-bit length and a 2-byte field, two slices
    rng = random.Random(seed)
    pids = [rng.randrange(partitions) for _ in range(rows)]
    return make_batch(sequence, cols(I16), [True], pids, partitions, rng, [[0] * rows])


def prefix_only_700():
    return [small(0, [WATCH]), item_from_batch(prefix_only(1, 700, 1, 710)), small(2)]


# A is dropped for its length and B follows at once; which pair meets the
# parser's drop in the cycle after B's first pair depends on the stream's
# timing, so every pair ends its A in another way
def drop_then_long(sequence, variant, seed):
    rng = random.Random(seed)
    pids = [rng.randrange(10) for _ in range(21)]
    short = make_batch(sequence, cols(I8, I16, I8, nullable=(0, 1)), [], pids, 10, rng)
    if variant == "short_length":
        first = item_from_batch(replace(short, length_delta=-1))
    elif variant.startswith("long_length"):
        first = item_from_batch(replace(short, length_delta=int(variant[-1])))
    elif variant.startswith("late"):
        first = item_from_batch(replace(short, extra_words=int(variant[-1])))
    else:
        first = cut_item(short, len(encode_batch(short)) // f.WORD_BYTES - 1)

    width = I16 if sequence % 4 == 0 else I8
    pids = [rng.randrange(10) for _ in range(1415)]
    long = make_batch(sequence + 1, cols(width, nullable=(0,)), [False], pids, 10, rng,
                      [[rng.randrange(0, 17) for _ in range(1415)]])
    return [first, item_from_batch(long)]


def drop_then_long_batch():
    items = []
    variants = ["short_length", "early", "long_length1", "late2"]
    for index in range(4):
        items += drop_then_long(2 * index, variants[index], 720 + index)
    items[0].faults.append(WATCH)
    return items


def discard_then_lost_first():
    # batch 0 is dropped at word 8 for row 2's partition ID, and the host
    # sends none of its later frames; batch 1 loses its first frame
    rng = random.Random(730)
    pids = [rng.randrange(4) for _ in range(400)]
    pids[2] = 9
    dropped = make_batch(0, cols(I64), [], pids, 4, rng)
    rng = random.Random(731)
    follower = make_batch(1, cols(I64), [], [rng.randrange(4) for _ in range(300)], 4, rng)
    items = [item_from_batch(dropped, faults=[WATCH]), item_from_batch(follower, faults=[("lose_frame", 0)])]
    outcome_of(items[1], "drop", f.REASON_FRAME)
    return items


def narrow_cut(sequence, rows, seed, by_length):
    # the stream, or its stated length, ends inside the first narrow section
    rng = random.Random(seed)
    pids = [rng.randrange(6) for _ in range(rows)]
    lengths = [[rng.randrange(0, 21) for _ in range(rows)] for _ in range(2)]
    schema = cols(I8, I16, I64, nullable=(0, 2))
    cut = make_batch(sequence, schema, [False, True], pids, 6, rng, lengths)
    start, words = section_start(cut, "narrow")
    end = start + 1 + rng.randrange(words - 1)
    if by_length:
        total = len(encode_batch(cut)) // f.WORD_BYTES
        cut.length_delta = end - total
        first = item_from_batch(cut)
    else:
        first = cut_item(cut, end)
    pids = [rng.randrange(6) for _ in range(rows)]
    lengths = [[rng.randrange(0, 21) for _ in range(rows)] for _ in range(2)]
    good = make_batch(sequence + 1, schema, [False, True], pids, 6, rng, lengths)
    return [first, item_from_batch(good)]


def narrow_cut_then_batch():
    items = []
    for index, rows in enumerate([40, 48, 56, 64, 72, 80, 44, 76]):
        items += narrow_cut(2 * index, rows, 740 + index, index % 2 == 1)
    items[0].faults.append(WATCH)
    return items


def frame_format_2():
    # data frames after the first carry image format 2
    items = [item_from_batch(width_batch(64, "p8", 40, 0), faults=[WATCH, ("frame_format", 2)]), small(1)]
    outcome_of(items[0], "drop", f.REASON_FORMAT)
    return items


def header_sequence_ahead():
    # the batch header names the batch after the one its frames carry
    items = [item_from_batch(width_batch(64, "p8", 40, 0), faults=[WATCH, ("header_sequence", 1)]), small(1)]
    outcome_of(items[0], "drop", f.REASON_HEADER)
    return items


def oversize_wrapped_buffer():
    # offset[N] of 131,057 bytes rounds up to 2^17
    rng = random.Random(750)
    tails = [bytes((7 * i) & 0xFF for i in range(65533)), bytes((5 * i) & 0xFF for i in range(65524))]
    batch = make_batch(0, [], [False], [0, 0], 1, rng)
    batch.variable_values = [tails]
    return [item_from_batch(batch, faults=[WATCH]), small(1)]


def one_word_batch():
    # the batch's only frame carries its first word, with the first and last flags
    whole = width_batch(32, "p4", 24, 0)
    return [cut_item(whole, 1, [WATCH]), small(1)]


CASES = {
    "prefix_only_700": prefix_only_700,
    "drop_then_long_batch": drop_then_long_batch,
    "discard_then_lost_first": discard_then_lost_first,
    "narrow_cut_then_batch": narrow_cut_then_batch,
    "frame_format_2": frame_format_2,
    "header_sequence_ahead": header_sequence_ahead,
    "oversize_wrapped_buffer": oversize_wrapped_buffer,
    "one_word_batch": one_word_batch,
}


def main():
    parser = argparse.ArgumentParser(description="write the data path cases of the top-level testbench")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    for name in args.names or sorted(CASES):
        items = CASES[name]()
        write_case(os.path.join(args.out, name), items, GENERATOR)
        print(f"{name}: " + ", ".join(f"{i.sequence} {i.outcome.kind} {i.outcome.reason}" for i in items))


if __name__ == "__main__":
    main()
