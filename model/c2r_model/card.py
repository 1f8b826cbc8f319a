from dataclasses import dataclass, field

from . import formats as f


@dataclass
class Outcome:
    sequence: int
    kind: str                     # end, drop or abort
    reason: int = 0
    words: list = field(default_factory=list)
    blocks: int = 0
    bad: int = 0

    def notice(self):
        if self.kind == "end":
            return f.end_notice(self.sequence, self.blocks, self.bad)
        return f.drop_notice(self.sequence, self.reason,
                             f.NOTICE_DROP if self.kind == "drop" else f.NOTICE_ABORT)


class Layout:
    """The batch's sections located in its byte stream."""

    def __init__(self, header, data):
        self.header = header
        fixed, variable, rows = header["fixed"], header["variable"], header["rows"]
        self.complete = True
        self.sections = []
        offset = f.HEADER_BYTES
        tails = []
        plan = f.section_plan(fixed, variable, rows, [0] * len(variable))
        for kind, column, size in plan:
            if kind == "tail":
                j = column - len(fixed)
                size = tails[j] if tails[j] is not None else 0
            if offset + size > len(data):
                self.complete = False
            self.sections.append((kind, column, offset, size))
            if kind == "offsets":
                last = offset + 4 * rows
                tails.append(int.from_bytes(data[last:last + 4], "little") if last + 4 <= len(data) else None)
                if tails[-1] is None:
                    self.complete = False
            offset += f.roundup(size, f.WORD_BYTES)
        self.words = offset // f.WORD_BYTES

    def find(self, kind, column=None):
        for k, c, offset, size in self.sections:
            if k == kind and (column is None or c == column):
                return offset, size
        raise KeyError(kind)


def check_batch(data):
    """Return (reason, layout) for a batch byte stream; reason 0 when the batch is good.

    The fault that the stream shows first is reported, as the parser finds it.
    """
    if len(data) < 1 or data[0] != f.FORMAT_PARTITION_ID:
        return f.REASON_FORMAT, None
    header = f.parse_batch_header(data[:f.HEADER_BYTES])
    received = len(data) // f.WORD_BYTES
    header_words = f.HEADER_BYTES // f.WORD_BYTES
    if header is None or len(data) % f.WORD_BYTES or received <= header_words or header["length"] <= header_words:
        return f.REASON_HEADER, None
    layout = Layout(header, data)
    fault = first_fault(data, layout, received)
    return fault, layout


def _values(data, offset, count):
    return [int.from_bytes(data[offset + 4 * i:offset + 4 * i + 4], "little") for i in range(count)]


def first_fault(data, layout, received):
    """Walk the sections word by word and return the reason of the first fault, or 0.

    A stated length or last word that ends inside a section is found ahead of
    the partition IDs and offsets of its word, and one that ends at a
    section's last word after them. Oversize follows the last section that
    fixes row sizes, after its length check.
    """
    header = layout.header
    rows = header["rows"]
    stop = min(received, header["length"]) - 1
    sections = [(kind, offset // f.WORD_BYTES, f.roundup(size, f.WORD_BYTES) // f.WORD_BYTES)
                for kind, _, offset, size in layout.sections]
    sections = [section for section in sections if section[2]]
    sizes_last = max(i for i, section in enumerate(sections) if section[0] in ("partition", "offsets"))

    for index, (kind, first, words) in enumerate(sections):
        last = first + words - 1
        bad_word = None
        if kind == "partition":
            pids = _values(data, first * f.WORD_BYTES, rows)
            bad_row = next((r for r, pid in enumerate(pids) if pid >= header["partitions"]), None)
            if bad_row is not None:
                bad_word = first + bad_row // 4
        elif kind == "offsets":
            offsets = _values(data, first * f.WORD_BYTES, rows + 1)
            bad = 0 if offsets[0] else next((i + 1 for i, (a, b) in enumerate(zip(offsets, offsets[1:]))
                                              if not 0 <= b - a <= f.MAX_VALUE), None)
            if bad is not None:
                bad_word = first + bad // 4

        if last > stop:
            if bad_word is not None and bad_word < stop:
                return REASON_OF[kind]
            return f.REASON_HEADER
        if bad_word is not None:
            return REASON_OF[kind]

        if index + 1 < len(sections):
            if last == stop:
                return f.REASON_HEADER
        elif not last == received - 1 == header["length"] - 1:
            return f.REASON_HEADER
        if index == sizes_last and oversize(data, layout):
            return f.REASON_OVERSIZE
    return 0


REASON_OF = {"partition": f.REASON_PARTITION, "offsets": f.REASON_OFFSETS}


def oversize(data, layout):
    """Whether the blocks need more than a staging half, from the partition IDs and offsets alone."""
    header = layout.header
    fixed, variable, rows = header["fixed"], header["variable"], header["rows"]
    offset, _ = layout.find("partition")
    pids = _values(data, offset, rows)
    size = f.prefix_bytes(fixed, variable) + sum(fixed[column][0] for column in f.wide_columns(fixed))
    totals = [0] * header["partitions"]
    for r, pid in enumerate(pids):
        totals[pid] += size
    for j in range(len(variable)):
        offset, _ = layout.find("offsets", len(fixed) + j)
        offsets = _values(data, offset, rows + 1)
        for r, pid in enumerate(pids):
            totals[pid] += offsets[r + 1] - offsets[r]
    return sum(f.roundup(total, 8) for total in totals) > f.HALF_BYTES


def build_rows(data, layout):
    """Partition ID and row bytes of every row."""
    header = layout.header
    fixed, variable, rows = header["fixed"], header["variable"], header["rows"]
    offset, _ = layout.find("partition")
    pids = [int.from_bytes(data[offset + 4 * r:offset + 4 * r + 4], "little") for r in range(rows)]
    nullable = f.nullable_columns(fixed, variable)
    valid = {}
    for column in nullable:
        offset, _ = layout.find("bitmap", column)
        valid[column] = [bool(data[offset + r // 8] >> (r % 8) & 1) for r in range(rows)]
    offsets = []
    for j in range(len(variable)):
        offset, _ = layout.find("offsets", len(fixed) + j)
        offsets.append([int.from_bytes(data[offset + 4 * r:offset + 4 * r + 4], "little") for r in range(rows + 1)])
    values = {}
    for column in f.narrow_columns(fixed) + f.wide_columns(fixed):
        offset, _ = layout.find("narrow" if f.is_narrow(fixed[column][0]) else "wide", column)
        values[column] = offset
    tails = [layout.find("tail", len(fixed) + j)[0] for j in range(len(variable))]

    out = []
    for r in range(rows):
        row = bytearray((len(nullable) + 7) // 8)
        for bit, column in enumerate(nullable):
            if not valid[column][r]:
                row[bit // 8] |= 1 << (bit % 8)
        for j in range(len(variable)):
            row += (offsets[j][r + 1] - offsets[j][r]).to_bytes(2, "little")
        for column in f.narrow_columns(fixed) + f.wide_columns(fixed):
            width = fixed[column][0]
            row += data[values[column] + r * width:values[column] + (r + 1) * width]
        for j in range(len(variable)):
            row += data[tails[j] + offsets[j][r]:tails[j] + offsets[j][r + 1]]
        out.append((pids[r], bytes(row)))
    return out


def expected_outcome(sequence, data):
    """What the egress sends for one batch received without a frame fault."""
    reason, layout = check_batch(data)
    if reason:
        return Outcome(sequence, "drop", reason)
    header = layout.header
    rows = build_rows(data, layout)
    blocks = [bytearray() for _ in range(header["partitions"])]
    counts = [0] * header["partitions"]
    for pid, row in rows:
        blocks[pid] += row
        counts[pid] += 1
    words = []
    sent = 0
    for p, block in enumerate(blocks):
        if not counts[p]:
            continue
        sent += 1
        words.append(f.block_header(p, counts[p], len(block), sequence))
        padded = bytes(block) + bytes(f.roundup(len(block), 8) - len(block))
        words += [int.from_bytes(padded[i:i + 8], "little") for i in range(0, len(padded), 8)]
    return Outcome(sequence, "end", 0, words, sent)
