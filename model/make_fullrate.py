#!/usr/bin/env python3
import argparse
import csv
import json
import os
import sys
import zlib
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from c2r_model import formats as f
from c2r_model import ratemodel as rm
from c2r_model.cases import item_from_batch, write_case
from c2r_model.workloads import WIDTH_SCHEMAS, cols, full_rows, sized_batch, sweep_schema, I8, I32

GENERATOR = "model/make_fullrate.py"
HERE = os.path.dirname(os.path.abspath(__file__))
WORKLOADS = os.path.join(HERE, "..", "tests", "cases", "fullrate", "workloads.csv")
SHORT = os.path.normpath(os.path.join(HERE, "..", "tests", "cases", "fullrate", "short.csv"))

# the rate model defaults to a window of 6 units
RTL_WINDOW_UNITS = 8


def schema_of(name):
    """(fixed, variable, mean tails, misaligned tails, row width) of a schema name such as mixed_24."""
    family, width = name.rsplit("_", 1)
    width = int(width)
    if family == "width":
        return (*WIDTH_SCHEMAS[width], False, width)
    if family in ("int32", "int64", "mixed", "string"):
        return (*sweep_schema(family, width), family == "string", width)
    if family == "bytes":
        return cols(*([I8] * width)), [], [], False, width
    if family == "offset":
        # one narrow byte ahead of the 4-byte columns puts every one of them at 1 mod 4
        return cols(I8, *([I32] * ((width - 1) // 4))), [], [], False, width
    if family == "nullbyte":
        return cols(*([I8] * width), nullable=range(width)), [], [], False, width + 1
    raise KeyError(name)


def train(entry):
    fixed, variable, means, misaligned, width = schema_of(entry["schema"])
    skew = entry["skew"]
    if entry["rows"] == "full":
        rows = full_rows(width, 256 if skew == "uniform" else 1)
    else:
        rows = int(entry["rows"])
    seed = zlib.crc32(entry["name"].encode()) % 100000
    return [sized_batch(sequence, fixed, variable, means, skew, rows, seed + sequence, misaligned=misaligned)
            for sequence in range(1, int(entry["batches"]) + 1)]


def model_figures(works, queue_depth):
    """Input rate of the train and worst first-block latency in the rate model, as the testbench measures them."""
    core = rm.Core(works, queue_depth=queue_depth, window=RTL_WINDOW_UNITS).run()
    words = sum(len(work.words) for work in works)
    columnar = sum(work.columnar_bytes for work in works)
    span = core.last_arrival[-1] - core.first_arrival[0] + 1 / rm.PAYLOAD_WORDS_PER_CYCLE
    fixed = sum(rm.FIXED_NS.values())
    latency = 0.0
    for b in range(len(works)):
        previous = core.egress_end(b - 1, core.done) if b else 0
        start = max(core.last_arrival[b], previous)
        latency = max(latency, fixed + (max(core.done[b], previous) - start) / rm.CORE_HZ * 1e9)
    assert words * f.WORD_BYTES == columnar
    return columnar / (span / rm.CORE_HZ) / 1e9, latency, core.queue_peak


def write_train(entry, folder):
    batches = train(entry)
    items = [item_from_batch(batch) for batch in batches]
    for item in items:
        if item.outcome.kind != "end":
            raise ValueError(f"{entry['name']}: batch {item.sequence} is {item.outcome.kind}, reason {item.outcome.reason}")
    write_case(os.path.join(folder, entry["name"]), items, GENERATOR, f"schema {entry['schema']}, skew {entry['skew']}")
    return batches, items


def build(args):
    entry, out = args
    batches, items = write_train(entry, os.path.join(out, "cases"))
    works = [rm.batch_work(item.data) for item in items]
    gbps, latency, queue = model_figures(works, 16)
    bare_gbps, bare_latency, _ = model_figures(works, 1)
    return dict(name=entry["name"], schema=entry["schema"], skew=entry["skew"], batches=len(items),
                rows=sum(len(batch.partition_ids) for batch in batches),
                columnar=sum(len(item.data) for item in items),
                row_form=sum(8 * len(item.outcome.words) for item in items),
                model_gbps=gbps, model_latency=latency, model_queue=queue,
                model_bare_gbps=bare_gbps, model_bare_latency=bare_latency)


def search(jobs):
    """Schemas of 4-byte columns at one offset modulo 4, worst first, with the RTL's single head register a bank."""
    shapes = [(width, lead) for width in range(8, 513) for lead in range(4) if (width - lead) % 4 == 0]
    with Pool(jobs) as pool:
        results = pool.map(_row_cost, shapes, chunksize=8)
    results.sort(key=lambda r: -r[2])
    for width, lead, mean, worst in results[:8]:
        print(f"width {width:3d}, {lead} bytes ahead of the 4-byte columns: mean {mean:.3f}, worst column {worst:.3f} cycles a word")


def _row_cost(shape):
    width, lead = shape
    rows = min(f.MAX_ROWS, f.HALF_BYTES // width)
    values = [rm.column_cycles(width, lead + 4 * i, 4, rm.bank_of, 1, rows=rows) for i in range((width - lead) // 4)]
    return width, lead, sum(values) / len(values), max(values)


def read_list(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def main():
    parser = argparse.ArgumentParser(description="write the full-length rate cases and their rate model figures")
    parser.add_argument("--out", default=os.path.join(HERE, "..", "build", "fullrate"))
    parser.add_argument("--list", default=WORKLOADS)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--search", action="store_true", help="print the worst schemas of 4-byte columns and stop")
    parser.add_argument("--short", action="store_true", help=f"write the cases of {SHORT} beside it and stop")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    if args.search:
        search(args.jobs)
        return

    if args.short:
        for entry in read_list(SHORT):
            write_train(entry, os.path.dirname(SHORT))
            print(f"{entry['name']} written to {os.path.dirname(SHORT)}")
        return

    entries = read_list(args.list)
    known = {entry["name"] for entry in entries}
    unknown = [name for name in args.names if name not in known]
    if unknown:
        sys.exit(f"not in {args.list}: {' '.join(unknown)}")
    if args.names:
        entries = [entry for entry in entries if entry["name"] in args.names]

    with Pool(args.jobs) as pool:
        results = pool.map(build, [(entry, args.out) for entry in entries], chunksize=1)
    with open(os.path.join(args.out, "model.json"), "w") as handle:
        json.dump(results, handle, indent=1)
    with open(os.path.join(args.out, "workloads.txt"), "w") as handle:
        handle.write("".join(result["name"] + "\n" for result in results))
    print(f"{len(results)} workloads, {sum(r['columnar'] for r in results)} columnar bytes in all, "
          f"written to {os.path.join(args.out, 'cases')}")


if __name__ == "__main__":
    main()
