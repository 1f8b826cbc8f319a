from .crc import header_check, frame_crc

FORMAT_PARTITION_ID = 1
FORMAT_KEY_HASH = 2
IMAGE_FORMAT = FORMAT_PARTITION_ID

MAX_ROWS = 2048
MAX_PARTS = 256
MAX_FIXED = 64
MAX_VARIABLE = 4
MAX_VALUE = 65535
HALF_BYTES = 65536
HEADER_BYTES = 128
WORD_BYTES = 16
SIZE_SATURATE = 0x1FFFF

FRAME_MAGIC = 0xA
FRAME_IDLE = 0
FRAME_DATA = 1
FRAME_NOTICE = 2
FRAME_PAYLOAD_MAX = 64
CREDIT_UNIT_WORDS = 32
TRAIN_WORD = 0x1111_1111_1111_1111
TRAIN_MARK = 0x3333_3333_3333_3333

NOTICE_END = 1
NOTICE_DROP = 2
NOTICE_ABORT = 3

REASON_FRAME = 1
REASON_FORMAT = 2
REASON_HEADER = 3
REASON_PARTITION = 4
REASON_OFFSETS = 5
REASON_OVERSIZE = 6
REASON_LINK = 7
REASON_RESET = 8
REASON_EGRESS = 9

REASON_NAMES = {
    REASON_FRAME: "frame",
    REASON_FORMAT: "format",
    REASON_HEADER: "header",
    REASON_PARTITION: "partition",
    REASON_OFFSETS: "offsets",
    REASON_OVERSIZE: "oversize",
    REASON_LINK: "link",
    REASON_RESET: "reset",
    REASON_EGRESS: "egress",
}


def roundup(value, step):
    return -(-value // step) * step


def valid_fixed_width(width):
    return width in (1, 2) or (width % 4 == 0 and 4 <= width <= 64)


def is_narrow(width):
    return width in (1, 2)


# frame header

FRAME_FIELDS = (
    ("magic", 60, 4),
    ("kind", 58, 2),
    ("image_format", 56, 2),
    ("first", 55, 1),
    ("last", 54, 1),
    ("length", 47, 7),
    ("epoch", 43, 4),
    ("grant", 34, 9),
    ("sent", 25, 9),
    ("sequence", 9, 16),
    ("trained", 8, 1),
    ("check", 0, 8),
)


def pack_frame_header(kind, length, sequence=0, first=0, last=0, epoch=0,
                      grant=0, sent=0, trained=1, image_format=IMAGE_FORMAT):
    fields = dict(magic=FRAME_MAGIC, kind=kind, image_format=image_format,
                  first=first, last=last, length=length, epoch=epoch,
                  grant=grant % 512, sent=sent % 512, sequence=sequence,
                  trained=trained, check=0)
    word = 0
    for name, low, bits in FRAME_FIELDS:
        value = fields[name]
        if value >> bits:
            raise ValueError(f"frame field {name} out of range: {value}")
        word |= value << low
    return word | header_check(word)


def unpack_frame_header(word):
    return {name: (word >> low) & ((1 << bits) - 1) for name, low, bits in FRAME_FIELDS}


def header_good(word):
    return (word >> 60) == FRAME_MAGIC and (word & 0xFF) == header_check(word)


def frame_units(length):
    return (length + CREDIT_UNIT_WORDS - 1) // CREDIT_UNIT_WORDS


def make_frame(kind, payload, **fields):
    header = pack_frame_header(kind, len(payload), **fields)
    return [header] + list(payload) + [frame_crc([header] + list(payload))]


# batch header

def pack_batch_header(fmt, fixed, variable, sequence, rows, partitions, length,
                      key_widths=(), reserved=b""):
    header = bytearray(HEADER_BYTES)
    header[0] = fmt
    header[1] = len(fixed)
    header[2] = len(variable)
    header[3] = len(key_widths)
    header[4:6] = sequence.to_bytes(2, "little")
    header[6:8] = rows.to_bytes(2, "little")
    header[8:10] = partitions.to_bytes(2, "little")
    header[12:16] = length.to_bytes(4, "little")
    for i, (width, nullable) in enumerate(fixed):
        header[16 + i] = width | (0x80 if nullable else 0)
    for i, nullable in enumerate(variable):
        header[80 + i] = 0x80 if nullable else 0
    for i, width in enumerate(key_widths):
        header[84 + i] = width
    return bytes(header)


def parse_batch_header(header):
    """Return the header's fields, or None when a field is out of range."""
    if len(header) < HEADER_BYTES:
        return None
    fmt, fixed_count, variable_count, key_count = header[0:4]
    sequence = int.from_bytes(header[4:6], "little")
    rows = int.from_bytes(header[6:8], "little")
    partitions = int.from_bytes(header[8:10], "little")
    length = int.from_bytes(header[12:16], "little")
    fixed = []
    variable = []
    good = (fmt == FORMAT_PARTITION_ID and key_count == 0
            and fixed_count <= MAX_FIXED and variable_count <= MAX_VARIABLE
            and fixed_count + variable_count >= 1
            and 1 <= rows <= MAX_ROWS and 1 <= partitions <= MAX_PARTS
            and header[10:12] == bytes(2) and header[84:128] == bytes(44))
    if not good:
        return None
    for i in range(MAX_FIXED):
        byte = header[16 + i]
        if i >= fixed_count:
            if byte:
                return None
            continue
        width = byte & 0x7F
        if not valid_fixed_width(width):
            return None
        fixed.append((width, bool(byte & 0x80)))
    for i in range(MAX_VARIABLE):
        byte = header[80 + i]
        if byte & 0x7F or (i >= variable_count and byte):
            return None
        if i < variable_count:
            variable.append(bool(byte & 0x80))
    return dict(format=fmt, fixed=fixed, variable=variable, sequence=sequence,
                rows=rows, partitions=partitions, length=length)


# column order

def nullable_columns(fixed, variable):
    return ([i for i, (_, nullable) in enumerate(fixed) if nullable]
            + [len(fixed) + j for j, nullable in enumerate(variable) if nullable])


def narrow_columns(fixed):
    return [i for i, (width, _) in enumerate(fixed) if is_narrow(width)]


def wide_columns(fixed):
    return [i for i, (width, _) in enumerate(fixed) if not is_narrow(width)]


def prefix_bytes(fixed, variable):
    nullable = len(nullable_columns(fixed, variable))
    narrow = sum(fixed[i][0] for i in narrow_columns(fixed))
    return (nullable + 7) // 8 + 2 * len(variable) + narrow


def section_plan(fixed, variable, rows, tail_bytes):
    """Sections in stream order as (kind, column, bytes); tail_bytes[j] is offset[N] of variable column j."""
    plan = [("partition", None, 4 * rows)]
    for column in nullable_columns(fixed, variable):
        plan.append(("bitmap", column, (rows + 7) // 8))
    for j in range(len(variable)):
        plan.append(("offsets", len(fixed) + j, 4 * (rows + 1)))
    for column in narrow_columns(fixed):
        plan.append(("narrow", column, rows * fixed[column][0]))
    for column in wide_columns(fixed):
        plan.append(("wide", column, rows * fixed[column][0]))
    for j in range(len(variable)):
        plan.append(("tail", len(fixed) + j, tail_bytes[j]))
    return plan


def batch_words(plan):
    return HEADER_BYTES // WORD_BYTES + sum(roundup(size, WORD_BYTES) // WORD_BYTES for _, _, size in plan)


# egress records

def block_header(partition, rows, size, sequence):
    return partition | (rows << 8) | (size << 20) | (sequence << 48)


def end_notice(sequence, blocks, bad=0):
    words = [NOTICE_END | (blocks << 16) | (sequence << 48)]
    words += [(bad >> (64 * i)) & ((1 << 64) - 1) for i in range(4)]
    return words


def drop_notice(sequence, reason, kind=NOTICE_DROP):
    return [kind | (reason << 8) | (sequence << 48)]
