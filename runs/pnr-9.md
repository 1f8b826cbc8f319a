# Place and route of the whole design, runs 9 and 10

The first merged size reductions (front path, register block and queues,
staging queues) brought the netlist from 80% to 71% of the LUT cells. Run 9
places and routes it with the heap placer without timing weights and with the
static placer with them, side by side. Run 10 repeats the heap run with the
16 staging banks spread over all four EBR rows, four to a row, to see
whether the overuse beside rows 46 and 70 is what holds router2 up.

## Netlist

Synthesis of the merged tree (`e875346`, `flow/synth.sh`): 45,183 LUT4,
3,901 CCU2C, 674 TRELLIS_DPR16X4, 33,942 TRELLIS_FF, 144 DP16KD, 10
MULT18X18D. Packed, 60,065 of 83,640 LUT cells (71%) and 33,942 flip-flops
(40%), against 67,379 and 42,288 in run 7.

## Results

| Figure | run 9, heap, no timing | run 9, static, timing | run 10, heap, no timing, banks in four rows |
|---|---|---|---|
| placement | 327 s HeAP, 331 s refinement | 480 s refinement | 1,005 s HeAP, 293 s refinement |
| core_clk after placement | 33.18 MHz | 36.25 MHz | 32.11 MHz |
| rx_sclk after placement | 70.38 MHz | 128.63 MHz | 64.73 MHz |
| tx_sclk after placement | 84.98 MHz | 73.38 MHz | 102.74 MHz |
| overused wires, iteration 1 | 97,281 | 98,364 | 96,598 |
| iteration 3 | 44,005 | 48,992 | 42,812 |
| iteration 5 | 33,417 | 36,612 | 31,292 |
| iteration 6 | 32,846 | | |
| iteration 7 | 33,789 | | |

Router2's overuse after the second iteration, summed along a row:

| Rows | run 9 | run 10 |
|---|---|---|
| whole device | 127,880 | 126,197 |
| highest row | 3,413 (row 69) | 2,400 (row 69) |
| 44 to 47 | 2,020 to 2,956 | 1,521 to 1,979 |
| 67 to 71 | 2,027 to 3,413 | 1,496 to 2,400 |
| 20 to 24 | 947 to 1,460 | 1,300 to 2,050 |

At 71% router2 went further than at 80% (about 33,000 overused wires at the
fifth iteration against 48,000 to 51,000), but on the heap placement it
stalled again and rose at the seventh iteration. Spreading the banks over four
rows flattened the peaks beside rows 46 and 70 by about a third, moved some
overuse to rows 22 and 82 and left the device's total unchanged. The runs
were stopped; no routed result came out of them, and the plan's floorplan
(banks in rows 46 and 70) stays.

## Cause

The staging banks' own nets carry 30% of the overuse in run 9 and the
crossbar 12% (router2's congestion by net, second iteration), with the
banks' block RAM read and write words, old and merged words on top. The
overuse falls with the netlist (from about 50,000 to 33,000 when the LUT
cells fell from 80% to 71%), so the reduction goes on, in the staging banks
first.

## Synthesis with ABC9

Before run 9 the whole design of `c72fda3` was also synthesized with
`synth_ecp5 -abc9 -nowidelut` to see whether the other mapper saves LUTs. It
gave the same counts as `flow/synth.sh` (50,577 LUT4, 4,042 CCU2C, 934
TRELLIS_DPR16X4, 41,961 TRELLIS_FF) in 634 s, so the flow was left as it is.
