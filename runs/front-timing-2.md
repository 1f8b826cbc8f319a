# Front end timing after the registered boundaries, second pass

After the registered unit boundaries (`runs/boundaries-front.md`, run 4) the
front end reached 104.46, 107.90 and 105.33 MHz out of context on seeds 1 to
3 against 125 MHz. The worst paths started at the input slots' read copies
and ran through the lane commands' 33-bit offset subtract to
`parser.word_failed` (9.57 ns), then came the lanes' `size_value` sums (9.21
ns), `parser.next_filled` (9.18), `parser.header_error` (9.12),
`parser.columns_used` (9.04) and the chunker's row stage. Every run below is
`FRONT_SEEDS="1 2 3" flow/ooc/front.sh` on a copy of `rtl/` and `flow/`,
read with `flow/ooc/late_endpoints.py` at 8 ns. The base is `2cb1d9c`,
whose front end RTL differs from run 4 (`8ddb2e0`) in comments only, and
seed 1 of it was placed again to the same 104.46 MHz.

## Causes and fixes

**Offset length check.** A row length was the 33-bit difference of two
offsets, tested for a borrow or a bit above bit 15, and lane 3 compared with
the previous word's offset and a registered limit in two 33-bit chains. The
check is now `length_bad` in `front_pkg`: the length is legal when the high
halves are equal and the low half of the end is not below that of the
start, or when the high half of the end is one above and its low half is
below. One above is tested as a zero sum without a carry chain, so only a
16-bit compare remains, and the limit register is gone. A Yosys SAT proof
(`tests/unit/front/prove.sh`, run by the front bench) shows the function
equal to the borrow test and to lane 3's compares for all 32-bit offsets.
The proof failed on the first version of the function, which missed the
carry out of the high halves (finish `32'h0000_43ff`, start `32'hffff_c400`),
and on a planted variant with `<=` for the low compare (finish
`32'h3000_6010`, start `32'h2fff_6010`). The length, partition and offset
faults are registered apart and ORed after the registers, inside the LUT
that already forms `fault_pending`.

**Row sizes.** The lane added the base (fixed size plus own length) to the
row stream's sum of the three earlier lengths, which synthesis had formed
from the same adders, so the path ran through three carry chains in a row
(`earlier_lengths` chain, then two more, 9.21 ns). The two pairs of the
size are now wires with `keep`, so two chains remain. A carry-save form with
one chain (run 1) removed the group as well but cost 212 LUT4 and put the
front end at 18,054 LUT4, over the 18,000 of `check_front.py`, so it was
not kept.

**Header checks.** `header_error` took the checks of words 0, 5, 6 and 7
from the read slot in the cycle of the take. Each check is now registered
from the head word in every cycle and sets `header_error` a cycle after
the take, since the error is read only in DECODE. Word 7 is taken in the
cycle before DECODE, so DECODE reads its registered check beside
`header_error`. A simulation assertion holds the result in DECODE against
the check of the taken word. It fired on the front bench with the word 0
check planted out (line 1316 of the copy, first in `malformed_each`).

**Column count.** `columns_used` was written under the take's enable, which
ran from the slot's valid through `prefix_pending` and the header take to 64
clock enables (9.04 ns). It is now decoded from the head word in every IDLE
cycle. An assertion compares it in HEADER with the count taken with the
word, and fired with a planted IDLE write that skipped first pairs.

**Next section's words.** The bypass of a value buffer's size written in
the same cycle compared the word index with the row count. The word that
holds `offset[N]` is the section's last, so `section_last_word` replaces the
compare (an assertion checks the two agree in every offsets section and
fired when `section_last_word` was planted high after word 0), and the
registers' part of `next_filled` is selected before the bypass.

Not changed: the chunker's row stage (`rows_pending`, `ends_by`,
`ends_before`), the lanes' emitter flags and the parser's take and drop
logic.

## Out of context

| Run | RTL | LUT4 (CCU2C as two) | FF | Seed 1 | Seed 2 | Seed 3 | Past 8 ns | Excess (ns) |
|---|---|---|---|---|---|---|---|---|
| base | `2cb1d9c` | 17,846 | 8,213 | 104.46 | 107.90 | 105.33 | 217, 283, 237 | 90.6, 62.1, 75.7 |
| 1 | carry-save size sum | 18,054 | 8,188 | 100.98 | 108.52 | 103.83 | 477, 102, 239 | 191.2, 20.9, 51.5 |
| 2 | size pairs kept apart, a register per check (`e9c865b`) | 17,925 | 8,189 | 103.59 | 91.95 | 104.04 | 186, 236, 232 | 50.3, 121.7, 56.6 |
| 3 | run 2 with a second read slot select and mux for the checks | 18,090 | 8,197 | 100.00 | 107.72 | 106.08 | 289, 106, 200 | 100.6, 23.5, 57.5 |

Seeds 4 to 6, placed on a second pass of the same script:

| Seed | base (MHz) | run 2 (MHz) | base past 8 ns | run 2 past 8 ns |
|---|---|---|---|---|
| 4 | 108.98 | 112.18 | 413 (130.4 ns) | 81 (18.6 ns) |
| 5 | 104.88 | 106.24 | 368 (129.9 ns) | 33 (9.3 ns) |
| 6 | 98.34 | 103.51 | 190 (71.8 ns) | 175 (66.3 ns) |

`check_front.py` fails every seed on its clock, so 125 MHz is not met. Over
the six seeds the worst path did not improve (mean 103.59 MHz against
104.98, with seed 2 at 91.95), while the endpoints past 8 ns fell from 285
to 157 on average and their summed excess from 93.4 to 53.8 ns.

The groups that were the target left the lists. No lane's `size_value` is
past 8 ns on seeds 1 to 3 (62 endpoints in four groups on seed 1 of the
base), `header_error` is gone, `columns_used` is at 8.2 ns at most and
`next_filled` at 8.2 to 9.1 ns. The offset check now ends in
`offsets_failed` and `partition_failed`, and these are still the worst
endpoints on seeds 1 to 3:

```
10.88 parser.offsets_failed_TRELLIS_FF_Q/DI                   run 2, seed 2
      0.40 read_copies[0].copy_TRELLIS_FF_Q/Q
      2.70 lanes[0].lane.cmd_LUT4_Z_179/F                     read slot select
      5.26 lanes[3].lane.cmd_CCU2C_S1_6/FCO                   16-bit low compare
      5.87 $nextpnr_CCU2C_173/F
      7.82 lanes[3].lane.cmd_CCU2C_S1_COUT_LUT4_D/F
     10.76 parser.offsets_failed_TRELLIS_FF_Q_DI_LUT4_Z/F
```

The logic is shorter than before, but 2.3 to 2.6 ns of the path is the route
from the read slot select to the compare and 2 ns the route from the chain
to the next LUT. Each of the 128 data bits of the selected pair drives the
four lanes' commands, the chunked word, the descriptor classes, the header
checks and the offset and partition checks, so the checks are placed far
from the slots and from each other. Synthesis also shares the zero tests of
the header checks with the partition check (`fifth_error` cells on the
`partition_failed` path of seed 2). The worst paths left on the six seeds:

| Group | Worst (ns) | Cause |
|---|---|---|
| `parser.offsets_failed`, `partition_failed`, `descriptor_error`, `first_failed` | 9.0 to 10.9 | fan-out of the read slot's selected pair |
| `read_copies[*].copy` clock enable | 9.5 to 10.0 (seed 2) | the parser's take, from `null_busy` and `groups_space` through the walk's stall |
| `parser.batch_drop_reason`, `state`, `batch_end` | 9.1 to 9.7 (seed 6) | drop and take decisions |
| `chunker.ends_before`, `ends_by`, `head_flags`, `rows_pending` | 8.8 to 9.2 | the chunker's row stage |
| `lanes[*].lane.emit_flags`, `nulls_plus` | 8.5 to 9.5 | the emitter's read stage |

Run 3 gave the checks of the parser a copy of their own of the read slot
select and data mux (eight kept select registers), so the lanes' loads left
the check path. The offset and partition checks left the worst paths on
seeds 2 and 3 (`offsets_failed` 8.72 ns on seed 2), but seed 1 then ended in
the column count decoded from the copy (78 endpoints, 10.00 ns), the other
seeds in the lanes' emitter flags, and the copy costs 165 LUT4, which puts
the front end over the 18,000 of `check_front.py`. It was not kept.
Registering the pair before the checks costs a cycle on every pair and
therefore on the first block of every batch, which the latency margins of
`malformed_each` (18 ns) and `bases_before_grant` (25 ns) do not leave
without a saving elsewhere, and it was not tried.

## Latency, `JOBS=4 tests/top/run_cases.sh`

The script was run on archives of the base and of `e9c865b` (the same RTL as
run 2, `TOPTB_TREE`). Both give 52 passed and the 5 listed misses, with the
same check count and the same worst first-block latency on all 57 lines, so
no change added a cycle on any measured path:

| Case | base (ns) | run 2 (ns) |
|---|---|---|
| `malformed_each +seed=5` | 1,982 | 1,982 |
| `malformed_each +seed=1` | 1,982 | 1,982 |
| `bases_before_grant` | 1,975 | 1,975 |
| `basic_mixed` | 1,095 | 1,095 |
| `width_sweep +ppm=40 +seed=3` | 1,682 | 1,682 |
| `header_only_p256` (listed) | 8,825 | 8,825 |
| `header_only_nulls_p3 +ppm=30` (listed) | 2,303 | 2,303 |
| `tail_after_drop` (listed) | 2,002 | 2,002 |

## Sizes

`make synth` at `e9c865b` gives the front path 20,420 LUT4 by unit
(`flow/unit_sizes.py`, CCU2C as two, DPR16X4 as four), against 20,426 for
the base built the same way, and the whole design 51,515 against 51,476
(40,209 LUT4, 4,157 CCU2C and 27,828 flip-flops against 40,020, 4,232 and
27,852), over the 51,000 estimate in both. Out of context the front end is
17,925 LUT4 with CCU2C as two (13,373 LUT4, 2,276 CCU2C), 79 more than the
base, and 8,189 flip-flops, 24 fewer, since the offset limit register is
gone.

## Checks

- `tests/unit/run_all.sh`: 14 benches pass, none listed. The front bench
  passes 58 of 58 cases, with the SAT proof first, and takes 14.2 s with its
  build against 13.1 s without the new case and the proof.
- The new front bench case `long_rows`, written from "Malformed input",
  sends five batches of one variable column. Rows 4, 5 and 6 (inside offset
  word 1) and row 3 (across words 0 and 1) each have a length of 65,536 and
  are dropped with reason 5. A row of exactly 65,535 bytes is legal, and
  that batch is dropped with reason 6 because its block exceeds 64 KiB. The
  generator also checks each outcome against the reference model. With the
  in-word check planted to test only for a negative length, `long_rows`
  fails three of its batches (each ends normally with reason 0, because the
  lane keeps 16 bits of the length), while `malformed_each` and every other
  case pass.
- With the whole in-word check planted out, `malformed_each` batch 6 is
  dropped with reason 6 instead of 5, and `table_queue_overlap` then failed
  the bench's check that `rows_done` follows the group flagged last. The
  earlier drop shifts the bench's random input gaps, and the cause of that
  second miss was not traced.
- `tests/unit/plant.sh front scatter` catches its five faults, whose lines
  are unchanged.
- `flow/lint.sh` clean.
- `JOBS=4 tests/top/run_cases.sh` as above, 52 passed with the 5 listed
  misses, run phase 294 s at a load of about 45.
- Not run: a place and route of the whole design, so the effect on core_clk
  there is not known, and seeds 4 to 6 of runs 1 and 3.
