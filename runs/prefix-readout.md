# Short readout of the cursor engine

## Cause

After every batch the cursor engine read out all 64 groups of partitions, so
`bases_valid` rose 74 cycles (789 ns) after the last row group whatever the
partition count. A short batch with one variable column that follows a batch
dropped for its format byte has nearly all of its work after its last input
word, because the host already holds credit for the whole batch. The readout
was the largest part of that work. At `4f181cc` (main merged into the front
end's branch) `tail_after_drop` missed the 2 us limit on all four short
batches, and `malformed_each` and `bases_before_grant` passed with 18 and
25 ns to spare (design review row 56).

## Fix

The readout now ends with the highest group that a row has written since the
last readout or scrub (`d41246b`, comment reworded in `7f21958`). Each lane
keeps a 6-bit top, raised from stage 1 by rows of ended and dropped batches
alike and cleared as a readout ends. The end test compares the group counter
with the four tops and with the rows still in stage 1, which hold the batch's
last group in the readout's first cycle. A reset sets the tops to 63, so the
reset scrub still covers the store. The last readout group carries a flag
through stages 1 to 10 for `bases_valid`. No other RTL changed. The rule and
why it is sound are in "Cursor engine pipeline", section Readout length.

Two simulation assertions were added to the engine. One fails when the last
readout group leaves an entry live, and the other when stage 5 uses a live
word of the current generation that was written before the last restart.

## Runs

| Run | Command | Result |
|---|---|---|
| cursor bench | `tests/unit/cursor/run.sh` | 61 passed, 0 failed (55 cases before, 6 added) |
| unit benches | `tests/unit/run_all.sh` | 13 of 14 benches pass, `front` fails before its build (see below) |
| planted bugs of the cursor bench | `tests/unit/plant.sh cursor` | faults 5 and 6 caught, 0 survived |
| lint | `flow/lint.sh` | clean |
| top level, before | `TOPTB_TREE=<archive of 4f181cc> JOBS=4 tests/top/run_cases.sh` | 42 passed, 3 listed misses, 237 s |
| top level, after | the same on `d41246b` | 43 passed, 1 failed: `header_only_nulls_p3` passed while still listed |
| top level, final | `JOBS=4 tests/top/run_cases.sh` at `f28abdd` (RTL of `7f21958`) | 44 passed, `header_only_p256` listed, 138 s, every latency as on `d41246b` |
| out of context, after | `SEED=1 flow/ooc/cursor.sh`, `SEED=2` | 146.50 and 144.03 MHz, 3,010 LUT4, 267 CCU2C, 2,037 FF, 16 DP16KD |
| out of context, before | `SEED=1 flow/ooc/cursor.sh` at `4f181cc` | 152.46 MHz, 2,989 LUT4, 231 CCU2C, 2,007 FF |
| netlist bench | `flow/ooc/cursor_netlist.sh` | 61 passed, 0 failed, 16 DP16KD in the netlist |
| Murphi | `make model` | cursor: 2,997,277 states, 128 s wall, no error; link: see below |

The cursor bench gained these cases: a batch with 256 partitions followed by
batches of 1, 5, 9 and 13, a last group in a higher group than every earlier
one (ended by `rows_done` and one cycle later), a dropped batch in partitions
200 to 203 followed by six short batches and a batch on the same
partitions, six drops in groups 10 to 61 through the scrub and four short
batches after them, the model's case of a drop with rows in partitions 0 and
1 followed by four drops with no rows, and a batch with rows in partition 255
only. A monitor
in the bench derives each readout's length from the rows taken and drops
seen, and the timing checks of the block entries, `bases_valid` and
`row_ready` use it.

The worst path out of context is now the readout end, from `readout_group`
through the compares to the enables of the tops (6.83 ns on seed 1):

```
Info: Max frequency for clock 'core_clk': 146.50 MHz (PASS at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source readout_group_TRELLIS_FF_Q_1.Q
Info:                          Sink live_top_TRELLIS_FF_Q_1_CE_LUT4_Z_B_...
```

## Planted faults

Each assertion and each new model check was seen to fail once on a copy of
the design with one rule taken out.

| Fault | Where | Caught by |
|---|---|---|
| end test ignores the rows in stage 1 | `cursor_engine.sv` copy, cursor bench | "readout ended at group 0 with live words in partitions 8000...0" |
| no scrub at the fourth drop in a row | `cursor_engine.sv` copy, cursor bench | "partition 187 read a live word of batch 90 as batch 94's", and the bench's `row_ready` time |
| tops cleared at every restart | `cursor_engine.sv` copy, cursor bench | "readout ended at group 0 with live words in partitions ...f00...200" |
| end test ignores the rows in stage 1 | model copy | "live entry left by a readout", 350 states |
| tops cleared at every restart | model copy | "live entry left by a readout", 22,016 states |
| no scrub at the fourth drop (2-bit count wraps) | model copy | "generation comes round on a live entry", 171,054 states |
| no generation compare | model copy | "live word of an older batch read as current", 701,489 states |

## Model size

With drops allowed anywhere and the model's generations held per entry, the
model had passed 9 million states after 6 minutes and was stopped. A drop
only once the batch's rows have left the pipeline, one row group after a
drop, and an old flag with a count of restarts since the last readout in
place of the generations brought it under the limit. Without drops the same
model explores 1,503,337 states in 74 s. What the model leaves out is listed
in "Cursor engine pipeline", section Formal model.

## Top-level latencies

Worst first block after the last input word of each CI line, in ns. The
`oversize` and `two_partitions_40k` cases send no block.

| Case | `4f181cc` | `d41246b` |
|---|---|---|
| `basic_mixed` | 1,095 | 1,095 |
| `basic_mixed +ppm=-95 +wander_ppm=5 +skew_ps=6000 +seed=7 +stall=30` | 1,411 | 1,404 |
| `width_sweep +ppm=40 +seed=3` | 1,682 | 1,123 |
| `wide_codes_64 +seed=29` | 1,151 | 898 |
| `malformed_each +seed=5` | 1,982 | 1,328 |
| `malformed_each +seed=1` | 1,982 | 1,322 |
| `bases_before_grant` | 1,975 | 1,315 |
| `written_drops_in_a_row` | 1,569 | 908 |
| `tail_after_drop` | 2,243 (miss) | 1,582 |
| `table_queue_p256` | 1,455 | 1,455 |
| `table_queue_overlap` | 1,455 | 1,455 |
| `wrong_format +ppm=-60` | 1,835 | 1,168 |
| `int64_aligned` | 1,762 | 1,088 |
| `string_misaligned +seed=11` | 835 | 835 |
| `narrow_bytes_8` | 1,688 | 1,035 |
| `narrow_bytes_32 +ppm=-20` | 923 | 923 |
| `narrow_shorts_8` | 1,642 | 968 |
| `narrow_mixed_8 +seed=13` | 1,855 | 1,255 |
| `one_byte_column` | 1,468 | 795 |
| `two_byte_column` | 1,468 | 795 |
| `four_byte_column` | 1,542 | 868 |
| `short_narrow_mixed` | 1,502 | 828 |
| `round_robin_p2` | 942 | 942 |
| `round_robin_p4 +ppm=75` | 944 | 937 |
| `round_robin_p8` | 942 | 942 |
| `rows_120 +seed=17` | 1,162 | 1,189 |
| `rows_136` | 1,209 | 1,209 |
| `late_single_row` | 1,524 | 1,524 |
| `header_only_p1` | 1,703 | 1,030 |
| `header_only_p2 +ppm=-80` | 1,808 | 1,135 |
| `header_only_p256` | 8,825 (listed miss) | 8,825 (listed miss) |
| `header_only_late_p2 +seed=23` | 1,844 | 1,171 |
| `header_only_nulls_p3 +ppm=30` | 2,303 (listed miss) | 1,630 |
| `exact_64k_single +stall=0` | 902 | 902 |
| `drop_while_sending` | 1,868 | 1,315 |
| `rx_reset_mid_batch` | 1,859 | 1,305 |
| `tx_reset_mid_drain +ppm=-50` | 1,055 | 1,055 |
| `core_reset_mid_batch` | 1,866 | 1,312 |
| `rx_reset_in_tails` | 1,868 | 1,315 |
| `core_reset_in_tails` | 1,868 | 1,315 |
| `reg_reset_mid_batch +seed=19` | 922 | 922 |
| `clock_stop_mid_batch` | 1,868 | 1,315 |

The four short batches of `tail_after_drop` went from 2,002, 2,062, 2,243
and 2,156 ns to 1,342, 1,302, 1,582 and 1,482 ns. `tail_after_drop` and
`header_only_nulls_p3` left `tests/top/known_misses.txt`.

## Not checked

- `tests/unit/run_all.sh` fails on the `front` bench, whose expectation
  script takes every folder of `tests/cases` as a top-level case and stops
  on `tests/cases/fullrate`, which holds no `ingress.txt`. The script fails
  before any RTL is read, so it fails the same way at `4f181cc`. The bench
  is not in this change and was not fixed.

- `rows_120 +seed=17` grew by 27 ns and was not traced. It stays 811 ns
  inside the limit.
- The readout end is now the engine's worst path out of context. The whole
  design was not placed and routed with it.
- No top-level case measures `row_ready` after a reset or after the fourth
  drop in a row. The scrub after a reset still takes 64 groups.
- The model leaves out a reset, drops with rows in flight and batches of more
  than one row group after a drop. The cursor bench covers them.
- The rate model and the cost table of the rate budget still charge 79
  cycles for the prefix sum of every batch.
