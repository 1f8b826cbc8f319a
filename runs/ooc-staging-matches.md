# Staging memory out of context: forwarding matches a cycle ahead

The crossbar with its 16 staging banks missed 125 MHz on every seed after
the write queues became head registers (114.96, 122.40 and 125.00 MHz on
seeds 1 to 3 at `7876577`, each failing by nextpnr's verdict). This record
covers the cause and three fixes, each placed and routed on three seeds side
by side on a machine shared with other work.

    STAGING_SEEDS="1 2 3" flow/ooc/staging.sh

## Cause

The critical path at `7876577` ran from a crossbar head register through a
bank's forwarding compare (`match0`, `match1` and `match2` against the write
pipeline's tags) into the clear of `near2` and `near3`, 8.70 ns with 6.94 ns
of routing. Two things made it long.

1. The bank formed its match flags from the head register in the cycle that
   used them. Each flag passed three LUT levels of compare and then drove the
   clears of about 70 to 130 forwarding flip-flops, so the head's nets, the
   compare and the clear nets were all on one path.
2. The half of every port register is `centre_half`, so yosys merged the 16
   port halves into one flip-flop and the 16 head halves into another. The
   netlist at `96d31f6` has 561 distinct bits in the 576 of the head
   registers, and the missing 15 are all halves. That one head flip-flop,
   named after bank 1, drove the RAM address and the compares of all 16
   banks over both RAM rows, which is why the reported path ran from
   `head[1]` into bank 14. The two row copies of the lane data were merged
   the same way (`row_data0` and `row_data1` shared all 256 bits), because
   a `keep` on a signal does not stop yosys from merging the flip-flops that
   drive it.

## Fixes

`b4ba4ed`: the crossbar passes each bank its port register as `write_next`
(valid, half, word and mask), nets it already had. The bank registers its
own copy of the head's valid flag, partial flag, half and word from it and
compares `write_next` with that copy and with stages 0 and 1, so `match0`,
`match1` and `match2` are flip-flops that hold what the old compares gave a
cycle later. The crossbar's head now drives only the RAM address. The port
halves and the two row copies are written by processes of their own with a
`keep` on the process, which yosys honours.

`cc07b46`: the flattened whole-design synthesis (`flow/synth.sh`) merged
the bank's copy of the head tag back into the crossbar's head, since a
`keep` on a process that writes an unpacked array element does not reach
its flip-flops. Each head register is now a kept register in a generate
block of its own. The out-of-context netlist, which keeps the hierarchy
through mapping, had the copies apart already.

`860b5a7`: with the forwarding path gone, stage 1 of a bank (from `old1`
through the syndrome trees and the correction into `merged` and
`written2`) was critical on every seed, six LUT levels, and it failed seed
3 at `cc07b46`:

    ERROR: Max frequency for clock 'clk': 124.12 MHz (FAIL at 125.00 MHz)
    Info: 1.48 ns logic, 6.58 ns routing      (bank 5, old1 to written2)

Mapped on its own, the syndrome takes three LUT levels, and the correction
two more, but ABC maps the two together to six. Stage 1 is now the module
`staging_correction` with the trees in `staging_syndrome`, and the
out-of-context netlist has no bank cone deeper than five levels. A bank
falls from 751 to 735 LUT4.

The write pipeline, its latencies and the merging of back-to-back partial
writes at one a cycle are unchanged. The anchor of planted fault 3 follows
the rewritten `tag0` line.

## Results

    check_staging: PASS: clk 135.91 MHz, LUT4 19193, COMB 19267 FF 16692 RAMW 0 EBR 64
    check_staging: PASS: clk 133.14 MHz, LUT4 19193, COMB 19267 FF 16692 RAMW 0 EBR 64
    check_staging: PASS: clk 135.56 MHz, LUT4 19193, COMB 19267 FF 16692 RAMW 0 EBR 64

At `860b5a7` the critical path of seed 1 runs from a block RAM output
through the old-word select into `base1` (7.36 ns, 4.26 ns of it the block
RAM's clock to output). On seeds 2 and 3 it runs from the crossbar's
`conflict` or `stall` through `advance` and `lane_load` into the reset of
`skid_valid` (7.51 and 7.38 ns), with a net of 2.2 ns to the skid, which
the placer puts near the unconstrained chunk inputs at the left edge.

| Netlist | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| `ada877e`, write queues (`runs/ooc-crossbar.md` run 15) | 134.41 | 134.52 | 131.20 |
| `7876577`, head registers | 114.96 | 122.40 | 125.00, fails |
| `b4ba4ed`, matches a cycle ahead | 134.34 | 135.30 | 130.51 |
| `cc07b46`, head registers kept | 128.42 | 133.03 | 124.12, fails |
| `860b5a7`, stage 1 in its own modules | 135.91 | 133.14 | 135.56 |

| Netlist | Critical path, seeds 1 to 3 | Router1 time, seeds 1 to 3 |
|---|---|---|
| `05597a7` (`7876577` staging RTL) | head register, compare, clear of `near3` | 1,839 s (seed 1 only) |
| `b4ba4ed` | stage 1 on all three | 742, 745, 631 s |
| `cc07b46` | stage 1 on seed 3 | 487, 527, 507 s |
| `860b5a7` | block RAM into `base1`; skid control twice | 580, 624, 670 s |

Router1 needed 487 to 745 s against 1,839 s before. These are wall-clock
figures on a shared machine, so they show a trend rather than a measure.
The estimates after placement at `860b5a7` were 104.32, 99.19 and
100.42 MHz.

| Synthesis, out of context | `96d31f6` | `b4ba4ed` | `860b5a7` |
|---|---|---|---|
| LUT4 | 19,473 | 19,418 | 19,193 |
| TRELLIS_FF | 15,910 | 16,692 | 16,692 |
| CCU2C | 28 | 28 | 28 |
| crossbar LUT4 / FF | 6,443 / 2,896 | 6,421 / 3,438 | 6,452 / 3,438 |
| one staging bank LUT4 / FF | 753 / 780 | 751 / 795 | 735 / 795 |

The 782 new flip-flops are the second row copies of the lane data (512),
the port and head halves of 15 banks (30) and the head copy and match flags
of each bank (240).

## Not checked

- nextpnr reports only the worst path, so the slack of the paths from the
  port register into the match flip-flops is not known. At `860b5a7` the
  compare takes three or four LUT levels after the net from the centre.
- The whole design was not placed or routed with these changes, so their
  effect on the router2 overuse beside EBR rows 46 and 70
  (`runs/pnr-11.md`) is not known. The second row copy adds 256 nets from
  the centre, each to one row instead of both.
- The whole design is synthesized flattened, so the five LUT levels of
  stage 1 hold out of context only. The whole-design netlist keeps the
  separate row copies, port halves and head copies.
- No hold figure is taken out of context.
