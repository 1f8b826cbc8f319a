# Front end timing, third pass

The routed whole design of runs 42 and 43 (`runs/pnr-40.md`) missed
core_clk on some seeds at front end inputs that `flow/endpoints.py` lists
later than 10.67 ns:

    seed 3 of run 42:  11.20 core.front.chunker.rows_pending_TRELLIS_FF_Q_3 DI   (7 inputs)
                       10.85 core.front.read_copies[0].copy_TRELLIS_FF_Q CE      (3 inputs)
                       10.77 core.front.parser.discard_after_TRELLIS_FF_Q DI
    seed 4 of run 42:  10.71 core.front.parser.high_row_now_TRELLIS_FF_Q_7 CE
    seed 4 of run 43:  10.69 core.front.chunker.plan_partition_TRELLIS_FF_Q_6 CE
                       12.49 core.front.parser.columns_used_TRELLIS_FF_Q_1 CE

The routed report keeps one full path a clock, so each input's cone was
read in the RTL and in the out-of-context runs of `flow/ooc/front.sh`, whose
paths `flow/ooc/late_endpoints.py` gives from the SDF. The parser's
`columns_used` block was not changed here. Every run is
`FRONT_SEEDS="1 2 3" flow/ooc/front.sh` on an export of the tree named.
Runs 1 and 2 and the tests beside them were made on `cd224e7`, before the
branch was rebased onto the parser's column mask changes, so their RTL is
that of `fb4d847` and `28b70ba` without those changes. Run 3 is run 2 on
`8b3beaf`, the first column mask change, and run 4 is the branch on
`630edf1`, which masks the descriptor classes a cycle later.

## Causes and fixes

**Parser take (`read_copies[*].copy`, `discard_after`, `high_row_now`).**
The three share the parser's take. In the base the worst of them started at
a metadata lane's null busy flag, which reached the parser's word stall
through an OR of the four lanes placed beside the lanes:

```
9.99 read_copies[4].copy_TRELLIS_FF_Q/CE                          base, seed 2
     0.40 lanes[3].lane.null_busy_TRELLIS_FF_Q/Q
     3.31 groups.space_LUT4_D_Z_LUT4_Z/F
     5.11 parser.walk_take_LUT4_Z/F
     7.86 pair_take_LUT4_Z/F
```

`null_busy` is now a register in `front_path`, loaded with the OR of the
lanes' `null_busy_next`, which each lane already formed for its own
register. A simulation assertion holds it against the OR of the lanes'
registers in every cycle out of reset. It fired on the front bench at
cycle 885 with the register planted as the OR of the lanes' registers
instead of their next values.

**Chunker row stage (`rows_pending`, `words_waiting`).** The row stage's
closed word (`row_word_done`) came seven LUTs from registers, and
synthesis merged the counts' up and down steps with it, so two more LUTs
followed. The two choices of each count are now wires with `keep`, found
from registers, and the closed word selects one in the last LUT. The first
level of the row stage read the lane head's flags through a select by the
closed word of the cycle before. The flags are now registered with that
select already made, from the closed word of their own cycle, so the row
stage reads them directly. The count rewrite was proved equal by Yosys
(`equiv_make`, `equiv_simple -seq 2`, `equiv_induct`) on the chunker
against the base: 3,736 `$equiv` cells proven, none left. With
`rows_pending > 4'd2` planted in `waiting_closed`, `words_waiting` stayed
unproven and `equiv_status -assert` failed. For the flags, an assertion
holds them against the old flags shifted where they were read. It fired
on the front bench at cycle 2235 (lane 3) with `by_next` planted from the
`before` relation.

**Chunker plan (`plan_partition`).** The plan's fields, about 300
flip-flops, were enabled by `issue`, which came through the wide cut's row
check (`rows_near` compares and the `row_there` select) at 6.5 ns and then
fanned out. The fields are now loaded in every cycle in which the plan is
free (`plan_free`, one LUT from registers), and `issue` sets only
`plan_valid`. A load without an issue leaves the plan invalid, and the
build stage reads the plan only while it is valid. An assertion checks
that a valid plan never changes without an issue. It fired at cycle 4415
with the load planted as unconditional.

## Out of context

| Run | RTL | LUT4 (CCU2C as two) | FF | Seed 1 | Seed 2 | Seed 3 | Past 8 ns | Excess (ns) |
|---|---|---|---|---|---|---|---|---|
| base | `cd224e7` | 17,925 | 8,189 | 103.59 | 91.95 | 104.04 | 186, 236, 232 | 50.3, 121.7, 56.6 |
| 1 | null busy, row counts, plan (`fb4d847`) | 17,932 | 8,191 | 102.41 | 109.18 | 106.30 | 240, 95, 81 | 149.4, 22.1, 21.6 |
| 2 | run 1 with the head flags registered after the select (`28b70ba`) | 17,966 | 8,183 | 109.28 | 102.49 | 104.77 | 228, 132, 121 | 54.6, 49.6, 33.8 |
| 3 | run 2 on `8b3beaf` | 17,976 | 8,183 | 108.96 | 113.40 | 107.57 | 68, 55, 36 | 20.6, 13.3, 10.5 |
| 4 | the branch on `630edf1` (`e25da2f`) | 17,961 | 8,214 | 106.86 | 114.21 | 104.03 | 45, 80, 219 | 17.0, 23.9, 74.2 |

The base figures are those of `e9c865b` in `runs/front-timing-2.md`, whose
front end RTL is the same. `check_front.py` fails every seed on its clock,
so 125 MHz is not met. The mean of the three seeds rose from 99.86 MHz to
105.51 MHz in run 2, and the worst seed from 91.95 to 102.49 MHz. Run 3
reaches 109.98 MHz on average and run 4 108.37 MHz. The column mask changes
alone were not placed, so the shares of runs 3 and 4 are not separated.
On seed 3 of run 4 the worst paths are the parser's `section_last_word`
(9.61 ns) and `bitmap_lane_rows` (9.02 ns, 24 inputs), and the worst-group
table below was not made for run 4.

Worst arrival of each group in ns (seeds 1, 2 and 3, `-` where no input of
the group is past 5 ns):

| Group | base | run 1 | run 2 | run 3 |
|---|---|---|---|---|
| `chunker.rows_pending` | 8.88, 7.86, 8.30 | 9.29, 7.62, 8.12 | 6.99, 7.40, 7.59 | 7.17, 7.68, 6.84 |
| `chunker.words_waiting` | 8.15, 7.12, 7.40 | 9.26, 7.31, 7.97 | 6.40, 6.94, 7.37 | 6.81, 7.08, 6.38 |
| `read_copies[*].copy` | 8.58, 9.99, 7.85 | 8.57, 7.57, 7.70 | 7.87, 7.55, 7.34 | 8.72, 7.48, 8.33 |
| `parser.discard_after` | 7.64, 9.03, 7.04 | 6.97, 7.21, 7.09 | 7.41, 6.88, 7.15 | 7.33, 6.87, 7.11 |
| `parser.high_row_now` | 7.95, 7.11, 8.01 | 7.22, 7.51, 7.14 | 7.02, 6.97, 7.88 | 6.90, 7.49, 7.02 |
| `chunker.plan_partition` | 8.32, 7.21, 7.72 | -, -, - | 5.11, -, - | -, -, - |
| `chunker.ends_before` | 9.17, 8.43, 8.42 | 9.74, 8.29, 8.79 | 7.98, 8.06, 9.08 | 8.85, 8.52, 8.04 |
| `chunker.ends_by` | 9.09, 8.43, 8.56 | 9.77, 8.29, 8.62 | 8.18, 8.27, 9.02 | 8.53, 8.70, 8.23 |
| `null_busy` (new) | | 8.11, 8.27, 8.04 | 8.42, 8.18, 8.03 | 8.47, 8.17, 8.04 |

In run 1 the closed word still arrived late (7.47 ns on seed 1), and the
row counts gained nothing. Run 2 took the row stage out of the worst
paths on seeds 1 and 2. On seed 3, `ends_before` and `ends_by` still
reach 9.1 ns, where the path now starts at the lane store's read and the
head's end relation. The worst paths left are the parser's offset and
partition checks (9.2 to 9.5 ns, the fan-out of the read slot's selected
pair), `columns_used` on seed 2 (9.76 ns), the lanes' emitter flags and the
chunker's `head_flags` from the lane store (8.6 to 8.9 ns). The new
`null_busy` register is at 8.4 ns, from the lane's merge step through
`null_busy_next` and the route across the lanes.

In run 3, `columns_used` is at 6.2 to 6.9 ns. The worst paths are then the
parser's offset and partition checks (8.8 to 9.3 ns), the wide cut and the
window row of the chunker (9.2 and 9.1 ns on seed 1), the lanes' emitter
flags (9.1 ns) and the chunker's `head_flags` (8.6 to 8.9 ns).

## Latency and tests

`JOBS=4 tests/top/run_cases.sh` was run on exports of the base and of
runs 1 to 4. All five give 55 passed and the 3 listed misses
(`header_only_p256` at 7,204 ns, `lane_stuck1_draining`,
`lane_invert_draining`), with the same check count and the same worst
first-block latency on every one of the 58 lines, so no change added a
cycle on any measured path:

| Case | base (ns) | runs 1 to 4 (ns) |
|---|---|---|
| `malformed_each +seed=5` | 1,328 | 1,328 |
| `malformed_each +seed=1` | 1,322 | 1,322 |
| `bases_before_grant` | 1,322 | 1,322 |
| `header_only_nulls_p3 +ppm=30` | 1,590 | 1,590 |
| `late_single_row` | 1,510 | 1,510 |
| `header_only_p256` (listed) | 7,204 | 7,204 |

Also run on runs 1 to 4:

- `flow/lint.sh`: clean.
- `tests/unit/run_all.sh`: 14 benches pass, none listed. The front bench
  passes 58 of 58 cases.
- `tests/unit/plant.sh front scatter` on run 2 only: every fault caught,
  none survived.

## Sizes

`make synth`, which prints `flow/unit_sizes.py`'s table, LUT4 by unit with
CCU2C as two and DPR16X4 as four:

| Tree | Front path | Whole design | CCU2C | FF |
|---|---|---|---|---|
| base (`cd224e7`) | 20,437 | 58,442 | 4,423 | 29,290 |
| run 1 (`fb4d847`) | 20,467 | 58,513 | 4,425 | 29,292 |
| run 2 (`28b70ba`) | 20,472 | 58,536 | 4,429 | 29,284 |
| run 3 (run 2 on `8b3beaf`) | 20,500 | 58,496 | 4,420 | 29,284 |
| run 4 (`e25da2f`) | 20,440 | 58,524 | 4,399 | 29,315 |

The whole design grew by 94 LUT4 in run 2, and the front path by 35. Run 3
holds the column mask change as well, whose tree alone was not
synthesized, and run 4 the later one too. Out of context the front end is
17,966 LUT4 in run 2, 17,976 in run 3 and 17,961 in run 4, under the 18,000
of `check_front.py`. The other units' figures moved by up to 234 LUT4 between
the trees, although their RTL is the same, because `flow/unit_sizes.py`
charges a cell to the unit whose net drives it.

## Not run or not checked

- No whole-design place and route was run, so the effect on core_clk there
  is not known. The routed arrivals above are from the base.
- With lane 3 left out of the new `null_busy` OR, the front bench passed
  and the assertion did not fire, because in every bench case the lanes'
  busy flags rise and fall together. A fault that drops one lane is
  therefore not caught by the bench.
- The Yosys proof covers the row counts of run 1, not the head flags of
  run 2, which rest on the simulation assertion.
- The parser's take, `discard_after` and `high_row_now` were not changed
  themselves; only the stall input that made them late was moved.
