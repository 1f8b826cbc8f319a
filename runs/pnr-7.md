# Place and route of the whole design, run 7

Runs 5 and 6 were timing driven. After placement nextpnr put core_clk at
25 to 38 MHz against 93.75 MHz, so nearly every core net was critical, and
router2 weights a critical net's delay above its congestion. Run 7 tests
whether that weighting is what stops router2 from converging, by placing and
routing the same netlist with `--no-tmdriv`, which leaves wire length and
congestion as the only costs.

## Netlist and commands

The netlist of `25def46` (`make synth`): 50,661 LUT4, 3,988 CCU2C, 934
TRELLIS_DPR16X4, 42,288 TRELLIS_FF, 144 DP16KD, packed into 67,379 of 83,640
LUT cells (80%). Both placers ran side by side, with the staging EBR and the
PLLs fixed as in `flow/pnr.sh`:

    C2R_REGIONS=0 nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
      --json build/synth/c2r_top.json --lpf constraints/c2r.lpf \
      --placer heap|static --router router2 --no-tmdriv --threads 4 --seed 1 \
      --pre-place flow/floorplan.py --report ... --placed-svg ...

A first pair of runs was started without `C2R_REGIONS=0`, so the floorplan's
logic regions were applied. The heap placer stopped at once on a carry cell
it could not place, and the static placer stalled at 13.9% overlap as in run 3.
Both were stopped and are not counted below. A third run of the heap
placement with `--no-route` was made to read the critical paths after
placement, but nextpnr writes no timing sections into `--report` without
routing, so none were read.

## Results

| Figure | static, seed 1 | heap, seed 1 |
|---|---|---|
| placement | legalized at 9.9% overlap, 461 s refinement | 553 s HeAP, 464 s refinement |
| core_clk after placement | 24.76 MHz | 29.76 MHz |
| rx_sclk after placement | 92.32 MHz | 63.21 MHz |
| tx_sclk after placement | 91.23 MHz | 86.35 MHz |
| overused wires, iteration 1 | 113,253 | 115,307 |
| iteration 3 | 58,235 | 59,505 |
| iteration 4 | 50,347 | 52,855 |
| iteration 5 | 48,157 | 51,003 |
| iteration 6 | 49,003 | 52,405 |

    Info:     iter=5 wires=1439340 overused=48157 overuse=50035 archfail=NA
    Info:     iter=6 wires=1456344 overused=49003 overuse=50816 archfail=NA

Without timing weights the placement legalized quickly on both placers,
and the heap placer took 17 minutes in all where the timing-driven one took
67 in run 5. Router2 reached a lower overuse at its fifth iteration
(48,157 against 56,055 in run 5), but on both placements it rose again at the
sixth, as in run 5. Both runs were stopped there. No routed result came out
of run 7.

## Cause and next step

Timing weights are not what keeps router2 from converging: with none, it
still stalls near 50,000 overused wires. Router2's congestion by net (run 5
heatmap, second iteration) puts 26% of the overuse on the staging banks' own
nets (EBR read words, old word, merged word, write word), 12% on the
crossbar (the row data broadcast to the banks of a row takes the most) and
16% on the four metadata lanes. So the fix lies in the netlist and its
floorplan. The units are being reduced towards the plan's estimates, and
run 8 spreads the staging banks' EBR over the whole width of rows 46 and 70
instead of the 32 central sites, to thin out the pins beside the two rows.
