# Watermark release registered a cycle ahead

## Cause

Every late core_clk input of the write watermark (`core.landed`) in the
trial and sign-off placements is a clock enable of `present` or
`rows_left`. The enable was `release_group && present[l]`, where
`release_group` is `!lost && present[0]` and, for every lane, `!present[l]`
or a 5-bit compare of `landed_pointer[l]` with `read_pointer[l]`. The
compare over four lanes and the AND took five LUT levels, and the result
then fanned out through one more LUT per lane to the enables of `read_pointer`,
`rows_left` and `present`, 68 flip-flops in all. The routes on either side
of that AND carried most of the delay.

| Placement | Late inputs in `core.landed` | Worst input |
|---|---|---|
| run 53, seed 2 | 1 | `present` CE, 10.85 ns |
| run 53, seed 4 | 7 | `present` CE, 11.73 ns |
| trial 1, seed 3 | 17 | `rows_left` CE, 11.00 ns |
| trial 2, seed 5 | 6 | `rows_left` CE, 11.10 ns |
| trial 3, seed 1 | 13 | `rows_left` CE, 10.67 ns |
| trial 3, seed 6 | 44 | `present` CE, 13.68 ns |

In the three trials where it was the critical path, it started at
`present` and crossed five LUTs to the release and a sixth to the enable,
with routes of 3.23, 2.29 and 2.76 ns (trial 2, seed 5), 3.38 and 3.37 ns (trial 3, seed 1), and
4.36, 3.87 and 1.83 ns (trial 3, seed 6). All seven late inputs of run 53
seed 4 are enables of `present` and `rows_left`, as read from its routed
report.

## Fix

Each lane's release is now a register, `advance[l]`, which drives the
enables of its own lane and `released` directly. Its next value is formed
for both outcomes of the current release, from the next landed pointer
(`landed_pointer` plus the last landing stage), the read pointer or the
read pointer plus one, `present` and `lost` with the overrun term of this
cycle. The current release (`advance[0]`, which equals `release_group`)
only selects between the two results at the end. Reset and restart clear
it, which is what the compare gave in the cycle after them.

Two compares were taken off the new input as well. `last_row[l]` holds
`rows_left[l] == 1`, set at restart from `lane_rows` and at a release from
`rows_left == 2`, and `present` takes its inverse on a release. The full
test of each lane queue compares the write pointer with the read pointer
with its top bit inverted, instead of subtracting and comparing with 16,
which keeps a carry chain off the path. The ports behave exactly as before.
The unit grows by 8 flip-flops and 46 LUT4.

## Out of context

`UNITS=write_watermark flow/ooc/egress.sh` times the unit on its own at
125 MHz. Seed 1 was run with the script before and after. Seeds 1 to 3 were
also placed again from the same netlists with `--detailed-timing-report`,
and `flow/endpoints.py REPORT clk 5.0` counted the inputs later than 5 ns.

| Seed | Fmax before | Fmax after | Inputs later than 5 ns before | After | Latest enable of `present`, `rows_left` or `read_pointer` before | After | Input of `advance` after |
|---|---|---|---|---|---|---|---|
| 1 | 160.23 MHz | 163.69 MHz | 106 | 45 | 6.24 ns | 4.77 ns | 6.11 ns |
| 2 | 167.64 MHz | 167.67 MHz | 81 | 41 | 5.97 ns | 4.44 ns | 5.72 ns |
| 3 | 157.98 MHz | 179.92 MHz | 96 | 30 | 6.05 ns | 4.07 ns | 5.46 ns |

Before, the critical path of seed 1 ran from `read_pointer` through six
LUTs to a `rows_left` enable (6.24 ns, 4.77 ns of it routing). After, it
runs from `landed_pointer` through the carry of the landing increment and
four LUTs to the input of `advance` (6.11 ns, 4.26 ns routing), and on seeds
2 and 3 through the `pair_most` compare. The new input has a fan-out of one
and lies inside the unit, while the old path ended in the fan-out to 68
enables. Netlist before and after: 581 and 627 LUT4, 203 CCU2C, 489 and
497 flip-flops, 22 DPR16X4.

## Assertions and plants

Under `ifndef SYNTHESIS` the unit checks every cycle out of reset that
`advance` equals the old compare (`release_group ? present : 0` formed
from `lost`, `present` and the pointers), that `last_row` equals
`rows_left == 1`, and that `full` equals the subtraction it replaced. Each
was planted in a copy of `rtl/` and run with `TOPTB_TREE` on the top-level
cases.

| Plant | Cases | Result |
|---|---|---|
| moved group compares the landed pointer with `read_pointer` instead of `read_pointer + 1` | `basic_mixed`, `round_robin_p4 +ppm=75` | fired 4 times in `basic_mixed` ("release 1111, the pointer compare gives 0000"), which fails as a design error. Its data checks passed. `round_robin_p4` passed |
| `last_row` set from `rows_left == 3` | the same two | fired in both, lanes 1 to 3 ("last row flag 0 with 1 rows left") |
| full test without the inverted top bit | the same two | fired in both at the first cycle ("full 1 with write 0 and read 0") |
| overrun term left out of the next `lost` | all of `ci_cases.txt` | not caught, 78 passed and the 6 listed misses. No case fills a lane queue |

Because no case reaches the overrun, the three relations were also proved
in yosys on a copy of the unit with their conjunction as an output
(`sat -tempinduct -set-init-zero -seq 1 -prove`, after `memory_map`). The
induction step holds for any inputs, and a reset sets all three, so they
hold in every cycle after a reset. The same proof with the overrun term left out failed in its base
case after 20 steps. The rewritten full test alone was proved equal to the
subtraction for every 5-bit pair, and failed with the top bit left as it
was. Neither proof copy was committed.

## Top-level cases

`JOBS=3 tests/top/run_cases.sh` was run at 403df71 and, with `TOPTB_TREE`
on an export of `rtl/` and `sim/`, at 10098c5 before the change.

| Item | 10098c5 | 403df71 |
|---|---|---|
| Passed, failed | 78, 0 | 78, 0 |
| Listed misses | 6 | 6 |
| Wall time | 476 s | 503 s |
| Watermark assertions fired | (none in that RTL) | 0 |

All 84 case logs are the same line for line in both runs, apart from the
simulator's run time lines, so the latencies, rates and picosecond
timestamps that the testbench prints did not move.

## Not checked

The watermark has no unit bench, so the top-level cases and the assertions
above are its only checks. The full chip was not synthesized or placed, so
whether the late enables of run 53 are gone and what the input of
`advance` costs among the other units is not known. Lint was run with
`flow/lint.sh`. The overrun term of `lost` is covered by the proof only,
because no top-level case fills a lane queue.
