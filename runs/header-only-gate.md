# Header-only batches and the work gate

`tests/top/run_cases.sh` was run on the 30 lines of `tests/top/ci_cases.txt`
from a `git archive` copy of 572eba1. 27 passed. `header_only_p1`,
`header_only_p2` and `header_only_p256` timed out with no notice:

```
FAIL header_only_p1: MISS header_only_p1: time-out after 457 us: 0 of 1 records received, 1 batches in flight
```

## Cause

The offset array is the last section of a header-only batch. Each row's only
prefix slice (its 2-byte length) is complete once its offset is read, but it
can be written only after the bases, and the bases follow `rows_done`, which
needs the last offset. The lanes' pending counts reached about 512 slices,
and `work_backlog` passed them to `credit_control` as queued work. The unit
that holds the last offsets is granted only while the backlog and the priced
words stay under 94 cycles, which never happened, because that backlog drains
only after the unit arrives. The fallback for a starved FIFO compares the same
backlog, so it did not open either.

## Fix

`c2r_core` now gives the gate a backlog that leaves out slices held for the
bases. From the parser's `batch_start` until `bases_valid`, the gate sees the
smaller of `work_backlog` and the backlog at `batch_start` less one slice a
cycle, which covers the previous batch's slices still draining. After the
bases the full backlog counts again, so batches whose bases arrive before
their last unit are unchanged. The work gate section of the link protocol
chapter describes the rule.

## Results

| Case | Before (572eba1) | After |
|---|---|---|
| `header_only_p1` | time-out, no notice | ends, 7,271 ns latency |
| `header_only_p2 +ppm=-80` | time-out, no notice | ends, 7,176 ns latency |
| `header_only_p256` | time-out, no notice | ends, 9,005 ns latency |
| other 27 lines | pass | pass, same worst latency in each |
| unit benches | 9 of 9 | 9 of 9 |

The three cases now fail on the latency check only, with every block word,
notice and counter correct:

```
latency of batch 0: 7271 ns
MISS header_only_p1: batch 0: first block 7271 ns after its last input word
checks 1084, misses 1, bad egress frames 0, stray words 0, new epochs 0
```

A bound monitor (outside the repository) gave this split for
`header_only_p1`, at a core cycle of 10.67 ns:

| Step | Time |
|---|---|
| core takes the last pair to `rows_done` | 53 ns |
| `rows_done` to the first slice (prefix sum over all 64 groups) | 938 ns |
| 2,048 slices, four lanes, 512 cycles | 5,450 ns |
| last slice to `batch_end` and seal | 138 ns |
| seal to the first egress FIFO write | 160 ns |

In `header_only_p256` the same slices take 672 cycles instead of 512. The
crossbar holds all four lanes for a cycle whenever two of their chunks hit
the same bank at different words, and with 256 partitions the four slices of
a cycle land in unrelated banks, about one cycle in three.

## Not fixed here

The 2 us target is out of reach for these batches as built, because every
slice waits for the prefix sum and the egress starts only at the seal. Block
ordered slice writes with a watermark the egress follows, or per-bank write
queues in front of the crossbar's bank check, would shorten the slice time.
Neither is a local change.

The carried backlog assumes the previous batch's slices drain at a slice a
cycle. Crossbar stalls make the real drain slower, and the last unit of a
batch whose header is taken while those slices drain can then be granted
somewhat early. No case measures that.

## Notice crossing after a core reset

In `core_reset_mid_batch` a second confirmation of batch 0 reached batch
control right after the core reset, and `confirm_mismatch` rose:

```
137291490 P notice_sent 0
155775668 P notice_sent 0
155786334 P confirm mismatch
```

The crossing that carries `link_tx`'s confirmations reset its core side with
the core reset and its tx side with the tx reset only. The core side's
acknowledge went back to zero while the request stayed toggled, so the last
confirmation was delivered again. A tx reset alone does the same in the other
direction. Both sides are now reset by either domain's reset, each through
its own synchronizer. After the change the repeat is gone, the notices of
`tx_reset_mid_drain` are unchanged (0, 1, 2), and the 30 lines give the same
results and latencies as before. The record ring was empty at that point in
every case run, so no test result changed.
