# Out-of-context timing of the crossbar and staging banks

The wrapper `staging_memory` (crossbar and all 16 staging banks, no unit
reduced) is synthesized with `synth_ecp5 -nowidelut` and placed and routed
out of context at 125 MHz on seed 1 by `flow/ooc/staging.sh`:

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
      --seed 1 --freq 125 --json build/staging/ooc/staging_memory.json \
      --pre-pack flow/floorplan/staging_banks.py ...

`flow/ooc/check_staging.py` then fails unless all 32 staging halves were
mapped to PDPW16KD, the last max frequency line of the log is at least
125 MHz, 64 DP16KD are used and routing completed. It was seen to fail on a
synthesis log with one mapped half, on a log reporting 110.5 MHz, on an
empty log and on a missing file.

## Synthesis

| Cell | Count |
|---|---|
| LUT4 | 41,811 |
| CCU2C | 378 |
| TRELLIS_DPR16X4 | 672 |
| TRELLIS_FF | 30,151 |
| DP16KD | 64 |

Every staging half was mapped to two PDPW16KD, and no staging memory was
left in flip-flops. The write queues are the 672 DPR16X4. One bank alone
synthesizes to 1,357 LUT4 and 1,540 FF, so the crossbar accounts for about
20,000 LUT4, and the two units together are about 2.5 times the 17,000 of
the estimate. The crossbar cost sits in the two 8-to-1 write selections
per bank at the centre and the two 4-lane data assemblies per bank beside
it. A bank carries two decoders (write and egress paths), an encoder and a
five-deep forwarding multiplexer.

nextpnr reports `TRELLIS_COMB: 47001/83640 56%`, `TRELLIS_FF: 30151/83640
36%`, `TRELLIS_RAMW: 672/10455 6%` and `DP16KD: 64/208 30%`.

## Run 1: banks in rectangular regions

The EBR of each bank were constrained with `ctx.createRectangularRegion`
and `ctx.constrainCellToRegion` to a one-row rectangle over its four sites,
in a pre-place script. The static placer spread the logic (`overlap:
COMB=4.3%, FF=1.1%`) but never legalized the block RAM:

    Info: overlap: COMB=4.8%, FF=0.8%, RAM=64.1%, MUL=0.0%
    Info: iter=571 steplen=1.369813 a=287.912018 penalty=[49.43, 49.43, 49.43, 49.43]

The run was stopped after 571 iterations with the RAM overlap still above
55%. The fix was to fix every staging EBR to its BEL site instead, through
the `BEL` attribute set in a pre-pack script, in the order half 0 low, half
0 high, half 1 low, half 1 high.

## Run 2: banks on fixed BEL sites

With the sites fixed the RAM overlap is zero from the first iteration and
the static placer converges (`overlap: COMB=10.0%, FF=2.2%, RAM=0.0%`).
Refinement took 33 iterations and 519 s. The estimate after placement is far
below the target:

    Info: SA placement time 519.03s
    Info: Max frequency for clock 'clk': 46.49 MHz (FAIL at 125.00 MHz)
    Info: [-13508, -12470) |+
    Info: [ -1052,    -14) |*********+

Most endpoints have positive slack. A few hundred lie between -14 ns and
-1 ns, which points at a small number of deep cones rather than at the
centre-to-bank nets. The likeliest are the centre's hold decision
(`set_done`, from the pending mask through the per-bank picks and queue room
to the enable of about 800 flip-flops) and the lane stage, where the 28 word
comparisons and the merge selections follow the skid multiplexer.

| Run | Floorplan | Placement | Fmax |
|---|---|---|---|
| 1 | regions over the bank sites | RAM never legal, stopped | none |
| 2 | fixed BEL sites | legal in 519 s of refinement | 46.49 MHz after placement |

The fixes planned next are to register the per-bank pick counts and room
flags one stage ahead of the hold decision, to split the lane stage into a
comparison stage and a merge stage, and to compute the queue room with
5-bit arithmetic instead of 32-bit sums.

## Not checked

The 125 MHz target is not met. Routing of run 2 had not finished when this
record was written, so its critical path has not been read and the causes
named above are not confirmed. The long nets from the centre registers
to the banks at the row ends, 36 columns and 12 rows away, are not yet
judged either.
