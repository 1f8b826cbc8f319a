import pytest

from c2r_model import formats as f
from c2r_model.card import Outcome, expected_outcome
from c2r_model.crc import frame_crc
from c2r_model.host import encode_batch, ingress_frames, to_words
from c2r_model.link import LinkError, decode_egress, egress_stream, first_difference, parse_frames
from c2r_model.workloads import width_batch


def outcomes():
    good = [expected_outcome(s, encode_batch(width_batch(64, "p4", 40, s))) for s in (1, 2)]
    return [good[0], Outcome(7, "drop", f.REASON_OFFSETS), good[1]]


def stream():
    words = [f.TRAIN_WORD] * 63 + [f.TRAIN_MARK]
    return words + egress_stream(outcomes(), frame_words=17)


def test_egress_round_trip():
    assert first_difference(outcomes(), decode_egress(stream())) is None


def test_payload_bit_flip_is_caught():
    words = stream()
    words[70] ^= 1 << 13
    with pytest.raises(LinkError, match="CRC"):
        decode_egress(words)


def test_wrong_data_word_is_reported():
    want = outcomes()
    bad = [Outcome(o.sequence, o.kind, o.reason, list(o.words), o.blocks) for o in want]
    bad[2].words[5] ^= 0x100
    message = first_difference(want, decode_egress(egress_stream(bad)))
    assert message.startswith("batch 2 word 5")


def test_missing_frame_is_reported():
    words = egress_stream(outcomes(), frame_words=17)
    frames = parse_frames(words)
    start, header, payload = frames[2]
    del words[start:start + len(payload) + 2]
    with pytest.raises(LinkError):
        decode_egress(words)


def test_ingress_frames():
    data = encode_batch(width_batch(128, "p4", 40, 3))
    link, sent = ingress_frames(to_words(data), 3, sent=500)
    frames = parse_frames(link, strict_even=True)
    payload = [w for _, _, p in frames for w in p]
    assert b"".join(w.to_bytes(8, "little") for w in payload) == data
    assert frames[0][1]["first"] and frames[-1][1]["last"]
    assert all(h["sequence"] == 3 for _, h, _ in frames)
    assert sent == 500 + sum(f.frame_units(h["length"]) for _, h, _ in frames)
    assert frames[1][1]["sent"] == (500 + 2) % 512
    body = link[:66]
    assert body[65] == frame_crc(body[:65])
