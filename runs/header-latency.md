# Header-only batches: the egress follows the slices

## Cause

A header-only batch ends with the offset array that fixes its row sizes, so
every prefix slice (the 16-bit lengths) is written after the last input
word: the prefix sum over 64 groups first, then 2,048 slices at four a cycle.
The egress started a batch only at its seal, so its first block header left
7.2 to 9.0 us after the last word (run record of the header-only work gate).

## Fix

A batch whose rows are all prefixes (every row size equals the prefix size)
writes nothing but slices, each lane emits slice k of all its rows before
slice k+1, and a row is complete once its last slice is in staging. Batch
control now offers such a batch to the egress once the parser has committed
it (last word taken, bases valid without oversize, block table drained),
before its seal. `write_watermark` counts each lane's chunks as the crossbar
takes them, marks the last slice pass, learns from the crossbar's new
`set_done` when a set's writes are in the block RAM, and releases rows in
row order, four at a time. The watermark is the largest end of a released
row inside the builder's current block. The builder reads a word of that
block only below the watermark (or once every row has landed), sends a
block's header with its first word, and sends the end notice only after the
seal.

The filling half's read port serves partial writes and its write port the
writes and the clear one cycle after each egress read. The builder therefore
holds the crossbar's centre (`crossbar_hold`, ORed into its registered stall)
and reads only when the hold was on 2 and 4 cycles earlier, so that no
partial read and no stage-2 write meets the read or its clear. The
assertions of `staging_bank` check both ports in every top-level case.

## Runs

All runs are from the worktree at the commits named, on the shared machine
(15 cores). The figures before are from a `git archive` of 5c928f2 with the
new case folders copied in.

    tests/top/run_cases.sh          # every line of tests/top/ci_cases.txt
    tests/unit/run_all.sh
    flow/lint.sh
    python3 -m pytest -q model/tests
    flow/ooc/egress.sh

Report lines:

    pass header_only_p1 (1085 checks, 1 batches measured, worst 1843 ns, 0 exempt around faults)
    pass header_only_p2 +ppm=-80 (1085 checks, 1 batches measured, worst 1788 ns, 0 exempt around faults)
    listed miss header_only_p256: MISS header_only_p256: batch 0: first block 8965 ns after its last input word
    pass header_only_late_p2 +seed=23 (1087 checks, 1 batches measured, worst 1837 ns, 0 exempt around faults)
    listed miss header_only_nulls_p3 +ppm=30: MISS header_only_nulls_p3: batch 0: first block 2283 ns after its last input word

A probe bound into `c2r_core` for the run (not in the repository) gave this
split for `header_only_p1`:

| Step | Time (ns) |
|---|---|
| `rows_done` to `bases_valid` (prefix sum and block table) | 789 |
| `bases_valid` to the job take | 21 |
| take to the first watermark | 256 |
| first watermark to the first hold | 53 |
| first hold to the first egress FIFO write | 139 |

## Latency before and after

First block latency in ns, worst batch of each line of
`tests/top/ci_cases.txt`:

| Case | Before (5c928f2) | After (37bae69) |
|---|---|---|
| `basic_mixed` | 1,096 | 1,096 |
| `basic_mixed +ppm=-95 +wander_ppm=5 +skew_ps=6000 +seed=7 +stall=30` | 837 | 837 |
| `width_sweep +ppm=40 +seed=3` | 1,662 | 1,662 |
| `malformed_each +seed=5` | 1,955 | 1,955 |
| `wrong_format +ppm=-60` | 1,808 | 1,808 |
| `int64_aligned` | 1,728 | 1,728 |
| `string_misaligned +seed=11` | 882 | 882 |
| `narrow_bytes_8` | 1,848 | 1,655 |
| `narrow_bytes_32 +ppm=-20` | 1,017 | 850 |
| `narrow_shorts_8` | 1,782 | 1,608 |
| `narrow_mixed_8 +seed=13` | 1,828 | 1,828 |
| `round_robin_p2` | 902 | 902 |
| `round_robin_p4 +ppm=75` | 904 | 904 |
| `round_robin_p8` | 902 | 902 |
| `rows_120 +seed=17` | 1,156 | 1,156 |
| `rows_136` | 1,169 | 1,169 |
| `late_single_row` | 1,324 | 1,284 |
| `header_only_p1` | 7,271, listed miss | 1,843 |
| `header_only_p2 +ppm=-80` | 7,176, listed miss | 1,788 |
| `header_only_p256` | 9,005, listed miss | 8,965, listed miss |
| `header_only_late_p2 +seed=23` | 7,265, fails | 1,837 |
| `header_only_nulls_p3 +ppm=30` | 2,497, fails | 2,283, listed miss |
| `exact_64k_single +stall=0` | 862 | 862 |
| `oversize_65537`, `oversize_81920`, `two_partitions_40k` | no block | no block |
| `drop_while_sending` | 1,835 | 1,835 |
| `rx_reset_mid_batch` | 1,812 | 1,812 |
| `tx_reset_mid_drain +ppm=-50` | 1,021 | 1,021 |
| `core_reset_mid_batch` | 1,839 | 1,839 |
| `reg_reset_mid_batch +seed=19` | 875 | 875 |
| `clock_stop_mid_batch` | 1,839 | 1,839 |

The narrow cases are followed too, since their rows are prefixes, and gain
100 to 190 ns. `narrow_mixed_8` has a 4-byte column and is not followed.
Every other case runs as before, since its batches are taken at the seal.
The two new cases were run before the change from the archive of 5c928f2.

## Cost

The holds stop the slices for every two words read and for four cycles
before each hold's first read. The first version held the crossbar while
any word was readable and chased the watermark, and the slice phase of the
header-only batch of P = 1 (take to `batch_end`) took 9.9 us. Holding from
32 readable words to the limit seen at the start took it to 9.1 us
(855 cycles, against 512 cycles of slices with the egress at the seal), at
the same latency. `header_only_p1` now ends 0.68 us later in simulated time
than before.

Synthesis of the whole design (`flow/synth.sh`, Yosys 0.69), 5c928f2 against
37bae69:

| Cell | Before | After |
|---|---|---|
| LUT4 | 53,325 | 53,818 |
| CCU2C | 3,813 | 4,064 |
| TRELLIS_DPR16X4 | 960 | 982 |
| TRELLIS_FF | 41,005 | 41,494 |
| LUT4 by unit (CCU2C as two, DPR16X4 as four) | 64,791 | 65,874 |

The total grows by 1,083 LUT4 by unit (1.7%) and 489 flip-flops. The batch
control and egress builder unit, which now holds the watermark, grows from
3,911 to 4,551. The other units also moved by up to 790 LUT4 in either
direction without a change of their own, so only the total is a fair figure.
The design has not been placed, so the 83% of LUT cells of the last
placement is not updated.

Out of context (`flow/ooc/egress.sh`, seeds 1 to 3, 125 MHz clock):

| Unit | Before (5c928f2) | After (37bae69) |
|---|---|---|
| `egress_builder` | 81.84, 83.26, 83.31 MHz | 81.85, 87.46, 83.77 MHz |
| `write_watermark` | | 131.82 MHz (seed 1) |

The builder missed 125 MHz before this work. With the follow logic and
before its row sum was moved a cycle later it reached 80.67, 82.76 and
81.17 MHz, with the read limit compare on its critical path. The path now
runs from `block_word` through the block end compare and the block pop into
the read stage and the output reservation, as before.

Crossbar with the staging banks out of context (`flow/ooc/staging.sh`,
125 MHz, the committed floorplan of the banks):

| Seed | Before (5c928f2) | After (37bae69) |
|---|---|---|
| 1 | 124.21 MHz | 121.40 MHz |
| 2 | 125.30 MHz | 121.37 MHz |
| 3 | 120.42 MHz | 123.90 MHz |
| 4 | | 123.61 MHz |
| 5 | | 125.41 MHz, passes `check_staging.py` |

The figures before repeat run 8 of the crossbar's run record exactly. The
netlist maps to 18,806 LUT4 and 16,905 flip-flops, against 18,823 and
16,904. The change adds the hold to the registered stall and the `set_done`
flip-flop. The critical path of seed 1 runs from `pending` through the
centre's issue into a port register (8.24 ns, 6.94 ns of it routing), and
those of seeds 2 and 3 in a bank from `syndrome2` through the poison test
into the EBR write data, the path of run 8. Neither contains the new logic.
The unit spreads by about 4% over seeds either way (120.42 to 125.30 MHz
before, 121.37 to 125.41 MHz after), so the committed seed 1 now misses by
0.24 ns instead of 51 ps, and seed 5 meets 125 MHz where seed 2 did before.

## Checks that failed on purpose

Copies of the design with one fault each:

| Fault | Caught by |
|---|---|
| filling half read with the hold of 2 cycles before only | `staging_bank` "write and clear on one half" in `header_only_p2` and `header_only_nulls_p3`; egress unit bench, reads without the hold |
| rows released when their last slice is taken, not when it lands | wrong block words in `narrow_bytes_8` and `narrow_shorts_8`; the header-only cases passed |
| end notice of a followed batch not held for the seal | `batch_control` assertion in the egress unit bench |

A false set queue overflow of the first version (a 32-bit difference of two
4-bit pointers) failed every top-level case and was fixed before the first
commit of the RTL.

## Not checked

- A tx reset while a batch is followed, at the top level. With the fault
  on word k of the next batch, k of 40 or less left the host before the
  batch's commit and k of 56 or more only after its seal, because the work
  gate holds the credit while the slices drain. The egress unit bench covers
  the flush.
- An uncorrectable error in a followed block: the top-level testbench
  cannot inject one.
- The overflow of the watermark's lane queues (16 rows of skew).
- The rate cost of the holds in a full-length run; no rate run exists.
- Place and route of the whole design with the change.
