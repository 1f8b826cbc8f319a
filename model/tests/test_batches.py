from c2r_model import formats as f
from c2r_model.card import expected_outcome
from c2r_model.host import Batch, Schema, encode_batch


def hexbytes(text):
    return bytes.fromhex(text.replace(" ", "").replace("\n", ""))


def header(*pairs):
    data = bytearray(128)
    for offset, values in pairs:
        data[offset:offset + len(values)] = bytes(values)
    return bytes(data)


def one_int32():
    schema = Schema([(4, False)])
    values = hexbytes("44332211 88776655")
    return Batch(5, schema, 1, [0, 0], [values], [])


def test_one_int32_column_by_hand():
    batch = one_int32()
    want = header((0, [1, 1, 0, 0, 5, 0, 2, 0, 1, 0, 0, 0, 10, 0, 0, 0]), (16, [0x04]))
    want += bytes(16)
    want += hexbytes("44332211 88776655 0000000000000000")
    data = encode_batch(batch)
    assert data == want

    outcome = expected_outcome(5, data)
    assert outcome.kind == "end" and outcome.blocks == 1
    assert outcome.words == [0x0005_0000_0080_0200, 0x5566_7788_1122_3344]
    assert outcome.notice() == [0x0005_0000_0001_0001, 0, 0, 0, 0]


def test_nulls_strings_two_partitions_by_hand():
    schema = Schema([(1, True), (4, False)], [True])
    batch = Batch(9, schema, 2, [1, 0, 1],
                  [hexbytes("102030"), hexbytes("a4a3a2a1 b4b3b2b1 c4c3c2c1")],
                  [[b"ab", b"cde", b""]],
                  valid={0: [True, False, True], 2: [True, True, False]})
    want = header((0, [1, 2, 1, 0, 9, 0, 3, 0, 2, 0, 0, 0, 15, 0, 0, 0]), (16, [0x81, 0x04]), (80, [0x80]))
    want += hexbytes("01000000 00000000 01000000 00000000")
    want += hexbytes("05") + bytes(15)
    want += hexbytes("03") + bytes(15)
    want += hexbytes("00000000 02000000 05000000 05000000")
    want += hexbytes("102030") + bytes(13)
    want += hexbytes("a4a3a2a1 b4b3b2b1 c4c3c2c1 00000000")
    want += hexbytes("6162636465") + bytes(11)
    data = encode_batch(batch)
    assert data == want

    # rows: 00 0200 10 a4a3a2a1 6162 | 01 0300 20 b4b3b2b1 636465 | 02 0000 30 c4c3c2c1
    outcome = expected_outcome(9, data)
    assert outcome.words == [
        0x0009_0000_00B0_0100,
        0xB1B2_B3B4_2000_0301,
        0x0000_0000_0065_6463,
        0x0009_0000_0120_0201,
        0xA1A2_A3A4_1000_0200,
        0xC3C4_3000_0002_6261,
        0x0000_0000_0000_C1C2,
    ]
    assert outcome.blocks == 2
    assert outcome.notice()[0] == 0x0009_0000_0002_0001


def test_partition_out_of_range_by_hand():
    batch = one_int32()
    batch.partition_ids[1] = 1
    outcome = expected_outcome(5, encode_batch(batch))
    assert (outcome.kind, outcome.reason, outcome.words) == ("drop", f.REASON_PARTITION, [])
    assert outcome.notice() == [0x0005_0000_0000_0402]


def test_reason_order():
    batch = one_int32()
    batch.partition_ids[1] = 1
    batch.header_patch = {10: 1}
    assert expected_outcome(5, encode_batch(batch)).reason == f.REASON_HEADER
    batch.header_patch = {0: 2, 10: 1}
    assert expected_outcome(5, encode_batch(batch)).reason == f.REASON_FORMAT


def test_header_rules():
    def reason(patch=None):
        batch = one_int32()
        batch.header_patch = patch or {}
        return expected_outcome(5, encode_batch(batch)).reason

    assert reason() == 0
    assert reason({0: 2}) == f.REASON_FORMAT
    assert reason({0: 0}) == f.REASON_FORMAT
    for byte, value in [(1, 65), (2, 5), (3, 1), (6, 0), (7, 8), (8, 0), (16, 3), (16, 68), (17, 4),
                        (80, 0x80), (84, 4), (100, 1), (12, 11)]:
        assert reason({byte: value}) == f.REASON_HEADER, (byte, value)


def test_offsets_rules():
    schema = Schema([], [False])
    values = [b"x" * 5, b"", b"yz"]

    def reason(offsets):
        batch = Batch(1, schema, 1, [0, 0, 0], [], [values], offsets_override={0: offsets})
        return expected_outcome(1, encode_batch(batch)).reason

    assert reason([0, 5, 5, 7]) == 0
    assert reason([1, 5, 5, 7]) == f.REASON_OFFSETS
    assert reason([0, 5, 5, 20]) == f.REASON_HEADER
    assert reason([0, 6, 5, 7]) == f.REASON_OFFSETS
    long = Batch(1, schema, 1, [0, 0], [], [[b"a" * 65536, b"b"]])
    assert expected_outcome(1, encode_batch(long)).reason == f.REASON_OFFSETS


def test_oversize_edges():
    schema = Schema([(32, False)])
    exact = Batch(1, schema, 1, [0] * 2048, [bytes(65536)], [])
    assert expected_outcome(1, encode_batch(exact)).kind == "end"
    schema = Schema([(4, False)], [False])
    batch = Batch(1, schema, 2, [0] * 2047 + [1], [bytes(4 * 2048)], [[b"z" * 26] * 2048])
    assert expected_outcome(1, encode_batch(batch)).kind == "end"
    batch.variable_values[0][2047] = b"z" * 27
    assert expected_outcome(1, encode_batch(batch)).reason == f.REASON_OVERSIZE
