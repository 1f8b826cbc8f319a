# Size of the register block, batch records, table queues and egress FIFO

The whole design at `25def46` synthesized to 50,661 LUT4, 3,988 CCU2C, 934
TRELLIS_DPR16X4, 42,288 TRELLIS_FF and 144 DP16KD (`flow/synth.sh` on a clean
export). This record covers the register block with its counters, batch
control, the block table queues, the egress FIFO and credit control. Every
register keeps the behaviour of the interface specification, and every port
keeps its width.

## Cause

Each unit was synthesized alone (`read_slang -D SYNTHESIS` with the packages
and `rtl/lib`, then `synth_ecp5 -nowidelut` and `stat`). The register block
took 2,914 flip-flops, 1,920 of them in the `cdc_value` that copied all 30
core words into reg_clk (a held copy in core_clk and a second in reg_clk) and
548 in the copy of the 16 LANE words. The error log already sat in two
DP16KD, but its read of the address being written cost a bypass of 131 LUT4
and 99 flip-flops, and that read gave LOG_WORD0 and LOG_WORD1 the old
contents of the RAM in the cycle after an event entered an empty log, while
LOG_LEVEL already counted it.

The block table queues read their EBR asynchronously from the head pointer,
so synthesis moved the pointer into the RAM and added a bypass for the entry
written in the same cycle (440 LUT4 and 311 flip-flops in the whole design).
Batch control kept the reasons of its eight records in flip-flops with three
write ports, the third being the flush that rewrites every aborted record.
The egress FIFO's queue of four registers shifted on every read (256
flip-flops and about 250 LUT4 of load multiplexers).

## Fix

1. Register reads by address (`6578dce`). The read's word index is known at
   the 22nd rising edge of SCK. From the 23rd the port raises a request to
   core_clk and to rx_sclk, each domain takes the one addressed word (with the
   high word of its 64-bit counter) into a held register and acknowledges
   under a four-phase handshake. Only STATUS's four core bits and 18 trained
   flags still cross continuously. A domain reset drops its acknowledge, so a
   word taken before the reset is never read. The handshake takes about
   250 ns of the 800 ns before the decision.
2. Error log (`24a2ba8`). The RAM carries `no_rw_check`, and LOG_WORD0,
   LOG_WORD1 and the entry flag of the decision follow a `log_present` flag a
   cycle behind the level, so the old contents are never shown.
3. Batch records. Sequence and reason sit in LUT RAM with one write a cycle
   (grant or lone drop at the tail, a drop of the filling batch at its
   record). An aborted record reads reason 9 and a new oversize state reads
   reason 6, so the flush and the oversize drop change only the state.
4. Table queues. Each queue reads its next head into the EBR output register
   every cycle, and an entry is offered a cycle after its write, so no read
   meets its own write and no bypass is built. The seal sees the queues
   drained one cycle later.
5. Egress FIFO. The head of the queue is the output register, the words
   behind it wait in 16 x 64 LUT RAM, and a landing word goes straight to a
   free head, so words reach `word_data` in the same cycles as before.
6. Smaller items: 8-bit frame counts in `core_status` (a frame takes at least
   two rx_sclk cycles and a round of the crossing about ten), and credit
   control's two status words wired from their registers.

## Synthesis

Units alone, at `25def46` and at `24a2ba8`:

| Unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| register_block | 2,121 / 1,795 | 92 / 89 | 0 / 0 | 2,914 / 547 | 2 / 2 |
| core_status | 434 / 388 | 480 / 448 | 11 / 11 | 1,126 / 998 | 0 / 0 |
| batch_control | 620 / 445 | 0 / 0 | 15 / 15 | 209 / 145 | 0 / 0 |
| credit_control (4 MULT18X18D) | 136 / 143 | 156 / 153 | 0 / 0 | 423 / 379 | 0 / 0 |
| egress_fifo | 729 / 616 | 60 / 60 | 18 / 34 | 662 / 482 | 4 / 4 |
| lane_status, write_watermark | unchanged | | | | |

Whole design, `flow/synth.sh` on clean exports:

    25def46: 50661 LUT4  3988 CCU2C  934 TRELLIS_DPR16X4  42288 TRELLIS_FF  144 DP16KD  10 MULT18X18D
    24a2ba8: 49940 LUT4  3987 CCU2C  950 TRELLIS_DPR16X4  39642 TRELLIS_FF  144 DP16KD  10 MULT18X18D

Cells by the name of the net they drive, so only a guide (LUT4, CCU2C,
DPR16X4, FF):

| Cells named | `25def46` | `24a2ba8` |
|---|---|---|
| `registers.` | 1,717 / 85 / 0 / 2,559 | 1,202 / 52 / 0 / 505 |
| `status.` | 414 / 131 / 11 / 1,122 | 391 / 115 / 11 / 994 |
| `lane_tracker.` | 66 / 16 / 0 / 177 | 58 / 4 / 0 / 177 |
| `core.control.` | 495 / 224 / 15 / 209 | 450 / 224 / 15 / 146 |
| `core.table_queues`, `core.queue_` | 440 / 20 / 0 / 311 | 194 / 32 / 0 / 135 |
| `egress.` (FIFO) | 616 / 89 / 18 / 662 | 528 / 80 / 34 / 482 |
| `credits.` | 282 / 274 / 0 / 422 | 296 / 274 / 0 / 378 |
| `core.landed.` | 374 / 168 / 22 / 421 | 375 / 168 / 22 / 421 |

`flow/unit_sizes.py` gives 62,373 and 61,714 LUT4 in all. The core word
multiplexer now drives nets named after the core reset, so about 290 of the
register block's LUT4 are counted under "top and unassigned" (281 to 571).

## Checks

Lint is clean, and `tests/unit/run_all.sh` passes all 13 benches with no
listed miss, among them `registers` (23 cases, one new), `egress` (14),
`egress_fifo` (13) and `credit` (12). Row 2 of `tests/mutants/table.csv`,
whose line in batch control is unchanged, is still caught. The top-level short
cases at `24a2ba8` give 30 passed with the two listed misses, and every
first-block latency is unchanged. The new register case fails when the
acknowledge and the request synchronizer ignore the domain reset. The planted
faults of the four benches are caught except the egress FIFO's first-frame
compare, whose expression no longer matched its line at `25def46`. It now
follows the rewritten compare.

Not run: place and route, out-of-context timing of any of these units, and a
test of the frame count width. The word index now also crosses from reg_clk
to rx_sclk, which the timing check lists.
