# core_clk paths of the batch path front end out of context

The front end (`front_path`: parser, four metadata lanes, row groups, chunker,
four scatter lanes) must reach 125 MHz out of context on seeds 1 to 3.
Every run below is `flow/ooc/front.sh` (Yosys `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --out-of-context --placer static --freq 125` on each seed side
by side), run on a copy of `rtl/` and `flow/` taken at the start of the run.
The script now also writes `--detailed-timing-report` and an SDF of the
routed design. nextpnr reports only the worst path of a clock, so
`flow/ooc/late_endpoints.py` reads the SDF and gives the setup arrival at every
register and RAM input, the endpoints past 8 ns grouped by register, their
summed excess and the worst path of each group. Its worst arrival equals
nextpnr's on every seed checked (for example 9.468 ns against 105.62 MHz on
seed 2 of the first run). Output ports are not timed.

## Starting point

At `4554bc2` (the parser's backlog maximum in two register stages) the front
end reaches 110.96, 105.62 and 110.34 MHz on seeds 1 to 3, with 378, 417 and
488 endpoints past 8 ns. The largest groups were:

```
   26   9.01  lanes[1].lane.ring_stores[1].store.parts.memory      seed 1
   15   8.79  lanes[2].lane.completed
   10   8.64  chunker.entry_in
   16   9.47  lanes[0].lane.completed                               seed 2
    6   8.56  parser.pick_index
    4   8.44  parser.sum_wide_bytes
   15   8.85  lanes[1].lane.emitted                                 seed 3
   33   8.50  parser.words_left
```

## Causes and fixes

The null byte merge read its eight skew RAMs at `j - k`, a carry chain on the
word count, then rotated the words and selected them into the ring store
inputs (seed 1: `write_word` to `DIA16`, 9.01 ns). The address of every skew
RAM is now a register stepped with the word, and each plane is rotated by its
column before it is written to the null plane store, so the slow block RAM
output (4.26 ns) feeds the skew RAMs directly.

Each lane multiplied the rows of a staged command by the slices the section
completes, `after_now - before_now`, in a MULT18X18D (seed 2: 9.47 ns, 3.07 ns
of it in the multiplier). Yosys had also merged `after_now` of the four lanes
into one register, which drove the other lanes' multipliers. A section adds at
most two bytes to a row's fill, so it completes 0, 1 or 2 slices a row. The
parser now registers that count with the section (`complete_slices`), and the
lane finds the completed slices as the command is staged, by a shift.
`batch_parser` asserts the bound in simulation, and the assertion fired on the
front bench when its bound was lowered to 1. The front end has two
MULT18X18D instead of six.

The slice emitter's read decided the emit position's compares with the slice
counts, the null bytes, the merge progress and the rows written in the same
cycle (seed 3: parser `null_bytes` to `emitted`, 8.85 ns). These compares are
now registered for the position of the next cycle, found both with a read and
without one and combined by AND and OR, because a multiplexer lets Yosys share
one compare behind a select of the positions (that version, run 3, kept the
read ahead of the compares). The slice and row plus one, the null bytes of the
slice and the next slice, the ring clash with the command being staged and the
queue room are registers as well, and the merge progress is checked for each
way the merge can move.

Smaller fixes:

- the section search reads a registered index after the section's own and a
  flag for a further section of the same kind, set with the section;
- the wide byte sum of a descriptor word takes one register stage more, as
  quarters of four descriptors, and is still added two cycles before DECODE;
- a value buffer's nonzero size and a bitmap word's lane rows are found
  without carry chains;
- the row groups and the chunker register their compares of the row count
  beside themselves (Yosys had shared them with the parser's);
- the lanes give their busy plane sets of the next cycle and the front path
  registers them in one register; the lanes' enable is a parser register of
  its own, checked against the bases and oversize flags in simulation (the
  check fired when the register was planted to ignore oversize);
- each scatter lane's room is a register, found with and without a take;
- the `staged` register of a lane is kept on its process, so Yosys no longer
  merges the fields that are equal in all four lanes.

No change adds a cycle. The steady mode of the front bench gives the cycles
of `4554bc2` on all 21 batches of `basic_mixed`, `width_sweep`,
`narrow_bytes_32`, `narrow_shorts_8`, `string_misaligned`,
`full:string_misaligned`, `full:int64_aligned`, `full:narrow_mixed_8`,
`full:rows_136`, `width:32`, `width:128` and `width:512` after every step, so
"Rate and latency budget" and the rate model are unchanged.

## Results

| Run | RTL | LUT4 + 2 CCU2C | FF | MULT18 | Seed 1 | Seed 2 | Seed 3 | Endpoints past 8 ns | Excess (ns) |
|---|---|---|---|---|---|---|---|---|---|
| base | `4554bc2` | 15,645 | 6,780 | 6 | 110.96 | 105.62 | 110.34 | 378, 417, 488 | 115.1, 154.1, 140.9 |
| 1 | skew rows, product from the command, emitter flags | 16,011 | 7,018 | 6 | 93.20 | 100.69 | 111.31 | 540, 291, 118 | |
| 2 | shift for the product, section search, wide sum (`1d54296`) | 16,302 | 7,012 | 2 | 104.72 | 114.18 | 113.15 | 204, 74, 87 | 50.8, 13.8, 19.5 |
| 3 | plane rotation before the store, nonzero size, bitmap rows, group compares | 16,374 | 7,027 | 2 | 107.60 | 103.53 | 114.25 | 45, 164, 36 | 11.6, 60.2, 6.8 |
| 4 | kept `staged`, merge progress per move | 16,556 | 7,322 | 2 | 112.42 | 109.49 | 109.11 | 84, 250, 140 | 20.5, 47.7, 46.0 |
| 5 | ring clash, positions plus one, scatter room | 16,523 | 7,390 | 2 | 110.74 | 107.10 | 106.10 | 164, 388, 99 | 39.1, 116.2, 21.3 |
| 6 | null bytes of the slice, busy and enable registers | 16,699 | 7,433 | 2 | 105.02 | 109.43 | 106.52 | 299, 175, 54 | 107.5, 48.0, 15.1 |
| 7 | queue room, local row count (`0a8ebee`) | 16,737 | 7,444 | 2 | 110.83 | 113.74 | 108.40 | 79, 40, 88 | 17.3, 8.6, 22.6 |

Run 1 moved the multiplier ahead of the staged register, where the parser's
select of the rows and the DSP column placed 10.73 ns on seed 1, so run 2
replaced it by the shift. Seeds 4 to 6 of the base and of run 7:

| Seed | base (MHz) | run 7 (MHz) | base past 8 ns | run 7 past 8 ns |
|---|---|---|---|---|
| 4 | 108.81 | 109.43 | 453 (130.9 ns) | 133 (30.1 ns) |
| 5 | 111.50 | 104.58 | 376 (101.7 ns) | 419 (122.3 ns) |
| 6 | 106.91 | 105.93 | 409 (137.9 ns) | 51 (17.5 ns) |

Over six seeds the worst path is unchanged (mean 109.02 MHz before, 108.82
after), while the endpoints past 8 ns fall from 420 to 135 on average and
their summed excess from 130 ns to 36 ns. `check_front.py` fails every seed
on its clock, so 125 MHz is not met. The front end grows by 1,092 LUT4 with
CCU2C counted as two (16,737 against the 18,000 estimate) and 664
flip-flops; nextpnr packs 21,053 LUT cells against 19,705 (1.6% of the
device).

## What limits it now

The worst paths of run 7, 8.8 to 9.6 ns with 1.5 to 2.5 ns routes between
units, are:

```
9.44  lanes[1].scatter.room -> chunker out_leave (all four scatter lanes ready) ->
      request valid -> lanes[3].scatter take_slice -> looked -> scatter.room      seed 6
9.56  parser.bases_usable -> stream_read -> emit_read -> emit_flags               seed 5
9.22  chunker.room -> word_done -> words_waiting -> rows_pending                  seed 3
8.79  lanes[3] row queue read -> head_coming_end -> chunker head_flags             seed 2
9.02  lanes[3] merge_last_word -> merge step -> null_busy_next -> null_busy        seed 1
```

The handshake of the chunker's output with the four scatter lanes, whose
slice take depends on whether the chunker's set leaves, is a loop across five
units in one cycle. The lane's read port choice (command, row stream,
emitter) still decides the emitter's read late. The chunker's row stage
(closed word, reached rows, pops) and its fan-out to about 115 relation
registers, and the chunk build from the plan to the output registers, remain
near 9 ns. Breaking the scatter handshake or the row stage without a cycle
more needs a change of the interfaces between the chunker, the scatter lanes
and the lanes, which was not made.

## Checks

At `0a8ebee`: `tests/unit/front/run.sh` passes (43 of 43, as after every
step), `tests/unit/run_all.sh` passes its 14 benches with no listed miss,
`flow/lint.sh` is clean, and `JOBS=4 tests/top/run_cases.sh` gives 40 passed
with the two listed misses, `header_only_p256` (8,978 ns) and
`header_only_nulls_p3` (2,290 ns). The same script on the RTL of `4554bc2`
(`TOPTB_TREE`) prints the same verdict, check count and worst latency on
every line. The steady mode of the front bench, run with the 21 batches
above, ends with the bench's own reset case reported missing (0 resets
applied in steady mode), as at `4554bc2`.

`flow/synth.sh` of the whole design at `0a8ebee` gives 39,440 LUT4, 4,252
CCU2C, 26,594 TRELLIS_FF, 176 DP16KD and 6 MULT18X18D. By unit
(`flow/unit_sizes.py`) the front path is 18,673 LUT4, over its estimate of
18,000 (17,483 at `18e6fcb`), and the total 50,936 against 51,000 (49,792 at
`18e6fcb`). The out-of-context count that `check_front.py` compares with the
estimate (16,737) leaves out the distributed RAM and counts differently, so
the check passes while the whole design's count is over. Not done: a place
and route of the whole design with these changes, so their effect on core_clk
there and on routability (64% of LUT cells before) is not known. Seeds 4 to 6 of runs 1 to 6 were not
placed.
