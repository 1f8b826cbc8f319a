# Followed batches read before their slices land

## Cause

The full-length rate runs (`runs/fullrate.md`) found that every prefix-only
train with more than one partition lost bytes from its second batch on.
`write_watermark` takes the largest released row end at or below
`block_end_bytes`, and the egress builder drove `block_end_bytes` from its
current block whatever batch that block belonged to. While the builder still
drained the last block of batch 0, the released rows of batch 1's later
partitions were counted against that block's end, so batch 1's watermark
already lay past its block 0 when the builder came to follow it. Block 0 was
then read and cleared before its last slices landed.

The same stale bound also stands from the take of a followed batch until its
first block leaves the block queue, about four cycles, because `block_end`
keeps the previous job's last block. Zeroing the bound only while
`following` is low would therefore have left that window open.

## Fix

The builder drives `block_end_bytes` from a register, as the padded end of
its current block while it is following and holds a block (`block_valid`),
and as zero otherwise. A release then counts only against a block of the
batch that the watermark tracks. A bound one cycle old is safe: within a
followed batch it only grows, apart from zero between blocks, and at a
change of job it is zero for at least eight cycles (the end notice, the take
and the walk's first table read). `following` falls in the cycle after the
seal, and the watermark restarts no earlier than the cycle after that, so
the bound never belongs to the batch before a restart. The builder gains 14
flip-flops.

`write_watermark` itself changes only in a comment. The proposed compare of
the builder's job half with the batch's fill half is not needed in logic,
because `following` is set only for the half that fills. It is checked by
the assertion below instead. Holding `watermark`, `pair_most` and `most` at
zero while the builder does not follow is not needed either: with a zero
bound no release enters them, and the value left after the seal is never
used, because reads of a sealed half ignore the limit.

A simulation assertion in `c2r_core` keeps the ends of the watermark's
released rows of the current batch and checks every read issued while the
builder follows: the highest word read must end at or below the largest
released end inside the builder's block, or `rows_landed` must be high. The
same process checks that a followed read is of the half whose releases it
keeps and that no filling half is read without following. Compiled into the
unfixed RTL (`f5d222c` with the assertion added), it fired 52 times on seed 1
and 66 times on seed 7 of `followed_pair_rr2`:

    %Error: c2r_core.sv:616: Assertion failed in tb_top.dut.core.unnamedblk14: c2r_core: followed word 153 read with the released rows of its block ending at byte 1216
    MISS followed_pair_rr2: batch 1: 104 words differ in all

## Runs

    tests/top/run_cases.sh <three header-only lines>                            # f5d222c with the assertion
    <that build's tb_top> +case=tests/cases/fullrate/followed_pair_rr2 [+seed=7]
    tests/top/run_cases.sh <followed_pair_rr2, seed 7, three header-only lines>   # e868695
    JOBS=6 make fullrate                                                        # e868695, then d7962e9
    JOBS=6 tests/fullrate/run.sh <the twelve workloads>                         # in an export of f5d222c under build/
    JOBS=4 tests/top/run_cases.sh                                               # e868695
    tests/unit/run_all.sh                                                       # e868695
    flow/lint.sh
    UNITS=write_watermark flow/ooc/egress.sh                                    # seed 1, e868695
    UNITS=egress_builder flow/ooc/egress.sh                                     # seed 1, f5d222c and e868695

```
make fullrate at e868695:  wall time 979 s: cases and model 23 s, build 169 s, runs 787 s
                           64 passed, 9 failed (rate and latency only, no check failed)
same logs, new list:       56 listed misses ... 64 passed, 0 failed
make fullrate at d7962e9:  wall time 629 s: cases and model 25 s, build 9 s, runs 595 s
                           56 listed misses ... 64 passed, 0 failed
run_cases at e868695:      2 listed misses ... 41 passed, 0 failed (wall time 212 s)
run_all at e868695:        14 benches, 0 listed misses, 1 failed: front
lint:                      lint: clean
write_watermark:           PASS: clk reaches 160.23 MHz, target 125.00 MHz
```

## Before and after

`followed_pair_rr2` (two batches of 512 rows of `bytes_8`, round-robin over
2, CI host stalls), first block of batches 0 and 1 in ns:

| Seed | Before (f5d222c with the assertion) | After (e868695) |
|---|---|---|
| 1 | 104 words of batch 1 differ, assertion 52 times, 609 and 583 | pass, 1,598 checks, 622 and 817 |
| 7 | 132 words of batch 1 differ, assertion 66 times, 615 and 697 | pass, 1,596 checks, 622 and 623 |

The twelve workloads of the fault, input GB/s and worst first block in ns.
Before, every one failed its block comparison from batch 1 on and fired the
grant assertion of `c2r_core`, so its figures come from partly wrong runs.

| Workload | Before (f5d222c) | After (e868695, d7962e9) | Verdict after |
|---|---|---|---|
| bytes_8_uniform | 0.703, 1,771 | 0.915, 1,854 | listed miss, rate |
| bytes_8_rr2 | 0.585, 605 | 0.637, 636 | listed miss, rate |
| bytes_8_rr8 | 0.770, 624 | 0.952, 633 | listed miss, rate |
| bytes_8_hot | 0.740, 1,971 | 0.938, 1,971 | listed miss, rate |
| bytes_32_uniform | 0.744, 802 | 1.052, 1,485 | pass |
| bytes_32_rr2 | 0.730, 609 | 0.845, 622 | listed miss, rate |
| bytes_32_rr8 | 0.762, 615 | 1.013, 637 | pass |
| bytes_32_hot | 0.765, 669 | 1.076, 1,764 | pass |
| nullbyte_1_uniform | 0.423, 2,942 | 0.652, 2,942 | listed miss, rate and latency |
| nullbyte_1_rr2 | 0.588, 682 | 0.616, 702 | listed miss, rate |
| nullbyte_1_rr8 | 0.575, 2,816 | 0.676, 2,816 | listed miss, rate and latency |
| nullbyte_1_hot | 0.541, 2,642 | 0.677, 2,913 | listed miss, rate and latency |

The rate rose because the builder no longer holds the crossbar for early
reads. In `bytes_8_uniform` the probe's egress hold fell from 24% to 0% of
the core cycles and the batch end wait from 24% to 1%, and in
`nullbyte_1_uniform` from 36% to 1% and from 56% to 21%. Batch 0, which
the fault never reached, keeps its first block at uniform and hot skew and
takes 6 to 20 ns more at rr2 and rr8 (605 to 625 ns in `bytes_8_rr2`),
because the bound is registered and releases before the take no longer
count. Before, the later batches were read early and showed 549 to 731 ns
(1,087 to 2,287 ns in `nullbyte_1_uniform`). They now wait for the later
rows of each block, up to 1,854 ns in `bytes_8_uniform` and 2,913 ns in
`nullbyte_1_hot`. The nine misses are in `tests/fullrate/known_misses.txt`
with their causes.

Header-only latencies and out-of-context timing:

| Item | Before (f5d222c) | After (e868695) |
|---|---|---|
| `header_only_p1` | 1,850 ns | 1,850 ns |
| `header_only_p2 +ppm=-80` | 1,808 ns | 1,808 ns |
| `header_only_late_p2 +seed=23` | 1,844 ns | 1,844 ns |
| `write_watermark`, seed 1 | logic unchanged | 160.23 MHz, 581 LUT4, 203 CCU2C, 22 DPR16X4, 489 FF |
| `egress_builder`, seed 1 | 139.43 MHz, 2,752 LUT4, 1,867 FF | 132.75 MHz, 2,740 LUT4, 1,881 FF |

The builder's critical path after the change is the known one from
`reserved` through the output queue's room check to `phase` (7.53 ns, 5.20
ns of it routing), and before it ran from `block_head` through the block
queue's LUT RAM. Neither passes through `block_end_bytes`, so the difference
is placement. The CI line `tests/cases/fullrate/followed_pair_rr2` adds about
11 s of simulation to the top-level run.

## Not checked

- The front bench fails before it builds, at `f5d222c` as well: its
  `run.sh` takes every folder under `tests/cases/` as a case and finds no
  `ingress.txt` in `tests/cases/fullrate/`, which holds the short cases in
  folders of their own. The front units are not touched by this change.
- `run_cases.sh` takes a case name with a slash as a path from the current
  directory, so the new CI line needs the run to start at the repository
  root, as `make` does.
- Out-of-context timing ran on seed 1 only. The whole design was neither
  synthesized nor placed, so the cross-die route of the registered
  `block_end_bytes` is not timed. `make test`, the planted-bug checks and
  coverage were not run.
- The latency causes listed for `nullbyte_1` (the first frame waits for
  whole blocks of 2-byte rows near the end of the slice pass) were read from
  the hold rule and agree with the prefix sum of 64 cycles and a pass of 180
  cycles, about 2.6 us, but were not traced.
- The egress unit bench does not drive the watermark from the builder's
  bound, so the fix is covered by the top-level case and the core assertion
  only.
