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
2. The bank forwards `base1` masked by `covered1` and drops `bytes1`. Each
   bank exports its registered read (`read_taken`), and `staging_memory`
   picks the one read of each parity from it and carries only that.

The anchored line of planted fault 3 in `staging_bank.sv` is unchanged.

A third change, a skid of raw chunks selected ahead of the split, was
built, placed and routed, and failed timing (run A below). It is not kept.

## Run A: raw-chunk skid, `8077ad2`

`STAGING_SEEDS="1 2 3" flow/ooc/staging.sh` on `8077ad2`, with all three
changes, seeds side by side on a machine loaded by other work. Router1
took 6,428 s on seed 1.

    ERROR: Max frequency for clock 'clk': 114.85 MHz (FAIL at 125.00 MHz)    (seed 1)
    ERROR: Max frequency for clock 'clk': 121.77 MHz (FAIL at 125.00 MHz)    (seed 2)

Both critical paths run from `skid_valid` through the skid select, the
13-bit increment of the high word, its bank and a bank comparison into
`lane_relation` (seed 1: 8.71 ns, 2.26 ns logic, 6.45 ns routing, 2.70 ns
of it the net from `skid_valid`). With the skid behind the split this path
was one select long. Seed 3 was stopped after 5,361 s of routing with
12,423 arcs left, to free its core. The fix was to return the skid to the
split form, as at `25def46`, and keep the other two changes.

## Synthesis

`flow/ooc/staging.sh` now also writes the per-module statistics before the
flatten (`units.txt`).

| Module | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|
| crossbar, `25def46` | 6,987 | 124 | 336 | 2,495 | 0 |
| crossbar, `8077ad2` (raw skid) | 6,108 | 28 | 0 | 2,756 | 0 |
| crossbar, split skid | 6,388 | 28 | 0 | 2,896 | 0 |
| one staging bank, `25def46` | 679 | 0 | 0 | 917 | 4 |
| one staging bank, after | 675 | 0 | 0 | 852 | 4 |
| `staging_memory` itself, `25def46` | 1,271 | 0 | 0 | 826 | 0 |
| `staging_memory` itself, after | 1,272 | 0 | 0 | 534 | 0 |
| total, `25def46` | 19,122 | 124 | 336 | 17,993 | 64 |
| total, `8077ad2` (raw skid) | 18,174 | 28 | 0 | 16,922 | 64 |
| total, split skid | 18,462 | 28 | 0 | 17,062 | 64 |

Counted as in `flow/unit_sizes.py` (CCU2C as two LUT4, DPR16X4 as four),
the two units fell from 20,714 to 18,230 at `8077ad2` and to 18,518 with
the split-form skid (-2,196, -10.6%), with 931 fewer flip-flops. The crossbar gains
flip-flops for the head registers and the second lane word copy, and the
banks and decoders lose 1,332. The flattened netlist shows that yosys
merges the two row copies of the lane words into one register, as it did
before this change, so the crossbar carries one copy of each.

The whole design (`flow/synth.sh`, units by `flow/unit_sizes.py`):

| Cell | `25def46` | `8077ad2` (raw skid) | `05597a7` (kept) |
|---|---|---|---|
| LUT4 | 50,661 | 50,120 | 50,425 |
| CCU2C | 3,988 | 3,927 | 3,896 |
| TRELLIS_DPR16X4 | 934 | 598 | 598 |
| TRELLIS_FF | 42,288 | 41,457 | 41,597 |
| DP16KD | 144 | 144 | 144 |
| crossbar and staging banks by unit | 20,431 | 18,271 | 18,426 |
| all units | 62,373 | 60,366 | 60,609 |

## Tests

With the step of `8077ad2` the `staging` bench (19 cases) and the `secded`
bench pass, `flow/lint.sh` is clean and `tests/top/run_cases.sh` gives 30
passed and the two listed misses, with the same latencies as before to the
nanosecond. Planted fault 3 was caught (the staging bench ended with 16
passed and 3 failed), but `scripts/mutants.py run 3` reported a time-out,
because the bench build took 955 s on the loaded machine against the
900 s limit. With the skid returned to the split form (`05597a7`) the
`staging` bench passes, `flow/lint.sh` is clean, the top-level short cases
give the same 30 passes and two listed misses with the same latencies, and
`scripts/mutants.py run 3` catches planted fault 3.

## Not checked

- Out-of-context timing of the kept step fails. `05597a7` on seed 1
  (router1 1,839 s):

      ERROR: Max frequency for clock 'clk': 114.96 MHz (FAIL at 125.00 MHz)

  The critical path runs from a crossbar head register (`head[1]`) through
  bank 14's forwarding compare and the clear conditions of `near_mask2`,
  `near2` and `near3` into the reset of `near3` (8.70 ns, 1.76 ns logic,
  6.94 ns routing). The queue's head fields used to sit beside the LUT RAM
  that the placer kept near the bank, and the plain head registers are
  placed away from it. Seed 2 was stopped during routing and seed 3 was
  not run. No fix has been tried yet. The other two changes add no logic level to a
  path, but nextpnr reports only the worst path, and run A's histograms
  hold up to 44 (seed 1) and 40 (seed 2) endpoints in their lowest bins,
  so other failing paths are not ruled out.

## Seeds 2 and 3 on the merged tree

`STAGING_SEEDS="1 2 3" flow/ooc/staging.sh` on the merged tree at `7876577`,
whose staging RTL is that of `05597a7`, run side by side:

    ERROR: Max frequency for clock 'clk': 114.96 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock 'clk': 122.40 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock 'clk': 125.00 MHz (FAIL at 125.00 MHz)

| Seed | 1 | 2 | 3 |
|---|---|---|---|
| `ada877e` (run 15 of `runs/ooc-crossbar.md`) | 134.41 MHz | 134.52 MHz | 131.20 MHz |
| `7876577` | 114.96 MHz | 122.40 MHz | 125.00 MHz |

Seed 1 repeats the figure of `05597a7`. On seed 3 nextpnr reports a failure
below the rounding of its printed figure, while `flow/ooc/check_staging.py`
compared the printed 125.00 MHz and passed it. The checks of `flow/ooc/`
now also require nextpnr's own PASS, and that log fails them. The unit
misses 125 MHz on every seed.
