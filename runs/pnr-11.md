# Place and route of the whole design, runs 11 to 13

After the rest of the size work was merged (cursor engine, ingress link,
staging head registers), the design fills 67% of the LUT cells. Run 11 routes
the netlist of `c4354b8`, run 12 that of `7876577` with the committed flow
(static placer, timing driven, router2, staging banks in rows 46 and 70) and
with the banks in all four EBR rows, and run 13 with the banks in four rows
on every third site, because the overuse of runs 9 and 10 stayed beside the
EBR rows at the late iterations.

## Netlists

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | LUT cells packed |
|---|---|---|---|---|---|
| `e875346` (run 9) | 45,183 | 3,901 | 674 | 33,942 | 60,065 (71%) |
| `c4354b8` (run 11) | 42,245 | 3,638 | 706 | 31,748 | 56,559 (67%) |
| `7876577` (runs 12, 13) | 42,156 | 3,622 | 706 | 31,884 | 56,410 (67%) |

All runs used `--router router2 --threads 4 --seed 1` with the staging EBR and
PLLs fixed. The four-row floorplans were copies of `flow/floorplan/` outside
the repository, with `ROWS = (22, 46, 70, 82)` and four banks to a row.

## Results

Overused wires by router2 iteration:

| Run | Placement | core_clk after placement | 1 | 3 | 5 | 6 | 7 | 8 | 9 |
|---|---|---|---|---|---|---|---|---|---|
| 11, heap, no timing | 383 s + 272 s | 33.92 MHz | 95,695 | 47,383 | 38,417 | | | | |
| 11, static, timing | 429 s refinement | 41.09 MHz | 88,456 | 40,111 | 26,704 | 24,684 | 23,686 | 23,890 | |
| 12, static, timing | 388 s refinement | 45.39 MHz | 86,458 | 38,945 | 25,263 | 22,891 | 22,137 | 22,671 | 22,784 |
| 12, static, timing, four rows | 376 s refinement | 42.88 MHz | 87,235 | 39,460 | 27,514 | 26,358 | 26,585 | 27,534 | |
| 13, static, timing, four rows spaced | 336 s refinement | 46.80 MHz | 90,623 | 42,390 | 29,131 | 27,433 | | | |

    Info:     iter=7 wires=1155716 overused=22137 overuse=22602 archfail=NA
    Info:     iter=8 wires=1164633 overused=22671 overuse=23103 archfail=NA
    Info:     iter=9 wires=1171481 overused=22784 overuse=23245 archfail=NA

The committed flow did best: router2 fell to 22,137 overused wires at its
seventh iteration and then rose slowly. Neither four-row floorplan helped
at this size. All runs were stopped, so no routed result, hold figure,
crossing delay or bitstream came out of them. After placement nextpnr put
core_clk at 41 to 47 MHz with timing weights, against 25 to 38 MHz at 80%.
The placement map of run 12 was replaced by that of a later run
(`runs/pnr-14.md`).

## Where the overuse stays

At the ninth iteration of run 12, router2's congestion by net put 45% of the
remaining overuse on the staging banks' own nets, 20% on the crossbar, 5% on
the banks' read words, 3% on the egress pair words and 2% on the bank write
ports, about three quarters on the staging memory in all, and 8% on the
metadata lanes. By position, a third of it lies in rows 64 to 76 and a fifth
in rows 40 to 50, beside the two staging EBR rows.

## Cause and next steps

From 83% to 67% of the LUT cells the stall fell from about 56,000 to about
22,000 overused wires, but the remainder is concentrated on the staging
memory and does not shrink with the rest of the design. The next changes
are in that unit: the bank's read and write words (each bank reads both
halves and writes two copies), the crossbar's row broadcast of the head data,
and the egress pair selection, whose 16 read words run from the banks to the
egress builder. A floorplan region per bank beside its EBR, which the static
placer could not legalize in run 3, is to be tried again on this smaller
netlist with the heap placer.
