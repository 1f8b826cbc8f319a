#!/usr/bin/env python3
"""Write the stimulus and the expected staging image of the front end bench.

Every batch of the named case folders is sent whole. Two further names build
cases from basic_mixed: cut, with batches that end early with an abort marker
or with the first pair of the next batch, and reset, with a reset inside a
batch. long_rows sends rows with offset lengths at and above 65,535. A name
full:WORKLOAD sends the named workload at full size, and width:W the width
schema of W bytes a row over 256 partitions.
"""
import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from c2r_model import formats as f  # noqa: E402
from c2r_model.card import build_rows, check_batch  # noqa: E402
from c2r_model.cases import read_ingress  # noqa: E402
from c2r_model.host import encode_batch  # noqa: E402
from c2r_model.workloads import I32, WORKLOADS, cols, full_rows, make_batch, width_batch  # noqa: E402


def pairs(data, count=None):
    words = [data[i:i + 16] for i in range(0, len(data), 16)]
    if count is not None:
        words = words[:count]
    lines = []
    for n, word in enumerate(words):
        flags = ("f" if n == 0 else "") + ("l" if n == len(words) - 1 and count is None else "")
        lines.append(f"p {int.from_bytes(word, 'little'):032x} {flags or '-'}")
    return lines


def outcome(sequence, data):
    reason, layout = check_batch(data)
    if reason:
        return [f"expect {sequence} drop {reason}"]
    header = layout.header
    rows = build_rows(data, layout)
    totals = [0] * header["partitions"]
    for pid, row in rows:
        totals[pid] += len(row)
    bases = []
    base = 0
    for total in totals:
        bases.append(base)
        base += f.roundup(total, 8)
    if base > f.HALF_BYTES:
        return [f"expect {sequence} drop {f.REASON_OVERSIZE}"]
    lines = [f"expect {sequence} end {len(rows)}"]
    cursor = list(bases)
    for pid, row in rows:
        lines.append(f"row {pid} {len(row)} {cursor[pid]} {row.hex() or '-'}")
        cursor[pid] += len(row)
    return lines


def long_rows():
    """A length above 65,535 drops the batch with the offsets reason, whichever
    lane's row it is: rows 4 to 6 end inside offset word 1, row 3 ends across
    words 0 and 1. A length of exactly 65,535 is legal, and that row makes its
    block larger than 64 KiB, so the batch is dropped for oversize instead."""
    out = ["case long_rows"]
    for sequence, (row, length, reason) in enumerate(((4, 65536, f.REASON_OFFSETS), (5, 65536, f.REASON_OFFSETS),
                                                      (6, 65536, f.REASON_OFFSETS), (3, 65536, f.REASON_OFFSETS),
                                                      (5, 65535, f.REASON_OVERSIZE)), start=1):
        rng = random.Random(700 + sequence)
        lengths = [rng.randrange(0, 9) for _ in range(12)]
        lengths[row] = length
        pids = [rng.randrange(5) for _ in range(12)]
        data = encode_batch(make_batch(sequence, cols(I32), [False], pids, 5, rng, [lengths]))
        expected = [f"expect {sequence} drop {reason}"]
        if outcome(sequence, data) != expected:
            sys.exit(f"long_rows: the model gives {outcome(sequence, data)[0]} for batch {sequence}, not {expected[0]}")
        out += pairs(data)
        out += expected
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    out = []
    for name in args.cases:
        if name == "cut":
            batches = read_ingress(ROOT / "tests" / "cases" / "basic_mixed" / "ingress.txt")
            first, second, third = batches[0][2], batches[1][2], batches[2][2]
            out.append("case cut")
            # a marker names the batch it finishes, with the reason link
            out += pairs(first, 5)
            out.append(f"m {batches[0][0]} {f.REASON_LINK}")
            out.append(f"expect {batches[0][0]} drop {f.REASON_LINK}")
            # the next batch's first pair drops the open one with reason frame
            out += pairs(second, 9)
            out.append(f"expect {batches[1][0]} drop {f.REASON_FRAME}")
            out += pairs(third)
            out += outcome(batches[2][0], third)
            # a marker with no batch open is reported as a drop of its own
            out.append(f"m {batches[2][0] + 1} {f.REASON_FRAME}")
            out.append(f"expect {batches[2][0] + 1} drop {f.REASON_FRAME}")
            continue
        if name == "reset":
            batches = read_ingress(ROOT / "tests" / "cases" / "basic_mixed" / "ingress.txt")
            out.append("case reset")
            # reset in the header, and with the batch nearly read, each followed by a
            # whole batch whose first pair is offered in the first cycle after reset
            for cut, (sequence, _faults, data) in zip((4, len(batches[1][2]) // 16 - 2), batches[1:3]):
                out += pairs(data, cut)
                out.append("r")
                out += pairs(batches[3][2])
                out += outcome(batches[3][0], batches[3][2])
            continue
        if name == "long_rows":
            out += long_rows()
            continue
        if name.startswith("full:") or name.startswith("width:"):
            kind, _, value = name.partition(":")
            if kind == "full":
                batch = WORKLOADS[value](f.MAX_ROWS, 1)
            else:
                batch = width_batch(int(value), "uniform", full_rows(int(value), 256), 1)
            data = encode_batch(batch)
            out.append(f"case {name}")
            out += pairs(data)
            out += outcome(batch.sequence, data)
            continue
        out.append(f"case {name}")
        for sequence, _faults, data in read_ingress(ROOT / "tests" / "cases" / name / "ingress.txt"):
            out += pairs(data)
            out += outcome(sequence, data)
    out.append("done")
    Path(args.output).write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
