# Chunker timing, fifth pass

The chunker's row stage was late on seeds 2 and 3 of run 53 and its output
sets on seed 4. Every late path ran into the pops of the lane copies
(`held_pop`) or out of them, and on the wide side the issue was formed from
the cut, the row count and the lane heads in one cycle. The mends below
keep the chunker's ports cycle for cycle. The front bench and the top-level
cases pass unchanged, and every new register is held against the expression
it replaced.

## Causes

**Wide issue.** `wide_ready` found, for each of the four slots of the cut,
whether the slot is live (`wide_cut.step < rows_near`) and which lane it
reads (`row + step`), and only then tested the lane's `row_there`. The
issue then selected `held_pop`, which chose the next `ends_before`,
`ends_by` and `row_held`, and enabled `wide_cut`, `rows_left`, `rows_near`,
`row` and `buffer_count`. Seed 3 shows the whole chain:

```
11.02 chunker.wide_cut DI                                   run 53, seed 3
      0.40 rows_near
      3.10 held_pop              (slot live, lane select)
      7.31 wide_settled          (wide_ready, wide_issue)
     10.90 wide_settled          (cut select)
```

The same chain ended at `rows_left` CE (10.95 ns), `rows_near` CE (10.64
ns), `ends_by` (10.75 ns) and `ends_before` (10.73 ns), and at `wide_cut`
(11.82 ns, 62 late inputs in the chunker) on seed 6 of trial 2.

**Head flag.** `head_valid` left each lane from the register that also
feeds the lane's head load, queue count and stream count, so it was placed
in the lane. On seed 2 the chunker's `row_there` was packed beside it:

```
11.36 chunker.ends_before DI                                run 53, seed 2
      0.40 chunker.row_held
      1.13 lanes[2].lane.head_valid   (row_there)
           route 3.02 ns
      6.24 wide_settled               (wide_ready, wide_issue)
           route 2.95 ns
      9.37 held_pop
     11.24 ends_before
```

`ends_by` (11.22 ns) and `row_held` (10.56 ns) followed the same path.

The copy of the head flag added for this path does not survive synthesis of
the whole design: in the netlist of `dd16ac5` the lane's `head_full` and
`head_valid` are one flip-flop, because Yosys merges identical flip-flops in
spite of the `keep` on the copy. The chunker's paths of this kind met in run
54 without it.

**Chunk length.** The 16 late inputs of seed 4 were all length bits of the
output sets (`held` M 11.51 ns on `built[124]`, then `built[2]`, `[62]`,
`[185]`). The length was `chunk_stop - chunk_start`, where `chunk_stop` is
the smaller of the row's stop and the end of the step's slot, which needs
an adder, a compare and a subtract after the plan registers.

## Fixes

| Register | Replaces | Formed from |
|---|---|---|
| `wide_lanes.need`, `wide_lanes.ends` | the live slots' lanes and the lanes whose row the cut ends | `cut_after` and `rows_near_after` on an issue, `cut_first` with row 0 and `rows_near` while the cut settles |
| `cut_after` | `cut_at(wide_cut.next)` | the cut of its own next field slot on an issue, of `cut_first`'s while the cut settles |
| `rows_near_after` | `near(rows_left - wide_used)` | `rows_left` less the rows of `wide_cut` and `cut_after` on an issue, less those of `cut_first` while the cut settles |
| `cut_first` | `cut_at(0, field_multiple)` | the same, a cycle later |
| `meta_lane.head_valid` (copy, `keep`) | the lane's own head flag, now `head_full` | the same next value |
| `plan_last_step` (and `last_step` in the group queue) | the compare of the step's slot end with the row's stop | the cut stage's slot count less one |

`wide_ready` is now the AND over the lanes of `!need || row_there`, so the
lane heads reach the issue through that AND alone. The settled flag selects
the inputs of the three wide registers and the issue only enables them, so
one subtract and one lane rotation serve both cases. The next `row_held`,
`ends_before` and `ends_by` are found for a tail pop with and without a
closed word and for a wide pop, and the section kind selects last, because
no word closes in a wide section. `rows_near` loads `rows_near_after`
without an adder. A step's length is `stop - first` for a row of one slot,
`4 - first[1:0]` for the first step of a longer row, `stop[1:0]` (4 for 0)
for its last step and 4 otherwise.

The wide registers are not loaded at a reset or from the tail rows. They
are found again in each of the two cycles in which the cut settles after a
start, and they are read only in a wide section once the cut has settled.
Only the second settling cycle counts, and it reads `cut_first`, which
follows `field_multiple` a cycle late. The parser must therefore set the
width no later than the chunker's start, which it does (`width` and
`chunk_start` are loaded by the same `next_go`). The assertions check
`cut_first` in the second settling cycle and the other three registers in
every settled cycle outside a tail section.

The first version (`105fc7d`) formed the lanes of the next cut from
`cut_at(wide_cut.next)` and the row count subtract in the same cycle, and
out of context that input became the front end's worst path (9.97 ns,
100.33 MHz). `cut_after` and `rows_near_after` take both out of it
(`618e9a8`), and `53ab724` shares the subtract and the rotation between
the issue and the settling cycles, which saves 79 LUT4 (CCU2C as two) in
the chunker alone. At `53ab724` the settling path from `field_multiple`
through `cut_at(0)` into the lanes was 8.79 ns, so `58419b2` registers the
first cut.

## Out of context

    FRONT_OUT=build/front2/NAME flow/ooc/front.sh      # seed 1

| Run | RTL | LUT4 (CCU2C as two) | FF | Seed 1 (MHz) | Worst chunker input (ns) |
|---|---|---|---|---|---|
| before | `10098c5` | 18,054 | 8,441 | 112.40 | `wide_cut` 8.25 |
| first | `105fc7d` | 18,216 | 8,461 | 100.33 | `wide_lanes` 9.97 |
| second | `618e9a8` | 18,230 | 8,499 | 110.95 | `cut_after` 9.01 |
| third | `53ab724` | 18,211 | 8,499 | 111.28 | `head_flags` 8.99, `wide_lanes` 8.79 |
| after | `58419b2` | 18,125 | 8,534 | 109.41 | `cut_after` 9.14 |

The wide side's inputs are much earlier out of context, while the row
flags stay where they were:

| Input | before (ns) | after (ns) |
|---|---|---|
| `wide_cut` | 8.25 | 6.01 |
| `rows_near` | 7.68 | below 6.0 |
| `buffer_count` | 7.92 | 6.96 |
| `row` | 7.90 | 7.54 |
| `ends_before` | 8.15 | 8.26 |
| `ends_by` | 8.02 | 8.09 |
| `head_flags` | 8.04 | 8.56 |
| `wide_lanes` (new) | | 7.10 |
| `cut_after` (new) | | 9.14 |

The row flags' worst path now runs through the tail row stage alone
(`head_flags`, `first_before`, `passed`, `closes`, `row_word_done`, then the
pop select), which this pass does not shorten, and `head_flags` is fed by
the lane's `head_coming_end` select and the compares with the words ahead.

Seed 1 is slower after the pass (109.41 against 112.40 MHz), because
`cut_after` now runs from the settled flag through the input select and
the whole of `cut_at`, which has two carry chains in series:

```
9.14 chunker.cut_after DI                                   58419b2, seed 1
     0.40 chunker.wide_settled
     1.46 cut_after input select
     2.92 cut_at, field slot sum (CCU2C)
     5.42 cut_at, compare with the multiples (CCU2C)
     9.02 step and slot select
```

This path lies inside the chunker. The run 53 paths were late on their
route hops between units, and this one has none. Only seed 1 was run, and out of context
the seeds of one RTL have differed by more than 10 MHz before (front end
timing, fourth pass), so the single figure does not show a trend.

## Planted faults

Each fault was planted in a copy of the RTL and run on the front bench
(`tests/unit/front/run.sh` with `UNIT_RTL`). Every one made the bench fail
through the named assertion.

| Fault planted | Assertion that fired | Bench time |
|---|---|---|
| issue lanes from `row` without `wide_used` | wide lanes | 1,695 |
| issue lanes with `rows_near` for `rows_near_after` | wide lanes | 1,465 |
| settling lanes from lane 1 | wide lanes | 1,665 |
| `cut_after` from `wide_cut.next` once settled | next cut | 1,884,125 |
| `cut_after` from `wide_cut.next` while settling | next cut | 255 |
| `cut_first` for field slot 1 | first cut | 65 |
| `rows_near_after` without `wide_used` on an issue | rows near | 1,455 |
| `rows_near_after` without the first cut's rows | rows near | 75 |
| wide pop without `wide_issue` | row flags of lane 2 | 3,885 |
| tail pop without the closed word | row flags of lane 1 | 14,375 |
| head flag copy loaded with `head_fill` on every cycle | head flag copy | 1,765 |
| last step of a row 0 bytes for a stop at a slot end | length of step 2 | 14,415 |
| `last_step` one high | length of step 1 | 14,395 |

## Checks

| Check | Result |
|---|---|
| `make lint` | clean |
| `tests/unit/front/run.sh` | 83 passed, 0 failed |
| `JOBS=3 tests/top/run_cases.sh` at `105fc7d` | 78 passed, 0 failed, 6 listed misses |
| `JOBS=3 tests/top/run_cases.sh` at `53ab724` | 78 passed, 0 failed, 6 listed misses |
| `JOBS=3 tests/top/run_cases.sh` at `58419b2` | 78 passed, 0 failed, 6 listed misses |

## Not done or not checked

- The full-chip placement was not run, so the figures of run 53 are not
  confirmed to move. Only seed 1 was run out of context.
- The front end was already over its size limit of 18,000 LUT4 before this
  pass (18,054), and the pass adds 71 (18,125). `check_front.py` fails on
  size as well as on the clock.
- `offer_valid` (10.74 ns in an older trial) and the `copies[].store` read
  address (10.46 ns on seed 2) were not changed.
- `cut_after` was not shortened. Registering the multiples less each slot
  offset would remove the field slot sum from `cut_at` but adds about 100
  flip-flops, and it was not tried.
- The tail row stage into `ends_before` and `ends_by` was not changed.
- README item 26 does not yet list these registers.
