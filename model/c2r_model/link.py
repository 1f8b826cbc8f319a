from . import formats as f
from .crc import frame_crc


def egress_stream(outcomes, frame_words=f.FRAME_PAYLOAD_MAX, epoch=0, grant=0):
    """Egress link words for a list of outcomes, with idle frames between batches."""
    out = []
    sent = 0
    for outcome in outcomes:
        out += f.make_frame(f.FRAME_IDLE, [], epoch=epoch, grant=grant, sent=sent)
        data = outcome.words
        cuts = [data[i:i + frame_words] for i in range(0, len(data), frame_words)]
        for i, payload in enumerate(cuts):
            out += f.make_frame(f.FRAME_DATA, payload, sequence=outcome.sequence, first=int(i == 0),
                                last=int(i == len(cuts) - 1), epoch=epoch, grant=grant, sent=sent)
            sent += f.frame_units(len(payload))
        out += f.make_frame(f.FRAME_NOTICE, outcome.notice(), epoch=epoch, grant=grant, sent=sent)
    return out


class LinkError(Exception):
    pass


def parse_frames(words, strict_even=False):
    """Frames found in a link word stream, as (position, header fields, payload).

    Training words and anything outside a frame are skipped while hunting for a
    header, but a frame whose CRC word or header rules fail is an error.
    """
    frames = []
    i = 0
    while i < len(words):
        word = words[i]
        if not f.header_good(word):
            i += 1
            continue
        header = f.unpack_frame_header(word)
        length = header["length"]
        kind = header["kind"]
        if kind == 3:
            raise LinkError(f"word {i}: reserved frame type")
        if kind == f.FRAME_IDLE and length != 0:
            raise LinkError(f"word {i}: idle frame of length {length}")
        if kind == f.FRAME_DATA and not 1 <= length <= f.FRAME_PAYLOAD_MAX:
            raise LinkError(f"word {i}: data frame of length {length}")
        if kind == f.FRAME_DATA and strict_even and length % 2:
            raise LinkError(f"word {i}: data frame of odd length {length}")
        if kind == f.FRAME_NOTICE and not 1 <= length <= 8:
            raise LinkError(f"word {i}: notice frame of length {length}")
        if i + length + 1 >= len(words):
            raise LinkError(f"word {i}: frame cut off by the end of the stream")
        body = words[i:i + length + 1]
        if words[i + length + 1] != frame_crc(body):
            raise LinkError(f"word {i}: frame CRC word {words[i + length + 1]:016x}, expected {frame_crc(body):016x}")
        frames.append((i, header, body[1:]))
        i += length + 2
    return frames


def decode_egress(words):
    """Outcome records (sequence, kind, reason, data words, blocks, bad) from an egress link stream."""
    from .card import Outcome

    records = []
    data = None
    sequence = None
    sent = None
    for position, header, payload in parse_frames(words):
        if sent is not None and header["sent"] != sent % 512:
            raise LinkError(f"word {position}: sent count {header['sent']}, expected {sent % 512}")
        sent = header["sent"]
        if header["kind"] == f.FRAME_DATA:
            sent += f.frame_units(header["length"])
            if header["first"]:
                if data is not None:
                    raise LinkError(f"word {position}: batch {header['sequence']} starts inside batch {sequence}")
                data, sequence = [], header["sequence"]
            elif data is None or header["sequence"] != sequence:
                raise LinkError(f"word {position}: data frame of batch {header['sequence']} without a first frame")
            data += payload
            if header["last"]:
                data = (sequence, data)
        elif header["kind"] == f.FRAME_NOTICE:
            word = payload[0]
            kind = {f.NOTICE_END: "end", f.NOTICE_DROP: "drop", f.NOTICE_ABORT: "abort"}.get(word & 0xFF)
            number = word >> 48
            if kind is None or (word >> 25) & ((1 << 23) - 1):
                raise LinkError(f"word {position}: bad notice word {word:016x}")
            if kind == "end":
                if len(payload) != 5:
                    raise LinkError(f"word {position}: end notice of {len(payload)} words")
                if not isinstance(data, tuple) or data[0] != number:
                    raise LinkError(f"word {position}: end notice of batch {number} without its data")
                bad = sum(w << (64 * k) for k, w in enumerate(payload[1:]))
                records.append(Outcome(number, "end", 0, data[1], (word >> 16) & 0x1FF, bad))
            else:
                if len(payload) != 1:
                    raise LinkError(f"word {position}: {kind} notice of {len(payload)} words")
                if kind == "drop" and data is not None:
                    raise LinkError(f"word {position}: drop notice of batch {number} after data")
                records.append(Outcome(number, kind, (word >> 8) & 0xFF))
            data = None
    if data is not None:
        raise LinkError("stream ends inside a batch")
    return records


def first_difference(expected, received):
    """Text of the first difference between expected and received outcomes, or None."""
    for index, (want, got) in enumerate(zip(expected, received)):
        if (want.sequence, want.kind) != (got.sequence, got.kind):
            return f"record {index}: expected batch {want.sequence} {want.kind}, got batch {got.sequence} {got.kind}"
        if want.kind == "abort":
            continue
        if want.reason != got.reason:
            return f"batch {want.sequence}: reason {got.reason}, expected {want.reason}"
        for k, (a, b) in enumerate(zip(want.words, got.words)):
            if a != b:
                return f"batch {want.sequence} word {k}: {b:016x}, expected {a:016x}"
        if len(want.words) != len(got.words):
            return f"batch {want.sequence}: {len(got.words)} data words, expected {len(want.words)}"
        if (want.blocks, want.bad) != (got.blocks, got.bad):
            return f"batch {want.sequence}: end notice {got.blocks} blocks bad {got.bad:x}, expected {want.blocks} bad {want.bad:x}"
    if len(expected) != len(received):
        return f"{len(received)} batches received, expected {len(expected)}"
    return None
