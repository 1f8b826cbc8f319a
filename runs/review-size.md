# Design review of the size changes

Four changes made to fit the device had not been read against their cases:
the cursor engine's stale bit and generations, the egress FIFO's head
register, the parser's wide codes in LUT RAM and the staging memory change
of `96d31f6`. Each was worked through its batch boundaries, drops, resets and
same-address cycles, and the results are rows 36 to 40 of the design review.
One fault was found. All runs below are at `96d31f6`, the RTL unchanged.

## Row copies of the lane data

`96d31f6` declares the crossbar's two copies of the lane data in each stage
as separate registers with `(* keep *)`, so that each RAM row gets its own
copy. The attribute stays on the wires, and `opt_merge` still merges the
flip-flops, because both copies load the same value on the same clock.
Synthesizing the crossbar alone (`flow/ooc/row_copies.sh`) and the staging
memory as in `flow/ooc/staging.sh` both give one copy:

    check_row_copies: FAIL: 256 of 256 bits of row_data1 share the flip-flop of row_data0,
    256 of 256 bits of head_data1 share the flip-flop of head_data0

With `keep` set on the copies' `$dff` cells after `proc` (a trial in the
Yosys script, not in the flow), the copies stay apart:

| Crossbar alone | LUT4 | TRELLIS_FF | check |
|---|---|---|---|
| `96d31f6` as committed | 6,441 | 2,896 | fail |
| keep on the copies' flip-flops | 6,508 | 3,408 | pass |

The 512 more flip-flops are the second copy of 256 bits in each stage. The
check fails on a missing or unreadable netlist and on a netlist without the
copies. It is the last step of `make ooc`, outside CI.

The staging memory out of context (`flow/ooc/staging.sh`, seed 3 placed
by hand with the same nextpnr command on the same netlist) had not been run
since `7876577`. At `96d31f6`, with the copies still merged, it reaches:

| Seed | `7876577` | `96d31f6` |
|---|---|---|
| 1 | 114.96 | 128.55 |
| 2 | 122.40 | 128.16 |
| 3 | 125.00, failing | 118.23, failing |

    check_staging: FAIL: clock clk reaches 118.23 MHz, FAIL at 125.0 MHz

The worst path of every seed still runs from a crossbar head register
through a bank's forwarding compare into the clear of `near3` (7.78 ns on
seed 1, 8.46 ns on seed 3, 6.0 to 6.9 ns of it routing). The copies are
merged in both netlists, so the change between them is the single read word,
and seed 3 moved the other way, so placement accounts for part of the
difference. With 19,473 LUT4 and 15,910 flip-flops the unit is the size it
was.

## Changes without a fault

| Bench or case | Result |
|---|---|
| `tests/unit/cursor` | 55 of 55, with two new cases |
| `tests/unit/egress_fifo` | 13 of 13 |
| `tests/unit/front` | 37 of 37, with the new case wide_codes_64 |
| `tests/unit/staging` | 19 of 19 |
| `tests/unit/egress` | 16 of 16 |
| `flow/lint.sh` | clean |
| `tests/top/run_cases.sh`, every CI line | 30 pass, the four listed misses at their figures |
| wide_codes_64 `+seed=29` at the top level | pass, 5,891 checks, worst first block 791 ns |
| `flow/ooc/cursor_netlist.sh` | 55 of 55 on the synthesis view |
| `LINK_SEEDS="1 2" flow/ooc/link.sh` | pass on both seeds |

The new cursor cases are a one-cycle reset in mid-traffic and a `rows_done`
that comes with the `batch_start` after three drops. Each fails on a planted
copy of the engine (one whose readout keeps the drop count, one whose reset
starts no scrub). wide_codes_64 is the first case whose wide columns in
descriptor groups 2 and 3 reach the staging memory, and a parser that reads
those groups as 0 and 1 fails it while every other front case passes. At
the top level the same copy fails it too:

    FAIL wide_codes_64 +seed=29: MISS wide_codes_64: batch 0 word 75: c9630e8551847408, expected bc3ac9f95e27f308

The link run is the first since the egress FIFO's head register
(`24a2ba8`), whose record left out-of-context timing unchecked. The words
behind the head add 16 DPR16X4 (50 in the harness), and every clock passes:

| Seed | rx_sclk | tx_sclk | core_clk |
|---|---|---|---|
| 1 | 161.45 | 162.71 | 128.82 |
| 2 | 168.41 | 163.29 | 134.73 |

A copy of the engine whose reset starts no scrub fails the reset cases on
`row_ready` alone. The words that the cut batch leaves are of another
generation, so the offsets still match and the bench cannot see a missing
scrub in the data.

## Not checked

No placement or timing run was made with separate row copies, so the gain
that they were meant to bring is not measured. The `batch_start` that
arrives in the cursor engine's restart cycle is lost, which was worked on
paper only. The output halves of the cursor store's DP16KD in 36-bit mode
follow the Yosys block RAM mapping, while nextpnr's lowering of the PDPW16KD
primitive orders them the other way. The netlist check's DP16KD model takes
the Yosys order, and no hardware settles which is right.
