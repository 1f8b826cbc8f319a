#!/usr/bin/env python3
import argparse
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from c2r_model import ratemodel as rm
from c2r_model.workloads import WORKLOADS, WIDTH_SCHEMAS, full_rows, sized_batch, sweep_schema, width_batch

SWEEP = [("int32", "one"), ("int64", "uniform"), ("mixed", "uniform"), ("string", "one")]
SKEWS = ["one", "uniform", "rr2", "rr4", "rr8", "hot"]
DROPPED = {"oversize_65537", "oversize_81920", "two_partitions_40k"}


def rate_workloads(quick=False):
    jobs = [("named", name) for name in WORKLOADS if name not in DROPPED]
    widths = [8, 64, 136, 512] if quick else range(8, 513, 8)
    jobs += [("sweep", family, skew, width) for family, skew in SWEEP for width in widths]
    jobs += [("skew", width, skew) for width in sorted(WIDTH_SCHEMAS) for skew in SKEWS]
    return jobs


def build(job):
    if job[0] == "named":
        return job[1], WORKLOADS[job[1]](2048, 1)
    if job[0] == "sweep":
        _, family, skew, width = job
        fixed, variable, means = sweep_schema(family, width)
        rows = full_rows(width, 256 if skew == "uniform" else 1)
        return f"{family}_{width}_{skew}", sized_batch(1, fixed, variable, means, skew, rows, 1000 + width,
                                                      misaligned=family == "string")
    _, width, skew = job
    return f"width_{width}_{skew}", width_batch(width, skew, full_rows(width, 256), 1)


def bank_maps():
    maps = {"specification": rm.bank_of, "plain fold": rm.plain_fold}
    if rm.PROPOSED_MASKS:
        maps["proposed"] = rm.masked_map(rm.PROPOSED_MASKS)
    return maps


def run_job(args):
    job, label = args
    bank_map = bank_maps()[label]
    proposed = rm.masked_map(rm.PROPOSED_MASKS)
    name, batch = build(job)
    work = rm.batch_work(batch)
    core = rm.evaluate(work, linked=False, bank_map=bank_map)
    host = rm.evaluate(work, bank_map=bank_map)
    bench = rm.evaluate(work, bank_map=bank_map, round_trip=rm.TESTBENCH_ROUND_TRIP_CYCLES)
    queued = rm.evaluate(work, bank_map=proposed, queue_depth=8)
    queued_bench = rm.evaluate(work, bank_map=proposed, queue_depth=8, round_trip=rm.TESTBENCH_ROUND_TRIP_CYCLES)
    return (name, work.rows, work.columnar_bytes, rm.allowed_cycles(work), core.cycles_per_batch,
            host.cycles_per_batch, host.latency_ns, bench.cycles_per_batch, bench.latency_ns,
            queued.cycles_per_batch, queued_bench.cycles_per_batch, max(host.queue_peak, bench.queue_peak))


def mark(cycles, allowed):
    return "" if cycles <= allowed else " miss"


def rates(args):
    jobs = [(job, args.map) for job in rate_workloads(args.quick)]
    with Pool(args.jobs) as pool:
        results = pool.map(run_job, jobs, chunksize=1)
    print(f"bank map: {args.map}")
    print(f"{'':38s} {'host 1.3 us':>25s} {'testbench host':>25s} {'queues of 8':>25s}")
    print(f"{'workload':24s} {'rows':>5s} {'bytes':>6s} {'allowed':>7s} {'core':>6s} "
          f"{'period':>12s} {'lat ns':>11s} {'period':>12s} {'lat ns':>11s} "
          f"{'host':>12s} {'testbench':>12s} {'centre':>6s}")
    misses = {"host": 0, "testbench": 0}
    for (name, rows, size, allowed, core, host, latency, bench, bench_latency, queued, queued_bench,
         centre) in results:
        flags = [mark(host, allowed), " miss" if latency > 2000 else "", mark(bench, allowed),
                 " miss" if bench_latency > 2000 else "", mark(queued, allowed), mark(queued_bench, allowed)]
        misses["host"] += any(flags[:2])
        misses["testbench"] += any(flags[2:4])
        print(f"{name:24s} {rows:5d} {size:6d} {allowed:7.0f} {core:6.0f} {host:7.0f}{flags[0]:5s} "
              f"{latency:6.0f}{flags[1]:5s} {bench:7.0f}{flags[2]:5s} {bench_latency:6.0f}{flags[3]:5s} "
              f"{queued:7.0f}{flags[4]:5s} {queued_bench:7.0f}{flags[5]:5s} {centre:6d}")
    print(f"{len(results)} workloads, {misses['host']} with a miss behind the 1.3 us host, "
          f"{misses['testbench']} behind the testbench host")


CHANGES = {
    "queues of 8": dict(queue_depth=8, bank_map=rm.masked_map(rm.PROPOSED_MASKS)),
    "egress at the seal": dict(follow=False),
    "no work gate": dict(gate_mode="none"),
    "window of 16": dict(window=16),
    "core alone": dict(linked=False),
}


def cause_job(args):
    job, round_trip = args
    name, batch = build(job)
    work = rm.batch_work(batch)
    built = rm.evaluate(work, round_trip=round_trip)
    if built.cycles_per_batch <= built.allowed_cycles:
        return None
    periods = {label: rm.evaluate(work, round_trip=round_trip, **change).cycles_per_batch
               for label, change in CHANGES.items()}
    return name, built.allowed_cycles, built.cycles_per_batch, periods


def causes(args):
    round_trip = rm.TESTBENCH_ROUND_TRIP_CYCLES if args.testbench else rm.ROUND_TRIP_CYCLES
    jobs = [(job, round_trip) for job in rate_workloads(args.quick)]
    with Pool(args.jobs) as pool:
        results = [r for r in pool.map(cause_job, jobs, chunksize=1) if r]
    print(f"round trip {round_trip} cycles, period of each miss with one change made")
    print(f"{'workload':24s} {'allowed':>7s} {'built':>6s} " + " ".join(f"{label:>18s}" for label in CHANGES))
    for name, allowed, built, periods in results:
        print(f"{name:24s} {allowed:7.0f} {built:6.0f} " +
              " ".join(f"{periods[label]:13.0f}{mark(periods[label], allowed):5s}" for label in CHANGES))
    print(f"{len(results)} misses")


def banks(args):
    depths = (1, 2, 4, 8)
    maps = bank_maps()
    for label in args.maps or maps:
        bank_map = maps[label]
        jobs = [(w, 4, bank_map, depths) for w in range(8, 513)] + [(w, 8, bank_map, depths) for w in range(8, 513, 8)]
        if args.quick:
            jobs = [job for job in jobs if job[0] % 8 == 0 or job[0] in (120, 136)]
        with Pool(args.jobs) as pool:
            results = pool.map(rm.sweep_width, jobs, chunksize=4)
        print(f"bank map: {label}")
        print(f"{'field':>5s} {'widths':>7s} {'depth':>5s} {'worst':>6s} {'at width':>8s} {'offset':>6s} {'mean':>6s} {'over 1.1':>8s}")
        for field, step in ((4, 1), (4, 8), (8, 8)):
            chosen = [r for r in results if r[1] == field and r[0] % step == 0]
            for depth in depths:
                worst = max(chosen, key=lambda r: r[2][depth][0])
                mean = sum(r[2][depth][2] for r in chosen) / len(chosen)
                over = sum(1 for r in chosen if r[2][depth][0] > 1.1)
                print(f"{field:5d} {'step ' + str(step):>7s} {depth:5d} {worst[2][depth][0]:6.3f} {worst[0]:8d} "
                      f"{worst[2][depth][1]:6d} {mean:6.3f} {over:8d}")
        for width in (120, 136):
            entry = next(r for r in results if r[0] == width and r[1] == 4)
            print(f"rows of {width} bytes, 4-byte fields: " +
                  ", ".join(f"depth {d} worst {entry[2][d][0]:.3f}" for d in depths))


def map_score(masks):
    bank_map = rm.masked_map(masks)
    values = [rm.column_cycles(width, offset, 4, bank_map, 4, rows=min(128, 65536 // width))
              for width in range(8, 513) for offset in range(min(width - 3, 16))]
    return max(values), sum(values) / len(values), masks


def light_maps(rng, count):
    """Maps with every bit of w[12:4] used, neighbouring bits on different bank bits, four inputs a bank bit."""
    maps = []
    while len(maps) < count:
        columns = [rng.choice((1, 2, 4, 8) if rng.random() < 0.7 else (3, 5, 6, 9, 10, 12)) for _ in range(9)]
        if any(a == b for a, b in zip(columns, columns[1:])):
            continue
        masks = tuple(sum(((c >> i) & 1) << m for m, c in enumerate(columns)) for i in range(4))
        if all(bin(mask).count("1") <= 3 for mask in masks):
            maps.append(masks)
    return maps


def search(args):
    import random
    candidates = light_maps(random.Random(11), 240)
    with Pool(args.jobs) as pool:
        results = pool.map(map_score, candidates, chunksize=1)
    results.sort(key=lambda r: (r[0], r[1]))
    for worst, mean, masks in results[:5]:
        print(f"worst {worst:.3f} mean {mean:.4f} masks " + " ".join(f"{m:09b}" for m in masks))


def main():
    parser = argparse.ArgumentParser(description="rate and latency model of the core")
    parser.add_argument("what", nargs="?", default="rates", choices=["rates", "causes", "banks", "search"])
    parser.add_argument("--quick", action="store_true", help="a few widths only")
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    parser.add_argument("--map", default="specification", help="bank map of the rate runs")
    parser.add_argument("--maps", nargs="*", help="bank maps of the sweep")
    parser.add_argument("--testbench", action="store_true", help="causes behind the testbench host")
    args = parser.parse_args()
    {"rates": rates, "causes": causes, "banks": banks, "search": search}[args.what](args)


if __name__ == "__main__":
    main()
