#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from c2r_model import formats as f
from c2r_model.cases import item_from_batch, write_case
from c2r_model.workloads import (WORKLOADS, WIDTH_SCHEMAS, cols, make_batch, sized_batch,
                                 width_batch, I8, I16, I32, I64)

GENERATOR = "model/make_cases.py"

# rows of the short cases; the others need their full size
SHORT_ROWS = {
    "int64_aligned": 64,
    "string_misaligned": 32,
    "narrow_bytes_8": 64,
    "narrow_shorts_8": 64,
    "narrow_mixed_8": 64,
    "narrow_bytes_32": 64,
    "round_robin_p2": 64,
    "round_robin_p4": 64,
    "round_robin_p8": 64,
    "rows_136": 32,
    "rows_120": 32,
}

FULL_ROWS = ["exact_64k_single", "oversize_65537", "oversize_81920", "two_partitions_40k",
             "header_only_p1", "header_only_p2", "header_only_p256", "late_single_row"]


def single(name, rows):
    return [item_from_batch(WORKLOADS[name](rows, 1))]


def wrong_format():
    rng = random.Random(90)
    other = make_batch(1, cols(I32, I16), [], [rng.randrange(4) for _ in range(16)], 4, rng,
                       fmt=f.FORMAT_KEY_HASH, key_widths=(8,))
    return [item_from_batch(other), item_from_batch(width_batch(16, "p4", 16, 2))]


def swapped_offsets(batch):
    offsets = [0]
    for value in batch.variable_values[0]:
        offsets.append(offsets[-1] + len(value))
    offsets[4], offsets[5] = offsets[5] + 1, offsets[4]
    return offsets


def malformed_each():
    def good(seq, **extra):
        rng = random.Random(100 + seq)
        pids = [rng.randrange(5) for _ in range(12)]
        return make_batch(seq, cols(I32, I8, nullable=(1,)), [True], pids, 5, rng,
                          [[rng.randrange(0, 9) for _ in range(12)]], **extra)

    items = [item_from_batch(good(1))]

    items.append(item_from_batch(good(2, header_patch={0: 0})))
    items.append(item_from_batch(good(3, header_patch={10: 1})))
    items.append(item_from_batch(good(4, length_delta=1)))
    bad_pid = good(5)
    bad_pid.partition_ids[7] = 5
    items.append(item_from_batch(bad_pid))
    bad_offsets = good(6)
    bad_offsets.offsets_override = {0: swapped_offsets(bad_offsets)}
    items.append(item_from_batch(bad_offsets))

    # partition and offsets both broken: the partition IDs come first in the stream
    both = good(7)
    both.partition_ids[0] = 200
    both.offsets_override = {0: swapped_offsets(both)}
    items.append(item_from_batch(both))

    rng = random.Random(108)
    items.append(item_from_batch(make_batch(8, cols(*([64] * 64)), [], [0] * 17, 1, rng)))
    frame_fault = sized_batch(9, cols(I64, I32), [], [], "p4", 64, 109)
    items.append(item_from_batch(frame_fault, faults=[("crc", 1)]))
    items.append(item_from_batch(good(10)))
    return items


def bases_before_grant():
    # Batches 1 and 2 are dropped after their grants, so their halves are swept
    # one after the other, and batch 3 gets its bases long before a half is free.
    def batch(seq, bad_partition):
        rng = random.Random(200 + seq)
        pids = [rng.randrange(5) for _ in range(12)]
        made = make_batch(seq, cols(I32, I8, nullable=(1,)), [True], pids, 5, rng,
                          [[rng.randrange(0, 9) for _ in range(12)]])
        if bad_partition:
            made.partition_ids[7] = 5
        return made

    return [item_from_batch(batch(1, True)), item_from_batch(batch(2, True)), item_from_batch(batch(3, False))]


def written_drops_in_a_row():
    # Batches 1 and 2 are dropped for their length after their value words
    # were chunked into both halves, so each half needs its sweep, and the
    # short batch 3 waits for the first of them to end.
    def batch(seq, length_delta):
        rng = random.Random(500 + seq)
        pids = [rng.randrange(4) for _ in range(64)]
        return make_batch(seq, cols(I64), [], pids, 4, rng, length_delta=length_delta)

    rng = random.Random(503)
    short = make_batch(3, cols(I32, I8), [], [rng.randrange(4) for _ in range(12)], 4, rng)
    return [item_from_batch(batch(1, 1)), item_from_batch(batch(2, 1)), item_from_batch(short)]


def tail_after_drop():
    # Short batches with one variable column, each behind a batch dropped for
    # its format byte. The host has credit for the whole of such a batch
    # before the card reads its header and sends it without a pause, so the
    # readout and the tails that wait for the bases fall after its last input
    # word.
    def batch(sequence, rows, partitions, seed, **extra):
        rng = random.Random(seed)
        pids = [rng.randrange(partitions) for _ in range(rows)]
        return make_batch(sequence, cols(I32, I8, nullable=(1,)), [True], pids, partitions, rng,
                          [[rng.randrange(0, 9) for _ in range(rows)]], **extra)

    items = []
    for index, (rows, partitions) in enumerate([(12, 5), (24, 5), (48, 5), (48, 1)]):
        sequence = 2 * index + 1
        items.append(item_from_batch(batch(sequence, rows, partitions, 600 + sequence, header_patch={0: 0})))
        items.append(item_from_batch(batch(sequence + 1, rows, partitions, 601 + sequence)))
    return items


def table_queue_p256():
    # The block table of 256 entries drains one a cycle, for longer than the
    # batch takes to end, so the next batch's entries reach the same queues.
    rng = random.Random(302)
    items = [item_from_batch(make_batch(1, cols(I64), [], list(range(256)), 256, rng))]
    rng = random.Random(303)
    items.append(item_from_batch(make_batch(2, cols(I8), [], [rng.randrange(4) for _ in range(12)], 4, rng)))
    return items


def table_queue_overlap():
    # Two batches of 256 partitions back to back, then a batch of 12 rows: the
    # rows of the second and third wait until the entries before them have
    # left the block table queues, which would otherwise hold more than 64 on
    # a lane.
    rng = random.Random(304)
    items = [item_from_batch(make_batch(1, cols(I64), [], list(range(256)), 256, rng))]
    rng = random.Random(305)
    items.append(item_from_batch(make_batch(2, cols(I8), [], list(range(255, -1, -1)), 256, rng)))
    rng = random.Random(306)
    items.append(item_from_batch(make_batch(3, cols(I8), [], [rng.randrange(4) for _ in range(12)], 4, rng)))
    # Batch 4 is dropped for its length after its readout, before any half is
    # free, so its entries wait in the queues until batch 5's batch_start, and
    # batch 5 must get none of them.
    rng = random.Random(308)
    items.append(item_from_batch(make_batch(4, cols(I8), [], list(range(244, 256)), 256, rng, length_delta=1)))
    rng = random.Random(309)
    items.append(item_from_batch(make_batch(5, cols(I8), [], [rng.randrange(4) for _ in range(12)], 4, rng)))
    return items


def header_only_late_p2():
    # block 0 is rows 0 to 1,023 and the batch's last row, so the egress waits inside it
    rng = random.Random(44)
    pids = [0] * 1024 + [1] * 1023 + [0]
    return [item_from_batch(make_batch(1, [], [False], pids, 2, rng, [[0] * 2048]))]


def header_only_nulls_p3():
    # a 9-byte prefix of three slices, complete only in the last pass of each lane
    rng = random.Random(45)
    pids = [rng.randrange(3) for _ in range(64)]
    return [item_from_batch(make_batch(1, [], [True, True, False, False], pids, 3, rng, [[0] * 64] * 4))]


def header_only_ids(pids, partitions, seed):
    rng = random.Random(seed)
    return [item_from_batch(make_batch(1, [], [False], pids, partitions, rng, [[0] * len(pids)]))]


def one_stream_p2():
    # partition 0 holds every eighth row, all in lane 0, so block 0 grows a
    # word every eight rows while partition 1 fills the rest
    return header_only_ids([0 if row % 8 == 0 else 1 for row in range(2048)], 2, 46)


def one_stream_p256():
    rng = random.Random(7)
    return header_only_ids([0 if row % 8 == 0 else rng.randrange(1, 256) for row in range(2048)], 256, 47)


def late_first_block():
    # partitions 0 to 199 empty, so the first block belongs to group 50
    rng = random.Random(13)
    return header_only_ids([200 if row % 8 == 0 else rng.randrange(201, 256) for row in range(2048)], 256, 48)


def single_column(width, first_seed):
    # one narrow or word column at every row count up to two groups of four, and
    # a few neighbours; a lane then holds at most two rows, so its last slices
    # are still in the emitter when its queue runs empty
    def build():
        items = []
        shapes = [(rows, 4) for rows in range(1, 10)] + [(4, 1), (8, 1), (12, 4)]
        for sequence, (rows, partitions) in enumerate(shapes, 1):
            rng = random.Random(first_seed + sequence)
            pids = [rng.randrange(partitions) for _ in range(rows)]
            items.append(item_from_batch(make_batch(sequence, cols(width), [], pids, partitions, rng)))
        return items
    return build


def short_narrow_mixed():
    # short batches whose prefix has a null byte or two slices
    items = []
    schemas = [(cols(I8, nullable=(0,)), 6), (cols(I8, I16), 5), (cols(*([I8] * 8)), 4), (cols(I16, I16, I32), 3)]
    for sequence, (fixed, rows) in enumerate(schemas, 1):
        rng = random.Random(420 + sequence)
        pids = [rng.randrange(3) for _ in range(rows)]
        items.append(item_from_batch(make_batch(sequence, fixed, [], pids, 3, rng, null_rate=0.3)))
    return items


def basic_mixed():
    items = [item_from_batch(width_batch(64, "p8", 24, 1)),
             item_from_batch(width_batch(32, "uniform", 40, 2)),
             item_from_batch(width_batch(128, "hot", 16, 3)),
             item_from_batch(sized_batch(4, cols(I8, I64, I16, nullable=(0, 2)), [True, False], [7, 3], "p3", 20, 111))]
    return items


def wide_codes_64():
    # Wide widths 4 to 64 in every descriptor group, in reverse order in groups
    # 2 and 3, so a code read from the wrong group gives a wrong width. The
    # second batch puts other widths at the same places.
    widths = [4 * (k + 1) for k in range(16)] + [4 * (16 - k) for k in range(16)]
    first = []
    for j in range(16):
        first += [I8, widths[2 * j], I16, widths[2 * j + 1]]
    second = []
    for j in range(10):
        second += [I16, 4 * ((14 * j + 3) % 16 + 1), I8, 4 * ((14 * j + 10) % 16 + 1)]
    return [item_from_batch(sized_batch(1, cols(*first, nullable=(0, 5, 62)), [], [], "p4", 24, 120)),
            item_from_batch(sized_batch(2, cols(*second, nullable=(3,)), [], [], "p3", 20, 121))]


def width_sweep():
    return [item_from_batch(width_batch(width, "p4", 16, i + 1)) for i, width in enumerate(sorted(WIDTH_SCHEMAS))]


def all_cases():
    cases = {name: (lambda n=name: single(n, SHORT_ROWS[n])) for name in SHORT_ROWS}
    cases.update({name: (lambda n=name: single(n, 2048)) for name in FULL_ROWS})
    cases["wrong_format"] = wrong_format
    cases["malformed_each"] = malformed_each
    cases["bases_before_grant"] = bases_before_grant
    cases["written_drops_in_a_row"] = written_drops_in_a_row
    cases["tail_after_drop"] = tail_after_drop
    cases["table_queue_p256"] = table_queue_p256
    cases["table_queue_overlap"] = table_queue_overlap
    cases["basic_mixed"] = basic_mixed
    cases["width_sweep"] = width_sweep
    cases["wide_codes_64"] = wide_codes_64
    cases["header_only_late_p2"] = header_only_late_p2
    cases["header_only_nulls_p3"] = header_only_nulls_p3
    cases["one_stream_p2"] = one_stream_p2
    cases["one_stream_p256"] = one_stream_p256
    cases["late_first_block"] = late_first_block
    cases["one_byte_column"] = single_column(I8, 400)
    cases["two_byte_column"] = single_column(I16, 440)
    cases["four_byte_column"] = single_column(I32, 480)
    cases["short_narrow_mixed"] = short_narrow_mixed
    return cases


def main():
    parser = argparse.ArgumentParser(description="write the test cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    cases = all_cases()
    for name in args.names or sorted(cases):
        items = cases[name]()
        write_case(os.path.join(args.out, name), items, GENERATOR)
        summary = ", ".join(f"{i.sequence} {i.outcome.kind}" + (f" {i.outcome.reason}" if i.outcome.reason else "") for i in items)
        print(f"{name}: {summary}")


if __name__ == "__main__":
    main()
