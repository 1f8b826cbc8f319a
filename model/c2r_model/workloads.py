import random

from . import formats as f
from .card import check_batch, build_rows
from .host import Batch, Schema, encode_batch

I8, I16, I32, I64 = 1, 2, 4, 8


def cols(*widths, nullable=()):
    return [(w, i in nullable) for i, w in enumerate(widths)]


# schemas of the width workloads, (fixed columns, variable columns, mean tail bytes per variable column)
WIDTH_SCHEMAS = {
    8: (cols(I32, I16, I8, I8), [], []),
    16: (cols(I64, I32, I16, I8, I8), [], []),
    32: (cols(I8, I8, I8, I16, I16, I32, I32, I64, I64, nullable=(0, 7)), [], []),
    64: (cols(I8, I64, I64, I64, I64, I32, I32, I32, I32, nullable=(1,)), [True], [12]),
    128: (cols(*([I16] * 2 + [I32] * 4 + [I64] * 8), nullable=(2, 3)), [False, True], [20, 19]),
    256: (cols(*([I64] * 16 + [16, 16]), nullable=(16, 17)), [False, True], [46, 45]),
    512: (cols(*([I64] * 24 + [32] * 4), nullable=(0,)), [False, True, True, True], [46, 46, 46, 45]),
}

NARROW_MIXED = cols(I32, I16, I8, nullable=(0, 1, 2))


def sweep_schema(family, width):
    """Schema of the rate sweep; returns (fixed, variable, mean tails)."""
    if family == "int32":
        if width <= 256:
            return cols(*([I32] * (width // 4))), [], []
        return cols(*([I64] * (width // 8))), [], []
    if family == "int64":
        return cols(*([I64] * (width // 8))), [], []
    if family == "mixed":
        if width == 8:
            return NARROW_MIXED, [], []
        fixed = [I16, I8, I32]
        rest = width - 1 - 7 - 2
        while rest - 8 >= 16 and len(fixed) < 20:
            fixed.append(I64)
            rest -= 8
        return cols(*fixed, nullable=(0, 1)), [True], [rest]
    if family == "string":
        return cols(I32), [False], [width - 6]
    raise KeyError(family)


def partition_ids(skew, rows, rng):
    """(P, partition IDs) for a named skew."""
    if skew == "one":
        return 1, [0] * rows
    if skew == "uniform":
        return 256, [rng.randrange(256) for _ in range(rows)]
    if skew.startswith("rr"):
        count = int(skew[2:])
        return count, [r % count for r in range(rows)]
    if skew == "hot":
        hot = [3, 17, 40]
        return 64, [rng.choice(hot) if rng.random() < 0.8 else rng.randrange(64) for _ in range(rows)]
    if skew.startswith("p"):
        count = int(skew[1:])
        return count, [rng.randrange(count) for _ in range(rows)]
    raise KeyError(skew)


def tail_lengths(mean, rows, rng, misaligned=False):
    if mean <= 0:
        return [0] * rows
    spread = max(1, mean // 4)
    lengths = [max(0, mean + rng.randint(-spread, spread)) for _ in range(rows)]
    if misaligned:
        lengths = [n - n % 4 + rng.choice((1, 2, 3)) for n in lengths]
    return lengths


def make_batch(sequence, fixed, variable, pids, partitions, rng, lengths=None, null_rate=0.1, **extra):
    rows = len(pids)
    fixed_values = [bytes(rng.getrandbits(8) for _ in range(rows * width)) for width, _ in fixed]
    lengths = lengths or [[0] * rows for _ in variable]
    variable_values = [[bytes(rng.randrange(32, 127) for _ in range(n)) for n in lengths[j]]
                       for j in range(len(variable))]
    schema = Schema(list(fixed), list(variable))
    valid = {column: [rng.random() >= null_rate for _ in range(rows)] for column in schema.nullable}
    return Batch(sequence, schema, partitions, list(pids), fixed_values, variable_values, valid, **extra)


def fits(batch):
    data = encode_batch(batch)
    reason, layout = check_batch(data)
    if reason:
        return False
    totals = {}
    for pid, row in build_rows(data, layout):
        totals[pid] = totals.get(pid, 0) + len(row)
    return sum(f.roundup(t, 8) for t in totals.values()) <= f.HALF_BYTES


def sized_batch(sequence, fixed, variable, means, skew, rows, seed, misaligned=False, null_rate=0.1):
    """A batch of at most `rows` rows, cut down until its blocks fit one staging half."""
    while True:
        rng = random.Random(seed)
        partitions, pids = partition_ids(skew, rows, rng)
        lengths = [tail_lengths(m, rows, rng, misaligned) for m in means]
        batch = make_batch(sequence, fixed, variable, pids, partitions, rng, lengths, null_rate)
        if fits(batch):
            return batch
        rows = rows * 15 // 16


def full_rows(width, partitions=1):
    return min(f.MAX_ROWS, (f.HALF_BYTES - 8 * partitions) // width)


# named workloads: name -> function(rows, sequence) returning a batch

def _narrow_bytes(count, skew):
    return lambda rows, seq: sized_batch(seq, cols(*([I8] * count)), [], [], skew, rows, 11 + count)


def _rows_of(columns):
    return lambda rows, seq: sized_batch(seq, cols(*([I32] * columns)), [], [], "one", rows, 20 + columns)


def _round_robin(count):
    return lambda rows, seq: sized_batch(seq, cols(*([I32] * 8)), [], [], f"rr{count}", rows, 30 + count)


def _header_only(partitions):
    def build(rows, seq):
        rng = random.Random(40 + partitions)
        skew = "one" if partitions == 1 else ("rr2" if partitions == 2 else "uniform")
        count, pids = partition_ids(skew, rows, rng)
        return make_batch(seq, [], [False], pids, count, rng, [[0] * rows])
    return build


def late_single_row(rows, seq):
    rng = random.Random(50)
    pids = [1] * (rows - 1) + [0]
    return make_batch(seq, cols(I8, I8, I8, I8), [], pids, 2, rng)


def string_misaligned(rows, seq):
    return sized_batch(seq, cols(I32), [False], [121], "p3", rows, 60, misaligned=True)


def int64_aligned(rows, seq):
    return sized_batch(seq, cols(I64), [], [], "p4", rows, 61)


def narrow_shorts(rows, seq):
    return sized_batch(seq, cols(I16, I16, I16, I16), [], [], "p4", rows, 62)


def narrow_mixed(rows, seq):
    return sized_batch(seq, NARROW_MIXED, [], [], "p4", rows, 63, null_rate=0.2)


def width_batch(width, skew, rows, seq, seed=70):
    fixed, variable, means = WIDTH_SCHEMAS[width]
    return sized_batch(seq, fixed, variable, means, skew, rows, seed + width)


def single_exact(total):
    """One partition of 2,048 rows holding exactly `total` bytes (32 to 40 bytes a row)."""
    def build(rows, seq):
        rng = random.Random(total)
        if total % 2048 == 0 and total // 2048 % 4 == 0:
            return make_batch(seq, cols(*([I32] * (total // 2048 // 4))), [], [0] * 2048, 1, rng)
        base = total // 2048 - 2
        lengths = [base] * 2048
        lengths[1000] += total - 2048 * (base + 2)
        return make_batch(seq, [], [False], [0] * 2048, 1, rng, [lengths])
    return build


def two_partitions_40k(rows, seq):
    rng = random.Random(81)
    return make_batch(seq, cols(*([I32] * 10)), [], [r % 2 for r in range(2048)], 2, rng)


WORKLOADS = {
    "int64_aligned": int64_aligned,
    "string_misaligned": string_misaligned,
    "narrow_bytes_8": _narrow_bytes(8, "p4"),
    "narrow_shorts_8": narrow_shorts,
    "narrow_mixed_8": narrow_mixed,
    "narrow_bytes_32": _narrow_bytes(32, "one"),
    "round_robin_p2": _round_robin(2),
    "round_robin_p4": _round_robin(4),
    "round_robin_p8": _round_robin(8),
    "rows_136": _rows_of(34),
    "rows_120": _rows_of(30),
    "late_single_row": late_single_row,
    "header_only_p1": _header_only(1),
    "header_only_p2": _header_only(2),
    "header_only_p256": _header_only(256),
    "exact_64k_single": single_exact(65536),
    "oversize_65537": single_exact(65537),
    "oversize_81920": single_exact(81920),
    "two_partitions_40k": two_partitions_40k,
}
