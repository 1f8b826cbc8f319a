# Egress builder timing, fifth pass

The builder's inputs that arrived late in the routed reports of runs 52 and
53 and of the three trials before them all lie behind the job take, the
issue decision or the occupancy flags of the block table:

    10.94 core.egress.group_pending_TRELLIS_FF_Q_12 DI     run 53, seed 3 (15 builder inputs past 10.4 ns)
    10.25 core.egress.bank_read_TRELLIS_FF_Q_15 DI         run 53, seed 4 (4.49 ns of it the last route)
    11.22 core.egress.walk_active_TRELLIS_FF_Q CE          run 52, seed 3
    10.70 core.egress.group_nonzero[0]_TRELLIS_FF_Q_7 M    run 52, seed 4 (11.43 ns on trial 3, seed 6)
    11.41 core.egress.reserved_TRELLIS_FF_Q_4 DI           trial 1, seed 6 (10.40 to 10.73 ns on seeds 1 to 4)

## Cause

The take of a drain job loaded `group_pending` from `group_nonzero[job_half]`
and cleared `group_bits`. The take is `job_valid && job_drain`, which batch
control forms without a register from the record state, the filling compare
and `follow_seen`. On seed 3 of run 52, `job_drain` left batch control at
6.52 ns and reached the builder after a 2.34 ns route. Out of context,
synthesis put `job_valid` three LUT levels and `job_drain` two levels ahead
of every pending bit, and `job_drain` reached 41 of the builder's
flip-flops.

Each bank read enable is `block_go` with the bank match and the pair.
`block_go` carried the compare of the 6-bit reservation with 14 (`issue_ok`),
and the pair carried the 14-bit compare `words_left == 1` and
`held[2] && held[4]`. The enables had 7 LUT levels and 44 sources, and the
route into them was 4.49 ns on seed 4 of run 53. The reservation itself is
summed from the same decision.

`group_new != 0` follows the group memory read and drove the M input of all
32 occupancy flags, with a last route of 4.4 ns on seed 3 of run 53.

## Fix

`start_pending` and `walk_started` keep the job take out of the walk.
`group_pending` and `group_bits` are zero whenever the walk is idle, and a
take never meets an active walk, so the take now sets `walk_active` and
`walk_started` only. The walk's first step reads `pending`, which is
`start_pending` in that cycle and `group_pending` after it. `lowest_of` now
searches each nibble on its own, which offsets the select placed ahead of
it. The other registers take compares out of the issue decision and the
occupancy flags.

| Register | Replaces | Loaded |
|---|---|---|
| `start_pending` | `group_pending` loaded at the take | `group_occupied[job_half]` in every cycle |
| `walk_started` | the take's select into `group_pending` | the take of a drain job |
| `spare` (7 bits) | `reserved` and `issue_ok = reserved + 2 <= 16` | `QUEUE_DEPTH - 2` at reset, `issue_ok` is its inverted sign |
| `left_one`, `left_two` | `words_left == 1`, `words_left == 2` | at a pop from the entry's bytes, at a go from `words_left` |
| `pair_blocked` | `!pair_possible` | with the block registers |
| `read_allowed` | `held[2] && held[4]` | `held[1] && held[3]` |
| `nonzero_value` | the write of `group_nonzero` in the cycle of the table write | once per write, `group_nonzero` takes it a cycle later and `group_occupied` overlays it |

`pair_blocked` is the inverse of `pair_possible` so that it agrees with the
block registers from a power-up of zero. Under random initial values,
`pair_blocked`, `left_one` and `left_two` agree from the first block on, and
before it they only change the contents of slots that are not issued. The
assertions of the three are limited to cycles with a block. A clear of a
half is ordered after the delayed write, as it was after the write itself.

No port changes its cycles. Every register has an assertion against the
expression it replaced. The pending groups are checked against a copy of
the walk that loads them at the take, and the overlaid flags against flags
written in the cycle of the table write. `lowest_of` was proven equal to the
16-way loop for all inputs with `sat -prove` on a miter that is not kept.

## Results

Out of context at 10098c5 and at 3ecd1c8, each with the command

    OUT=build/ooc-before SEED=1 flow/ooc/egress.sh    # build/ooc-after for 3ecd1c8

| Unit | Before (MHz) | After (MHz) |
|---|---|---|
| `egress_builder` | 139.94 | 140.15 |
| `write_watermark` | 160.23 | 160.23 |
| `batch_control` | 143.99 | 143.99 |
| `core_status` (clk, rx_clk) | 175.59, 307.41 | 175.59, 307.41 |

The builder grows from 2,729 to 2,802 LUT4 and from 1,885 to 1,907
flip-flops, with 128 CCU2C for 129. Its critical path is the same before and
after, from `group_pending` through the group read into `group_bits`
(7.15 ns, then 7.14 ns with `walk_started` at its head).

LUT levels by `flow/ooc/input_depth.py` and `flow/ooc/port_depth.py` on the
same netlists:

| Input | Before | After |
|---|---|---|
| `group_pending` DI | 6 | 4 |
| `group_bits` LSR | 6 | 2 |
| `bank_read` DI | 7 (44 sources) | 5 (25 sources) |
| `block_word` DI | 7 | 5 |
| `words_left` DI | 7 | 5 |
| `block_header` DI | 6 | 4 |
| `group_nonzero` DI | 7 | 3 (8 into `nonzero_value`) |
| `pair_readable` DI | 8 | 7 |
| `walk_active` CE | 8 | 8 |
| `reserved` DI, then `spare` DI | 8 | 8 |
| `word_readable` DI | 8 | 8 |
| `group_index` CE | 7 | 8 |
| `group_bits` DI | 8 | 9 |
| port `job_valid`, `job_drain`, `job_half` | 4, 3, 2 | 3, 2, 1 |
| port `table_write`, `table_enable` | 4, 4 | 3, 3 |
| port `hold`, `tx_flush`, `watermark`, `rows_landed` | 7 | 8 |

Counted on the netlist with a script that is not kept, `job_drain` now
reaches 6 of the builder's flip-flops instead of 41, `job_valid` 69 instead
of 104 and `table_write` 33 instead of 65.

## Checks

| Check | Result |
|---|---|
| `make lint` | clean |
| `tests/unit/egress/run.sh` | 18 passed |
| `JOBS=3 tests/top/run_cases.sh` at 3ecd1c8 | 78 passed, the 6 listed misses within their ceilings (the first block at 7,218, 3,597 and 2,537 ns as listed) |
| the same suite with `TOPTB_TREE` at an export of 10098c5 | all 84 case logs equal line for line, apart from the simulator's run times |
| `tests/unit/plant.sh egress` | fault 12 (word count) caught, faults 8 to 10 no longer match `batch_control.sv`, the same at 10098c5 |

## Planted faults

Each fault was made in a copy of the RTL and run on the egress bench.

| Fault | Assertion | Fired |
|---|---|---|
| `pending` is `group_pending` in the first step | pending groups | yes, 7,845 ns |
| finish leaves `group_bits` | idle walk at zero | yes, 8,315 ns |
| `left_one` at a go compares with 2 and 3 swapped | `pair_blocked` | yes, 8,295 ns |
| `left_two` at a go compares with 3 and 4 swapped | words-left compares | yes, 8,105 ns |
| `left_one` at a pop for 1 to 15 bytes | words-left compares | yes, 26,275 ns |
| `pair_blocked` at a pop without `next_one` | `pair_blocked` | yes, 269,145 ns |
| `read_allowed` from `held[2] && held[4]` | `read_allowed` | yes, 326,855 ns |
| `spare` without the words written | `spare` | yes, 7,985 ns |
| no overlay in `group_occupied` | occupancy flags | yes, 5,185 ns |
| `nonzero_half` from `table_clear_half` | occupancy flags | yes, 5,185 ns |
| clear ordered before the delayed write | occupancy flags | no |
| `job_ready` also in the block phase | job taken during a walk | no |

The first version of `left_one` at a pop had the fault of the fifth row, and
the same assertion stopped the bench. The clear-order fault needs a clear in
the cycle after a write to the same half, which no bench drives and which
batch control does not produce, because it grants only a free half. Batch
control offers no job while the builder is busy, so the take during a walk
is not reached.

## Not done or not checked

- No whole-device place and route was run, so the late inputs of runs 52
  and 53 are not measured again. The gain is in LUT levels and loads only.
- `group_bits` DI and `group_index` CE gained a level from the first step's
  select, and `hold`, `tx_flush`, `watermark` and `rows_landed` reach
  `word_readable` and `spare` through 8 levels instead of 7. The second was
  not traced.
- The reservation is not summed for each issue count ahead of the select.
  A trial that did so left the level count where it was, because synthesis
  merged the adders behind the select.
- The egress FIFO is unchanged. Its `descriptor_data` enables were 9.84 to
  9.93 ns on runs 52 and 53, under 10.4 ns. The FIFO bench was not run.
- Out of context was run on seed 1 only.
