# Short batches of one narrow column (design review row 41)

## Cause

A batch of 1 to 8 rows whose only column is 1 or 2 bytes wide sent every
block header with zero block words. Each row has a one-slice prefix, so each
lane emits one or two slices once the bases are valid. The emitter reads a
slice's stores, registers the outputs in a load stage and only then writes
the chunk into the lane's queue. The parser left its last state when every
lane had emitted its last slice, no queue held a slice and the scatter lanes
were empty, so with one or two slices per lane it raised `batch_end` while
they were still in the read and load stages. `batch_end` withdraws the
grant, and a scatter lane presents nothing without it, so the slices stayed
in the scatter queues until the next header restarted them.

A probe bound into the testbench for one run (not committed) showed it in
one batch of 4 rows, one row a lane:

    133835706 PROBE lane0 staged op=2 row=0 rows=1 rw=0001 en=1111 addr0=0 data0=00000002
    134635656 PROBE lane0 written=0 before=1 after=1 slice=0 row=0 read=1 enable=1 done=0 rows=1
    134656988 PROBE batch_end
    134656988 PROBE lane0 built part=0 off=0 data=00000002 len=1 ring=00000002

With 9 rows or more a lane emits three slices or more, and the queue holds
the first while the last is read, so those batches passed. A 4-byte column
has no prefix and passed at every size.

## Fix (rtl/core/meta_lane.sv, rtl/core/front_path.sv)

- Each lane reports `slice_busy` while a slice is in its read stage, its load
  stage or its queue, and the front end is idle only when no lane is busy.
- Simulation assertion in `front_path`: no slice or chunk of a batch is left
  in a lane, the chunker's requests or a scatter lane after its `batch_end`.
  It stopped the front bench at `one_byte_column` on the design before the
  fix.

No width, depth or clock changes.

## Runs

Before is the build of 56e564e, after is 0e96706, both on the same case
folders with the same plusargs, three cases at a time.

    JOBS=3 tests/top/run_cases.sh            # before: 32 passed, 3 listed misses
    JOBS=3 tests/top/run_cases.sh            # after: 36 passed, 4 listed misses, 206 s
    tests/unit/front/run.sh                  # after: 41 passed, 0 failed
    flow/lint.sh                             # lint: clean

The new cases were run alone on the build of 56e564e:

    MISS one_byte_column: batch 0 word 1: 0000000000000000, expected 0000000000000019
    MISS two_byte_column: batch 0 word 1: 0000000000000000, expected 000000000000cdeb
    MISS short_narrow_mixed: batch 0 word 1: 0000000000000000, expected 00000000da008701

Batches 0 to 7, 9 and 10 of `one_byte_column` and `two_byte_column` failed
(1 to 8 rows), batches 8 and 11 (9 and 12 rows) passed, and
`four_byte_column` passed. In `short_narrow_mixed` the three batches
without a wide column failed. Each new case takes 12 to 14 s.

First-block latency in ns, with the link number of the batch in brackets:

| Case line | Before (56e564e) | After (0e96706) |
|---|---|---|
| `basic_mixed` | 1,055 (0), 909 (1), 1,096 (2), 107 (3) | 1,055 (0), 909 (1), 1,096 (2), 107 (3) |
| `basic_mixed +ppm=-95 +wander_ppm=5 +skew_ps=6000 +seed=7 +stall=30` | 837 (0), 745 (1), 640 (2), 160 (3) | 837 (0), 745 (1), 640 (2), 160 (3) |
| `width_sweep +ppm=40 +seed=3` | 1,662 (0), 1,140 (1), 1,254 (2), 990 (3), 1,077 (4), 792 (5), 880 (6) | 1,662 (0), 1,140 (1), 1,254 (2), 990 (3), 1,077 (4), 792 (5), 880 (6) |
| `malformed_each +seed=5` | 1,955 (0), 1,903 (9) | 1,955 (0), 1,903 (9) |
| `malformed_each +seed=1` | 1,955 (0), 5,244 (9) | 1,955 (0), 5,244 (9) |
| `bases_before_grant` | 5,616 (2) | 5,616 (2) |
| `table_queue_p256` | 1,442 (0), 60 (1) | 1,442 (0), 60 (1) |
| `table_queue_overlap` | 1,442 (0), 1,147 (1), 60 (2), 367 (4) | 1,442 (0), 1,147 (1), 60 (2), 367 (4) |
| `wrong_format +ppm=-60` | 1,808 (1) | 1,808 (1) |
| `int64_aligned` | 1,728 (0) | 1,728 (0) |
| `string_misaligned +seed=11` | 882 (0) | 882 (0) |
| `narrow_bytes_8` | 1,655 (0) | 1,655 (0) |
| `narrow_bytes_32 +ppm=-20` | 903 (0) | 903 (0) |
| `narrow_shorts_8` | 1,608 (0) | 1,608 (0) |
| `narrow_mixed_8 +seed=13` | 1,828 (0) | 1,828 (0) |
| `one_byte_column` | 1,328 (0), 960 (1), 954 (2), 920 (3), 974 (4), 967 (5), 927 (6), 960 (7), 1,067 (8), 854 (9), 980 (10), 1,140 (11), wrong words | 1,442 (0), 1,020 (1), 1,007 (2), 974 (3), 1,027 (4), 1,014 (5), 987 (6), 1,014 (7), 1,000 (8), 974 (9), 1,027 (10), 1,080 (11) |
| `two_byte_column` | 1,328 (0), 960 (1), 954 (2), 920 (3), 987 (4), 920 (5), 994 (6), 934 (7), 1,080 (8), 827 (9), 987 (10), 1,127 (11), wrong words | 1,442 (0), 1,020 (1), 1,007 (2), 974 (3), 1,040 (4), 974 (5), 1,034 (6), 1,000 (7), 1,014 (8), 947 (9), 1,034 (10), 1,067 (11) |
| `four_byte_column` | 1,522 (0), 1,047 (1), 1,027 (2), 1,047 (3), 1,027 (4), 1,034 (5), 1,027 (6), 1,034 (7), 1,014 (8), 960 (9), 1,067 (10), 1,087 (11) | unchanged |
| `short_narrow_mixed` | 1,348 (0), 987 (1), 934 (2), 1,107 (3), wrong words | 1,468 (0), 1,034 (1), 987 (2), 1,047 (3) |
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

Only the new cases that failed change. Their failing batches now write
their slices, and their first blocks leave 47 to 120 ns later than the empty
blocks did. The batches of these cases that passed before (9 and 12 rows, and
the last of `short_narrow_mixed`) moved by -60 to -67 ns. Every batch of
these cases after the first is measured from the end of the previous batch's
last block, since the host has sent it long before, and that block now
carries its words (batch 8 of `one_byte_column`: previous block end 141,878
to 142,371 ns, first block 142,945 to 143,372 ns, from a copy of the
testbench that prints both times).

## malformed_each with seed 1

`malformed_each` without `+seed=5` misses the latency limit at 5,244 ns for
link batch 9, before and after the fix. It is a limit of the design, not a
fault. Every half dropped after its grant is swept for 512 cycles
(5,461 ns), one sweep at a time, and a batch is granted only a free half.
Probe times in ns:

| Event | Time |
|---|---|
| batch 3 dropped for its length after its grant, half 0 | 137,558 |
| batch 4 granted half 1, dropped for a partition 32 ns later | 137,665 and 137,697 |
| sweep of half 0 starts | 137,686 |
| batches 5, 6 and 7 dropped with no half free | 138,603 to 140,587 |
| batch 8 granted half 0 as its sweep ends, sweep of half 1 starts | 143,168 and 143,179 |
| batch 8 dropped for its CRC fault | 143,403 |
| batch 9's last word taken by the parser | 145,291 |
| half 1 free, batch 9 granted | 148,661 |

Batch 9 waits 3,370 ns for its grant, on top of the about 1.9 us that a
batch of this shape takes with its grant in place (1,955 ns for batch 0).
With seed 5 the abort marker of batch 8 reaches the parser at 142,902 ns,
while half 0 is still swept, so batch 8 is dropped without a grant, and
batch 9 gets half 0 at 144,032 ns (1,903 ns). The line is in the CI list as
a listed miss, beside `bases_before_grant`, which waits for a sweep in the
same way.

Batch 4 was dropped before its bases, so nothing was written into half 1,
and its sweep cleared a half that was already zero. Skipping the sweep of a
half that no write reached would have freed half 1 at once. It is not built,
and it would change the half states of "Egress".

## Synthesis

`SYNTH_OUT=... flow/synth.sh`, the whole design, 56e564e against 0e96706:
LUT4 43,085 to 43,025, CCU2C 3,637 to 3,636, TRELLIS_FF 30,749, DP16KD 144,
TRELLIS_DPR16X4 706 and MULT18X18D 10 unchanged. By `flow/unit_sizes.py` the
front path goes from 15,532 to 15,417 LUT4 and the total from 53,183 to
53,121. The change itself adds a few gates to the parser's last-state
condition, so the drop comes from how ABC maps the logic around it, and
neighbouring units move by up to 114 LUT4 as cells are charged to the net
they drive.

## Not run

Out-of-context timing of the front end, place and route, the planted-bug
checks and the unit benches other than `front` were not run.
