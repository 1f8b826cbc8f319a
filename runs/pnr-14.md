# Place and route of the whole design, runs 14 to 22

Runs 11 to 13 left router2 stalled near 22,000 overused wires, three
quarters of the overuse on the staging memory's nets. These runs try
router1, which had routed the crossbar with the banks out of context where
router2 diverged, then find and remove the staging nets that held both
routers up, and move the staging banks.

Every run: `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static
--seed 1 --pre-place flow/floorplan.py` with `C2R_REGIONS=0`, the staging
EBR and the PLLs fixed, and `flow/wire_report.py` before routing. Router2
ran with `--threads 2`, several runs side by side.

## Netlists

| Netlist | LUT4 by unit | FF | Staging change |
|---|---|---|---|
| `dae099e` | 52,320 | 31,883 | none |
| `96d31f6` | 53,172 | 30,731 | one read word per bank, the half chosen in the bank |
| `ee9101e` | 53,405 | 31,531 | forwarding matches from the port register, row copies kept apart |
| `3a6ab21` | 53,410 | 31,723 | crossbar heads and the banks' registered reads kept per bank |
| `619077f` | 53,426 | 32,747 | one lane data copy for each of four EBR rows |
| `e4d81d0` | 55,212 | 33,046 | as `3a6ab21`, with the front end timing changes and the fixes since |
| `def3a8f` | 55,214 | 34,070 | as `e4d81d0`, with four EBR rows as `619077f` |

## Merged registers

A fan-out count of the `96d31f6` netlist showed flip-flops that yosys had
merged across the 16 banks, because their inputs are equal in every bank:

| Flip-flop | Sinks | Drives |
|---|---|---|
| `bank[15].read1`, half bit | 1,218 | every bank's read word select (new in `96d31f6`) |
| `bank[15].tag0`, half bit | 1,154 | every bank's forwarding compares and RAM ports |
| `crossbar.head[0]`, half bit | 324 | every bank's RAM addresses |
| `crossbar.row_data0`, `head_data0` | 16 banks | both row copies, merged into one |

Each of these nets runs to all 16 banks over both EBR rows. A `keep` on the
process of each copy keeps them apart; a `keep` on the signal does not.

## Results

| Run | Netlist, floorplan, router | Result |
|---|---|---|
| 14 | `dae099e`, central, router1 | 30,164 of 241,810 arcs unrouted after 10,769 s, stopped |
| 15 | `96d31f6`, central, router1 | 117,253 arcs left at 2,111 s and 86 s for each 1,000 arcs, stopped |
| 16 | `ee9101e`, central, router2 | lowest 14,382 overused wires (iteration 10), then rising |
| 16r | `ee9101e`, central, router1 | 79,341 arcs left at 2,750 s, 104 s for each 1,000 arcs, stopped |
| 17 | `3a6ab21`, central, router2 | lowest 13,573 (iteration 9), then rising |
| 18 | `3a6ab21`, banks spread along rows 46 and 70, router2 | 9,792 at iteration 12 |
| 19 | `619077f`, four banks spread along each EBR row, router2 | 9,375 at iteration 11 |
| 19a | as 19 with `--router2-alt-weights` | 26,773 at iteration 4 (22,906 without), stopped |
| 20 | `619077f` synthesized without `-nowidelut` (4,461 PFUMX), as 19 | 17,756 at iteration 6 (14,449 without), stopped |
| 21 | `e4d81d0`, banks spread along rows 46 and 70, router2 | 21,032 at iteration 7 (run 22: 19,056), stopped |
| 22 | `def3a8f`, four banks spread along each EBR row, router2 | 17,108 at iteration 11, falling by about 100 an iteration, stopped |

Router1 slows to a crawl once the congested arcs come up: in run 15 the
merged read half net (1,218 sinks beside both EBR rows) was ripped up and
routed again in every batch. Removing the merged registers took router2's
floor from about 22,000 (run 12 of `runs/pnr-11.md`) to 13,573, and
spreading the banks to below 10,000.

## Where the overuse is

Router2's congestion by net after the fifth iteration of run 17 (38,984 in
all) and run 19 (36,196):

| Nets | Run 17 | Run 19 |
|---|---|---|
| staging banks' own nets | 41.3% | 39.7% |
| metadata lanes | 12.2% | 13.4% |
| bank read words to the parity decoders | 6.3% | 5.0% |
| crossbar lane data copies | 3.6% | 1.4% |

Inside the banks the largest are the block RAM read data (`read_word0`,
`read_word1`), the write data (`write_word`), the old word (`old1`), the
merged word (`merged`, `placed1`) and the new bytes (`data0`, `base1`): the
72-bit paths between the four block RAMs of a bank and its SECDED logic. By
wire type the overuse lies on the 2-tile wires (V02 24%, H02 10%), the
6-tile horizontal wires (H06 22%) and the wires inside the tiles (23%),
none on the block RAM pins. By position it follows the EBR rows that carry
staging banks or metadata lanes, and in run 19 the row-22 band, which holds
four banks and the metadata lanes' block RAM, carries a quarter of it.

## Current netlist

The front end's timing changes (`runs/ooc-front.md`) added 1,796 LUT4 and
1,305 flip-flops, so runs 21 and 22 place 59,734 of 83,640 LUT cells (71%)
against 57,614 (68%) in run 19, and both start higher. Four rows (run 22)
stayed below two spread rows (run 21) at every iteration, as on the smaller
netlist (runs 18 and 19), so the four-row floorplan is the committed one.
After placement nextpnr estimates core_clk at 47.30 MHz, rx_sclk at
119.18 MHz and tx_sclk at 78.00 MHz (run 22).

    Info: 	        TRELLIS_COMB:   59734/  83640    71%
    Info: 	          TRELLIS_FF:   34070/  83640    40%
    Info: 	              DP16KD:     144/    208    69%
    Info: 	          MULT18X18D:      10/    156     6%

A map of the placed cells per tile of run 22 was made; the repository keeps
only the latest one, `runs/pnr-54-placement.png`.

The crossbar with the banks out of context (`flow/ooc/staging.sh`, which
uses the same floorplan script) with the four rows at `0a8d493`:

    check_staging: PASS: clk 134.54 MHz, LUT4 19269, COMB 19343 FF 17716 RAMW 0 EBR 64
    check_staging: PASS: clk 138.26 MHz, LUT4 19269, COMB 19343 FF 17716 RAMW 0 EBR 64
    check_staging: PASS: clk 137.01 MHz, LUT4 19269, COMB 19343 FF 17716 RAMW 0 EBR 64

Router1 took 296 to 312 s against 580 to 670 s with two central rows.

## Not done

No run routed, so no routed clock, hold figure, crossing delay or bitstream
exists, and the four-seed run was not made. The stalls were not cut by any
setting tried; what remains is the wire demand of the banks' 72-bit paths
at their block RAMs and of the metadata lanes' block RAM paths.
