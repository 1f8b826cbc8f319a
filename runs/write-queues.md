# Write queues in the crossbar

The crossbar kept one head register a bank, so a set with two words in one
bank held the centre a second cycle and bank conflicts were the largest
cause of the misses of the full-length rate runs (`runs/fullrate.md`). This
record holds the figures that sized the per-bank write queues of
"Staging memory", section "Write queues", and the runs of the RTL that
followed.

## Depth from the rate model

The rate model as built at `9ef4210` has a queue depth option. It was run
from a copy of that commit's `model/` with `model/make_fullrate.py` of
`fc654a4` beside it, which builds the same trains as `make fullrate`, with
the testbench host's round trip of 28 cycles and the RTL's window of 8
units. The script calls `Core(works, queue_depth=d, bank_map=m, window=8,
round_trip=TESTBENCH_ROUND_TRIP_CYCLES)` and measures rate and first block
as `make_fullrate.py` does.

    python3 depths.py width_8_rr2,...,mixed_144_one          # depths 1, 2, 3, 4, 8, both maps
    DEPTHS=16 SPEC_ONLY=1 python3 depths.py int32_144_one,...  # depth 16, specification's map

A few lines of its output:

    offset_145_rr2       spec      depth 1  0.626 GB/s   2277 ns  peak 5
    offset_145_rr2       spec      depth 4  1.023 GB/s   1295 ns  peak 5
    offset_145_rr2       spec      depth 8  1.157 GB/s    975 ns  peak 8
    offset_145_rr2       proposed  depth 2  1.157 GB/s    933 ns  peak 3
    offset_145_rr2       spec      depth 16  1.157 GB/s    975 ns  peak 16

| Workload | RTL at 613e675 | depth 1 | 2 | 3 | 4 | 8 | first block at 8, ns | queue peak at 8 | proposed map at 1 | proposed at 8 |
|---|---|---|---|---|---|---|---|---|---|---|
| width_8_rr2 | 0 | 0.727 | 1.034 | 1.046 | 1.046 | 1.046 | 1,109 | 3 | 1.046 | 1.046 |
| width_8_uniform | 0.915 | 0.910 | 1.040 | 1.046 | 1.046 | 1.046 | 1,109 | 4 | 0.902 | 1.046 |
| width_8_hot | 0.941 | 0.935 | 1.046 | 1.046 | 1.046 | 1.046 | 1,119 | 3 | 0.937 | 1.046 |
| width_16_rr2 | 0 | 0.915 | 1.157 | 1.157 | 1.157 | 1.157 | 965 | 3 | 1.157 | 1.157 |
| int32_144_one | 9 | 0.676 | 0.980 | 1.152 | 1.152 | 1.152 | 1,026 | 8 | 1.119 | 1.152 |
| int32_144_rr2 | 0.943 | 0.965 | 1.152 | 1.152 | 1.152 | 1.152 | 973 | 5 | 0.820 | 1.152 |
| int32_144_hot | 0.913 | 0.925 | 1.152 | 1.152 | 1.152 | 1.152 | 994 | 8 | 1.146 | 1.152 |
| offset_145_one | 0.653 | 0.645 | 0.875 | 1.017 | 1.122 | 1.157 | 975 | 8 | 1.092 | 1.157 |
| offset_145_uniform | 0.896 | 0.903 | 1.160 | 1.160 | 1.160 | 1.160 | 949 | 7 | 0.909 | 1.160 |
| offset_145_rr2 | 9 | 0.626 | 0.790 | 0.936 | 1.023 | 1.157 | 975 | 8 | 1.133 | 1.157 |
| offset_145_rr8 | 1.014 | 1.037 | 1.157 | 1.157 | 1.157 | 1.157 | 922 | 7 | 1.000 | 1.157 |
| offset_145_hot | 0.808 | 0.809 | 1.143 | 1.157 | 1.157 | 1.157 | 893 | 8 | 0.972 | 1.157 |
| width_64_uniform | 0.984 | 0.991 | 1.078 | 1.078 | 1.078 | 1.078 | 1,055 | 5 | 0.988 | 1.078 |
| width_64_rr2 | 0.978 | 0.991 | 1.079 | 1.079 | 1.079 | 1.079 | 1,119 | 3 | 1.005 | 1.079 |
| width_64_rr8 | 2 | 0.899 | 1.075 | 1.080 | 1.080 | 1.080 | 1,146 | 5 | 1.044 | 1.080 |
| width_128_uniform | 0.984 | 0.991 | 1.081 | 1.081 | 1.081 | 1.081 | 1,245 | 5 | 0.997 | 1.081 |
| width_128_rr2 | 0.941 | 0.956 | 1.083 | 1.084 | 1.084 | 1.084 | 1,178 | 4 | 1.014 | 1.084 |
| width_128_rr8 | 0.934 | 0.947 | 1.080 | 1.081 | 1.081 | 1.081 | 1,031 | 6 | 1.066 | 1.081 |
| width_128_hot | 0.990 | 0.996 | 1.082 | 1.082 | 1.082 | 1.082 | 1,205 | 4 | 1.017 | 1.082 |
| mixed_136_rr2 | 0.996 | 1.029 | 1.127 | 1.127 | 1.127 | 1.127 | 1,165 | 4 | 1.118 | 1.127 |
| mixed_144_one | 0.946 | 0.962 | 1.126 | 1.126 | 1.126 | 1.126 | 1,202 | 8 | 1.126 | 1.126 |

At depth 8 every workload reaches the rate of the link or the chunker with
the specification's map, and the proposed map adds nothing there, so the
specification's map is kept. At depth 16 the model fills one queue to 10
(`int32_144_one`), 13 (`offset_145_one`), 15 (`mixed_144_one`) and 16
(`offset_145_rr2`, `offset_145_hot`) entries at unchanged rates.

## Sets with three or more words in one bank

The model pushes any number of a set's writes into a queue in one cycle, and
the RTL pushes two. The sets of the first batch of each workload were split
by the model's own `batch_work` and `centre_cycles` (`sets.py`, same copy),
and each set was counted by the most words it puts into one bank:

| Workload | sets | 1 | 2 | 3 | 4 | 5 | extra centre cycles a set with two write ports |
|---|---|---|---|---|---|---|---|
| width_8_uniform | 512 | 349 | 156 | 6 | 1 | 0 | 0.014 |
| width_8_hot | 512 | 386 | 123 | 3 | 0 | 0 | 0.006 |
| width_8_rr2 | 512 | 0 | 512 | 0 | 0 | 0 | 0.000 |
| width_16_rr2 | 1,536 | 1024 | 512 | 0 | 0 | 0 | 0.000 |
| int32_144_one | 4,104 | 428 | 2796 | 368 | 512 | 0 | 0.214 |
| int32_144_rr2 | 4,104 | 1868 | 2236 | 0 | 0 | 0 | 0.000 |
| int32_144_hot | 4,104 | 1704 | 2036 | 348 | 16 | 0 | 0.089 |
| offset_145_one | 4,068 | 333 | 2659 | 591 | 461 | 24 | 0.270 |
| offset_145_uniform | 3,960 | 1648 | 2020 | 281 | 11 | 0 | 0.074 |
| offset_145_rr2 | 4,068 | 306 | 2765 | 147 | 838 | 12 | 0.248 |
| offset_145_rr8 | 4,068 | 2411 | 1657 | 0 | 0 | 0 | 0.000 |
| offset_145_hot | 3,816 | 1064 | 2278 | 433 | 39 | 2 | 0.125 |
| width_64_uniform | 4,353 | 3311 | 1002 | 40 | 0 | 0 | 0.009 |
| width_64_rr2 | 4,459 | 3737 | 717 | 5 | 0 | 0 | 0.001 |
| width_64_rr8 | 4,468 | 2539 | 1740 | 183 | 6 | 0 | 0.042 |
| width_128_uniform | 4,434 | 3677 | 736 | 19 | 2 | 0 | 0.005 |
| width_128_rr2 | 4,564 | 3846 | 708 | 10 | 0 | 0 | 0.002 |
| width_128_rr8 | 4,585 | 3535 | 1015 | 33 | 2 | 0 | 0.008 |
| width_128_hot | 4,282 | 3533 | 736 | 13 | 0 | 0 | 0.003 |
| mixed_136_rr2 | 4,271 | 2036 | 2200 | 35 | 0 | 0 | 0.008 |
| mixed_144_one | 4,260 | 2750 | 1468 | 35 | 7 | 0 | 0.010 |

With the proposed map the same count gives 0.000 extra cycles a set for
`int32_144_one`, `offset_145_one` and `offset_145_rr2`, 0.006 for
`int32_144_hot`, 0.017 for `offset_145_hot` and 0.068 for
`offset_145_uniform`.

## Scripts

Both ran from the copy of `model/` described above.

`depths.py`:

    import sys, json, os
    from multiprocessing import Pool
    import make_fullrate as mf
    from c2r_model import ratemodel as rm
    from c2r_model import formats as f
    from c2r_model.cases import item_from_batch
    
    NAMES = sys.argv[1].split(",")
    DEPTHS = [int(d) for d in os.environ.get("DEPTHS", "1,2,3,4,8").split(",")]
    MAPS = {"spec": rm.bank_of, "proposed": rm.masked_map(rm.PROPOSED_MASKS)}
    if os.environ.get("SPEC_ONLY"): MAPS.pop("proposed")
    
    def figures(works, depth, bank_map):
        core = rm.Core(works, queue_depth=depth, bank_map=bank_map, window=8, round_trip=rm.TESTBENCH_ROUND_TRIP_CYCLES).run()
        columnar = sum(w.columnar_bytes for w in works)
        span = core.last_arrival[-1] - core.first_arrival[0] + 1 / rm.PAYLOAD_WORDS_PER_CYCLE
        fixed = sum(rm.FIXED_NS.values())
        latency = 0.0
        for b in range(len(works)):
            previous = core.egress_end(b - 1, core.done) if b else 0
            start = max(core.last_arrival[b], previous)
            latency = max(latency, fixed + (max(core.done[b], previous) - start) / rm.CORE_HZ * 1e9)
        return columnar / (span / rm.CORE_HZ) / 1e9, latency, core.queue_peak
    
    def job(args):
        name, mapname, depth = args
        entry = [e for e in mf.read_list(mf.WORKLOADS) if e["name"] == name][0]
        items = [item_from_batch(b) for b in mf.train(entry)]
        works = [rm.batch_work(i.data) for i in items]
        g, l, q = figures(works, depth, MAPS[mapname])
        return name, mapname, depth, g, l, q
    
    if __name__ == "__main__":
        jobs = [(n, m, d) for n in NAMES for m in MAPS for d in DEPTHS]
        with Pool(5) as pool:
            for r in pool.imap(job, jobs):
                print("%-20s %-9s depth %d  %.3f GB/s  %5.0f ns  peak %d" % r, flush=True)

`sets.py`:

    import sys, os
    from collections import Counter
    import make_fullrate as mf
    from c2r_model import ratemodel as rm
    from c2r_model.cases import item_from_batch
    MAP = rm.masked_map(rm.PROPOSED_MASKS) if os.environ.get("MAP") == "proposed" else rm.bank_of
    for name in sys.argv[1].split(","):
        entry = [e for e in mf.read_list(mf.WORKLOADS) if e["name"] == name][0]
        items = [item_from_batch(b) for b in mf.train(entry)][:1]
        works = [rm.batch_work(i.data) for i in items]
        hist = Counter()
        for w in works:
            for word in w.words:
                for s in word.sets:
                    hist[rm.centre_cycles(s, MAP)] += 1
            for sl in w.slice_chunks:
                pass
        tot = sum(hist.values())
        extra2 = sum(n * max(0, -(-m // 2) - 1) for m, n in hist.items())
        print(name, tot, dict(sorted(hist.items())), "extra cycles with 2 ports %.3f a set" % (extra2 / tot))
