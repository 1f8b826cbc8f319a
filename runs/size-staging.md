# Size of the crossbar and staging banks

The crossbar with its 16 staging banks was the largest unit above its
estimate: 20,743 LUT4 by unit in the whole design at `25def46` against
17,000. This record covers the reduction of its LUT cells and flip-flops.
Every port keeps its width and its cycles, and the crossbar issues exactly
as before, so the rate is unchanged.

## Cause

`staging_memory` was synthesized alone as in `flow/ooc/staging.sh`
(`synth_ecp5 -nowidelut -noflatten`, hierarchy kept) and `stat` read per
module. At `25def46`:

| Module | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|
| crossbar | 6,987 | 124 | 336 | 2,495 | 0 |
| one staging bank | 679 | 0 | 0 | 917 | 4 |
| `staging_memory` itself (decoders) | 1,271 | 0 | 0 | 826 | 0 |
| total | 19,122 | 124 | 336 | 17,993 | 64 |

Three items stood out.

1. The per-bank write queues were 16 deep in LUT RAM (336 DPR16X4, 21 a
   bank) with pointers, counts and full flags on carry chains (about 96 of
   the 124 CCU2C). The centre issues at most one merged write per bank a
   cycle and every bank takes its head in every cycle, so a queue never
   held more than one write, as its simulation assertion showed. The queue
   was a one-cycle delay built from LUTs.
2. The input skid held the split form of a set (words, banks, masks and
   the 56 comparison bits), 476 bits, where the raw chunks are 208 bits.
3. A bank registered its stage-0 bytes (`bytes1`, 64 flip-flops) only to
   forward them to a write two cycles behind, while `base1` already holds
   the same bytes wherever the forwarded mask is set. `staging_memory`
   delayed every bank's read address by two cycles (352 flip-flops) although
   each bank already registers its read and only one bank of each parity is
   read in a cycle.

## Fix

1. The queue is replaced by a head register per bank (valid, partial flag,
   half, word, mask and the 2-bit lane of each byte). The lane words pass
   through a second register after the row copy, and each head byte is
   selected from it beside the bank, so the bank sees the same write in the
   same cycle as before. The stall now comes from `crossbar_hold` alone,
   since the queue's full flag could never be set.
2. The skid holds raw chunks and is selected ahead of the split. The
   chunk inputs pass one select, the 13-bit increment and the comparisons
   before the lane register, as before in a different order.
3. The bank forwards `base1` masked by `covered1` and drops `bytes1`. Each
   bank exports its registered read (`read_taken`), and `staging_memory`
   picks the one read of each parity from it and carries only that.

The anchored line of planted fault 3 in `staging_bank.sv` is unchanged.

## Synthesis

`flow/ooc/staging.sh` now also writes the per-module statistics before the
flatten (`units.txt`). After the fix (this commit):

| Module | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|
| crossbar | 6,108 | 28 | 0 | 2,756 | 0 |
| one staging bank | 675 | 0 | 0 | 852 | 4 |
| `staging_memory` itself (decoders) | 1,272 | 0 | 0 | 534 | 0 |
| total | 18,174 | 28 | 0 | 16,922 | 64 |

Counted as in `flow/unit_sizes.py` (CCU2C as two LUT4, DPR16X4 as four),
the crossbar falls from 8,579 to 6,164 LUT4 and the 16 banks from 10,864 to
10,800, and the two units together from 20,714 to 18,230 (-2,484, -12%).
Flip-flops fall by 1,071. The crossbar gains 261 flip-flops for the head
registers and the second lane word copy, and the banks and decoders lose
1,332.

The flattened netlist shows that yosys merges the two row copies of the
lane words into one register, as it did before this change, so the
crossbar carries one copy of each.

## Tests

With this RTL the `staging` bench (19 cases) and the `secded` bench pass,
`flow/lint.sh` is clean and `tests/top/run_cases.sh` gives 30 passed and
the two listed misses, with the same latencies as before to the
nanosecond. Planted fault 3 was caught (the staging bench ended with 16
passed and 3 failed), but `scripts/mutants.py run 3` reported a time-out,
because the bench build took 955 s on the loaded machine against the
900 s limit.

## Not checked

- Out-of-context timing of this netlist at 125 MHz. Placement estimates
  were 89.35, 95.71 and 77.76 MHz on seeds 1 to 3, which say little
  before routing.
- The whole design was not synthesized again with this change.
