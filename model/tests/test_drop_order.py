import random

from c2r_model import formats as f
from c2r_model.card import expected_outcome
from c2r_model.host import Batch, Schema, encode_batch
from c2r_model.workloads import I32, cols, make_batch

# 12 rows of a 4-byte column and a string column: header words 0 to 7,
# partition IDs 8 to 10, offsets 11 to 14, values 15 to 17, then the tails
IDS_FIRST, IDS_LAST, OFFSETS_FIRST = 8, 10, 11


def two_columns(**extra):
    rng = random.Random(7)
    pids = [rng.randrange(4) for _ in range(12)]
    return make_batch(3, cols(I32), [False], pids, 4, rng, [[rng.randrange(1, 9) for _ in range(12)]], **extra)


def reason(batch, words=None):
    data = encode_batch(batch)
    if words is not None:
        data = data[:16 * words]
    return expected_outcome(batch.sequence, data).reason


def stated(batch, words):
    batch.length_delta = 0
    batch.length_delta = words - len(encode_batch(batch)) // 16
    return batch


def broken_offsets(batch, index):
    offsets = [0]
    for value in batch.variable_values[0]:
        offsets.append(offsets[-1] + len(value))
    offsets[index] = offsets[index - 1] - 1
    batch.offsets_override = {0: offsets}
    return batch


def test_both_rules_pass():
    assert reason(two_columns()) == 0


def test_partition_ahead_of_offsets():
    batch = broken_offsets(two_columns(), 2)
    batch.partition_ids[11] = 4
    assert reason(batch) == f.REASON_PARTITION


def test_partition_ahead_of_long_length():
    batch = two_columns(length_delta=1)
    batch.partition_ids[5] = 9
    assert reason(batch) == f.REASON_PARTITION


def test_offsets_ahead_of_long_length():
    batch = broken_offsets(two_columns(length_delta=1), 7)
    assert reason(batch) == f.REASON_OFFSETS


def test_short_length_ahead_of_partition():
    batch = stated(two_columns(), IDS_FIRST + 1)
    batch.partition_ids[9] = 4
    assert reason(batch) == f.REASON_HEADER


def test_length_and_partition_in_one_word():
    # the length ends inside the section: found ahead of the word's IDs
    batch = stated(two_columns(), IDS_FIRST + 2)
    batch.partition_ids[5] = 4
    assert reason(batch) == f.REASON_HEADER
    # the length ends at the section's last word: found after its IDs
    batch = stated(two_columns(), IDS_LAST + 1)
    batch.partition_ids[9] = 4
    assert reason(batch) == f.REASON_PARTITION
    batch.partition_ids[9] = 0
    assert reason(batch) == f.REASON_HEADER


def test_cut_stream_against_offsets():
    batch = broken_offsets(two_columns(), 10)
    assert reason(batch) == f.REASON_OFFSETS
    # offset 10 is in word 13, the third of its section
    assert reason(batch, OFFSETS_FIRST + 2) == f.REASON_HEADER
    assert reason(batch, OFFSETS_FIRST + 3) == f.REASON_HEADER
    assert reason(batch, OFFSETS_FIRST + 4) == f.REASON_OFFSETS


def test_format_ahead_of_header_and_partition():
    batch = two_columns(header_patch={0: 2, 10: 1}, length_delta=1)
    batch.partition_ids[0] = 4
    assert reason(batch) == f.REASON_FORMAT
    batch.header_patch = {10: 1}
    assert reason(batch) == f.REASON_HEADER


def oversized(**extra):
    batch = Batch(1, Schema([(4, False)], [False]), 2, [0] * 2047 + [1], [bytes(4 * 2048)],
                  [[b"z" * 26] * 2047 + [b"z" * 27]], **extra)
    assert reason(Batch(**{**batch.__dict__, "length_delta": 0})) == f.REASON_OVERSIZE
    return batch


def test_oversize_ahead_of_long_length():
    assert reason(oversized(length_delta=1)) == f.REASON_OVERSIZE
    assert reason(oversized(extra_words=1, length_delta=-1)) == f.REASON_OVERSIZE


def test_short_length_ahead_of_oversize():
    # 2,048 rows: partition IDs in words 8 to 519, offsets in 520 to 1,032
    assert reason(stated(oversized(), 1000)) == f.REASON_HEADER


def test_partition_ahead_of_oversize():
    batch = oversized()
    batch.partition_ids[2000] = 2
    assert reason(batch) == f.REASON_PARTITION


def test_exact_half_with_narrow_columns():
    # 32-byte rows with narrow fields in the prefix, so a size that counts
    # them twice would drop the batch
    fixed = [(1, False), (1, False), (2, False), (4, False), (8, False), (16, False)]
    values = [bytes(width * 2048) for width, _ in fixed]
    exact = Batch(1, Schema(fixed), 1, [0] * 2048, values, [])
    assert reason(exact) == 0
    over = Batch(1, Schema(fixed, [False]), 1, [0] * 2048, values, [[b""] * 2048])
    assert reason(over) == f.REASON_OVERSIZE
