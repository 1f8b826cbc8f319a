# Header-only batch of 256 partitions, measured at cd224e7

`header_only_p256` is a listed miss at 7,204 ns. This run takes its first
block apart step by step, to size the changes proposed in "Header-only
batches in block order". No RTL was changed.

## Runs

The probe is a module bound into `tb_top` from a file under `build/probe/`,
outside the repository. It reads signals of `c2r_core`, `write_watermark`
and `egress_builder` by their hierarchical names and prints the core cycle
and time of each step. The time of the last input word and of the block
header at the pins are the testbench's own `input_end` and `first_block`.
The block table entries are captured at their writes, so each of the first
blocks is known by its start and length, and a block counts as complete
when the watermark releases a row that ends at the block's end.

    JOBS=1 TOPTB_EXTRA=$PWD/build/probe/header_probe.sv tests/top/run_cases.sh header_only_p256
    JOBS=2 TOPTB_EXTRA=$PWD/build/probe/header_probe.sv tests/top/run_cases.sh \
        header_only_p256 header_only_p1 header_only_nulls_p3

Both runs gave the same cycles for `header_only_p256`. The second added the
holds, the watermark steps and the eighth word of the egress FIFO.
`header_only_nulls_p3` was run without the `+ppm=30` of its CI line.

    listed miss header_only_p256: MISS header_only_p256: batch 0: first block 7204 ns after its last input word
    pass header_only_p1 (1088 checks, 1 batches measured, worst 1070 ns, 0 exempt around faults)
    pass header_only_nulls_p3 (571 checks, 1 batches measured, worst 1588 ns, 0 exempt around faults)

A few probe lines of `header_only_p256` (core cycle, ns, step):

    PROBE 13820 148533 rows_done
    PROBE 13893 149312 engine bases_valid rises
    PROBE 14087 151381 256th block table write
    PROBE 14089 151403 job take, following 1
    PROBE 14413 154858 watermark 16
    PROBE 14457 155328 8th egress fifo word written (9)
    PROBE first block header at pins 155414 ns, input end 148210 ns

## Where the 7,204 ns go

The batch has 2,048 rows of one 2-byte length in 256 partitions. Blocks 0
to 2 hold 8 rows each (16 bytes, a header and two words), so the first
frame of eight words is blocks 0 and 1 and the header and first word of
block 2. The last row of block 0 is row 1,929 and that of block 1 is row
2,016. Cycles are counted from `rows_done` at cycle 13,820. One core cycle
is 10.67 ns.

| Step | Cycle | ns after the last input word |
|---|---|---|
| last input word at the pins | | 0 |
| last pair taken by the parser (registered) | -6 | 259 |
| `rows_done` | 0 | 323 |
| first block table entry written | 12 | 451 |
| cursor engine `bases_valid` (64 groups read out) | 73 | 1,102 |
| parser commits the batch | 74 | 1,113 |
| first slice taken by the crossbar | 87 | 1,251 |
| first row released by the watermark | 100 | 1,390 |
| 256th block table entry written | 267 | 3,171 |
| table drained, batch control sees the bases | 268 | 3,182 |
| egress takes the followed batch | 269 | 3,193 |
| block 2 complete (row 1,789 released) | 555 | 6,243 |
| block 0 complete (row 1,929 released) | 590 | 6,616 |
| watermark reaches 16 bytes, first hold | 593, 595 | 6,648, 6,670 |
| first staging read | 599 | 6,712 |
| last slice, `batch_end` | 607 | 6,798 |
| first egress FIFO write | 608 | 6,808 |
| block 1 complete (row 2,016 released) | 618 | 6,915 |
| watermark reaches 32 bytes, second hold | 621, 623 | 6,947, 6,968 |
| eighth FIFO word written | 637 | 7,118 |
| first block header at the pins | | 7,204 |

The slices take 520 cycles from the first take to `batch_end` with one
hold of 7 cycles. The table drain ends 195 cycles after the bases, but the
take is not on the path: blocks 0 and 1 are complete only 321 and 349
cycles after it. In row order the watermark is bound to the builder's
current block, so block 1 needed a hold of its own.

## The same steps in the passing cases

| Step, cycles | `header_only_p1` | `header_only_nulls_p3` | `header_only_p256` |
|---|---|---|---|
| last input word to `rows_done`, ns | 323 | 496 | 323 |
| `rows_done` to `bases_valid` | 10 | 10 | 73 |
| `bases_valid` to the take | 4 | 6 | 196 |
| `bases_valid` to the first slice taken | 14 | 14 | 14 |
| first slice taken to the first release | 13 | 46 | 13 |
| release to the watermark | 4 | 4 | 3 |
| watermark meets the first hold's rule to the hold | 2 | 2 | 2 |
| hold to the first read | 4 | 4 | 4 |
| first read to the first FIFO write | 9 | 9 | 9 |
| first to eighth FIFO word | 4 | 4 | 29, a second hold |
| eighth FIFO word to the header at the pins, ns | 84 | 90 | 86 |
| first block after the last input word, ns | 1,070 | 1,588 | 7,204 |

In `header_only_nulls_p3` every row completes in the last of its three
slice passes, so the first release comes 46 cycles after the first take.

## Check of the watermark rule of block order

The lane bound proposed for block order was checked with a behavioural
script outside the repository (`build/probe/bound_check.py`). It makes
random batches (1 to 2,048 rows, 1 to 256 partitions with skew, rows of 1
to 16 bytes), orders each lane's rows in two streams by lane row parity,
takes slices with random stalls, lands sets in take order 6 to 30 cycles
after their take, and after every cycle checks that every row byte below
the watermark has landed and that the watermark reaches the end.

    python3 bound_check.py "two oldest" 1 300        # and seeds 2 to 4 with 1,000 batches each
    python3 bound_check.py "last landed" 1 300
    python3 bound_check_loose.py loose 5 300

| Rule | Batches | Failed |
|---|---|---|
| lower of the two oldest rows not landed (start) or landed last (end), strict alternation | 3,300 | 0 |
| end of the lane's last landed row alone | 300 | 144 |
| two oldest rows, streams taken out of turn when the other waits | 300 | 111 |

    FAIL last landed 3 byte 15 below watermark 25 not written (200 rows, size 5, cycle 36)
    FAIL loose 0 byte 36 below watermark 48 not written (2048 rows, size 12, cycle 33)

## Sketches

Two parts of the proposal were written as SystemVerilog sketches under
`build/sketch/` (not committed) to size them and to check the walk: the
chain logic of one lane and the bound logic of four lanes with their row
queues. Each was synthesized alone and placed and routed out of context at
125 MHz.

    yosys -p "read_slang -D SYNTHESIS dp16kd_bb.sv chain_sketch.sv --top chain_sketch; synth_ecp5 -nowidelut -top chain_sketch -json chain_sketch.json; stat"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json chain_sketch.json --out-of-context --placer static --freq 125 --seed 1

| Sketch | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MHz out of context |
|---|---|---|---|---|---|---|
| lane chains, first form, walk's next group found in the same cycle (default placer) | 609 | 48 | 8 | 359 | 1 | 109.34 (seed 1) |
| lane chains, simulated, group gate on the take path | 683 | 32 | 8 | 369 | 1 | 126.14, 116.70, 120.95 (seeds 1 to 3) |
| lane chains, simulated, gate set with the row | 681 | 38 | 8 | 371 | 1 | 143.00, 140.19, 143.99 (seeds 1 to 3) |
| bounds, queue read and compare in one cycle | 750 | 140 | 112 | 380 | 0 | 108.81 (seed 1) |
| bounds, two values in registers | 855 | 172 | 120 | 520 | 0 | 133.58 (seed 1) |
| bounds, two values in registers, starts only | 855 | 208 | 120 | 520 | 0 | 131.80 (seed 1) |

    Info: Max frequency for clock 'clk': 143.00 MHz (PASS at 125.00 MHz)
    ERROR: Max frequency for clock 'clk': 108.81 MHz (FAIL at 125.00 MHz)

The failing forms showed which paths the design must register: the walk's
next group before the occupancy RAM, the group gate of a row, and the two
values of each lane before the bound's compare. The proposal takes the
sizes of the registered forms.

The lane sketch was simulated in Verilator 5.046 with a behavioural DP16KD
(18-bit ports, byte enables on ADx1..0, port A read-before-write) and a
testbench that builds the chains of a random batch, walks them and checks
every row once, each stream in order of partition and row, strict turns of
the two streams and no row taken before its group is written. The first
version of the walk stopped after two rows, because a stream whose row was
taken in the other stream's cycle never read the row's successor. The first
testbench read the takes from signals that had not settled after it changed
its inputs. Both were fixed before the figures below, and the two planted
faults were run on the final sketch.

    rows 512 kind 0 slices 1 stalls 0: emitted 512 in 533 cycles from the first, 21 bubbles, eighth row in cycle 9
    rows 512 kind 1 slices 1 stalls 0: emitted 512 in 513 cycles from the first, 1 bubbles, eighth row in cycle 9
    failures 0

| Run | Batches | Failed checks |
|---|---|---|
| sketch as proposed | 47 (7 fixed, 40 random of 1 to 512 rows, 1 to 3 slices, with and without stalls) | 0 |
| gate always open | 47 | 59 |
| turn given to a stream that is not due | 47 | 67 |

## Not checked

The probe, the check script and the sketches were not committed. The probe
counts only the first batch of each case. Block 2 was found complete from
the release of its last row, and the probe's byte count of the slices taken
missed it because its table entry was written after some of its slices.
The cycle of each step rests on one run of each case with the default seed.

The check script models no bank queue, hold or egress read, only the order
of takes and landings that the crossbar keeps. The bound sketch was not
simulated, and neither sketch was placed inside the whole design.
