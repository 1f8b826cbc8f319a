# Out-of-context timing of the egress builder

`egress_builder` is synthesized alone with `synth_ecp5 -nowidelut` (Yosys
0.69) and placed and routed out of context with a 125 MHz clock by
`flow/ooc/egress.sh`, three seeds side by side as separate processes:

    OUT=build/rN/sS SEED=S UNITS=egress_builder flow/ooc/egress.sh    # S = 1, 2, 3

## Cause

At 25def46 the builder reached 81.85, 87.46 and 83.77 MHz on seeds 1 to 3.
Every seed's critical path was the issue decision of one cycle:

    Info:   clk-to-q  0.40  0.40 Source block_word_TRELLIS_FF_Q_2.Q
    ...
    Info:                          Sink stage_slot[0]_TRELLIS_FF_Q_118.LSR
    Info: 3.95 ns logic, 8.27 ns routing
    ERROR: Max frequency for clock 'clk': 81.85 MHz (FAIL at 125.00 MHz)

It ran from `block_word` through the adder of the next word and two carry
chain compares (with the block end and with the read limit), then seven LUT
levels that chose the second slot, formed the word after, compared it with
the block end again and decided the block pop, and ended in the slot
registers of the read stage (seed 1) or in the adder of the output queue
reservation (seeds 2 and 3, 11.43 and 11.94 ns). The slot contents were
built under the same decision, so the late signals also fanned out to every
data bit of both slots.

## Fix

Run 1 rewrote the issue stage. The block registers keep the words left in
the block, so the end test is a compare of that count with 1 or 2 from a
register. The slot contents depend on registers only (a header, the current
word, the odd word of a pair or the next block's header), and the decision
sets only the valid bits, the block pop and the block registers. The last
flag of a read comes from the same counts instead of an adder and compare,
the second word of a pair is checked against the limit as
`block_word[13:1] < limit[13:1]`, and the bank read address is
`block_word[12:4]` for both reads. The output queue memories were rewritten
with one write port each, so both map to LUT RAM. The new path ran from the
table's block RAM output (4.10 ns clock to output) through the word count
adder into the block queue's LUT RAM, so run 2 forms the word count when a
block leaves the queue, as the block end was formed before.

Run 3 narrowed the slot data that travels through the seven read stages from
64 to 29 bits (header bytes and rows, the read word, or the notice fields).
The sequence and partition of a header and the sequence of a notice come
from fields that travel anyway, and each bitmap word of the end notice reads
one of two windows of the bad-block bitmap, since words 2 and 4 always take
slot 0 and words 1 and 3 slot 1. An assertion checks that rule.

Run 3 then missed on two seeds with the compare of `block_word` with the
limit at the head of the path. Run 4 registers both compares. Each cycle the
builder subtracts the word it will be at from the next limit (the next
block's first word, or the current word plus 0, 1 or 2) and keeps
`block_word < limit` and `block_word + 2 <= limit`. An assertion checks both
against the compare with the registered limit in every simulation, and was
seen to fire on a copy that kept the room of a single word after a pair. In
run 4 the room tests took a variable floor and synthesized to carry chains
(150 CCU2C), so run 5 tests the room against constant floors and muxes the
results.

No port changes its cycles, so the unit bench is unchanged. The fault of
`tests/unit/plant.sh` on the word count (padding ignored) follows the line
to the pop.

## Runs

| Run | Change | LUT4 | CCU2C | DPR16X4 | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| before (25def46) | | 2,911 | 105 | 71 | 2,193 | 81.85 | 87.46 | 83.77 |
| 1 | issue stage, output queue | 2,861 | 111 | 75 | 2,200 | 122.53 | 125.17 | 124.12 |
| 2 | word count at the pop | 2,861 | 111 | 75 | 2,200 | 126.25 | 135.34 | 131.93 |
| 3 | slot data 29 bits | 2,728 | 112 | 71 | 1,864 | 131.29 | 122.20 | 118.34 |
| 4 | registered limit compares | 2,779 | 150 | 71 | 1,866 | 129.70 | 137.16 | 132.87 |
| 5 | constant room floors | 2,785 | 122 | 71 | 1,866 | 135.48 | 136.56 | 137.02 |

Frequencies are in MHz, from the last `Max frequency` line of each log. Both
DP16KD stay (the block table). Counted as `flow/unit_sizes.py` counts
(CCU2C as two, DPR16X4 as four), the builder goes from 3,405 to 3,313 LUT4,
and its flip-flops from 2,193 to 1,866.

The critical paths of run 5 run from `reserved` through the room check of
the output queue and the issue decision into the clock enable of the block
registers (seed 1, 7.38 ns, 5.17 ns of it routing), from `reserved` into
`blocks_sent` (seed 2, 7.32 ns), and from the group flags through the
occupancy write (seed 3, 7.30 ns).

## Whole design

`flow/synth.sh` (Yosys 0.69) on 25def46 and on 2451fbc, `flow/unit_sizes.py`
and a count of the cells named `core.egress.*`:

| Figure | Before (25def46) | After (2451fbc) |
|---|---|---|
| LUT4 | 50,661 | 50,577 |
| CCU2C | 3,988 | 4,042 |
| TRELLIS_DPR16X4 | 934 | 934 |
| TRELLIS_FF | 42,288 | 41,961 |
| LUT4 by unit, total | 62,373 | 62,397 |
| batch control and egress builder | 4,480 | 4,500 |
| `core.egress` cells, LUT4 by unit | 2,679 | 2,576 |
| `core.egress` flip-flops | 2,186 | 1,859 |

The builder's own cells fall by 103 LUT4 and 327 flip-flops. The cells
named after `batch_control` and `write_watermark`, whose RTL did not change,
rise by 75 and 48, so the unit grows by 20 and the total by 24. Cells are
named after the nets they drive, and these two move with the builder's
inputs and outputs, so only the flip-flops and the builder's own count are
firm figures. The CCU2C count rises by 54, 25 of them in the builder (107 to
132), where the two room subtracts and the words left were added.

The LUT4 named after `queue_even` (741 in the whole netlist) were not the
queue. They form the words pushed into it (bitmap window, header, notice or
read data) and carry the names of the memory's write data. Narrowing the
slot data and the bitmap windows took about 130 LUT4 out of them out of
context. The 916 LUT4 named after `return_bad` out of context select the
bank pair's data out of 16 ports. In the whole design the 8 banks of one
parity carry one decoder's word, so that selection shrinks to 130 LUT4
there.

## Tests

At 2451fbc: `tests/unit/run_all.sh` (13 benches, none listed, all pass),
`tests/unit/plant.sh egress` (3 faults caught, the builder's with the new
words-left assertion), `python3 scripts/mutants.py run` (4 of 4 caught),
`flow/lint.sh` (clean) and `tests/top/run_cases.sh` (30 passed, the two
listed misses). The top-level cases were also run on 25def46
(`TOPTB_TREE` set to an archive of it). Every line, with its check count and
its worst first-block latency, is the same on both, for example:

    pass malformed_each +seed=5 (633 checks, 2 batches measured, worst 1955 ns, 0 exempt around faults)
    pass header_only_p1 (1085 checks, 1 batches measured, worst 1843 ns, 0 exempt around faults)
    pass narrow_bytes_32 +ppm=-20 (757 checks, 1 batches measured, worst 903 ns, 0 exempt around faults)
    listed miss header_only_p256: MISS header_only_p256: batch 0: first block 8965 ns after its last input word

## Not checked

- `write_watermark` was not placed again. Its RTL did not change.
- The whole design was synthesized but not placed or routed.
- No rate run measures the builder. Its issue rule is unchanged, so the rate
  figures of the egress chapter still hold.
- Seeds beyond 3 were not run.
