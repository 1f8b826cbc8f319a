# Place and route of the whole design, run 5

Run 4 ended with router2 at its fourth iteration. Run 5 repeats it on three
placements of one netlist and lets router2 go on, to see whether it converges.

## Netlist at `5c928f2`

`make synth` at `5c928f2` (same RTL as `12acb5a`):

| Cell | Count |
|---|---|
| LUT4 | 53,325 |
| CCU2C | 3,813 |
| TRELLIS_DPR16X4 | 960 |
| TRELLIS_FF | 41,005 |
| DP16KD | 144 |
| MULT18X18D | 8 |

Packed, this is 69,709 of 83,640 LUT cells (83%) and 41,005 flip-flops (49%).
Synthesis without `-nowidelut` gave 53,059 LUT4 and 5,542 PFUMX, so wide
LUTs save no LUT cells.

## Runs

`flow/pnr.sh` at `ef9f30b` (static placer, router2, `C2R_REGIONS=0`) on seeds
1 and 2, and the heap placer with router2 on seed 1 by hand, side by side:

| Figure | static, seed 1 | static, seed 2 | heap, seed 1 |
|---|---|---|---|
| placement refinement | 795 s | 885 s | 3,166 s HeAP + 870 s SA |
| core_clk after placement | 28.57 MHz | 30.58 MHz | 37.81 MHz |
| rx_sclk after placement | 96.96 MHz | 87.70 MHz | 77.18 MHz |
| tx_sclk after placement | 85.84 MHz | 90.16 MHz | 98.42 MHz |
| overused wires, iteration 1 | 116,677 | 116,517 | 123,678 |
| iteration 3 | 64,494 | 66,775 | 73,091 |
| iteration 5 | 56,055 | 59,194 | |
| iteration 7 | 61,023 | 64,622 | |

    Info:     iter=5 wires=1467208 overused=56055 overuse=58291 archfail=NA
    Info:     iter=6 wires=1485341 overused=57795 overuse=60084 archfail=NA
    Info:     iter=7 wires=1504475 overused=61023 overuse=63517 archfail=NA

On both static placements the overuse stopped falling at the fifth iteration
and rose after it, while each iteration took longer (about 4 minutes early,
over 15 at the seventh). The heap placement started higher and followed the
same curve. The runs were stopped at the seventh and fourth iterations. No
routed result, hold figure or bitstream came out of them.

## Where the congestion is

A fourth run of the static placement on seed 1 wrote router2's heatmaps
(`--router2-heatmap`). After the second iteration, with 81,274 overused
wires, the overused wires by type were (a wire used by two nets is over by
one):

| Wire type | Used by two nets | by three or more | Share of the overuse |
|---|---|---|---|
| wires nextpnr gives no type (`WIRE_TYPE_NONE`), inside the tiles | 27,958 | 1,861 | 37% |
| H02, V02 (2 tiles) | 21,278 | 1,714 | 28% |
| H06, V06 (6 tiles) | 12,557 | 2,081 | 18% |
| H01, V01 (1 tile) | 8,010 | 1,462 | 12% |
| H00, V00 (local) | 3,899 | 454 | 5% |

The overuse is spread over every row of the device. Summed along a row, it
lies between 1,100 and 2,000 in most rows and rises to 2,900 to 3,700 in the
rows beside the two EBR rows of the staging banks (46 and 70) and at row 21.
Every kind of routing wire is over its capacity, from the wires inside the
tiles to the 6-tile wires, so the cause is the amount of logic and its
wiring as a whole, and the crossbar's fan-out to the 64 staging EBR adds to
it.

## Cause and next steps

At 83% of the LUT cells the placement leaves too few routing wires per
tile for nextpnr's routers; no placer or seed tried changes that. The
netlist is 27% above the plan's estimate of 51,000 LUT4 (cursor engine
9,758 against 6,000, crossbar and banks 20,770 against 17,000, ingress link
5,544 against 3,500, batch control and egress builder 3,911 against 2,000).
The next steps are to bring the units back towards their estimates, and to
give the crossbar a floorplan that keeps its buses short. Hold, the routed
crossing delays and the bitstream remain unchecked.
