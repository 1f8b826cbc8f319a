# Place and route of the whole design, run 8

Run 7 left router2 stalled near 50,000 overused wires, with the highest
overuse in the rows beside EBR rows 46 and 70, where the 64 staging EBR sit
on the 32 central sites of each row. Run 8 spreads those 32 blocks of a row
evenly over its 52 sites, which thins the EBR pins per column by a factor of
1.6, and repeats the heap placement of run 7 on the same netlist (`25def46`).

## Command

The staging floorplan took `row[(index * 52) // 32]` for index 0 to 31
instead of the 32 central sites, in a copy of `flow/floorplan/` outside the
repository; the rest was run 7's heap command with `--router2-heatmap`.

## Results

| Figure | run 7, heap, central banks | run 8, heap, spread banks |
|---|---|---|
| HeAP / refinement | 553 s / 464 s | 486 s / 398 s |
| core_clk after placement | 29.76 MHz | 28.49 MHz |
| rx_sclk after placement | 63.21 MHz | 73.66 MHz |
| overused wires, iteration 1 | 115,307 | 117,656 |
| iteration 2 | 76,609 | 78,961 |

Overuse after the second iteration, summed over a band of rows, by router2's
heatmap:

| Rows | run 5 (static, central banks) | run 8 (heap, spread banks) |
|---|---|---|
| 44 to 47 | 2,528 to 2,959 a row | 2,065 to 3,234 a row |
| 67 to 71 | 2,306 to 3,734 a row | 2,996 to 4,144 a row |
| all rows | 170,775 | 165,292 |

Spreading the banks did not lower the overuse beside the two rows; the band
between rows 59 and 72 became more congested, because the crossbar's row
buses now run the whole width of the device. The run was stopped after the
second iteration and the central sites stay in `flow/floorplan/staging_banks.py`.

## Cause

The overuse is spread over every band of the device at about the same
level, and neither the placer, the timing weights (run 7) nor the staging
EBR sites change it much. The amount of logic and its wiring is the cause,
so the units are being reduced towards the plan's estimates before the next
run.
