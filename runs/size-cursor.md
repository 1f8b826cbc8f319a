# Cursor engine size

The cursor engine synthesized to 7,208 LUT4 equivalents in the whole design
at `25def46` against the estimate of 6,000. Synthesized alone
(`flow/ooc/cursor.sh`, `synth_ecp5 -nowidelut`) it held 5,228 LUT4,
231 CCU2C, 208 TRELLIS_DPR16X4 and 2,625 TRELLIS_FF at `c72fda3`.

## Cause

Each LUT of the engine alone was charged to the flip-flops its cone feeds
(a script over the JSON netlist that is not in the repository, a LUT that
feeds several registers split between them):

| Cone | LUT4 | Flip-flops |
|---|---|---|
| stage 5 merge, words (`s5_merged`) | 1,377 | 120 |
| valid table write side (`live`) | 769 | 256 |
| valid table reads (`s4_live`) | about 900 | 4 |
| base table read multiplexers (`base`) | 676 | 52 |
| base table LUT RAM, 208 DPR16X4 | 832 | |
| matches of stage 4 (`s4_match1` to `s4_match4`) | 431 | 60 |
| stage 5 merge, codes (`s5_codes`) | 233 | 24 |

The valid table was the largest part that the function does not need in
that form: 256 flip-flops, their write decoders on the registered one-hot
nibbles of the four writer lanes (128 flip-flops), four AND-OR read ports on
the one-hot nibbles of stage 3 (128 flip-flops), about 1,700 LUT4 in all.
Its only job was to let a batch start from zero cursors without a pass over
the store.

## Fix

Every store word carries a stale bit in one of the four spare bits of the
36-bit EBR word. The readout lanes are writers now: each writes its
partition's total back to its own bank with the stale bit set and its codes
naming that bank, exactly as a row writer does. A stale word reads as zero.
After the readout the newest copy of every entry is stale, so the next batch
starts from zero cursors with no table and no clear. A reset or a dropped
batch has no readout, so either starts a scrub, the same 64 readout groups
with stage 8 closed, so that no block table entry and no base is written.
The valid table, its nibble registers and its read ports are gone. The
clear register stays as a restart register, so the batch boundary keeps its
cycles.

The prefix stages carry the 6-bit readout group instead of four 8-bit
partitions, since lane i of a readout group always holds partition 4k+i.
This saves 78 flip-flops (three stages of 26 bits), so the stale bit accounts
for about 490 of the 570 flip-flops below.

## Cycles

Ports and cycles after `rows_done` are unchanged (group to offsets c+6,
block entries t+10 to t+73, `bases_valid` t+74, `row_ready` t+73 when
`batch_start` follows `rows_done` at once). Two cases take longer:

| Event | Before | After |
|---|---|---|
| `row_ready` after a `batch_start` that drops a batch, rows up to that cycle | t+8 | t+73 |
| `row_ready` after reset, `batch_start` in the first cycle after it | r+3 | r+72 |

Both figures before the change were read from the unit testbench's checks on
copies of the engine (below).

## Synthesis

`flow/ooc/cursor.sh` (engine alone) and `SEED=2 flow/ooc/cursor.sh`, run side
by side:

    c72fda3: 5228 LUT4  231 CCU2C  208 TRELLIS_DPR16X4  2625 TRELLIS_FF  16 DP16KD
    stale:   3682 LUT4  231 CCU2C  208 TRELLIS_DPR16X4  2055 TRELLIS_FF  16 DP16KD

| Engine alone | `c72fda3` | stale bit | Change |
|---|---|---|---|
| LUT4 | 5,228 | 3,682 | -1,546 |
| CCU2C | 231 | 231 | 0 |
| TRELLIS_DPR16X4 | 208 | 208 | 0 |
| LUT4 equivalents (CCU2C x 2, DPR16X4 x 4) | 6,522 | 4,976 | -1,546 |
| TRELLIS_FF | 2,625 | 2,055 | -570 |
| DP16KD | 16 | 16 | 0 |

## Out of context

| Netlist | Seed 1 | Seed 2 | TRELLIS_COMB | TRELLIS_RAMW |
|---|---|---|---|---|
| `c72fda3` | 147.86 MHz | 146.33 MHz | 7,056 | 208 |
| stale bit | 152.44 MHz | 156.10 MHz | 5,510 | 208 |

    Info: Max frequency for clock 'core_clk': 152.44 MHz (PASS at 125.00 MHz)
    Info:      setup  0.29  6.56 Source s4_match4_TRELLIS_FF_Q_5.LSR
    Info: 1.76 ns logic, 4.80 ns routing

The critical path of both seeds still ends at the stage 4 bypass matches.
The runs at `c72fda3` repeat the figures of the LUT reduction record exactly.

## Generations for dropped batches

The scrub after every dropped batch delayed the next batch's rows by 65
cycles. Every store word now also carries the 2-bit generation of its batch
in two more spare bits, the generation advances at every restart, and a word
of another generation reads as zero. A dropped batch then goes back to the
drain and restart as before, and only the fourth drop in a row, whose next
generation could meet live words of the first, starts a scrub. A reset still
starts one, because the store may then hold live words of any generation.

| Event | `c72fda3` | stale bit | generations |
|---|---|---|---|
| `row_ready` after a `batch_start` that drops a batch, rows up to that cycle | t+8 | t+73 | t+8 |
| the same, fourth drop in a row | t+8 | t+73 | t+73 |
| `row_ready` after reset, `batch_start` in the first cycle after it | r+3 | r+72 | r+72 |

    generations: 3642 LUT4  231 CCU2C  208 TRELLIS_DPR16X4  2059 TRELLIS_FF  16 DP16KD

The four more flip-flops are the generation and the count of drops in a row.
The LUT4 count falls by 40 against the stale bit alone, which is ABC's
mapping rather than the change, since the generation compare adds logic to
the bank select. Out of context the generation netlist gives 152.42 MHz on
seed 1 and 147.56 MHz on seed 2 with 5,470 TRELLIS_COMB, the critical path
again ending at the stage 4 matches:

    Info: Max frequency for clock 'core_clk': 147.56 MHz (PASS at 125.00 MHz)
    Info:      setup  0.29  6.78 Source s4_match4_TRELLIS_FF_Q_14.LSR
    Info: 1.76 ns logic, 5.01 ns routing

## Whole design

`flow/synth.sh` on a clean export of `c72fda3` and on the tree of
`e111d6c`, then `flow/pnr.sh pack` (the same `nextpnr-ecp5 --pack-only` for
the export):

    c72fda3: 50577 LUT4  4042 CCU2C  934 TRELLIS_DPR16X4  41961 TRELLIS_FF  144 DP16KD  10 MULT18X18D
    e111d6c: 48939 LUT4  4022 CCU2C  934 TRELLIS_DPR16X4  41369 TRELLIS_FF  144 DP16KD  10 MULT18X18D
    c72fda3: Info:       TRELLIS_COMB:   67425/  83640    80%
    e111d6c: Info:       TRELLIS_COMB:   65739/  83640    78%

| Figure | `c72fda3` | `e111d6c` | Change |
|---|---|---|---|
| LUT4 | 50,577 | 48,939 | -1,638 |
| CCU2C | 4,042 | 4,022 | -20 |
| TRELLIS_DPR16X4 | 934 | 934 | 0 |
| TRELLIS_FF | 41,961 | 41,369 | -592 |
| DP16KD | 144 | 144 | 0 |
| cursor engine, LUT4 by unit (estimate 6,000) | 7,150 | 5,578 | -1,572 |
| total, LUT4 by unit | 62,397 | 60,719 | -1,678 |
| TRELLIS_COMB packed (of 83,640) | 67,425 | 65,739 | -1,686 |

Only the cursor engine changed. The other units move by -82 to +78 LUT4
because ABC maps the flattened design differently, except that about 900
LUT4 pass from "top and unassigned" (1,420 to 427) to "registers, counters,
error log" (1,747 to 2,645). Cells are named after the nets they drive, so
that shift is a change of names, not of logic.

## Tried and not kept

Masking the earlier lanes' sizes in stage 3 instead of registering them
masked in stage 2 (`s2_masked`) saved 154 flip-flops but cost 128 LUT4,
because Yosys had mapped the stage 2 masking onto the flip-flops' reset.

The base tables stay in LUT RAM (cursor pipeline chapter, section "Tables").
In EBR the four copies of 64 x 52 bits would need eight DP16KD, and the
registered read would deliver `base` either 4.3 ns into the scatter lane's
cycle or a cycle later than its port gives. The 676 LUT4 of their read
multiplexers are 16:1 selects of 52 bits, which the 16-word depth of a
DPR16X4 sets.

## Tests

- `tests/unit/cursor/run.sh`: 52 of 52 with the bench as it was, then 53 of
  53 with a new case, a batch dropped in mid-traffic by the next
  `batch_start` and a batch of the same 256 partitions after it, and with
  `row_ready` checked at t+73 after the drop and r+72 after reset.
- Two changed copies of the engine fail the bench: one whose dropping
  `batch_start` goes back to idle without a scrub fails the new case (offsets
  of the next batch wrong, `row_ready` at t+8), and one whose reset starts no
  scrub fails the reset case (1,592 of 4,659 checks missed, `row_ready` at
  r+3).
- `formal/run_models.sh formal/cursor.m`: 1,145,727 states, 1,675,080 rules
  fired, no error, 647 s wall with the checker's 15 threads held to one core
  (`MODEL_TIMEOUT=3000`). `make model` on every core, which has the
  five-minute limit, was not run.
- `flow/lint.sh`: clean.

With the generations:

- `tests/unit/cursor/run.sh`: 53 of 53. The dropped-batch case now drops
  five batches in a row, each after 20 to 99 groups of rows in 256
  partitions, checks `row_ready` at t+8 after drops 1 to 3 and 5 and at t+73
  after drop 4, and then checks every offset, entry and base of a full batch.
- A copy of the engine that ignores the generation in the bank select fails
  that case (offsets of later batches wrong).
- `flow/ooc/cursor_netlist.sh` (the bench on the synthesis view with the 16
  DP16KD and their behavioural model): 53 of 53.
- `tests/top/run_cases.sh` at `e111d6c`: 30 passed, 0 failed, and the two
  listed misses at their listed figures (header_only_p256 8,965 ns,
  header_only_nulls_p3 2,283 ns). The cases with a reset or a drop in
  mid-batch (drop_while_sending, rx_reset_mid_batch, core_reset_mid_batch,
  reg_reset_mid_batch, clock_stop_mid_batch, malformed_each) all pass. The
  top-level cases were not run at `7260686`, the stale bit alone.
- The Murphi model was not run again. It has no dropped batch and no reset,
  and every word of an older generation that it can read is already stale,
  so the change does not reach it.
- `tests/unit/plant.sh cursor` at `e111d6c`: both planted faults caught
  (3 and 15 of 53 cases still pass).
- `flow/lint.sh` at `e111d6c`: clean.

## Not checked

- The whole design was neither placed nor routed.
- `make model` was not run on every core, and the model covers neither the
  generations nor the scrub (section "Formal model" of the cursor pipeline
  chapter).
- After a reset the next batch's rows are taken at r+72 instead of r+3. No
  top-level case measures this, and the reset cases pass.
- The design review table has no row for the stale bit, the generations or
  the scrub.
- No upset rate was estimated for the stale bit and the generation, which
  are held in block RAM like the codes.
