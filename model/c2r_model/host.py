from dataclasses import dataclass, field

from . import formats as f


@dataclass
class Schema:
    fixed: list          # (width, nullable) per fixed column
    variable: list = field(default_factory=list)   # nullable per variable column

    @property
    def nullable(self):
        return f.nullable_columns(self.fixed, self.variable)


@dataclass
class Batch:
    sequence: int
    schema: Schema
    partitions: int
    partition_ids: list
    fixed_values: list            # bytes of N values per fixed column
    variable_values: list         # per variable column, a list of N byte strings
    valid: dict = field(default_factory=dict)   # column -> list of N bools
    fmt: int = f.FORMAT_PARTITION_ID
    key_widths: tuple = ()
    offsets_override: dict = field(default_factory=dict)   # variable index -> offsets
    header_patch: dict = field(default_factory=dict)       # byte -> value
    length_delta: int = 0
    extra_words: int = 0

    @property
    def rows(self):
        return len(self.partition_ids)


def offsets_of(values):
    offsets = [0]
    for value in values:
        offsets.append(offsets[-1] + len(value))
    return offsets


def bitmap_bytes(valid):
    data = bytearray((len(valid) + 7) // 8)
    for r, bit in enumerate(valid):
        if bit:
            data[r // 8] |= 1 << (r % 8)
    return bytes(data)


def pad16(data):
    return bytes(data) + bytes(f.roundup(len(data), f.WORD_BYTES) - len(data))


def encode_batch(batch):
    """Batch byte stream, a whole number of 16-byte words."""
    schema = batch.schema
    rows = batch.rows
    sections = []
    if batch.fmt == f.FORMAT_KEY_HASH:
        for k, width in enumerate(batch.key_widths):
            sections.append(b"".join(((pid * 0x9E3779B1 + k) & ((1 << (8 * width)) - 1)).to_bytes(width, "little")
                                     for pid in batch.partition_ids))
    else:
        sections.append(b"".join(pid.to_bytes(4, "little") for pid in batch.partition_ids))
    for column in schema.nullable:
        sections.append(bitmap_bytes(batch.valid.get(column, [True] * rows)))
    offsets = []
    for j, values in enumerate(batch.variable_values):
        offsets.append(batch.offsets_override.get(j, offsets_of(values)))
        sections.append(b"".join(o.to_bytes(4, "little") for o in offsets[j]))
    for column in f.narrow_columns(schema.fixed) + f.wide_columns(schema.fixed):
        sections.append(batch.fixed_values[column])
    for values in batch.variable_values:
        sections.append(b"".join(values))
    body = b"".join(pad16(s) for s in sections) + bytes(16 * batch.extra_words)
    length = f.HEADER_BYTES // f.WORD_BYTES + len(body) // f.WORD_BYTES + batch.length_delta
    header = bytearray(f.pack_batch_header(batch.fmt, schema.fixed, schema.variable, batch.sequence,
                                           rows, batch.partitions, length, batch.key_widths))
    for byte, value in batch.header_patch.items():
        header[byte] = value
    return bytes(header) + body


def to_words(data):
    """16-byte batch words as 128-bit numbers."""
    return [int.from_bytes(data[i:i + 16], "little") for i in range(0, len(data), 16)]


def ingress_frames(words, sequence, sent=0, grant=0, epoch=0, image_format=f.IMAGE_FORMAT):
    """Data frames of one batch from its 16-byte words; returns (link words, units sent)."""
    link = []
    for word in words:
        link += [word & ((1 << 64) - 1), word >> 64]
    out = []
    chunks = [link[i:i + f.FRAME_PAYLOAD_MAX] for i in range(0, len(link), f.FRAME_PAYLOAD_MAX)]
    for i, payload in enumerate(chunks):
        out += f.make_frame(f.FRAME_DATA, payload, sequence=sequence, first=int(i == 0),
                            last=int(i == len(chunks) - 1), epoch=epoch, grant=grant,
                            sent=sent, image_format=image_format)
        sent += f.frame_units(len(payload))
    return out, sent


def idle_frame(sent=0, grant=0, epoch=0):
    return f.make_frame(f.FRAME_IDLE, [], sent=sent, grant=grant, epoch=epoch)
