# Place and route of the whole design, run 40 and on

Static placer, router1, staging EBR and PLLs fixed (`C2R_REGIONS=0`), as in
`runs/pnr-38.md`. Figures are MHz after routing, against core_clk
93.75 MHz, rx_sclk and tx_sclk 150 MHz and reg_clk 25 MHz.

## Run 40, first unit boundaries

`make seeds` on a scratch merge of main at `abfe708` with the first
boundary commits of the front half (`f04e41d`: input skid buffer, row group
output stage, registered scatter take, base tables moved into the scatter
lanes) and of the back half (`6097f8a`: batch control's grant and drop
readiness as flip-flops, sweep counted in batch control, registered chunk
take, table clear, watermark start and builder read idle). One line of
`batch_parser.sv` was moved for the run, because slang rejected a signal
used before its declaration (Verilator accepts it). Seeds 3 and 4 were
stopped to free the machine, which ran at a load of 30 to 42 on 15 cores.
51,316 LUT4 by unit.

| Clock | Run 39 seed 1 | Run 40 seed 1 | Run 39 seed 2 | Run 40 seed 2 |
|---|---|---|---|---|
| core_clk | 67.61 | 68.72 | 77.60 | 66.45 |
| rx_sclk | 159.46 | 137.01 | 158.55 | 154.92 |
| tx_sclk | 150.40 | 147.21 | 159.90 | 156.91 |
| reg_clk | 122.97 | 115.54 | 118.23 | 116.10 |

No hold violation on either seed, and every crossing within its bound. The
late core_clk inputs by `flow/endpoints.py` moved away from the cursor
engine's base registers and batch control's records, but their number and
their worst delay stayed. Seed 2's worst path lies inside the write
watermark: a carry chain's end cell placed 4.92 ns of routing away from the
compare it feeds, then 3.45 ns of routing to the enable of the group
register. Seed 1's worst inputs are the front end's new input skid buffer
(resets and enables, 14.27 ns). On seed 1 rx_sclk misses on the rx reset
generator's synchronizer reset (7.41 ns) and tx_sclk on one transmitter
header register (6.79 ns).

So registering the boundaries alone did not raise core_clk: the late paths
are now inside units whose cells are spread over the die, which the unit
regions of the floorplan must hold together.

## Run 41, the merged boundaries without the write queues

`make seeds` and `C2R_REGIONS=1 flow/pnr.sh` on seeds 1 and 2 side by side,
at `d8ec5e5`: both halves' unit boundaries as merged, the write watermark
fix and the shorter cursor readout, without the write queues and the
parser's check rewrites. The first regions runs stopped in the pre-place
script, because the floorplan's unit patterns still named the base tables of
the cursor engine and the back half's registers filled the control region
to 82%; the patterns and the cursor and control regions were changed
(`f5835ac`) and the regions runs started again on the same netlist. The
machine ran at a load of 10 to 60.

| Seed | core_clk | rx_sclk | tx_sclk | reg_clk | Failing crossing |
|---|---|---|---|---|---|
| 1 | 66.71 | 154.04 | 131.32 | 117.07 | none |
| 2 | 88.94 | 160.31 | 146.50 | 110.85 | none |
| 3 | 78.23 | 158.58 | 161.11 | 125.00 | none |
| 4 | 81.41 | 141.04 | 170.33 | 112.01 | none |
| 1, regions | 93.08 | 154.06 | 172.65 | 120.22 | reg_clk to rx_sclk, 6.79 ns against 6.67 |
| 2, regions | 93.77 | 152.93 | 173.82 | 110.60 | reg_clk to rx_sclk, 7.05 ns against 6.67 |

No hold violation on any run. The regions runs came within 1% of core_clk
and met it on seed 2, but the register block's path into rx_sclk missed its
crossing bound on both.

## Run 42, `make seeds` at `bacfa87`

The tree of run 41 with the per-bank write queues (`runs/write-queues.md`)
and the parser's check rewrites (`runs/front-timing-2.md`), regions off
(`REGIONS ?= 0`). 65,296 of 83,640 LUT cells (78%), 29,290 flip-flops,
1,602 TRELLIS_RAMW, 176 of 208 DP16KD, 6 MULT18X18D.

    timing: every clock and crossing met        (seeds 1 and 2)
    seeds met: 1 2
    seeds missed: 3 4

| Seed | core_clk | rx_sclk | tx_sclk | reg_clk | Late core_clk inputs | nextpnr | Bitstream |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 95.31 | 162.95 | 156.45 | 117.63 | 0 | 1,976 s | 1,716,113 B |
| 2 | 95.48 | 163.45 | 156.05 | 119.25 | 0 | 2,331 s | 1,715,905 B |
| 3 | 85.30 | 145.01 | 166.94 | 126.37 | 12 | 2,119 s | 1,719,594 B |
| 4 | 93.40 | 156.37 | 179.24 | 121.68 | 2 | 2,258 s | 1,710,862 B |

Seeds 1 and 2 meet every clock with no hold violation and every one of the
11 crossings within its bound, and the edge clocks pass the netlist check.
Seed 4 misses core_clk by 0.4% on two parser enables, and seed 3 misses
core_clk on the crossbar's room decision (`blocked`, 11.72 ns) and the
chunker's row stage, and rx_sclk on the trainer's lane states (6.90 ns).
The late core_clk inputs of `flow/endpoints.py` fell from 292 to 715 in
run 39 to 0 to 12. Which of the changes since run 41 made the difference
was not separated by a run of its own: the write queues take the bank
conflicts' hold off the crossbar's centre, whose decision enabled about 900
flip-flops, and the parser rewrites removed its 33-bit subtract. The unit
regions did not apply to this netlist, because the write queues fill the
scatter region to 112% of its 80% limit; they were not redrawn.

## Run 43, `make seeds` at `8e2164c`

The tree of run 42 with the synchronizers' declared power-up values
(`cdc_value` and `sync_bit`, `a173cf5`), which the four-state run needs; the
rest of the commits after `bacfa87` change documents and tests only. The
machine was otherwise idle.

| Seed | core_clk | rx_sclk | tx_sclk | Hold violations |
|---|---|---|---|---|
| 1 (committed) | not finished: router1 left 85,717 arcs after 45 minutes and the run was stopped with the session | | | |
| 2 | 80.08 | 152.58 | 171.17 | 0 |
| 3 | 92.27 | 150.72 | 162.47 | 0 |
| 4 | 80.07 | 142.73 | 154.44 | 0 |

A change of a few register names and initial values in two small modules
moved every seed by up to 15 MHz, so the closure of run 42 rests on the
placer's luck with thin margins, not on slack. The sign-off is therefore not
met at `8e2164c`. Its next step is margin: the late groups of seeds 3 and 4
in run 42 (the crossbar's room decision, the chunker's row stage, the
parser's enables and the trainer's lane states), and unit regions that fit
the write queues.

## Run 44, the parser's column mask selected ahead, at `8b3beaf`

The late core_clk input of run 43's seeds 2 and 4 was the enable of the
parser's 64-bit column mask (`columns_used`, 12.49 ns): the take of a header
word, formed from the input slots and the drop decision, shifted the mask by
16 columns, and two high fan-out nets carried 7 ns of routing. The mask now
loads only while the parser is idle, and the descriptor check read its group
of 16 through a multiplexer selected by the header word count. The machine
ran at a load of 20 to 38, beside out-of-context runs and simulations.

| Seed | core_clk | rx_sclk | tx_sclk | Late core_clk inputs | Worst input |
|---|---|---|---|---|---|
| 1 (committed) | 89.00 | 156.54 | 151.63 | 5 | `core.front.slot_full` DI, 11.24 ns |
| 2 | 85.70 | 153.59 | 161.63 | 15 | `parser.descriptor_error` DI, 11.67 ns |
| 3 | 78.35 | 158.23 | 158.53 | 121 | `parser.descriptor_error` DI, 12.76 ns |
| 4 | stopped after 44 minutes, 190,000 arcs left, to free the machine | | | | |

No hold violation, and every crossing within its bound. The enable path is
gone, but the multiplexer moved the delay rather than removing it: on
seed 3 the header word count's register drove the multiplexers with 4.29 ns
of routing, and their outputs reached the classification beside the input
slots with 4.59 ns more. So the mask was taken off the input path entirely
(`570626b`): the descriptors are classified from the input word alone, the
group's mask is registered from the count in every cycle, and the narrow
mask and the error are masked a cycle later. An unused descriptor must be
zero, and a zero descriptor adds nothing to the byte and nullable sums, so
the sums need no mask. Simulation assertions hold the masked classes, the
error and, for a word without error, the sums against those of the taken
word under its own column count; they fired on a mask selected one group
off and on a nullable flag taken from the wrong bit.

## Run 45, the column mask off the input path, at `570626b`

`make seeds` on the tree of run 44 with the mask applied a cycle after the
classification. The machine ran at a load of 15 to 30.

| Seed | core_clk | rx_sclk | tx_sclk | reg_clk | Late core_clk inputs | Worst input | nextpnr |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 92.72 | 151.52 | 162.23 | 119.16 | 4 | `chunker.ends_before` DI, 10.78 ns | 3,089 s |
| 2 | 86.32 | 150.76 | 154.04 | 114.40 | 5 | `chunker.held` M, 11.59 ns | 2,644 s |
| 3 | 96.30 | 158.91 | 159.62 | 126.90 | 0 | | 1,960 s |
| 4 | 91.85 | 153.63 | 149.12 | 115.67 | 13 | `credits.section_credit` M, 10.89 ns | 1,830 s |

No hold violation, and every crossing within its bound. Seed 3 meets every
clock, seed 1 misses core_clk by 1.1%, so the sign-off (seed 1 and one
other) is not met. The parser's classification left the late lists. What
remains is spread over the chunker's row stage, the credit gate and the
egress FIFO. On seed 4 the work gate's product took the parser's work cost
through a subtracting carry chain, 1.49 ns of routing and the multiplier
(3.07 ns) in one cycle, and tx_sclk missed on the egress FIFO's fetch
decision, which ran through five LUT levels into the block RAMs' enables
with 1.90 ns of routing. Both were changed for run 47.

## Runs 46 and 47, the third timing pass

Run 46 is `make seeds` at `9f6a64b`, the tree of run 45 with the third
front end pass (`runs/front-timing-3.md`: registered null-busy flag, chunker
row counts and head flags, plan loaded whenever free) and the back half and
receiver pass (`runs/back-timing-3.md`: batch control's head sequence and
held-half release, the builder's pending groups, the crossbar's per-bank
room flags, the trainer's run ends). Seed 1 was stopped after 2,050 s of
routing, with 61,595 arcs left, to free the machine for run 49. Run 47 is
`make seeds` at `bdf8581`, run 46's tree with two fixes for run 45's seed 4:
the work gate's multiplier operand 4 - cost registered in the parser, and
the egress FIFO's banks reading the fetch address in every cycle so that the
fetch decision leaves the block RAM enables. Both ran beside each other and
beside runs 48 and 49 at a load of 12 to 20.

| Run, seed | core_clk | rx_sclk | tx_sclk | reg_clk | Late core_clk inputs | Worst input |
|---|---|---|---|---|---|---|
| 46, 2 | 93.06 | 149.77 | 158.73 | 125.63 | 1 | `credits.section_credit` M, 10.75 ns |
| 46, 3 | 92.09 | 160.08 | 152.21 | 126.98 | 1 | `control.record_state` DI, 10.86 ns |
| 46, 4 | 87.15 | 154.63 | 179.18 | 126.55 | 2 | `landed.present` CE, 11.48 ns |
| 47, 1 | 88.51 | 154.44 | 164.18 | 121.74 | 5 | `front.null_busy` DI, 11.30 ns |
| 47, 2 | 79.71 | 141.84 | 177.56 | 124.83 | 53 | `core` and `next_batch_held`, 12.55 ns |
| 47, 3 | 76.92 | 146.91 | 157.36 | 123.85 | 55 | `parser.offsets_failed` DI, 13.00 ns |
| 47, 4 | 88.39 | 140.57 | 163.13 | 125.00 | 8 | `parser.work_step` DI, 11.31 ns |

No hold violation, and every crossing within its bound. Run 46 missed
core_clk by 0.7 to 7% on each seed it finished, each time on a different
path: the work gate's product, batch control's drop decision behind its
reset register (5.85 ns of routing on two nets), and the watermark's read
pointer into its present flags (3.56 ns on one net). Run 47 was worse on
every seed, and rx_sclk missed on three of them in the receiver and its
reset synchronizer, which the two fixes do not touch. The new `work_step`
register is itself late on seed 4, because the cost's decode and the
subtraction now lie before it. Seed 3's worst path is the known one of the
front end: an input slot bit through a lane's command decode and its 33-bit
offset carry chain into the parser's offset check, with 4.16 and 2.82 ns of
routing.

From run 42 to run 47 the same design families give core_clk from 76.92 to
96.30 MHz on different seeds, and each fix of a late path moves the worst
path elsewhere rather than lifting the spread. The remaining lever within
the flow is margin for the placer and router, tried in run 49.

## Run 48, the builder's first-frame hold rule, at `36eca2c`

`make seeds` on run 47's tree with the egress builder's holds starting at 4
readable words until the batch's first 8 words are issued (design review
row 76). The machine ran at a load of 12 to 20.

| Seed | core_clk | rx_sclk | tx_sclk | reg_clk | Late core_clk inputs | Worst inputs | nextpnr |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 90.45 | 151.65 | 158.65 | 128.32 | 19 | `control.record_state` DI 11.01, `control.drop_open` DI 10.99 ns | 2,076 s |
| 2 | 89.29 | 150.58 | 154.70 | 117.54 | 11 | `parser.work_step` DI 11.20, `lanes[2].lane.emit_flags` DI 10.94 ns | 2,377 s |
| 3 | 90.97 | 159.72 | 164.80 | 127.84 | 4 | `parser.work_step` DI 10.99 ns | 2,199 s |
| 4 | 85.57 | 166.64 | 175.13 | 117.21 | 37 | `control.head_bypass` DI 11.69, `parser.work_step` DI 11.54 ns | 2,288 s |

No hold violation, and every crossing within its bound. The spread closed
(85.57 to 90.97 MHz), but every seed misses. The `work_step` register of
run 47 is late on three seeds, so the step is now chosen with the cost in
the same decode instead of subtracted after it (`e127f07`), and batch
control's drop and record state paths behind its reset register remain.

## Run 49, the clocks over-constrained by 7%, at `24b3208`

`make seeds` on run 48's netlist with core_clk constrained at 100 MHz and
rx_sclk and tx_sclk at 160 MHz in the LPF, and `flow/check_timing.py`
judging each clock against its target. nextpnr kept the user constraints
(its warning names the derived and the user figures the other way round).

    Info: Max frequency for clock '$glbnet$core_clk': 67.26 MHz (FAIL at 100.00 MHz)   (run 49, seed 1, placed)
    Info: Max frequency for clock '$glbnet$core_clk': 67.26 MHz (FAIL at 93.76 MHz)    (run 48, seed 1, placed)

Every seed gave exactly the placement estimate and the routed figures of
run 48, to the last digit on every clock. The static placer and router1
weigh a path by its delay against the worst path of its clock, not against
the constraint, so a tighter constraint on a clock that already misses
changes nothing. The constraints went back to the targets (`a17b19e`).

So three kinds of approach leave core_clk short: registered unit
boundaries with a floorplan (runs 40 and 41), fixes of the late paths at
their cause (runs 42 to 48), and margin for the tools (run 49). Across runs
42 to 48 the best seed reached 96.30 MHz (run 45, seed 3), and the
committed seed and one other met every clock only in run 42, at `bacfa87`
(95.31 and 95.48 MHz). The cause
that stays is the front end's input pair, whose 128 bits reach the lanes'
command decode, the chunked word and the parser's checks in one cycle
("Front end out of context" in the README), with routing of 3 to 4 ns on each long net, and
batch control's decisions behind its reset register.
