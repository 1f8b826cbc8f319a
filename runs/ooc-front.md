# Out-of-context timing of the batch path front end

Every run uses `flow/ooc/front.sh`: Yosys `synth_ecp5 -nowidelut` of
`front_path` with all four lanes, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed 1 --freq 125`.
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

This is the committed build. The path now runs from a lane's queue head
through the tail loop to the next place in the word, and the word buffer is
no longer an endpoint. The check fails, so 125 MHz is not met.

## Remaining path

The tail loop is about 30 LUT levels, and routing between the chunker and
the four lanes, whose stores sit in different EBR columns, is three quarters
of its delay. Cutting it to the 8 ns of 125 MHz needs the loop itself to
change. Two ways are open and neither is built:

- every lane works out the end of its current and its next row against the
  current and the next word one cycle ahead, so the loop starts from a
  4-way select of registered ends instead of compares (about 360 LUTs);
- the window rows are cut two words ahead, with the rows of a word fixed
  before its chunks are counted, so the pops no longer wait for the step sum.

Paths in the parser, the lanes and the merge were not seen on a critical path
after run 5, but they have not been timed at 125 MHz either, because the tail
loop hides them.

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
