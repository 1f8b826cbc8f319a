# Parser timing, fifth pass

The parser's late inputs in the routed trials fall into two kinds. The newer
one is the wide column width, which is read from the code memories and
passed through an increment before its register. In run 53 the increment's
carry chain sat next to the multiplier that reads `wide_width`, far from the
memories, so the register input arrived after a single 5.91 ns route:

```
10.84 core.front.parser.wide_width_TRELLIS_FF_Q_4 DI              run 53, seed 3
      route 5.91 from wide_width_..._CCU2C_B0_S1_CCU2C_S0$CCU2_COMB0/F
```

Out of context the same path was the front end's worst before this pass.
`wide_first` addresses the sixteen code memories, three LUT levels select the
code, and one LUT and the increment's chain follow it (2.21 ns logic, 6.68 ns
routing, 8.90 ns).

The older kind is the walk's take. Every register of the word in work was
enabled by `walk_take`, which holds the group queue's space, the lanes' null
flags, the ring stall, the chunker's room and the pending fault. The take's
enable therefore reached about 150 registers spread over the parser, and
each trial showed a few of them late, depending on which stall came from
farthest. In seed 4 of trial 3 the group queue's space reached the bitmap row
registers through `null_busy` and the section flags:

```
   clk-to-q   0.40 core.front.groups.space
   route  4.03 ns
   logic      4.61 core.front.groups.space
   logic      4.82 core.front.null_busy
   logic      5.46 core.front.null_busy
   logic      6.03 core.front.parser.section_chunked
   route  2.66 ns
   logic      8.87 core.front.parser.section_chunked
   route  2.22 ns
   setup     11.10 core.front.parser.bitmap_lane_rows
```

## Causes and fixes

**Wide width.** The code memories now hold the width divided by four, modulo
16, and a code of 0 stands for 64 bytes. The width is the code with two zero
bits below it and a top bit that is set for a zero code, so only one LUT
follows the code select. The one-word flag of the next section
(`section_last_word` at `next_go`) no longer waits for the 19-bit round-up of
the wide product either. A wide section is one word long when its product is
1 to 16 bytes, which is tested on the product's bits. A SAT proof in the
front bench's proof script shows that both expressions equal the ones they
replace for every descriptor byte and every 12-bit row count. The product
stays below 2^18, and without that bound the proof finds the wrap of the
14-bit word count at 262,160 bytes.

**Takes by section kind.** The bitmap rows (`bitmap_lane_rows`,
`bitmap_left_after`), the partition and offset row flags (`quad_more`,
`quad_reached`, `word_nonzero`, `quad_left_after`, `word_before`) and the
ring rows (`high_row_now`, `high_row_after`) are read only in their own kind
of section, and all of them are loaded again in the cycles between sections,
when `walking` is low. Each group now advances on a take that holds only the
stalls of its own sections:

| Take | Stalls | Sections where it equals `walk_take` | Registers |
|---|---|---|---|
| `take_bitmap` | null flags | bitmap | 38 |
| `take_quad` | group queue space | partition IDs, offsets | 30 |
| `take_ring` | ring stall | narrow | 18 |

The ring stall register follows `take_ring` too, since it is read only in
narrow sections. `narrow_used` and its look-ahead registers stay on the full
take, because `narrow_used` is seen on every lane command as the ring write
enables, in every section.

**Group queue spare.** `group_spare` was enabled by
`out_open && out_valid && !out_take`, which carries the cursor engine's
`row_ready`. The spare is read only while `spare_valid` is set, it is written
in the cycle that sets the flag, and `out_open` stays low until the flag
clears. It now loads whenever `out_open` is high, so its 105 enables start at
one register.

**Begin sequence.** `batch_begin_sequence` was written in DECODE under the
drop branch, so its 16 enables waited for `drop_now` and the fault term. No
word is taken in HEADER, so no fault is pending in DECODE, and the register now
loads in DECODE on the header checks alone.

## Paths answered

| Report | Input | Arrival (ns) | Mend |
|---|---|---|---|
| run 53, seed 3 | `parser.wide_width` DI | 10.84 | wide width |
| trial 1, seed 2 | `parser.wide_width` DI | 11.21 | wide width |
| trial 1, seed 2 | `parser.section_last_word` DI | 11.23 | one-word flag, in part |
| trial 3, seed 6 | `parser.section_last_word` DI | 10.71 | one-word flag, in part |
| trial 3, seed 4 | `parser.bitmap_lane_rows` CE | 11.10 | takes |
| trial 1, seeds 3 and 5 | `parser.bitmap_lane_rows` CE | 10.53 | takes |
| trial 1, seed 4 | `parser.quad_left_after` CE | 10.95 | takes |
| trial 2, seed 1 | `parser.quad_left_after`, `quad_more` CE | 10.83, 10.80 | takes |
| trial 2, seed 1 | `parser.high_row_now`, `high_row_after` CE | 10.62, 10.47 | takes |
| trial 3, seed 4 | `parser.high_row_now`, `quad_left_after` CE | 10.58, 10.54 | takes |
| trial 1, seed 2 | `groups.group_spare` CE | 11.13 | spare |
| trial 1, seed 2 | `parser.batch_begin_sequence` CE | 10.52 | begin sequence |

Not answered: the enables that need the full take (`section_last_word`,
`words_left` and the `seen_*` flags, `walking`, `last_seen`, `word_index`,
`narrow_used`), the front path's slot registers and read slot copies, which
follow `pair_take`, and the DI inputs of `offsets_failed`, `discard_after`,
`marker_waiting`, `next_filled` and `first_failed`. A registered take would
add a cycle to every word, so it was not made.

## Out of context

Each run is `FRONT_OUT=build/front2/NAME flow/ooc/front.sh` with seed 1. The
base is `10098c5`.

| Run | LUT4 (CCU2C as two) | FF | Seed 1 | Past 8 ns | Parser's worst input |
|---|---|---|---|---|---|
| base | 18,054 | 8,441 | 112.40 MHz | 27 | 8.90 ns, `wide_width` DI |
| wide width, takes, spare (`2de9dad`) | 17,955 | 8,444 | 117.15 MHz | 31 | 8.06 ns, `batch_begin_sequence` CE |
| with the begin sequence (`09ac0a5`) | 17,924 | 8,444 | 115.70 MHz | 13 | 7.76 ns, `descriptor_wide_value` LSR |

Commits `a65f601` and `2bb1832` add only a simulation assertion and change
comments, so they were not run again. In the last run no input of the parser, the group
queue or the input slots is later than 8 ns. The front end's worst paths are now in the metadata
lanes (`emit_flags` 8.64 ns) and `null_busy` (8.38 ns), which are formed in
`meta_lane`. The 125 MHz target is still missed. One seed each, so the
frequency carries the usual placement spread of a few MHz.

## Assertions and planted faults

Each new register or enable has a simulation assertion against the
expression or enable it replaced. Each fault was planted in a copy of the RTL
and run on the front bench (`UNIT_RTL=COPY UNIT_OUT=COPY
tests/unit/front/run.sh`).

| Fault planted | Assertion | Fired |
|---|---|---|
| top width bit set for code 15 instead of 0 | wide width against the stored code | yes, 1,895 ps |
| one-word test on `wide_product[18:6]` | one-word flag against the word count | yes, 13,145 ps |
| `take_quad` without the group space stall | quad take | yes, 39,685 ps |
| `take_ring` without the ring stall | ring take | yes, 1,091,565 ps |
| `take_bitmap` as `walk_word && !stall_nulls[0]` | bitmap take | yes, 225 ps |
| `take_bitmap` without the null stalls | bitmap take | no |
| `take_bitmap` stalled on either null flag | bitmap take | no |
| spare written in every cycle | spare group against the held group | yes, 215 ps |
| fault pending in DECODE (`|| state == DECODE && in_valid`) | no fault in DECODE | yes, 135 ps |
| begin sequence loaded in every DECODE cycle | begin sequence against a copy loaded under the drop | yes, 1,031,435 ps |

The width proof was seen to fail with the top width bit set for code 15.

The two bitmap faults that leave the take's null stalls out or select them
wrongly pass the front bench, because no case there stalls a bitmap word on
a lane's null flag. The fault without the null stalls was also run through
every top-level case (`TOPTB_TREE=COPY tests/top/run_cases.sh`). All 84 case
logs match the base there as well, so no case in either bench stalls a
bitmap word on a null flag. The null stall of bitmap sections is therefore
not exercised by any bench, before or after this pass.

The begin sequence loaded in every DECODE cycle differs only after a header
check fails, when `batch_begin` is not raised. No bench compares the port
outside `batch_begin`, so only the assertion catches that fault.

## Other checks

| Check | Result |
|---|---|
| `make lint` | clean |
| `tests/unit/front/run.sh` | 83 of 83 cases, length and width proofs hold |
| `tests/unit/plant.sh front` | 2 of 2 faults caught |
| `JOBS=3 tests/top/run_cases.sh` at `2de9dad` | 78 passed, 0 failed, 6 listed misses |
| `JOBS=3 tests/top/run_cases.sh` at `09ac0a5` | 78 passed, 0 failed, 6 listed misses |
| `JOBS=3 tests/top/run_cases.sh` at `a65f601` | 77 passed, 1 failed (`random_start`), 6 listed misses |
| `JOBS=3 tests/top/run_cases.sh` at `2bb1832` | 78 passed, 0 failed, 6 listed misses, 84 case logs the same as the base |
| `JOBS=3 TOPTB_TREE=BASE tests/top/run_cases.sh` at `10098c5` | 78 passed, 0 failed, 6 listed misses |

The 84 case logs of `09ac0a5` are the same as those of the base apart from
Verilator's CPU time line. This includes every batch latency, the first and
last egress timestamps of the rate lines and the finish time in ps, so the
front end keeps its cycle timing in every case.

At `a65f601` the begin sequence assertion fired in `random_start`, which
starts every register at a random value. Neither `batch_begin_sequence` nor
its copy is reset, so they differed before the first batch. The assertion
now compares them only after the copy's first load after reset.

## Not run or not checked

- No whole-device place and route was run, so the effect on core_clk in
  the device is not known.
- Only seed 1 was run out of context.
- `tests/unit/run_all.sh` and `make test` were not run. Only the front bench
  and the top-level cases cover the changed files.
- No bench compares the parser's or the front path's ports with the base
  cycle by cycle. The equal case logs compare what reaches the chip's
  outputs, and the assertions cover the changed registers.
