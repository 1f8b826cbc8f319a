# Out-of-context timing of the batch path front end

Every run uses `flow/ooc/front.sh`: Yosys `synth_ecp5 -nowidelut` of
`front_path` with all four lanes, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed 1 --freq 125`.
From run 13 the script synthesizes once and places every seed of
`FRONT_SEEDS` side by side, each checked on its own. A seed without a
placement status is passed to the check as `missing`, which it fails on.
`flow/ooc/check_front.py` fails when nextpnr exits with an error, when a
report line is missing, when synthesis gives other than 44 DP16KD or more than
19,223 LUT4 (CCU2C counted as two, the size of the first build), or when the
post-route clock is below 125 MHz. The check was seen to fail on each of these
inputs. A run takes 12 to 20 minutes on the shared build machine, most of it
in synthesis and placement. Paths from and to the ports are not timed out of
context.

## Run 1: first build

```
synthesis:  14891 LUT4   2166 CCU2C   40 DP16KD   188 TRELLIS_DPR16X4   5 MULT18X18D   5854 TRELLIS_FF
Info:         TRELLIS_COMB:   22101/  83640    26%
ERROR: Max frequency for clock 'clk': 16.25 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source lanes[3].lane.fifo_read_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info: ... row record queue, then four tail steps of about 12 ns each ...
Info: setup ... 61.53 Source parser.previous_offset_TRELLIS_FF_Q_9.CE
Info: 18.94 ns logic, 42.59 ns routing
```

The path starts at a lane's row record queue, runs through the four chained
tail steps of the chunker (each a 17-bit subtract, compares, a minimum and a
window select that depends on the step before) and ends in the parser,
because the parser took a wide or variable word only when the chunker had
finished it in the same cycle. The fix cut the tails per row in parallel: every
window row gets its start, end and slot count at once, and a 4-bit prefix sum
of the step counts places the chunks. The chunker now buffers two words, so
the parser takes a word on registered state.

## Run 2: parallel tails

Synthesis gave 16,009 LUT4 and 2,287 CCU2C. nextpnr stopped with
`ERROR: Timing analysis failed due to combinational loops`. Yosys had
reported a logic loop through the tail pops, which were written to a lane
index computed inside a loop without a default, so every assignment read the
one before. The pops are now computed for each lane from the rotated row
index.

## Run 3: pops in lane order, chunks registered

```
synthesis:  15732 LUT4   2279 CCU2C   44 DP16KD   172 TRELLIS_DPR16X4   9102 TRELLIS_FF
ERROR: Max frequency for clock 'clk': 28.29 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source parser.header_word
Info: ... 86 cells of the descriptor sums ...
Info: setup ... 35.35 Source parser.wide_bytes
Info: 12.38 ns logic, 22.98 ns routing
```

The tails left the critical path, which moved to the header: the sixteen
descriptors of a header word were summed by a chain of conditional adders in
the cycle the word was read. They are now registered and summed as a tree in
the next cycle. The same build rotates only the 5-bit tail ends between lanes
instead of whole row records.

## Run 4: header tree

```
synthesis:  15555 LUT4   2119 CCU2C   44 DP16KD   9233 TRELLIS_FF
ERROR: Max frequency for clock 'clk': 38.60 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source parser.section_index
Info: ... chunker request select, 26 cells of the wide slot walk ...
Info: setup ... 25.91 Source chunker.held
Info: 6.84 ns logic, 19.07 ns routing
```

The wide path walked its four slots in a chain (field byte, width compare,
row step). It now places each slot in parallel from the field slot and the
field width, and a register counts the rows left. Run 5 was started before
this fix.

## Run 5: registered store outputs, slot shifter

Run 5 adds registers after every lane store output that fed a sum (row
sizes, slice build, row records) and replaces the four 16-way tail data
selectors with a slot select and a byte shift, since a chunk never crosses a
4-byte slot.

```
synthesis:  14881 LUT4   2041 CCU2C   44 DP16KD   172 TRELLIS_DPR16X4   10306 TRELLIS_FF
Info:         TRELLIS_COMB:   21721/  83640    25%
ERROR: Max frequency for clock 'clk': 39.67 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source chunker.buffer_head
Info: ... row queue, 27 cells of the wide slot walk ...
Info: setup ... 25.21 Source chunker.held
Info: 7.39 ns logic, 17.82 ns routing
```

The critical path is still the old wide slot walk, which run 5 did not yet
contain.

## Run 6: parallel wide slots

```
synthesis:  14812 LUT4   1958 CCU2C   44 DP16KD   172 TRELLIS_DPR16X4   10113 TRELLIS_FF
Info:         TRELLIS_COMB:   21386/  83640    25%
ERROR: Max frequency for clock 'clk': 38.22 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source chunker.buffer_head
Info: ... row record queue reads, tail ends, row and position logic ...
Info: setup ... 26.16 Source chunker.held
Info: 6.66 ns logic, 19.50 ns routing
```

The wide walk left the path, and the tails are critical again: the head
select of the word buffer, the row record queue read, the tail end of each
lane, the per-row cuts, the step sums and then the whole chunk build, down to
the data shift and the offset adder, because the next place was taken from
the last chunk. Routing is three quarters of the delay. The fixes that
followed keep the word in work in a fixed buffer entry, register each lane's
queue head, take the next place from the per-row cuts, and split the chunker
into a loop stage and a build stage with a registered plan between them.

## Run 7: stopped

Run 7 held the fixed buffer entry and the registered queue heads only. It was
stopped during synthesis, to free the machine for run 8, which adds the split
chunker.

## Run 8: two-stage chunker

```
synthesis:  15422 LUT4   1960 CCU2C   44 DP16KD   11 MULT18X18D   10888 TRELLIS_FF
ERROR: Max frequency for clock 'clk': 37.05 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source parser.width_TRELLIS_FF_Q_2.Q
Info:                          Sink chunker.$81.step_LUT4_Z_B_MULT18X18D_P6.A0
Info: ... wide slot placement, 22 cells, then a lane's queue head ...
Info: setup ... 26.99 Source lanes[1].lane.fifo_count_TRELLIS_FF_Q_2.DI
Info: 10.77 ns logic, 16.22 ns routing
```

The parallel wide placement multiplied the crossing count by the field width,
and Yosys put those products in MULT18X18D blocks on the path. The build was
also 19,342 LUTs, above the limit. The fixes register the multiples of the
field width when a section starts, so a slot is placed by compares and one
subtract, and build wide chunks in the second chunker stage from a per-lane
base and a per-slot addend, which removes a 236-bit select in front of the
chunk register.

## Run 9: registered field multiples

```
synthesis:  15044 LUT4   1931 CCU2C   44 DP16KD   172 TRELLIS_DPR16X4   6 MULT18X18D   10726 TRELLIS_FF
Info:         TRELLIS_COMB:   21544/  83640    25%
ERROR: Max frequency for clock 'clk': 39.92 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source chunker.buffer_next_TRELLIS_FF_Q_22.Q
Info: ... tail end of a lane to 5.43, row start and end to 8.91, slot counts to 12.41 ...
Info: ... step sums to 17.94, pops to 21.47, lane queue head and write enable ...
Info: setup ... 25.05 Source lanes[3].lane.fifo.0.5$DPRAM_COMB3.WRE
Info: 6.22 ns logic, 18.83 ns routing
```

The wide path and the chunk build have left the critical path. What remains
is the loop of the tail stage: from the lane queue heads and the word number,
through each row's end in the word, its start, its slot count and the sum of
the steps, to the pops, which decide the next queue heads.

The same build was placed and routed with seeds 2 and 3:

| Seed | Fmax (MHz) | Critical path |
|---|---|---|
| 1 | 39.92 | tail loop to a lane queue write enable |
| 2 | 40.56 | tail loop to the word buffer (finishing a word loads 282 flip-flops) |
| 3 | 42.78 | tail loop to the word buffer |

## Run 10: equality compares for tail ends

A window row never ends before the word in work, so a lane's tail end needs
only two equality compares of word numbers.

```
synthesis:  15056 LUT4   1877 CCU2C   44 DP16KD   172 TRELLIS_DPR16X4   6 MULT18X18D   10726 TRELLIS_FF
Info:         TRELLIS_COMB:   21424/  83640    25%
ERROR: Max frequency for clock 'clk': 40.79 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source chunker.buffer_next
Info: ... row ends to 8.56, slot counts to 13.29, step sums to 16.73 ...
Info: ... finished word, buffer count and entries to 24.52 ...
Info: 5.63 ns logic, 18.88 ns routing
```

Finishing a word shifted 141 bits of the second buffer entry into the first,
so the end of the loop drove about 300 loads. The word data now alternate
between two entries, and only the word number, its end and the count shift.

## Run 11: alternating word data, seeds 1 and 2

```
synthesis:  14881 LUT4   1879 CCU2C   44 DP16KD   172 TRELLIS_DPR16X4   6 MULT18X18D   10727 TRELLIS_FF
Info:         TRELLIS_COMB:   21245/  83640    25%
ERROR: Max frequency for clock 'clk': 42.57 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 41.84 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source lanes[3].lane.head_TRELLIS_FF_Q_23.Q
Info: ... row ends to 8.36, slot counts to 12.95, step sums and finished to 21.58 ...
Info: setup ... 23.49 Source chunker.position_TRELLIS_FF_Q.DI
Info: 7.76 ns logic, 15.73 ns routing
```

This build is the starting point of run 12. The path now runs from a lane's queue head
through the tail loop to the next place in the word, and the word buffer is
no longer an endpoint. The check fails, so 125 MHz is not met.

## Run 12: row, cut and issue stages for tails

The tail loop is taken apart. A row stage pops the rows that end in the word
in work, up to four a cycle, and registers them with the four queue heads as
a group. A cut stage counts the steps of each group into a queue, and the
issue stage sends a group's steps four a cycle, in two cycles when it has
more than four. The pops no longer wait for the step sums, and the issue
reaches the row stage only through a registered group count. The RTL of
every run from here on passed the front unit bench (32 of 32) and matched the
run 11 build on every batch of the smoke harness, for every case in
`tests/cases` and the full-size cases, with and without output stalls.

```
synthesis:  15687 LUT4   1917 CCU2C   44 DP16KD   172 TRELLIS_DPR16X4   6 MULT18X18D   11904 TRELLIS_FF
Info:         TRELLIS_COMB:   22159/  83640    26%
ERROR: Max frequency for clock 'clk': 43.60 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 46.79 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source parser.var_columns_TRELLIS_FF_Q_6.Q
Info: ... nullable count adders to 10.59, section search to 15.26 ...
Info:      setup  0.00  21.37 Source parser.pick_width_TRELLIS_FF_Q_3.DI
Info: 7.36 ns logic, 14.01 ns routing
```

The tail loop left the critical path on both seeds. The new one is in the
parser's section choice: the nullable column count was summed from the
header registers in the cycle of use, compared with the section index, and
the chosen index then selected a width code out of 64. The build held the
four value words and the group queue in flip-flops behind wide selects,
which took it 298 LUTs over the limit.

## Run 13: lane ends a cycle ahead, registered wide cut, RAM queues

Each lane's row end is now placed in the word a cycle ahead, for the head
that stays and for the record the lane takes next (a new `head_coming_end`
output of `meta_lane`), against the word in work and the next word. The row
stage loop starts at these registers. The cut of the wide word in work is
registered, and the next cut is found from its own next field slot. The value
words and the group queue moved to distributed RAM read at a registered slot.

```
synthesis:  15150 LUT4   1898 CCU2C   44 DP16KD   255 TRELLIS_DPR16X4   6 MULT18X18D   10697 TRELLIS_FF
Info:         TRELLIS_COMB:   22058/  83640    26%
ERROR: Max frequency for clock 'clk': 46.13 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 45.67 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source parser.var_columns_TRELLIS_FF_Q_6.Q          seed 2
Info: ... nullable count to 12.48, section search to 15.88 ...
Info:      setup  0.00  21.90 Source parser.pick_width_TRELLIS_FF_Q_5.DI
Info: 7.42 ns logic, 14.48 ns routing
```

The section choice is still critical, since the parser fix came after this
run was started.

## Run 14: registered section choice inputs

The section search reads a registered copy of the nullable count, which
settles in the first walk cycle, two cycles before the first choice is taken.
The width code of the first narrow or wide column was found beside its index
from the lowest mask bit. The narrow ring stall compares against the last
slice and the reused slice, registered when the section starts, instead of
summing the place and the width in the cycle of use.

```
synthesis:  15680 LUT4   1965 CCU2C   44 DP16KD   255 TRELLIS_DPR16X4   6 MULT18X18D   10704 TRELLIS_FF
Info:         TRELLIS_COMB:   22734/  83640    27%
ERROR: Max frequency for clock 'clk': 52.11 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 54.90 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source parser.section_TRELLIS_FF_Q.Q
Info: ... chunk_tails 3.16 of routing, wide issue, next field slot, wide cut ...
Info:      setup  0.00  19.19 Source chunker.wide_cut_TRELLIS_FF_Q_18.DI
Info: 5.13 ns logic, 14.06 ns routing
```

The lowest-bit search cost about 400 LUTs, and the build was 387 LUTs over
the limit. The critical path runs from the parser's section register through
the wide issue (lane heads, rows left, the section kind) into the select of
the next wide cut, which was placed in front of the cut logic.

## Run 15: stopped

Run 15 was stopped during synthesis to free the machine for run 16. It held
the trims below without the last chunker change.

## Run 16: chunker stages split, trims

Changes against run 14:

- both wide cuts are computed and the issue selects one at the register;
- the chunker registers the section kind and keeps the rows left up to four
  in three bits, so the wide issue and the row window use small compares;
- the cut of each row is registered before the steps are counted, and the
  row of each step is found when the plan is loaded, not in the chunk build;
- the chunker holds eight value words and eight groups, because the longer
  pipeline from the row stage to the issue starved the row stage on long
  strings (5,305 cycles for the full string case instead of 4,628);
- the first narrow and wide columns are registered, and one width code is
  selected behind the section choice, instead of the lowest-bit search;
- the field multiples are held in five bits, saturated at 31, and a queued
  row carries an empty flag instead of its chunk count;
- a lane reads its stores for the row sizes on a flag of the lane command,
  registered by the parser when the last offset array starts.

```
synthesis:  15300 LUT4   1912 CCU2C   44 DP16KD   253 TRELLIS_DPR16X4   6 MULT18X18D   10913 TRELLIS_FF
Info:         TRELLIS_COMB:   22284/  83640    26%
ERROR: Max frequency for clock 'clk': 54.08 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 54.02 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source parser.width_TRELLIS_FF_Q_6.Q
Info: ... width compare, twelve row compares of the narrow word to 7.43 ...
Info: ... ring stall to 9.80, word take and drop logic to 15.83 ...
Info:      setup  0.29  18.49 Source parser.stream_start_TRELLIS_FF_Q.LSR
Info: 4.46 ns logic, 14.03 ns routing
```

The build is back under the limit, 19,124 LUT4 with CCU2C as two, 485 more
than run 11. Both seeds now fail on the same parser path: a narrow word's
lane commands compared every row of the word with the batch's row count,
then the ring stall, the word take and the drop logic decide the enables of
most parser registers. No chunker path is among the worst.

## Run 17: narrow rows a word ahead

The parser registers the one-byte width with the section and, whenever a
word is taken, the rows of each lane in the next narrow word. The ring
commands and the ring stall start at these registers.

```
synthesis:  15444 LUT4   1980 CCU2C   44 DP16KD   253 TRELLIS_DPR16X4   6 MULT18X18D   10930 TRELLIS_FF
Info:         TRELLIS_COMB:   22620/  83640    27%
ERROR: Max frequency for clock 'clk': 58.07 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 56.50 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source parser.next_index_TRELLIS_FF_Q.Q              seed 1
Info: ... size of the next section (value buffer select, add, shift) to 7.80 ...
Info: ... next state, header error, drop logic to 14.31 ...
Info:      setup  0.00  17.22 Source parser.previous_offset_TRELLIS_FF_Q_26.CE
Info: 4.07 ns logic, 13.15 ns routing
Info:   clk-to-q  0.40  0.40 Source parser.section_index_TRELLIS_FF_Q_6.Q         seed 2
Info: ... lane command of the offsets word to 6.55, ring stall, word take, drop logic ...
Info:      setup  0.29  17.70 Source parser.stream_start_TRELLIS_FF_Q.LSR
```

Each lane row was found by its own 12-bit compare, twice over, which took the
build 181 LUTs over the limit.

## Run 18: narrow rows from one subtract

The rows of a narrow word's lanes are found from the rows left after the
word's first row, one subtract saturated at 16, and compares with the small
row offsets. This RTL was the committed one before run 19.

```
synthesis:  15497 LUT4   1816 CCU2C   44 DP16KD   253 TRELLIS_DPR16X4   6 MULT18X18D   10930 TRELLIS_FF
Info:         TRELLIS_COMB:   22261/  83640    26%
ERROR: Max frequency for clock 'clk': 55.76 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 56.44 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source parser.word_index_TRELLIS_FF_Q_4.Q            seed 1
Info: ... ring stall row compare to 8.31, word take to 10.83, drop logic to 14.73 ...
Info:      setup  0.00  17.93 Source parser.single_bytes_TRELLIS_FF_Q.CE
Info: 3.82 ns logic, 14.12 ns routing
Info:   clk-to-q  0.40  0.40 Source parser.section_index_TRELLIS_FF_Q.Q           seed 2
Info: ... section search to 8.77, width code select to 10.44 ...
Info:      setup  0.00  17.72 Source parser.pick_width_TRELLIS_FF_Q_4.DI
Info: 5.13 ns logic, 12.59 ns routing
```

The build is 19,129 LUT4 with CCU2C as two, 94 under the limit and 490 more
than run 11 (2.6% of the front end, 0.6% of the device's LUTs). It also has
203 more flip-flops and 81 more distributed RAM cells. The build
reaches 55.76 and 56.44 MHz, against 42.57 and 41.84 MHz for run 11. The best
figure of this series is 58.07 MHz (run 17, seed 1), from a build that was
over the LUT limit. The check still fails, so 125 MHz is not met. On seed 2
the width code select, which runs 16 to 18 placed behind the section choice to
save LUTs, is critical again. Selecting both codes from their registered
columns and choosing between them afterwards would take it off, for about 90
LUTs, which the limit no longer leaves.

## Run 19: drop a cycle later, registered stall and sizes

Run 18 was repeated first on the same RTL and gave the same figures
(55.76 and 56.44 MHz). Its seed 1 path runs from `word_index` through the
ring stall compares (8.31 ns, most of it routing to and from the lanes' emit
positions), the word take (10.83 ns) and the drop logic (14.73 ns) to the
enables of the section registers (17.93 ns). Run 19 makes the four changes
named above:

- a length, partition or offset fault of a taken word is registered, and the
  batch is dropped in the next cycle, in which no pair is taken. The length
  checks use flags that are updated with the count of words seen;
- a variable value buffer's size in words is registered with its size in
  bytes, so the size of the next section is a select of registers;
- the ring stall is registered a cycle ahead, for the word in work and for
  the word after it, from the emit positions of that cycle;
- the widths of the first narrow and the first wide column are both read
  beside the section search and selected after the register.

```
synthesis:  15926 LUT4   1898 CCU2C   44 DP16KD   253 TRELLIS_DPR16X4   6 MULT18X18D   10998 TRELLIS_FF
Info:         TRELLIS_COMB:   22898/  83640    27%
ERROR: Max frequency for clock 'clk': 66.69 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 67.02 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source parser.var_columns_TRELLIS_FF_Q_6.Q          seed 1
Info: ... nullable count to 9.15, null bytes to 10.87, prefix size to 13.11 ...
Info:      setup  0.00  14.99 Source parser.slices_TRELLIS_FF_Q_5.DI
Info: 6.22 ns logic, 8.78 ns routing
Info:   clk-to-q  0.40  0.40 Source chunker.wide_cut_TRELLIS_FF_Q_30.Q          seed 2
Info: ... next field slot and row compares of the next wide cut ...
Info:      setup  0.00  14.92 Source chunker.wide_cut_TRELLIS_FF_Q_28.DI
Info: 5.27 ns logic, 9.65 ns routing
```

The word take and the drop logic have left the critical path on both seeds.
Seed 1 now ends in the header decode, where the nullable count, the null
bytes and the prefix size are summed from the header registers in the DECODE
cycle. Seed 2 ends in the chunker's loop from the registered wide cut to the
next one. The build is 19,722 LUT4 with CCU2C as two, 499 over the check's
limit and 593 more than run 18. The steady bench (below) gives the same cycles
as run 18 except 16 more for `narrow_bytes_32`, whose sections wrap the ring.

## Run 20: header sizes registered, parallel wide cut, trims

Three changes follow from run 19:

- the null bytes and the prefix size are registered from the registered
  nullable count. Their last inputs, the descriptors of header word 4 and the
  nullable flags of word 5, are set at least two cycles before DECODE, so
  both are ready there;
- the chunker's wide cut compares the places of all five slots with every
  multiple of the field and forms every difference at once, and the highest
  multiple passed selects among them. It gives the same cut as before for
  every field slot below the field width, the only ones that occur;
- two trims bring the build back under the limit: a value buffer's end
  offset is selected from the word once and rounded by one adder, and the
  length checks count the words left of the stated length down, in place of
  comparing the words seen with the stated length.

```
synthesis:  15430 LUT4   1843 CCU2C   44 DP16KD   253 TRELLIS_DPR16X4   6 MULT18X18D   10975 TRELLIS_FF
Info:         TRELLIS_COMB:   22250/  83640    26%
ERROR: Max frequency for clock 'clk': 73.63 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 61.29 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source parser.section_index_TRELLIS_FF_Q_6.Q        seed 1
Info: ... section index plus one against the variable column count, carry chains to 5.91 ...
Info: ... group queue stall, word take to 9.81 ...
Info:      setup  0.00  13.58 Source parser.buffer_bytes_TRELLIS_FF_Q_7.CE
Info: 3.63 ns logic, 9.95 ns routing
```

Both seeds end on the same path, 13.58 ns on seed 1 and 16.32 ns on seed 2
(to `buffer_words`), where routing is 12.68 ns of the delay. The group queue
stall of the offset arrays compared the section index plus one with the
number of variable columns in the cycle of the take, and the take then drives
the enables of the word index, the value buffer sizes and the lane commands.
The header decode and the wide cut no longer appear. The build is 19,116
LUT4 with CCU2C as two, 107 under the limit and 13 under run 18.

## Run 21: registered rows section flag

The section that gives the cursor engine its rows (the partition IDs without
variable columns, otherwise the last offset array) is flagged in a register
set with the section. The group queue stall and the lane commands' size flag
read it, in place of comparing the section index plus one with the variable
column count.

```
synthesis:  15410 LUT4   1827 CCU2C   44 DP16KD   253 TRELLIS_DPR16X4   6 MULT18X18D   10976 TRELLIS_FF
Info:         TRELLIS_COMB:   22192/  83640    26%
ERROR: Max frequency for clock 'clk': 59.61 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 74.60 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source parser.next_index_TRELLIS_FF_Q.Q              seed 1
Info: ... next section size select and zero check to 6.23, next state drop checks to 9.39 ...
Info: ... take and drop enable to 12.25, routed across the device to 14.99 ...
Info:      setup  0.00  16.78 Source parser.buffer_words_TRELLIS_FF_Q_25.CE
Info: 3.10 ns logic, 13.68 ns routing
```

Both seeds end on the same path again, 16.78 ns on seed 1 and 13.40 ns on
seed 2. The drop checks of the NEXT state test whether the next section has
any words, from a select of the section sizes, and every register of the
word in work is written only when no drop is raised, so the NEXT checks reach
their enables although they never apply in the same state. Seed 1 falls by
14 MHz and seed 2 rises by 13 MHz, which is placement spread on the same
kind of path.

## Run 22: walk registers off the drop logic

Three changes take the NEXT checks off the registers of the word in work:

- whether the next section has any words is registered with the section
  sizes, so the checks read one select of flags;
- the word index, the narrow rows, the last flag and the previous offset are
  written on the take alone, outside the state machine's drop branch. After a
  drop each of them is set again before it is read;
- a value buffer's size is written while the offset word that holds it waits
  at the FIFO head, which gives the same value as writing it at the take,
  because the head pair is stable until it is taken.

```
synthesis:  15445 LUT4   1848 CCU2C   44 DP16KD   253 TRELLIS_DPR16X4   6 MULT18X18D   10981 TRELLIS_FF
Info:         TRELLIS_COMB:   22281/  83640    26%
ERROR: Max frequency for clock 'clk': 74.42 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 71.86 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source chunker.lane_end_TRELLIS_FF_Q_3.Q             seed 1
Info: ... window ends and reached rows to 6.15, rows left minus the pops and ...
Info: ... the saturating compare, two 12-bit carry chains, to 13.32 ...
Info:      setup  0.00  13.44 Source chunker.rows_near_TRELLIS_FF_Q.DI
Info: 4.72 ns logic, 8.71 ns routing
```

No parser path is among the worst on either seed. Both end in the chunker's
row stage, where the count of rows popped from the window is subtracted from
the rows left and the result is saturated at four, through two 12-bit carry
chains, for the next window.

## Run 23: rows near from a saturated count

The rows near the window after the pops are found from the rows left
saturated at eight and a 4-bit subtract, which gives the same value as the
12-bit subtract and compare for every count of up to four rows taken.

```
synthesis:  15537 LUT4   1824 CCU2C   44 DP16KD   253 TRELLIS_DPR16X4   6 MULT18X18D   10981 TRELLIS_FF
Info:         TRELLIS_COMB:   22307/  83640    26%
ERROR: Max frequency for clock 'clk': 78.52 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 74.45 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source parser.choice_age_TRELLIS_FF_Q_1.Q            seed 1
Info: ... chunker idle to 3.17, next state start to 6.09, routed to 9.95 ...
Info:      setup  0.00  12.74 Source parser.wide_done_TRELLIS_FF_Q_9.CE
Info: 1.84 ns logic, 10.90 ns routing
Info:   clk-to-q  0.40  0.40 Source chunker.lane_end_TRELLIS_FF_Q_2.Q             seed 2
Info: ... window ends and reached rows to 7.14, pops to 10.02 ...
Info: ... lane queue head take and queue write enable ...
Info:      setup  0.27  13.43 Source lanes[3].lane.fifo.0.1$DPRAM_COMB3.WRE
Info: 3.56 ns logic, 9.87 ns routing
```

Seed 1 ends at the section registers of the parser, whose enable waits for
the chunker's idle flag. The flag is formed beside the chunker, which is
placed across the device from the parser, and the path has 10.90 ns of
routing for 1.84 ns of logic. Seed 2 runs from the row stage's pops into a
lane, where a finished row record was written into the queue only when the
head did not take it directly, so the queue's write enable followed the
pops.

## Run 24: registered chunker idle, lane queue written on every record

Both paths of run 23 are cut:

- the chunker registers its idle flag. With every stage but the output empty
  and no word coming in, the chunker is idle in the next cycle once its
  output leaves, so the register gives the same value as the flag it
  replaces. A copy of the old flag was compared with it in the front bench on
  the random and the steady cases and never differed;
- a lane writes every finished row record into its queue, and reads a record
  that the head takes directly out again in the same cycle, so the queue's
  write enable no longer waits for the pops.

```
synthesis:  15458 LUT4   1825 CCU2C   44 DP16KD   253 TRELLIS_DPR16X4   6 MULT18X18D   10982 TRELLIS_FF
Info:         TRELLIS_COMB:   22240/  83640    26%
ERROR: Max frequency for clock 'clk': 78.92 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 80.40 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source chunker.lane_end_TRELLIS_FF_Q_7.Q             seed 1
Info: ... window ends, compare with the word end, reached rows to 5.88 ...
Info: ... pops, rows near after the pops to 12.55 ...
Info:      setup  0.00  12.67 Source chunker.rows_near_TRELLIS_FF_Q_2.DI
Info: 3.78 ns logic, 8.89 ns routing
```

Both seeds now end in the loop of the chunker's row stage, from the registered
lane ends through the window select, the compare with the end of the word,
the chain of reached rows and the count of rows taken to the rows near the
next window (12.67 ns on seed 1, 12.44 ns on seed 2).

## Run 25: lane flags registered, not kept

Run 25 registered, with each lane end, whether the row finishes in the word
and whether it closes it, against word ends kept in registers from the word
counters, and found the rows near after the pops by a select among the five
possible counts.

```
synthesis:  15592 LUT4   1889 CCU2C   44 DP16KD   251 TRELLIS_DPR16X4   6 MULT18X18D   10999 TRELLIS_FF
Info:         TRELLIS_COMB:   22556/  83640    26%
ERROR: Max frequency for clock 'clk': 78.44 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 80.16 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source lanes[1].lane.head_valid_TRELLIS_FF_Q.Q       seed 1
Info: ... reached rows to 5.95, pops to 8.96, routed into lane 3 ...
Info:      setup  0.00  12.75 Source lanes[3].lane.head_TRELLIS_FF_Q_38.CE
Info:   clk-to-q  0.40  0.40 Source parser.fixed_columns_TRELLIS_FF_Q_4.Q         seed 2
Info: ... descriptor checks, width select and the sixteen-way sum tree ...
Info:      setup  0.00  12.48 Source parser.wide_bytes_TRELLIS_FF_Q_12.DI
```

The build was 19,370 LUT4 with CCU2C as two, 147 over the limit, and the
worst paths stayed at 12.5 to 12.8 ns: the pops into the lanes' queue heads
on seed 1, and on seed 2 the header descriptor sums into the running wide
byte count. The change was reverted. A synthesis with the word ends found by
an equality compare in place of the subtract was still 100 LUTs over.

## Run 26: header byte sums registered before they are added

The narrow and wide byte sums of a descriptor word are registered once more
before they are added to the running counts. The counts are read only in
DECODE, and the prefix size is registered from the narrow count one cycle
after it is set, so both are still ready in DECODE when the header words
arrive back to back.

```
synthesis:  15407 LUT4   1855 CCU2C   44 DP16KD   253 TRELLIS_DPR16X4   6 MULT18X18D   11002 TRELLIS_FF
Info:         TRELLIS_COMB:   22265/  83640    26%
ERROR: Max frequency for clock 'clk': 71.39 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 80.87 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source chunker.row_TRELLIS_FF_Q_1.Q                  seed 1
Info: ... window end select, compare, reached rows to 6.86, pops to 8.55 ...
Info: ... routed into lane 3 to 11.47, queue head take ...
Info:      setup  0.00  14.01 Source lanes[3].lane.head_TRELLIS_FF_Q_33.CE
Info: 3.47 ns logic, 10.53 ns routing
Info:   clk-to-q  0.40  0.40 Source parser.pick_section_TRELLIS_FF_Q_2.Q          seed 2
Info: ... width select to 2.17, MULT18X18D to 6.47, section size to 10.61 ...
Info:      setup  0.00  12.36 Source parser.fixed_filled_TRELLIS_FF_Q.DI
Info: 5.82 ns logic, 6.55 ns routing
```

The descriptor sums left the critical path. Seed 1 ends in the pops of the
row stage again, routed from the chunker into the queue head of lane 3 with
10.53 ns of routing. On seed 2 the width chosen after the section register
feeds the multiplier of the section size, and the nonzero flag of run 22 was
taken from the size after the multiplier. The build is 19,117 LUT4 with
CCU2C as two.

## Run 27: row stage in lane order, not kept

Run 27 worked out the window of the row stage in lane order, so that the
pops needed no rotation back from window order, and found the section size's
nonzero flag from the row count and the width. It also multiplied both
widths and selected the product after, which Yosys merged back into one
multiplier behind the select (still 6 MULT18X18D).

```
synthesis:  15458 LUT4   1847 CCU2C   44 DP16KD   253 TRELLIS_DPR16X4   6 MULT18X18D   11002 TRELLIS_FF
Info:         TRELLIS_COMB:   22288/  83640    26%
ERROR: Max frequency for clock 'clk': 70.77 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 63.40 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source chunker.row_TRELLIS_FF_Q_1.Q                  seed 2
Info: ... lane places and reached rows to 6.85, row emit to 7.63 ...
Info: ... pops counted after the emit, rows near to 15.65 ...
Info:      setup  0.00  15.77 Source chunker.rows_near_TRELLIS_FF_Q_2.DI
Info: 3.99 ns logic, 11.78 ns routing
```

In lane order the count of rows taken was summed from the pops after the
emit decision, which made the path longer on both seeds. The row stage change
and the second multiplier were reverted, and the nonzero flag was kept for
run 28.

## Run 28: nonzero size flag from the row count and width

Run 28 is run 26 with the nonzero flag of the section size found from the row
count and the width (nonzero for an offset array, for a bitmap when there are
rows, for a narrow or wide buffer when there are rows and a width).

```
synthesis:  15393 LUT4   1844 CCU2C   44 DP16KD   253 TRELLIS_DPR16X4   6 MULT18X18D   11002 TRELLIS_FF
Info:         TRELLIS_COMB:   22213/  83640    26%
ERROR: Max frequency for clock 'clk': 74.90 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 76.92 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source chunker.row_TRELLIS_FF_Q_1.Q                  seed 1
Info: ... window end select to 2.77, compare to 4.37, reached rows to 6.64 ...
Info: ... rows taken, rows near after the pops ...
Info:      setup  0.00  13.35 Source chunker.rows_near_TRELLIS_FF_Q.DI
Info: 3.83 ns logic, 9.52 ns routing
Info:   clk-to-q  0.40  0.40 Source chunker.lane_end_TRELLIS_FF_Q_2.Q             seed 2
Info: ... window end select, compare, finishing rows to 6.00, pops to 8.70 ...
Info: ... routed into lane 3 to 10.35, queue head take ...
Info:      setup  0.00  13.00 Source lanes[3].lane.head_TRELLIS_FF_Q_39.CE
Info: 2.56 ns logic, 10.44 ns routing
```

Runs 24, 26 and 28 differ in a few parser registers only, and their spread
(71.39 to 80.87 MHz) is placement on the same row stage paths. Seed 1 ends in
the rows near after the pops, which are still found by a subtract and a
compare after the count of rows taken.

## Run 29: rows near selected from precomputed counts

The rows near the next window are found for each count of rows taken, zero to
four, from the rows left, and the count taken only selects one of them. The
RTL of this run was the committed one up to run 30.

```
synthesis:  15408 LUT4   1822 CCU2C   44 DP16KD   253 TRELLIS_DPR16X4   6 MULT18X18D   11002 TRELLIS_FF
Info:         TRELLIS_COMB:   22182/  83640    26%
ERROR: Max frequency for clock 'clk': 78.14 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 83.62 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source lanes[0].lane.fetched_TRELLIS_FF_Q.Q          seed 1
Info: ... row stream read request to 6.99, read address select to 8.91 ...
Info:      setup  0.00  12.80 Source lanes[0].lane.partition_store.memory.0.0_DOB5_TRELLIS_FF_Q.DI
Info: 2.38 ns logic, 10.42 ns routing
Info:   clk-to-q  0.40  0.40 Source chunker.row_TRELLIS_FF_Q_1.Q                  seed 2
Info: ... window end select, compare, reached rows to 5.74, pops to 8.13 ...
Info: ... routed into lane 2 to 9.81, queue count ...
Info:      setup  0.00  11.96 Source lanes[2].lane.fifo_count_TRELLIS_FF_Q_2.DI
Info: 3.11 ns logic, 8.85 ns routing
```

The build is 19,052 LUT4 with CCU2C as two, 171 under the limit and 77 under
run 18, with 72 more flip-flops. It reaches 78.14 and 83.62 MHz against 55.76
and 56.44 MHz for run 18, the best figures of this series on both seeds, and
the check still fails, so 125 MHz is not met. On seed 1 a path inside a lane
is critical for the first time: from the row stream's fetch flag through the
choice between the row stream, the row sizes and the slice emitter for the
store read port, to the registered store output, with 10.42 ns of routing
across a lane that is spread over 30 columns and 30 rows. On seed 2 the pops
of the row stage reach the queue count of lane 2.

With this RTL the front bench passes 32 of 32 cases, `tests/unit/run_all.sh`
passes 9 of 9 benches, `tests/top/run_cases.sh` passes 27 of 30 runs with the
three header-only cases failing as listed (7,271, 7,176 and 9,005 ns), and
`flow/lint.sh` is clean. The steady bench gives the same cycles as run 28.

## Run 30: row stream occupancy counted in the lane

In run 29 the read port choice of a lane summed the queue count, the head
flag and the three stages in flight before it compared the sum with eight.
The lane now keeps that sum in a register of its own, raised by a read and
lowered by a pop of a valid head, so the choice tests one bit of a register.
The queue count, the read pointer and the head flag are written as a choice
between values found without the pop, which arrives late from the chunker.

```
synthesis:  15290 LUT4   1819 CCU2C   44 DP16KD   253 TRELLIS_DPR16X4   6 MULT18X18D   11018 TRELLIS_FF
Info:         TRELLIS_COMB:   22054/  83640    26%
ERROR: Max frequency for clock 'clk': 73.98 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 78.38 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source chunker.row_TRELLIS_FF_Q_1.Q                  seed 1
Info: ... window end select to 3.99, end compare to 5.00, reached rows to 7.86 ...
Info: ... rows taken, routed 2.00 to the rows left subtract ...
Info:      setup  0.00  13.52 Source chunker.rows_left_TRELLIS_FF_Q_6.DI
Info: 3.87 ns logic, 9.64 ns routing
Info:   clk-to-q  0.40  0.40 Source chunker.lane_end_TRELLIS_FF_Q_2.Q             seed 2
Info: ... window end select to 2.86, end compare to 3.91, reached rows to 6.44 ...
Info: ... pops to 10.25, routed into lane 3 to 12.76, queue head take ...
Info:      setup  0.00  12.76 Source lanes[3].lane.head_TRELLIS_FF_Q_3.CE
Info: 3.47 ns logic, 9.28 ns routing
```

The read port choice left the critical path on seed 1, and both seeds now end
in the row stage loop of the chunker, which this run did not change. That
loop was 11.96 ns on seed 2 of run 29 and is 12.76 to 13.52 ns here, so both
seeds are slower than run 29 on the same chunker logic. The build is 18,928
LUT4 with CCU2C as two, 124 under run 29, with 16 more flip-flops. The
change was kept for run 31 because it takes a path out of the lanes at no
cost in LUTs, and the loss is the spread of placement noted since run 24.

To check that, the netlist of this run and a fresh synthesis of the RTL before
it (`63a1743`, run 29's RTL with a one-line scatter lane change, 19,077 LUT4
with CCU2C as two) were both placed on seed 3.

| Seed 3 | Fmax | Worst path |
|---|---|---|
| before run 30 | 78.90 MHz | `lanes[0].lane.fetched` to the registered output of variable store 1, 12.67 ns, 10.12 ns routing |
| run 30 | 79.50 MHz | `parser.word_index` through the ring wrap compares to `parser.ring_stall`, 12.58 ns, 7.82 ns routing |

On seed 3 the lane read port choice is again the worst path before the change
and is gone after it, and the two builds are within 0.6 MHz. The RTL of run 30
is the committed one, and its figures of record are 73.98, 78.38 and 79.50 MHz
on seeds 1, 2 and 3.

## Run 31: end compares registered with the lane ends, not kept

Both paths of run 30 pass the compare of the selected lane end with the end of
the word, and seed 1 ends in the subtract of the rows left. Run 31 registers,
for every lane, whether its end finishes the row in the word and whether it
reaches the end of the word, next to the lane end itself, with the end of the
word found from the word number and the buffer size. The row number and the
rows left after taking zero to four rows are found ahead, and the rows taken
only select one of them. A first build made the two compares for each of the
four lane end candidates before the pop selects one, and synthesized to 19,433
LUT4 with CCU2C as two, 210 over the limit, so it was stopped before
placement. The run below compares after the select. Run 25 had
registered the same flags and was reverted for its size.

```
synthesis:  15436 LUT4   1859 CCU2C   44 DP16KD   253 TRELLIS_DPR16X4   6 MULT18X18D   11023 TRELLIS_FF
Info:         TRELLIS_COMB:   22302/  83640    26%
ERROR: Max frequency for clock 'clk': 72.51 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 71.32 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source lanes[0].lane.head_valid_TRELLIS_FF_Q.Q       seed 1
Info: ... window valid, reached rows to 5.81, word closed to 6.48, pops ...
Info: ... lane end select to 11.47, end compare to 13.34 ...
Info:      setup  0.00  13.79 Source chunker.lane_finishes_TRELLIS_FF_Q_3.DI
Info:   clk-to-q  0.40  0.40 Source lanes[1].lane.head_valid_TRELLIS_FF_Q.Q       seed 2
Info: ... reached rows to 6.30, pops to 10.32, end compare to 12.12 ...
Info:      setup  0.00  14.02 Source chunker.lane_finishes_TRELLIS_FF_Q.DI
```

The compare left the start of the loop but reappeared at its end, after the
pops select the lane end, and both seeds lost against run 30. The end compares
were reverted. The front bench passed and the steady bench gave the cycles of
run 29 with this RTL. The row counts found ahead were kept for run 32.

## Run 32: row counts found ahead, not kept

Run 32 is run 30 with the row number and the rows left after taking zero to
four rows found ahead of the rows taken, as in run 31, for the rows left
subtract at the end of the seed 1 path of run 30.

```
synthesis:  15418 LUT4   1858 CCU2C   44 DP16KD   253 TRELLIS_DPR16X4   6 MULT18X18D   11018 TRELLIS_FF
Info:         TRELLIS_COMB:   22274/  83640    26%
ERROR: Max frequency for clock 'clk': 73.03 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 73.81 MHz (FAIL at 125.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source chunker.lane_end_TRELLIS_FF_Q_1.Q            seed 2
Info: ... window end select to 2.64, end compare to 4.19, reached rows to 7.28 ...
Info: ... rows taken, selects of the counts found ahead ...
Info:      setup  0.00  13.55 Source chunker.rows_near_TRELLIS_FF_Q_1.DI
```

Both seeds end in the same loop as run 30 and the selects take as many LUT
levels as the subtract did. The build is 206 LUT4 larger than run 30 and no
faster, so the change was reverted. The front bench, the steady bench (cycles
of run 29 on every case), `tests/unit/run_all.sh` (13 of 13 benches) and
`tests/top/run_cases.sh` (27 of 30, the three header-only misses at 7,271,
7,176 and 9,005 ns) passed with this RTL, as they did with that of runs 30
and 31, and `flow/lint.sh` was clean on all three.

## Throughput

The smoke harness counts the cycles of every batch from its first word to its
end, and the cycles after its last word. Against run 11 the restructured
chunker costs a few cycles a section for its longer pipeline, and it loses
some steps where a group of four rows needs five to seven steps, which the
old window shared with the following rows. Nullable tails, with many empty
rows, lose the most.

| Case, no stalls | Run 11 cycles | Run 18 cycles | Run 11 after last word | Run 18 after last word |
|---|---|---|---|---|
| full string_misaligned | 4,628 | 4,631 | 122 | 128 |
| full nullable_26 | 6,061 | 6,194 | 568 | 585 |
| full odd_widths | 4,307 | 4,311 | 24 | 30 |
| full narrow_bytes_8 | 1,946 | 1,946 | 394 | 394 |
| full rows_136 | 4,332 | 4,332 | 7 | 10 |
| basic_mixed, 4 batches | 824 | 841 | 31 | 68 |
| width_sweep, 7 batches | 2,115 | 2,142 | 55 | 97 |

From run 19 on, the cycles are counted by the front bench in its steady mode
(`build/unit/front/obj/tb +steady +cases=...`, after `tests/unit/front/run.sh`,
with a case file written by `tests/unit/front/expect.py` for the names in the
table). It offers every pair at once, never holds the front end, grants at
once and returns the bases 40 cycles after the last group. Its figures differ
from the harness above by a few cycles a batch, so the run 18 RTL was measured
with it again. The RTL of run 29 gives the same cycles as run 19 on every
case, and so does the RTL of runs 30, 31 and 32.

| Case, steady bench | Run 18 cycles | Run 29 cycles | Run 18 after last word | Run 29 after last word |
|---|---|---|---|---|
| basic_mixed, 4 batches | 912 | 912 | 68 | 68 |
| width_sweep, 7 batches | 2,277 | 2,277 | 97 | 97 |
| full:string_misaligned | 4,651 | 4,651 | 128 | 128 |
| full:int64_aligned | 1,599 | 1,599 | 10 | 10 |
| full:narrow_bytes_8 | 1,946 | 1,946 | 394 | 394 |
| full:narrow_mixed_8 | 1,871 | 1,871 | 400 | 400 |
| full:narrow_bytes_32 | 5,042 | 5,058 | 394 | 394 |
| full:rows_136 | 4,352 | 4,352 | 10 | 10 |
| width:32 | 4,769 | 4,769 | 356 | 356 |
| width:128 | 5,259 | 5,259 | 200 | 200 |
| width:512 | 4,792 | 4,792 | 13 | 13 |

The only change is `narrow_bytes_32` (16 cycles, 0.3%), whose narrow sections
wrap the ring and now wait one cycle at their start. The nullable and odd
width workloads of the table above are not named workloads of the model and
were not run again; `width:32` and `width:512` hold nullable columns.

## Remaining paths

In runs 33 and 34 (below) the worst path of every seed lies in the parser:
the ring stall, from the word number through the ring wrap sums and a lane's
ring command, and the section choice, from the next section register through
the stream start, the drop ready and the header word enable to the narrow
mask, with 9.53 ns of its 12.45 ns in routing. The seed 1 path of run 33
ends in the header error behind the descriptor checks. The rest of this
section gives the state up to run 32, which is also the state of the chunker
on this branch.

No parser path had been among the worst since run 22, and no path inside a
lane since run 30. Every worst path of runs 30 to 32 lies in the loop of the
chunker's row stage: from the registered lane ends, the row counter or a
lane's head flag, through the window select, the compare with the end of the
word, the chain of reached rows, the rows taken and the pops, back into the
lane ends, the row counts and the rows near, and across the device into the
lanes' queue heads and counts. The loop has nine to eleven LUT levels, and
9.3 to 9.6 ns of its 12.8 to 14.0 ns are routing.

Registering the end compares with the lane ends (runs 25 and 31) only moves
the compare behind the pops, working the window out in lane order (run 27)
lengthened the rows taken, and selecting counts found ahead (runs 29 and 32)
leaves as many levels as the subtract. The lane heads are still registers of
the lanes, so every pop still crosses the device. A copy of the heads beside
the chunker that takes the pops alone needs the lane to see a pop a cycle
later and to offer the record after the next one, which changes the ports
between the lanes and the chunker in `front_path`. Inside the lane, the head
register takes its enable together with the reset and the stream start, so a
pop still passes two LUTs there (run 30, seed 2). That change, and a row
stage that takes at most two rows a cycle (shorter chain, but less rate on
short tails), are the steps left. Of the other paths seen in this series, the
section size behind the width select and the multiplier (run 26, seed 2) is
the deepest left. The lanes, the merge and the scatter lanes have not been
timed at 125 MHz on their own.

## Summary

| Run | Change | LUT4 + 2 CCU2C | FF | EBR | TRELLIS_COMB | Fmax (MHz) | Critical path |
|---|---|---|---|---|---|---|---|
| 1 | first build | 19,223 | 5,854 | 40 | 22,101 | 16.25 | row queue, four tail steps, parser take |
| 2 | parallel tails, bitmap planes | 20,583 | 8,806 | 44 | 23,517 | none | false combinational loop |
| 3 | lane-order pops, registered chunks | 20,290 | 9,102 | 44 | 23,212 | 28.29 | header descriptor sums |
| 4 | descriptor tree | 19,793 | 9,233 | 44 | 22,587 | 38.60 | wide slot walk |
| 5 | registered store outputs, slot shifter | 18,963 | 10,306 | 44 | 21,721 | 39.67 | wide slot walk |
| 6 | parallel wide slots, width codes | 18,728 | 10,113 | 44 | 21,386 | 38.22 | word select, tail cuts, chunk build |
| 7 | fixed buffer entry, registered queue heads | | | | | stopped | |
| 8 | two-stage chunker | 19,342 | 10,888 | 44 | 21,996 | 37.05 | wide slot multiply |
| 9 | field multiples, shared chunk build, word numbers | 18,906 | 10,726 | 44 | 21,544 | 39.92 | tail loop |
| 10 | equality compares for tail ends | 18,810 | 10,726 | 44 | 21,424 | 40.79 | tail loop to word buffer |
| 11 | alternating word data (seed 1, seed 2) | 18,639 | 10,727 | 44 | 21,245 | 42.57, 41.84 | tail loop to next place |
| 12 | row, cut and issue stages for tails (seed 1, seed 2) | 19,521 | 11,904 | 44 | 22,159 | 43.60, 46.79 | parser section choice |
| 13 | lane ends a cycle ahead, registered wide cut, RAM queues | 18,946 | 10,697 | 44 | 22,058 | 46.13, 45.67 | parser section choice |
| 14 | registered choice inputs, ring stall registers | 19,610 | 10,704 | 44 | 22,734 | 52.11, 54.90 | wide issue to wide cut select |
| 15 | stopped | | | | | | |
| 16 | chunker stages split, trims | 19,124 | 10,913 | 44 | 22,284 | 54.08, 54.02 | narrow row compares, word take, drop |
| 17 | narrow rows a word ahead | 19,404 | 10,930 | 44 | 22,620 | 58.07, 56.50 | next section size, word take, drop |
| 18 | narrow rows from one subtract | 19,129 | 10,930 | 44 | 22,261 | 55.76, 56.44 | ring stall, word take, drop; width code select |
| 19 | drop a cycle later, registered ring stall and section size, both width codes | 19,722 | 10,998 | 44 | 22,898 | 66.69, 67.02 | header decode sums; chunker wide cut loop |
| 20 | header sizes registered, parallel wide cut, trims | 19,116 | 10,975 | 44 | 22,250 | 73.63, 61.29 | group queue stall compare, word take |
| 21 | registered rows section flag | 19,064 | 10,976 | 44 | 22,192 | 59.61, 74.60 | next section drop checks to the walk register enables |
| 22 | walk registers off the drop logic | 19,141 | 10,981 | 44 | 22,281 | 74.42, 71.86 | chunker row stage, rows near |
| 23 | rows near from a saturated count | 19,185 | 10,981 | 44 | 22,307 | 78.52, 74.45 | chunker idle to section enables; pops to lane queue write |
| 24 | registered chunker idle, lane queue written on every record | 19,108 | 10,982 | 44 | 22,240 | 78.92, 80.40 | chunker row stage loop |
| 25 | lane flags registered (reverted) | 19,370 | 10,999 | 44 | 22,556 | 78.44, 80.16 | pops to lane heads; header descriptor sums |
| 26 | header byte sums registered | 19,117 | 11,002 | 44 | 22,265 | 71.39, 80.87 | pops to lane heads; width select to multiplier |
| 27 | row stage in lane order (reverted) | 19,152 | 11,002 | 44 | 22,288 | 70.77, 63.40 | row emit to rows taken to rows near |
| 28 | nonzero size flag from the row count and width | 19,081 | 11,002 | 44 | 22,213 | 74.90, 76.92 | chunker row stage loop; pops to lane heads |
| 29 | rows near selected from precomputed counts | 19,052 | 11,002 | 44 | 22,182 | 78.14, 83.62 | lane store read port select; pops to lane queue count |
| 30 | row stream occupancy counted in the lane | 18,928 | 11,018 | 44 | 22,054 | 73.98, 78.38, 79.50 (seed 3) | chunker row stage loop to rows left; pops to lane head; parser ring stall (seed 3) |
| 31 | end compares registered with the lane ends (reverted), row counts found ahead | 19,154 | 11,023 | 44 | 22,302 | 72.51, 71.32 | row stage loop, pops to the registered end compares |
| 32 | row counts found ahead (reverted) | 19,134 | 11,018 | 44 | 22,274 | 73.03, 73.81 | row stage loop to rows near |
| 33 | lane heads copied beside the chunker, row stage on registered flags | 19,314 | 11,285 | 44 | 22,702 | 75.22, 78.61, 81.49 | parser header error; parser ring stall (seeds 2, 3) |
| 34 | wide cut held, subtracts for the rows near and the relations (taken out) | 18,983 | 11,281 | 44 | 22,351 | 83.22, 80.32, 80.44 | parser ring stall (seeds 1, 2); parser section choice to the narrow mask (seed 3) |
| 35 | wide cut held alone, the branch's chunker | 18,829 | 11,014 | 44 | 21,937 | 76.38, 75.13, 76.54 | chunker row stage loop to a lane head enable |

## Merged tree

`FRONT_SEEDS="1 2 3" flow/ooc/front.sh` on `1f6cfb5`, where run 30 meets
the followed egress's watermark outputs in `front_path`: 15,357 LUT4,
1,835 CCU2C (19,027 with the CCU2C counted as two) and 11,018 flip-flops.

    ERROR: Max frequency for clock 'clk': 78.14 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock 'clk': 80.28 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock 'clk': 75.03 MHz (FAIL at 125.00 MHz)

Seeds 1 to 3 reach 78.14, 80.28 and 75.03 MHz, within the spread of runs
29 and 30, and `check_front.py` fails all three against 125 MHz.

## Wide cut held

The merged tree at `25def46` was placed again with seeds 1 to 3 and gave the
same 78.14, 80.28 and 75.03 MHz. All three seeds end in the same loop of the
row stage, through 15 cells with 9.0 to 9.9 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source chunker.lane_end_TRELLIS_FF_Q_1.Q                    seed 1
Info: ... window end select to 2.40, end compare (carry chain) to 4.70 ...
Info: ... reached rows to 6.50, pop rotation (five cells) to 9.73 ...
Info: ... routed into lane 1 to 10.95, queue head take ...
Info:      setup  0.00  12.80 Source lanes[1].lane.head_TRELLIS_FF_Q_54.CE
Info: 3.47 ns logic, 9.32 ns routing
```

The wide cut was found every cycle from the field slot register when no word
was issued, beside the cut found from its own next field slot. A section
starts at field slot 0 and its width holds for the section, so the cut is now
found from slot 0 while it settles and then held until an issue, and the
second cut and the field slot register go. The chunker synthesized alone
(`synth_ecp5 -nowidelut -top front_chunker`):

| Chunker | LUT4 | CCU2C | LUT4 with CCU2C as two | TRELLIS_DPR16X4 | FF |
|---|---|---|---|---|---|
| `25def46` | 2,700 | 233 | 3,166 | 82 | 1,097 |
| wide cut held | 2,512 | 217 | 2,946 | 82 | 1,093 |

The front bench passed (34 of 34), and in its steady mode every case of the
throughput table gave the same cycles as run 29 (`basic_mixed`, `width_sweep`,
`full:int64_aligned`, `full:rows_136`, `width:128` and `width:512` were run).
`flow/lint.sh` was clean, and `tests/top/run_cases.sh` passed 30 of 30 with
the two listed misses. The front bench is the only unit bench that holds the
chunker. Run 35 places the front end with this change alone.

## Run 33: lane heads copied beside the chunker, row stage on flags

Run 33 starts from `25def46`. The loop of the row stage shown above has three
causes: the window is rotated into row order and the pops back into lane
order, the end compare with the end of the word is made inside the loop, and
every pop crosses the device to a lane's head and queue enables. Run 33
removes all three:

- the chunker copies each lane head into a queue of two records beside it
  (distributed RAM for the partition, relative offset and origin). It asks a
  lane for its head from a register, while it holds fewer than two of its
  records, so `head_pop` into the lanes is a register decode and the lane
  ports are unchanged;
- the row stage reads three registers a lane (row held, ends before the end
  of the word, ends by the end of the word) and works in lane order from the
  lane of row r, so neither the window nor the pops are rotated;
- every held row end is kept as its byte and as whether its word is w, w+1
  or w+2. The lane head is related in the same way a cycle ahead from
  `head_coming_end`, and the relations shift when a word closes, so the
  registers of the next cycle need no word compare behind the pops. The word
  ends come from the buffer size, not from a store of word ends;
- the place where a group starts is kept by the cut stage, and the group
  register loads without an enable.

The row count of the window is dropped for tails, because a lane holds records
only for rows of the section.

```
synthesis:  15672 LUT4   1821 CCU2C   44 DP16KD   295 TRELLIS_DPR16X4   6 MULT18X18D   11285 TRELLIS_FF
ERROR: Max frequency for clock 'clk': 75.22 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 78.61 MHz (FAIL at 125.00 MHz)     seed 2
ERROR: Max frequency for clock 'clk': 81.49 MHz (FAIL at 125.00 MHz)     seed 3
Info:   clk-to-q  0.40  0.40 Source parser.fixed_columns_TRELLIS_FF_Q_1.Q         seed 1
Info: ... descriptor checks (carry chain) to 2.22, eleven cells to 9.22 ...
Info:      setup  0.00  12.72 Source parser.header_error_TRELLIS_FF_Q.DI
Info:   clk-to-q  0.40  0.40 Source parser.word_index_TRELLIS_FF_Q.Q              seeds 2, 3
Info: ... ring wrap sums (five carry chains) to 9.88, ring stall ...
Info:      setup  0.00  13.29 Source parser.ring_stall_TRELLIS_FF_Q.DI
```

No chunker path is the worst on any seed. The build was 19,314 LUT4 with CCU2C
as two, 91 over the limit. The front bench passed (34 of 34).

## Run 34: trims of the wide path and the relations

Three trims bring the build under the limit:

- the wide cut is held as described above;
- the rows near in a wide section are found from the rows left after the
  issue by one subtract. The five precomputed counts served the tail loop,
  which no longer reads them;
- the relation of an arriving row end is found from one 13-bit subtract
  from the word in work instead of five equality compares.

```
synthesis:  15321 LUT4   1831 CCU2C   44 DP16KD   295 TRELLIS_DPR16X4   6 MULT18X18D   11281 TRELLIS_FF
ERROR: Max frequency for clock 'clk': 83.22 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 80.32 MHz (FAIL at 125.00 MHz)     seed 2
ERROR: Max frequency for clock 'clk': 80.44 MHz (FAIL at 125.00 MHz)     seed 3
Info:   clk-to-q  0.40  0.40 Source parser.word_index_TRELLIS_FF_Q.Q              seeds 1, 2
Info: ... word number subtract, ring wrap sums (five carry chains) to 10.28 ...
Info: ... lane 3 ring command, ring wraps to 11.68 ...
Info:      setup  0.00  12.02 Source parser.ring_stall_TRELLIS_FF_Q.DI
Info: 4.74 ns logic, 7.28 ns routing
Info:   clk-to-q  0.40  0.40 Source parser.next_section_TRELLIS_FF_Q_2.Q          seed 3
Info: ... stream start, next words, drop ready, header word enable to 7.27 ...
Info: ... 2.58 ns of routing, descriptor checks ...
Info:      setup  0.00  12.45 Source parser.narrow_mask_TRELLIS_FF_Q_35.DI
Info: 2.91 ns logic, 9.53 ns routing
```

The build is 18,983 LUT4 with CCU2C as two, 44 under run 30 as merged, with
263 more flip-flops and 42 more distributed RAM cells, which are the held
records. Synthesized alone, the chunker has 2,645 LUT4, 239 CCU2C and 124
TRELLIS_DPR16X4 against 2,700, 233 and 82 at `25def46`, so 3,619 LUT4 with
CCU2C as two and a RAM cell as four against 3,494. Seeds 1 to 3 reach 83.22,
80.32 and 80.44 MHz, and every worst path now lies in the parser. The check
still fails, so 125 MHz is not met.

Placed alone with seed 1 (`nextpnr-ecp5 --out-of-context` on the chunker,
whose ports are not timed), the chunker of run 34 reaches 127.68 MHz, with
its worst path in the cut stage (group end to cut steps, 7.83 ns, 4.83 ns of
it routing). The chunker of `25def46` reaches 102.00 MHz placed the same way,
with its worst path in the row stage loop (lane end to rows left, 9.80 ns).
Other seeds were not run for the chunker alone.

The front bench passed (34 of 34) with the RTL of run 34, and so did
`tests/unit/run_all.sh` (13 of 13 benches) and `flow/lint.sh`. In the steady
mode of the front bench every wide or variable section takes one cycle more,
because a lane head is used only in the cycle after it is copied. The cycles
were counted with the RTL of run 33, and the trims of run 34 are equivalent by
construction:

| Case, steady bench | Run 29 cycles | Run 33 cycles | Run 29 after last word | Run 33 after last word |
|---|---|---|---|---|
| basic_mixed, 4 batches | 912 | 942 | 68 | 70 |
| width_sweep, 7 batches | 2,277 | 2,359 | 97 | 100 |
| full:string_misaligned | 4,651 | 4,652 | 128 | 127 |
| full:int64_aligned | 1,599 | 1,600 | 10 | 11 |
| full:narrow_mixed_8 | 1,871 | 1,875 | 400 | 404 |
| full:rows_136 | 4,352 | 4,386 | 10 | 11 |
| width:32 | 4,769 | 4,770 | 356 | 354 |
| width:128 | 5,259 | 5,262 | 200 | 189 |
| width:512 | 4,792 | 4,824 | 13 | 13 |

`tests/top/run_cases.sh` passed 29 of 30 with the two listed misses, which
moved by 20 ns. `malformed_each +seed=5` timed out with 9 of 10 records, and
its batch 0 reached the first block 1,989 ns after its last word, against
1,955 ns before and the 2 us of the specification. A monitor of
`batch_control`, built into a copy of the tree, showed the cause. The tenth
batch (sequence 9) waits about 4.6 us from its header for a half, while the
other half is swept. The front end meanwhile gets its block bases (its first
wide word is taken at 145.79 us, and the grant comes at 149.42 us) and ends
the batch at 149.56 us, but `batch_control` sets `bases_seen` only on a rise
of `bases_valid` while the half fills, so the half is never sealed:

```
BC 149418732 halves 5 0
BC 149418732 grant seq 9 half 1
BC 149429398 halves 7 1
BC 149429398 sweep half 0
BC 149557390 batch_end
BC 154911722 halves 0 1
```

The case passes with the chunker of `25def46`, whose sections each start a
cycle earlier, and that timing was not traced. The fault lies in batch
control, and the new timing exposes it. Its oversize check reads the same
rise. The chunker RTL of run 34 was taken out again until batch control is
fixed, and the branch keeps the held wide cut alone.

## Run 35: held wide cut alone

Run 35 places the RTL that the branch keeps, `25def46` with the held wide
cut, with seeds 1 to 3.

```
synthesis:  15169 LUT4   1830 CCU2C   44 DP16KD   253 TRELLIS_DPR16X4   6 MULT18X18D   11014 TRELLIS_FF
ERROR: Max frequency for clock 'clk': 76.38 MHz (FAIL at 125.00 MHz)     seed 1
ERROR: Max frequency for clock 'clk': 75.13 MHz (FAIL at 125.00 MHz)     seed 2
ERROR: Max frequency for clock 'clk': 76.54 MHz (FAIL at 125.00 MHz)     seed 3
Info:   clk-to-q  0.40  0.40 Source chunker.lane_end_TRELLIS_FF_Q_19.Q           seed 1
Info:      setup  0.00  13.09 Source lanes[3].lane.head_TRELLIS_FF_Q.CE
Info: 3.47 ns logic, 9.62 ns routing
```

The build is 18,829 LUT4 with CCU2C as two, 198 under `25def46`, with four
flip-flops fewer. Every seed ends in the row stage loop of `25def46`, at
13.06 to 13.31 ns, so the trim moves the figures only within the spread of
placement. The check fails, so 125 MHz is not met.

## Whole design with the held wide cut

`flow/synth.sh` was run on the branch at `147ce48` and on a `git archive`
copy of `25def46`:

| Tree | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD | `unit_sizes.py` total | front path |
|---|---|---|---|---|---|---|---|
| `25def46` | 50,661 | 3,988 | 934 | 42,288 | 144 | 62,373 | 19,385 |
| `147ce48` | 50,631 | 4,010 | 934 | 42,284 | 144 | 62,387 | 19,224 |

The front path is 161 LUT4 smaller by the names of its cells, but the whole
design is 14 larger, so the 220 LUT4 that the chunker loses alone do not
show once every unit is synthesized together. The difference lies within
the changes that ABC makes to the rest of the netlist.

## Runs 36 to 39: lane heads copied again, then the parser and lane paths

From run 36 the runs start from `96d31f6`, where the front end is the one of
`runs/size-front.md` after fix 7 (14,258 LUT4 with CCU2C as two, 72.47 to
79.83 MHz on seeds 1 to 6, every worst path in the row stage loop) and the
batch control seal fault of run 34 is fixed (`daa39be`, design review row
34). `check_front.py` limits the build to 18,000 LUT4 with CCU2C as two. Each
run is `FRONT_SEEDS="1 2 3" FRONT_OUT=build/rNN/ooc flow/ooc/front.sh`, and
each seed's nextpnr exits with status 1 because its clock fails, so the check
fails every seed on that status as well as on the clock. Between runs the
paths below the worst were ranked by a rough depth estimate of the
synthesized netlist (every LUT hop 0.65 ns of routing, carry chains at their
cell delays; a script kept in the build cache, not in the tree), which
named the worst path of the next run in runs 39 and 40 before it was placed.
Top-level latencies below are those of `tests/top/run_cases.sh` at
`96d31f6`, which every kept run matched case by case.

| Run | Change | LUT4 + 2 CCU2C | FF | EBR | TRELLIS_COMB | Fmax, seeds 1 to 3 (MHz) | Critical path |
|---|---|---|---|---|---|---|---|
| 36 | chunker of `0f1445d` on `96d31f6` | 14,263 | 5,682 | 44 | 18,093 | 81.06, 78.31, 85.29 | parser ring stall (all seeds) |
| 37 | lane head used while no copy is held, lanes asked while a word waits; ring stall from registers | 14,559 | 5,727 | 44 | 18,431 | 84.99, 89.13, 86.92 | descriptor nullable sum (seed 1); lane row size sum (seeds 2, 3) |
| 38 | header, drop, row size and relation trims below | 14,871 | 6,030 | 44 | 18,929 | 91.08, 95.76, 91.89 | bitmap lane command (1); cut stage (2); scatter ready to the row flags (3) |
| 39 | head flags, descriptor classes, lane command rows, cut choices, output of two | 15,330 | 6,500 | 44 | 19,376 | 91.77, 97.59, 98.37 | lane 3 offset check (1, 2); closed word to the head flags (3) |
| 40 | head flags picked by the registered closed word; lane 3 offset check by compares | 15,376 | 6,541 | 44 | 19,422 | 92.82, 94.91, 97.70 | chunker room through the parser's take to the state (1, 2); row stage loop (3) |
| 41 | row end slots for the cut; word taken on the chunker's room; section flags; size queue space registered | 15,482 | 6,601 | 44 | 19,548 | 98.70, 100.02, 100.17 | chunker room through the parser to the row counts (1, 3); chunk build (2) |
| 42 | room registered; row and group counts selected; size queue rows registered; last word of a section registered | 15,434 | 6,610 | 44 | 19,468 | 94.95, 99.48, 99.67 | chunker room through the parser to the row count (1); row stage loop (2); value buffer size to the chunker's last word (3) |
| 43 | plan holds each step's row; a room copy for the chunker; value buffer size registered with the section | 15,503 | 6,614 | 44 | 19,549 | 102.57, 107.19, 97.95 | scatter ready through the chunker's output to a lane's slice queue (1); take to the room (2); wide issue to the word count (3) |
| 44 | word count, room and held-word flag selected; slice queue count selected; merge counts registered; ring stall by one compare; pair count without the take mux | 15,658 | 6,704 | 44 | 19,712 | 101.37, 105.43, 106.33 | section size through the multiplier (1, 3); wide issue to the room (2) |
| 45 | wide column's product registered, narrow words by shifts | 15,632 | 6,717 | 44 | 19,680 | 98.19, 106.18, 100.16 | wide issue to the room (1); row count to the rows near (2); take to the room (3) |
| 46 | walk flag; rows near at a section's start registered | 15,731 | 6,721 | 44 | 19,779 | 92.49, 104.40, 97.26 | tail and wide issue to the word count and the room (all seeds) |
| 47 | one room register again (the branch's RTL, `e4c8718`) | 15,617 | 6,720 | 44 | 19,663 | 101.17, 101.38, 102.97; seeds 4 to 6: 108.39, 103.59, 106.02 | row stage loop (2, 3, 5); lane emit (1); lane head to the head flags (4); scatter ready to a slice queue (6) |

### Run 36: the copies of `0f1445d`

`front_chunker.sv` had not changed since `0f1445d^`, so the chunker of
`0f1445d` (run 34's RTL) was checked out unchanged. All three seeds end in
the parser's ring stall, from `word_index` through the word after it (an
increment), the rows left of that word (a 13-bit subtract) and its compare
with 16, the lane rows and the compares with the emit positions, to
`ring_stall` (12.34, 12.77 and 11.73 ns, 7.5 to 8.6 ns of it routing). No
chunker path is the worst.

The front bench passed (36 of 36), but `tests/top/run_cases.sh` failed
`malformed_each +seed=5`: batch 9 reached its first block 5,357 ns after its
last word, against 1,903 ns before and the 2,000 ns limit. A monitor of
`batch_control` in a copy of the tree showed why. The copy adds a cycle to
each wide or variable section (run 34), which moves the later batches by a
few tens of nanoseconds. The batch with the frame fault (sequence 8) is then
granted the half that a sweep frees at 143.93 us before its frame drop at
144.04 us, where before it was dropped at 142.91 us with no grant, so its
half is swept too and sequence 9 waits 4.6 us for a half, as in the listed
miss `bases_before_grant`. The header-only cases also lost 20 ns: the copies
asked the lanes for their heads whenever they held fewer than two, so the
row streams of an empty variable section read two more rows each and took
two read-port cycles from the slice emitter. So the copies were not kept in
this form.

### Run 37: copies without the extra cycle

The chunker now uses a lane's head directly while it holds no copy for that
lane: the flags of the row stage come from the lane head's relations, which
are registers beside the chunker, the row data from the lane head, and a head
that is popped in the cycle it arrives is copied and released at once. It
asks the lanes for their heads only while a word waits in it, so a row stream
reads no row earlier than before. With this the front bench passes (36 of
36), its steady mode gives the cycles of `96d31f6` on all 21 batches of
`basic_mixed`, `width_sweep`, `narrow_bytes_32`, `narrow_shorts_8`,
`string_misaligned`, `full:string_misaligned`, `full:int64_aligned`,
`full:narrow_mixed_8`, `full:rows_136`, `width:32`, `width:128` and
`width:512`, and the top-level cases give the results and latencies of
`96d31f6` on every case.

The ring stall of run 36 is cut in the parser: the lane rows of the word
after the one in work and the highest lane row of both words are registers,
advanced on the take, and the rows left are counted down two words ahead, so
the stall starts at registers and the lanes' emit positions.

Seed 1 ends in the header decode (the compare of a descriptor's column with
the column count, the nullable sum and its add into `fixed_nullable`, 11.77
ns), seeds 2 and 3 in a lane's row size (the earlier column, the selects of
the three earlier lengths and three carry chains in a row to `size_value`,
11.22 and 11.51 ns).

### Run 38

- the fixed columns in use are a 64-bit register set from the header's
  column count and shifted on by 16 with each descriptor word, so the
  descriptor check reads a bit instead of comparing the column number;
- a word's nullable count is registered before it is added, like the byte
  sums; the nullable total adds the registered count in the cycle before it
  reaches `fixed_nullable`, so the total is ready in the same cycle as before;
- whether the next section has words is registered with the choice, taking
  a value buffer size that is written in the same cycle as it is written;
- the batch and section registers are written on their own conditions
  instead of under the drop branch (in DECODE, whose outputs other units
  read, on the header checks that make its drop). After a drop each is
  written again before it is read: the lanes and the chunker take a section's
  values only on its pulses, and the credit gate reads the section only in
  the walk. Only the state, the pulses and the reports follow the drop logic;
- a lane registers the lengths of the earlier columns with the later ones
  cleared, adds the fixed size and the row's own length as it registers them,
  and sums the row size as a pair plus the third, two carry chains;
- the chunker relates an arriving row end to the words in work by five
  equality compares side by side instead of a 13-bit subtract.

Seed 1 ends in the lane command of a bitmap word (the rows left of the word,
its compare with 128 and the per-lane row count, three carry chains, into the
lanes' `staged` register, 10.98 ns), seed 2 in the chunker's cut stage (the
group's row end against the end of the word, the start against the group's
place, the slot count, 10.44 ns), seed 3 from a scatter lane's queue count
through the chunker's ready, the plan move, the tail issue and the pops to
the row flags (10.88 ns, 2.25 ns of one route).

### Run 39

- the lane head's flags are registered for both choices of a closed word
  (replaced in run 40);
- descriptors are classified as their header word is taken, and the classes
  are registered, so the next cycle only sums them; the used columns shift on
  each descriptor word taken;
- the nullable variable columns are counted as header word 5 is taken;
- the lane rows of a bitmap word, whether each lane has a row in a
  partition-ID or offsets word, and lane 3's row in an offsets word are
  registers found a word ahead from rows left counted down, and the null
  byte's column count and last flag are set with the section;
- the cut stage counts a row's slots for all four choices of start (the
  group's place or the row before) and stop (its end or the end of the word)
  side by side, and the two compares select one;
- the chunker's output holds two sets of four chunks, so the plan moves on a
  registered count and the scatter lanes' ready reaches only the output. A set
  still leaves only when all four scatter lanes are ready. The chunker can
  then run one set further ahead while the scatter lanes hold it, and never
  later than before; the steady bench and the top-level cases give the same
  cycles and latencies as `96d31f6`.

Seeds 1 and 2 end in the offset check of lane 3 (the previous offset, a
33-bit subtract and a 17-bit test, the lane's row flag, the word error and
`fault_pending`, 10.90 and 10.25 ns), seed 3 in the head flags: Yosys moved
the choice by the closed word to the front of the flag logic, so four LUTs
follow the row stage (10.17 ns).

### Run 40

- the lane head's flags are registered against the words w, w+1 and w+2
  without the closed word of the cycle, which is registered beside them
  (`head_shift`) and picks w or w+1 where the flags are read, so the row
  stage's decision reaches only a register;
- the offset check of lane 3 compares the first offset of the word with the
  previous offset and with that offset plus 65,535, both held from the
  previous word, instead of subtracting and testing 17 bits.

The offset check left the worst paths, as did the head flags. Seeds 1 and 2
end in the take of a wide or variable word: the chunker's word count, its
compare with eight, the parser's take conditions and the chunker's
`word_done`, which the parser's take shares, then `in_ready` and the state's
enable (10.77 and 10.54 ns, three routes of 1.7 to 1.9 ns between the
chunker and the parser). Seed 3 ends in the row stage loop, from the
registered closed word through the flags, the reached rows and the closed
word to the row count (10.23 ns).

### Run 41

- every row end carries the slot after it, `(end + 3) / 4`, found when the
  end is registered, so the cut stage counts a row's slots by one 3-bit
  subtract;
- the parser takes a wide or variable word on the chunker's room for a word,
  an output of the chunker, instead of the chunker's `word_done`;
- the kind of the section in work and the stalls that apply to it are flags
  set with the section, so the take is one select of registers and the stall
  inputs;
- `front_groups` registers its space flag from the counts of the next cycle.

Seeds 1 and 3 end in the take again, now from the chunker's word count
through the parser's take conditions back to the chunker's row count, with
routes of 1.7 to 2.4 ns each way (10.13 and 9.98 ns). Seed 2 ends in the chunk
build, from the plan's row starts through the row and slot selects to the
output registers (10.00 ns). 100.02 and 100.17 MHz are the first figures of
this series above 100 MHz; the check still fails on every seed.

### Run 42

- the chunker's room for a word is a register found from the count of the
  next cycle;
- the row count and the group count of the chunker are found for both
  choices of the row stage's decision, which selects one;
- `front_groups` keeps the rows of the group in work as registers found on
  each take from the rows left, so the take no longer waits for a 12-bit
  compare with the row count;
- whether the word in work is the last of its section is a register.

Seed 1 fell to 94.95 MHz on the take: the room register, routed 2.65 ns to
the parser's take conditions, and their AND, routed 2.70 ns back to the
chunker's `word_done`, then the row count (10.53 ns). Yosys shares the
parser's take and the chunker's `word_done`, which are the same AND, so the
chunker's counts still wait on logic placed beside the parser. Seed 2 ends in
the row stage loop (10.05 ns), seed 3 in the value buffer size, selected by
the section index in the parser and subtracted in the chunker at a section's
start (10.03 ns).

### Run 43

- the plan holds each step's row start, row stop and lane, selected as the
  plan is loaded, so the chunk build selects no row;
- the chunker keeps a copy of the room of its own, written another way, for
  its own take, so the two takes share no logic, and its row and word counts
  are selected by the take and the row stage's decision;
- the parser registers the value buffer size for the chunker with the
  section;
- `front_groups` finds its space with and without a take.

Seed 1 ends from a scatter lane's queue count through the chunker's output
(all four scatter lanes ready), the request valid, another scatter lane's
slice ready and the pop of a lane's slice queue (9.75 ns). Seed 2 ends in the
take, from the parser's state through the take conditions to the chunker's
word count and room (9.33 ns), seed 3 from the chunker's word count through
the wide issue and the finished word back to the count (10.21 ns). 107.19
MHz (seed 2) is the best figure of this series.



### Run 44

- the chunker's word count, its room and a flag for a word held are found
  for every choice of a word taken and a word finished, which select one, and
  the wide issue and the lane head requests read the flag;
- a lane's slice queue count is found with and without a pop, and the lane's
  merge counts are registered from its row count;
- the ring stall compares slice and row of each lane with the reused slice
  and the highest row as one 15-bit number;
- the pairs taken in HEADER and WALK are counted, and DISCARD ends, without
  the `in_ready` select, which held the take of every state.

Seeds 1 and 3 end in the section choice: the chosen width, a MULT18X18D for
the row count times the width, and the rounding add of the word count
(9.86 and 9.40 ns, 4.7 ns of it the multiplier). Seed 2 ends from the rows
near through the wide issue and the finished word to the room (9.48 ns).

### Run 45

The wide column's product of rows and width is registered from the
registered wide width, at the stage where the word count was registered, and
the word count is rounded from it as the section starts; a narrow column's
word count is a shift of the row count, so no multiplier follows the section
choice. The multiplier left the worst paths. Seed 1 ends from the rows near
through the wide issue, the finished word, the word count and the parser's
room to the chunker's room (10.18 ns): Yosys found the two rooms of run 43
equal and built the second from the first's logic. Seed 2 ends from the row
count through the narrow row logic, which Yosys shares with the chunker's
rows near at a section's start (a 2.79 ns route), and seed 3 in the take to
the room (9.98 ns).

### Run 46

The parser keeps the walk state as a flag of its own, written with the state
and checked against it in simulation (the front bench stops at the first
cycle where they differ when the flag is broken on purpose), for the take,
the registers of the word in work and the ring stall; the chunker registers
the rows near at a section's start from the row count. All three seeds end in
the issue of a tail or wide word through the finished word and the word count
to the room, two of them from `tail_section` over a 2.95 ns route, at 92.49,
104.40 and 97.26 MHz. The two room registers are one again after this run.

### Run 47: the branch's RTL, six seeds

The chunker has one room register again, which both takes read. Synthesis:
11,523 LUT4, 2,047 CCU2C (15,617 with CCU2C as two), 44 DP16KD, 371
TRELLIS_DPR16X4, 6 MULT18X18D, 6,720 TRELLIS_FF; 19,663 of 83,640 LUT cells
after packing. Seeds 4 to 6 were placed by `FRONT_SEEDS="4 5 6"` on a second
synthesis of the same RTL.

| Seed | 96d31f6 (`runs/size-front.md`, after fix 7) (MHz) | run 47 (MHz) | Worst path of run 47 |
|---|---|---|---|
| 1 | 73.25 | 101.17 | parser's null byte count through a lane's slice completion compares to `emit_slice` (9.88 ns) |
| 2 | 75.31 | 101.38 | row stage loop, closed word to `words_waiting` (9.86 ns) |
| 3 | 77.68 | 102.97 | row stage loop (9.71 ns) |
| 4 | 72.47 | 108.39 | a lane's queue count through `head_coming_end` to the chunker's head flags (9.23 ns) |
| 5 | 74.77 | 103.59 | row stage loop (9.65 ns) |
| 6 | 79.83 | 106.02 | a scatter lane's queue count through the chunker's ready to a lane's slice queue count (9.43 ns) |
| mean | 75.55 | 103.92 | |

Every seed fails `check_front.py` on its clock (and on nextpnr's exit
status, which is 1 when the clock fails); 125 MHz is not met. Routing is 7.2
to 7.5 ns of each worst path, logic 2.0 to 2.5 ns. What remains at 9.2 to
9.9 ns is spread over the row stage loop of the chunker (reached rows,
closed word, row counts), the cross-unit paths between the scatter lanes,
the chunker's output and the lanes' slice queues, the lane heads into the
chunker, and the lanes' slice completion; no single path stands out as the
row stage loop did at 13 ns.

The front bench passes (36 of 36), the scatter bench (10 of 10), `flow/lint.sh`
is clean, and `tests/top/run_cases.sh` gives on every case the result and the
latency of `96d31f6` (30 passed, the four listed misses unchanged). The
steady mode of the front bench gives the cycles of `96d31f6` on all 21
batches listed under run 37. No change of runs 36 to 47 adds a cycle: the
lane head copies are used in place while empty, and every other change
registers a value a cycle ahead or selects among values found before a late
signal.

### Whole design

`flow/synth.sh` at `e4c8718` and on a `git archive` copy of `96d31f6`:

| Tree | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD | `unit_sizes.py` total | front path |
|---|---|---|---|---|---|---|---|
| `96d31f6` | 43,080 | 3,634 | 706 | 30,731 | 144 | 53,172 | 15,320 |
| `e4c8718` | 44,108 | 3,934 | 748 | 32,036 | 144 | 54,968 | 17,262 |

The timing work costs the whole design 1,796 LUT4 by unit (CCU2C as two,
DPR16X4 as four) and 1,305 flip-flops, almost all of it in the front path
(1,942 LUT4 by unit, under its 18,000 estimate). The whole design did not
route at 67% of the LUT cells before (`runs/pnr-11.md`), and this adds
about 2% of the device; with it the design fills 71% and router2 stalls
higher (runs 21 and 22 of `runs/pnr-14.md`).

