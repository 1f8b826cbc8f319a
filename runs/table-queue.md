# Block table queue shared by two batches (design review row 35)

## Cause

The cursor engine writes a batch's block table entries four a cycle during
its 64-cycle readout, and the core's four queues (64 entries each, one per
lane) write them one a cycle into the egress block table of the filling half.
With 256 occupied partitions that takes 256 cycles, longer than a short batch
takes to end. The next batch's readout then wrote its entries into the same
queues, lane 0 first, so they went into the first batch's table, and the
queue of lane 3 could take a 65th entry over its head. Batch control saw
`bases_valid && queues drained`, but the engine's `bases_valid` is cleared by
the next `batch_start`, so the first batch was sealed only on the next
batch's bases. In `table_queue_p256` batch 0 sent the blocks of batch 1's
partitions 0 to 3 and batch 1 ended with no block.

## Fix (rtl/core/c2r_core.sv)

- The first row group of a batch is taken (`row_valid` to the engine and
  `row_ready` to the front held low) only once every queue is empty and no
  entry is on the block lanes. The queues then hold one batch's entries at a
  time, at most 64 on a lane, and the next batch's are written only after the
  previous batch's have left.
- Batches are numbered by their `batch_start` pulses (4-bit epoch). The
  queues carry the epoch of the queued batch, taken at its `rows_done`. The
  entries are written only while that batch fills, wait while it is the
  batch the parser reads, and are discarded at once when it is neither (a
  dropped batch).
- Batch control gets a flag of the filling batch's own bases (set at the
  rise of the engine's `bases_valid` for that batch's readout, kept for the
  filling batch until the next grant) with its own `oversize` bit, high only
  once none of its entries is left in a queue and the last one is written.
- Simulation assertions: a `rows_done` while entries are queued, a queue
  overflow.

No width or depth changes; the queues keep 64 entries of 50 bits a lane.

## Runs

All from the worktree, on the shared machine (15 cores). The figures before
are from a `git archive` of 96d31f6 given to the same bench and case folders
with `TOPTB_TREE`, so every case runs with the same plusargs and skews.

    TOPTB_TREE=/tmp/c2r-base tests/top/run_cases.sh    # before, 96d31f6
    tests/top/run_cases.sh                             # after, 229dd31

Before: 30 passed, 0 failed, 4 listed misses (`table_queue_p256` a miss of
the block order). After: 32 passed, 0 failed, 3 listed misses (the latency
misses `header_only_p256`, `header_only_nulls_p3`, `bases_before_grant`).
`table_queue_overlap`, new, fails before: batch 0 sends 256 wrong blocks
(`batch 0 word 0`), batch 1 ends with no block, batch 0's first block comes
5,816 ns after its last input word.

First-block latency in ns, with the batch index in brackets:

| Case line | Before (96d31f6) | After (229dd31) |
|---|---|---|
| `basic_mixed` | 1,055 (0), 909 (1), 1,096 (2), 107 (3) | 1,055 (0), 909 (1), 1,096 (2), 107 (3) |
| `basic_mixed +ppm=-95 +wander_ppm=5 +skew_ps=6000 +seed=7 +stall=30` | 837 (0), 745 (1), 640 (2), 160 (3) | 837 (0), 745 (1), 640 (2), 160 (3) |
| `width_sweep +ppm=40 +seed=3` | 1,662 (0), 1,140 (1), 1,254 (2), 990 (3), 1,077 (4), 792 (5), 880 (6) | 1,662 (0), 1,140 (1), 1,254 (2), 990 (3), 1,077 (4), 792 (5), 880 (6) |
| `malformed_each +seed=5` | 1,955 (0), 1,903 (9) | 1,955 (0), 1,903 (9) |
| `bases_before_grant` | 5,616 (2) | 5,616 (2) |
| `table_queue_p256` | 1,795 (0) | 1,442 (0), 60 (1) |
| `table_queue_overlap` | not in the list | 1,442 (0), 1,147 (1), 60 (2), 367 (4) |
| `wrong_format +ppm=-60` | 1,808 (1) | 1,808 (1) |
| `int64_aligned` | 1,728 (0) | 1,728 (0) |
| `string_misaligned +seed=11` | 882 (0) | 882 (0) |
| `narrow_bytes_8` | 1,655 (0) | 1,655 (0) |
| `narrow_bytes_32 +ppm=-20` | 903 (0) | 903 (0) |
| `narrow_shorts_8` | 1,608 (0) | 1,608 (0) |
| `narrow_mixed_8 +seed=13` | 1,828 (0) | 1,828 (0) |
| `round_robin_p2` | 902 (0) | 902 (0) |
| `round_robin_p4 +ppm=75` | 904 (0) | 904 (0) |
| `round_robin_p8` | 902 (0) | 902 (0) |
| `rows_120 +seed=17` | 1,156 (0) | 1,156 (0) |
| `rows_136` | 1,169 (0) | 1,169 (0) |
| `late_single_row` | 1,284 (0) | 1,284 (0) |
| `header_only_p1` | 1,843 (0) | 1,843 (0) |
| `header_only_p2 +ppm=-80` | 1,788 (0) | 1,788 (0) |
| `header_only_p256` | 8,965 (0) | 8,965 (0) |
| `header_only_late_p2 +seed=23` | 1,837 (0) | 1,837 (0) |
| `header_only_nulls_p3 +ppm=30` | 2,283 (0) | 2,283 (0) |
| `exact_64k_single +stall=0` | 868 (0) | 868 (0) |
| `oversize_65537` | none measured | none measured |
| `oversize_81920` | none measured | none measured |
| `two_partitions_40k` | none measured | none measured |
| `drop_while_sending` | 1,835 (0), 1,169 (2) | 1,835 (0), 1,169 (2) |
| `rx_reset_mid_batch` | 1,812 (2) | 1,812 (2) |
| `tx_reset_mid_drain +ppm=-50` | 1,021 (1), 60 (2) | 1,021 (1), 60 (2) |
| `core_reset_mid_batch` | 1,839 (0), 1,033 (1) | 1,839 (0), 1,033 (1) |
| `reg_reset_mid_batch +seed=19` | 875 (1), 60 (2) | 875 (1), 60 (2) |
| `clock_stop_mid_batch` | 1,835 (0), 1,839 (2) | 1,835 (0), 1,839 (2) |

Only `table_queue_p256` changes: batch 0 is sealed once its own 256 entries
are in its table instead of on batch 1's bases (1,795 to 1,442 ns), and batch
1 now has its blocks. The hold of the next batch's first row group was taken
in `table_queue_p256` (43 cycles) and `table_queue_overlap` (130 cycles) and
in no other case, and the entries of a dropped batch were discarded in
`table_queue_overlap` and `malformed_each`; these counts come from a probe
bound into `c2r_core` for one run and not committed.

Planted in copies of `c2r_core` (both cases run):

| Fault | table_queue_p256 | table_queue_overlap |
|---|---|---|
| no hold of the first row group | wrong blocks (`batch 0 word 206`, 217 of 256 blocks) | assertion: queue 3 overflows |
| the engine's `bases_valid` and `oversize` for batch control | time-out, 0 of 2 records | time-out, 0 of 5 records |
| entries offered to any filling batch (no epoch check) | pass | pass |

The last passes because no case queues a later batch's entries while the
filling batch still waits for its seal; with the hold that window is only the
seal's settling after the queues empty.

Other checks at 229dd31: `flow/lint.sh` clean, `tests/unit/egress/run.sh`
16 passed.

Synthesis (`SYNTH_OUT=... flow/synth.sh`, the whole design, 96d31f6 against
229dd31): LUT4 43,080 to 43,085, TRELLIS_FF 30,731 to 30,749, CCU2C 3,634 to
3,637, DP16KD 144 and TRELLIS_DPR16X4 706 unchanged. By `flow/unit_sizes.py`
the total is 53,172 to 53,183 LUT4; the block table queue unit reads 299 and
282 and its neighbours move by up to 212, since cells go to the unit whose net
they drive. The queues stay at 8 EBR.

Seen on the way, not changed: `malformed_each` without `+seed=5` (seed 1)
misses the latency limit at 5,244 ns for batch 9 before and after the fix,
and a batch of one 1-byte column with 4 to 8 rows (4 rows in 4 partitions,
4 rows in one, 5 or 8 rows in 4) sends zero block words before and after the
fix, while 12 rows, or one I32 or I64 column, pass; neither is a CI case.
