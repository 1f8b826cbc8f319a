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

## The RTL

Every bank has a queue of 32 entries in two LUT RAMs, filled by up to two
pushes a cycle from the centre and emptied into the port register one write
a cycle, with the lane data of each set in a 16-entry ring that every bank
keeps in a LUT RAM of its own. The chapter gives the design and its margins.
Four commits got it through the out-of-context run:

| Commit | Change | Out of context, seeds 1 to 3 | LUT4 (synthesis, crossbar with banks) |
|---|---|---|---|
| `0d3cd2d` | queues and one shared ring with 16 read ports | stopped in placement | 46,313 and 320 DPR16X4, the ring in flip-flops and multiplexers |
| `0591b00` | a ring for each bank | 103.69, 104.03, 104.50 MHz | 18,457 and 832 DPR16X4 |
| `dda0fa9` | push registers keep the issued parts, each bank merges its writes at the queue | 110.88, 112.07, 107.78 MHz | 16,944 and 832 DPR16X4 |
| `8faa450` | a copy of the issued parts for each bank, fill from the count, set search a cycle ahead | stopped after placement | 17,092 and 832 DPR16X4, above the check's 17,000 |
| `9c73694` | each bank copies the issue, push and bank bits apart | 131.79, 133.51, 132.52 MHz | 16,971 and 832 DPR16X4 |

The worst paths were, in turn, the issue of the centre into a merge that fed
all 16 banks (9.6 ns, 7 LUT levels), then the merge into each queue's count
and the search of every queue head for `set_done` (8.9 to 9.3 ns). At
`9c73694` they are a queue count through the room test into `blocked` and
the tail pointer through the merge into the count (7.5 to 7.6 ns):

    check_staging: PASS: clk 131.79 MHz, LUT4 16971, COMB 22805 FF 10506 RAMW 832 EBR 96
    check_staging: PASS: clk 133.51 MHz, LUT4 16971, COMB 22805 FF 10506 RAMW 832 EBR 96
    check_staging: PASS: clk 132.52 MHz, LUT4 16971, COMB 22805 FF 10506 RAMW 832 EBR 96

The crossbar with the banks met 125 MHz at 137.61 to 147.21 MHz before
(`flow/ooc/staging.sh`), so the queues cost 5 to 14 MHz of its margin.

## Full-length rate runs

    JOBS=6 tests/fullrate/run.sh width_8_uniform ... mixed_144_one                 # at fc654a4, 256 s
    JOBS=6 tests/fullrate/run.sh width_8_uniform ... mixed_144_one mixed_24_one ... # at 9c73694, 404 s

The first run repeated the figures of `runs/fullrate.md` exactly. The second
took the 21 workloads of the first and the 27 still listed as misses, with
the 20 bank-conflict entries already taken off the list:

    pass offset_145_rr2: 1.105 GB/s, 961 ns
    FAIL mixed_40_one: meets every target but is listed, take it off known_misses.txt
    18 listed misses, each with its cause in tests/fullrate/known_misses.txt
    21 passed, 9 failed

The nine that met every target were taken off the list too, so 18 misses
remain listed (`mixed_24`, `string_8`, `string_16`, `bytes_8_one`,
`bytes_32_one`, `nullbyte_1_one`). Rates in GB/s, first blocks in ns,
crossbar held in percent of the core cycles and the cycles a chunked word
from the probe:

| Workload | GB/s before | first block | crossbar held | cycles a word | GB/s after | first block | crossbar held | cycles a word |
|---|---|---|---|---|---|---|---|---|
| `width_8_uniform` | 0.915 | 1,771 | 14 | 1.28 | 1.047 | 1,358 | 1 | 1.00 |
| `width_8_rr2` | 0.730 | 2,529 | 32 | 1.96 | 1.048 | 1,289 | 0 | 1.00 |
| `width_8_hot` | 0.941 | 1,733 | 11 | 1.13 | 1.046 | 1,329 | 0 | 1.00 |
| `width_16_rr2` | 0.916 | 2,537 | 24 | 1.33 | 1.159 | 933 | 0 | 1.00 |
| `width_64_uniform` | 0.984 | 1,604 | 19 | 1.37 | 1.077 | 1,109 | 1 | 1.16 |
| `width_64_rr2` | 0.978 | 1,505 | 18 | 1.41 | 1.077 | 1,110 | 0 | 1.16 |
| `width_64_rr8` | 0.888 | 1,577 | 27 | 1.61 | 1.075 | 1,142 | 2 | 1.17 |
| `width_128_uniform` | 0.984 | 1,552 | 16 | 1.37 | 1.076 | 1,335 | 1 | 1.20 |
| `width_128_rr2` | 0.941 | 1,505 | 20 | 1.47 | 1.081 | 1,183 | 0 | 1.20 |
| `width_128_rr8` | 0.934 | 1,414 | 20 | 1.47 | 1.076 | 1,035 | 1 | 1.20 |
| `width_128_hot` | 0.990 | 1,492 | 15 | 1.36 | 1.079 | 1,256 | 0 | 1.20 |
| `mixed_136_rr2` | 0.996 | 1,390 | 20 | 1.33 | 1.125 | 1,235 | 0 | 1.09 |
| `mixed_144_one` | 0.946 | 1,405 | 28 | 1.49 | 1.121 | 1,255 | 1 | 1.09 |
| `int32_144_one` | 0.675 | 2,359 | 53 | 2.04 | 1.132 | 1,075 | 15 | 1.09 |
| `int32_144_rr2` | 0.943 | 1,664 | 32 | 1.43 | 1.148 | 948 | 0 | 1.03 |
| `int32_144_hot` | 0.913 | 1,627 | 35 | 1.50 | 1.147 | 974 | 4 | 1.03 |
| `offset_145_one` | 0.653 | 1,638 | 54 | 2.12 | 1.093 | 975 | 19 | 1.17 |
| `offset_145_uniform` | 0.896 | 1,858 | 36 | 1.53 | 1.146 | 981 | 4 | 1.02 |
| `offset_145_rr2` | 0.630 | 1,650 | 56 | 2.20 | 1.105 | 961 | 19 | 1.15 |
| `offset_145_rr8` | 1.014 | 1,024 | 27 | 1.31 | 1.152 | 881 | 0 | 1.02 |
| `offset_145_hot` | 0.808 | 1,323 | 43 | 1.70 | 1.151 | 894 | 8 | 1.02 |

Every one of the 21 now meets 1.0 GB/s and 2 us, within 0.4% to 6.1% of
the model with queues of 16. `offset_145_one` (1.093 GB/s),
`offset_145_rr2` (1.105) and `int32_144_one` (1.132) keep the most crossbar
holds, 15 to 19% of the cycles, from sets with three to five words in one
bank and from the global room, as the plan expected.

The workloads that were listed for other causes, before from
`runs/fullrate.md` at `613e675`:

| Workload | GB/s before | first block | GB/s after | first block | verdict |
|---|---|---|---|---|---|
| `mixed_24_one` | 0.861 | 1,484 | 0.912 | 1,523 | listed miss |
| `mixed_24_uniform` | 0.773 | 1,501 | 0.905 | 1,504 | listed miss |
| `mixed_24_rr2` | 0.771 | 1,497 | 0.909 | 1,511 | listed miss |
| `mixed_24_rr8` | 0.783 | 1,596 | 0.907 | 1,522 | listed miss |
| `mixed_24_hot` | 0.789 | 1,552 | 0.910 | 1,510 | listed miss |
| `mixed_40_one` | 0.962 | 1,406 | 1.035 | 1,402 | meets both, was listed |
| `mixed_40_uniform` | 0.894 | 1,406 | 1.031 | 1,384 | meets both, was listed |
| `mixed_40_rr2` | 0.904 | 1,376 | 1.035 | 1,385 | meets both, was listed |
| `mixed_40_rr8` | 0.882 | 1,425 | 1.030 | 1,369 | meets both, was listed |
| `mixed_40_hot` | 0.906 | 1,363 | 1.031 | 1,398 | meets both, was listed |
| `mixed_48_uniform` | 0.929 | 1,475 | 1.071 | 1,269 | meets both, was listed |
| `mixed_48_rr2` | 0.947 | 1,390 | 1.073 | 1,144 | meets both, was listed |
| `mixed_48_rr8` | 0.934 | 1,465 | 1.071 | 1,102 | meets both, was listed |
| `mixed_48_hot` | 0.945 | 1,404 | 1.070 | 1,123 | meets both, was listed |
| `bytes_8_one` | 0.704 | 604 | 0.722 | 611 | listed miss |
| `bytes_32_one` | 0.687 | 595 | 0.696 | 609 | listed miss |
| `string_8_one` | 0.759 | 1,625 | 0.803 | 1,631 | listed miss |
| `string_8_uniform` | 0.683 | 1,749 | 0.801 | 1,633 | listed miss |
| `string_8_rr2` | 0.682 | 1,786 | 0.800 | 1,599 | listed miss |
| `string_8_rr8` | 0.721 | 1,690 | 0.802 | 1,660 | listed miss |
| `string_8_hot` | 0.696 | 1,675 | 0.802 | 1,627 | listed miss |
| `string_16_one` | 0.833 | 1,408 | 0.870 | 1,461 | listed miss |
| `string_16_uniform` | 0.752 | 1,502 | 0.867 | 1,441 | listed miss |
| `string_16_rr2` | 0.771 | 1,482 | 0.870 | 1,452 | listed miss |
| `string_16_rr8` | 0.748 | 1,549 | 0.865 | 1,539 | listed miss |
| `string_16_hot` | 0.763 | 1,515 | 0.869 | 1,473 | listed miss |
| `nullbyte_1_one` | 0.591 | 668 | 0.670 | 682 | listed miss |

## Top-level cases and benches

    JOBS=4 tests/top/run_cases.sh     # at fc654a4, 8faa450 and 9c73694
    40 passed, 0 failed               # 2 listed misses each time

The worst first block outside the listed misses stays 1,982 ns
(`malformed_each`, and `bases_before_grant` from 1,975). The write path is
two cycles longer and `set_done` three, so the followed header-only batches
and the cases that end on a crossbar write lose up to 40 ns at `9c73694`
(`header_only_p1` 1,850 to 1,890 ns, `header_only_p2` 1,808 to 1,848,
`narrow_bytes_32` 923 to 963). The cases with long egress holds gain,
because the centre keeps filling the queues under the hold:
`header_only_p256` 8,971 to 7,351 ns, `header_only_nulls_p3` 2,303 to
2,257 ns, `narrow_mixed_8` 1,855 to 1,768 ns. The first two stay listed
misses.

The staging bench gained three checks: sets with two words in one bank in
every set run at 0.95 sets a cycle or better (512 sets), no bank write
arrives under the egress hold, and every `set_done` comes after the bank
writes of the sets it ends. Its latency case now expects the bank write 6
cycles after the take. Each check was seen to fail on a planted fault, run
on a copy of `rtl/` through `UNIT_RTL`:

| Fault | Caught by |
|---|---|
| even and odd RAMs written from the wrong push | `crossbar: queue 0 pops a write out of order` |
| room test always true | `crossbar: queue 5 overflows, 33 entries` |
| room threshold 27 instead of 18 | not caught: the bench's worst bank gets four words a set and the queue never passes 32 |
| set search blind to the queue heads | `set_done after 2 bank writes, the sets done have 4` and `crossbar: set 10 done with a write queued for bank 1` |
| hold window one cycle later in the bench | `4 bank writes under the hold` (the window is tight) |

`flow/lint.sh` is clean. `tests/unit/run_all.sh` at `9c73694` passes 13 of
the 14 benches. The front bench fails before it builds, because its case
list takes every folder under `tests/cases/` and `tests/cases/fullrate/`
holds no `ingress.txt`. It fails the same way on a copy of `fc654a4`, so it
is not a fault of the queues, and the bench was not run on them.
`flow/ooc/row_copies.sh` passes with the sweep command's copies. The
crossbar's lane data row copies that it also checked are gone, replaced by
the rings, so that part of the script was removed.

## Size

    make synth       # at fc654a4 (in a copy) and at 9c73694

| Unit | LUT4 by unit before | after |
|---|---|---|
| crossbar and staging banks | 13,917 | 20,607 |
| whole design | 51,162 | 58,062 |

The crossbar adds 832 DPR16X4 (3,328 LUT4 counted as four), of which 512 are
the lane data rings and 320 the queue entries. The plan estimated 6,700
LUT4 added, and 6,690 were measured. The design now takes about 69% of the
device's 83,640 LUT4 by this count against 61% before.

Planted-bug row 3 (`staging_bank.sv`, or-to-and in the forwarding match)
is still caught by the staging bench (`python3 scripts/mutants.py run 3`).

## Not done or not checked

- The queue's ordering rules have no Murphi model. The per-bank FIFO order,
  the room bound and the set search are checked by simulation assertions
  and the bench checks above only, and a room threshold of 27 passes them.
- The rate model lets a set push any number of writes into a queue, while
  the RTL pushes two a bank a cycle, and its room is per bank, while the
  RTL's is global. Neither difference was measured apart from the totals.
- The whole design was not placed and routed with the queues. They add
  about 6,900 LUT4 by unit and 854 DPR16X4 (832 in the crossbar, the rest
  in the write watermark's deeper queues) in the crossbar's band, where
  routing already sets the core_clk result.
- Only 48 of the 120 workloads of `make fullrate` were run at `9c73694`.
  The other 60 that passed at `613e675` and the 12 prefix-only workloads that fail
  their block comparison were not rerun.
- `make test` was not run as a whole. Its lint, unit, top-level, synthesis
  and planted-bug row 3 parts were run as above, the front bench failing as
  on `fc654a4`.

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
