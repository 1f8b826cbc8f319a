# Place and route of the whole design, runs 23 to 34

Runs 14 to 22 left router2 above 9,000 overused wires, most of it on the
staging banks' 72-bit paths beside their block RAMs and on the metadata
lanes' block RAM paths (`runs/pnr-14.md`). These runs test a placement
without timing weight, then a staging bank with far less logic, then where
its block RAMs stand.

Every run: `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static
--router router2 --threads 2 --pre-place flow/floorplan.py --pre-route
flow/wire_report.py` with `C2R_REGIONS=0`, the staging EBR and the PLLs
fixed, several runs side by side. The wire length is the placer's own
figure after detailed placement.

## Netlists

| Netlist | LUT4 by unit | FF | EBR | LUT cells packed |
|---|---|---|---|---|
| `def3a8f` | 55,214 | 34,070 | 144 | 59,734 (71%) |
| `74af044`, byte-write bank | 49,722 | 26,566 | 176 | 54,244 (64%) |

The byte-write bank (`doc/staging_memory.rst`, "Write pipeline") writes the
data bytes under byte enables and reads and writes back only the 8 check
bits, so it needs no 72-bit old word, correction or data forwarding. A bank
alone maps to 432 LUT4 and 326 flip-flops against about 967 and 796, and
takes six EBR instead of four.

## Results

| Run | Netlist, floorplan, seed | Wire length | Overuse |
|---|---|---|---|
| 22 | `def3a8f`, four banks spread along each row, 1 | 635,064 | 19,056 at iteration 7, 17,108 at 11 |
| 23 | as 22 with `--no-tmdriv` | 624,420 | 18,476 at iteration 7, stopped |
| 24 | `74af044`, spread as 22, 1 and 2 | 636,010 and 620,610 | 21,191 at iteration 6 (seed 2), stopped |
| 25 | `74af044`, banks side by side in the middle of each row, 1 | 462,429 | lowest 3,328 at iteration 13, 5,433 at 23, stopped |
| 26 | as 25, two sites between banks | 549,266 (report) | 13,119 at iteration 7, stopped |
| 27 | as 25, four sites between banks | 553,146 (report) | 19,415 at iteration 5, stopped |
| 28 | as 25, seed 2 | 485,674 | 6,195 at iteration 9 |
| 29 | as 25, seed 3 | same placement as seed 1 | same as run 25, stopped |
| 30 | 5, 5, 3 and 3 banks in rows 22, 46, 70 and 82, side by side, seeds 1 and 2 | 482,609 and 517,929 (report) | 12,301 at iteration 6 and 9,622 at 9, stopped |

Without timing weight (run 23) the placer saves 2% of the wire and router2
does not get further. The smaller bank alone (run 24) changes nothing,
because the static placer spreads the smaller netlist over the same area,
and the wire length stays at 620,000 to 636,000. What changes the routing
is where the banks stand. Spread over the whole rows, the crossbar's row
copies (256 bits to four banks) and the read words run along the rows on
6-tile wires (H06 was the most overused type in run 24). Side by side in the
middle of each row (run 25) the wire length falls by a quarter and router2
reaches 3,328 overused wires, its lowest on any netlist. Gaps between the
banks and moving banks up into rows 22 and 46 both give longer wire, mostly
in the metadata lanes and the cursor engine, whose block RAMs then take
worse sites.

## Where the overuse is

After the 18th iteration of run 25 all of the overuse lies in the staging
area, columns 48 to 90 and rows 40 to 85, and most of it in rows 60 to 77,
between the crossbar's centre and the banks of rows 70 and 82. Row 22,
whose banks are far from the centre, has none.

| Nets | Share |
|---|---|
| bank byte registers to the data blocks (`bytes0`) | 14% |
| crossbar centre data, row copies, heads, ports | 30% |
| data block outputs to the read word (`data_read_word`) | 6% |
| read words to the parity decoders | 6% |
| metadata lanes | 1.5% |

After placement nextpnr estimates core_clk at 47.90 MHz, rx_sclk at
114.40 MHz and tx_sclk at 100.94 MHz (run 25).

## Lane words of 32 bits

A chunk's four bytes take consecutive positions of a word, so the crossbar
now sends each lane's chunk to the banks as a 32-bit word rotated by the
offset modulo 4, and each bank byte l takes byte ``l mod 4`` of its lane's
word (`fedeac2`). The centre register and the eight row copies halve, the
netlist loses 1,158 flip-flops (25,408), and the placer's wire length falls
to 445,674 and 444,548 on seeds 1 and 2. Out of context the crossbar with
the banks reaches 141.00, 142.63 and 141.92 MHz on seeds 1 to 3.

## Routed

Router1, which had crawled on every earlier netlist, routes the placements
with the banks in the middle of the rows.

| Run | Netlist, router, seed | Result |
|---|---|---|
| 31 | `74af044` with the floorplan of `00e720a`, router1, 1 | routed in 1,216 s |
| 32 | `fedeac2`, router2, 1 and 2 | lowest 742 overused wires (iteration 26) and 13 (iteration 151), neither finished, stopped |
| 33 | `fedeac2`, router1, 1 and 2 | routed in 945 s and 920 s |

| Clock | Target | Run 31 | Run 33, seed 1 | Run 33, seed 2 |
|---|---|---|---|---|
| core_clk | 93.75 MHz | 50.55 | 49.22 | 50.01 |
| rx_sclk | 150 MHz | 126.25 | 116.92 | 123.09 |
| tx_sclk | 150 MHz | 138.29 | 145.60 | 139.80 |
| reg_clk | 25 MHz | 115.61 | 123.14 | 120.34 |

nextpnr reports no hold violation in any of the three, and does not time the
300 MHz edge clocks. Every clock crossing of the specification's table stays
within the shorter period (run 31: 0.91 to 5.87 ns). `ecppack` packs the
configuration of run 31 into a 1,560,903-byte compressed bitstream.

    Info: 	              DP16KD:     176/    208    84%
    Info: 	          MULT18X18D:      10/    156     6%
    Info: 	          TRELLIS_FF:   26566/  83640    31%
    Info: 	        TRELLIS_COMB:   54244/  83640    64%
    Info: Routing complete.
    Info: Router1 time 1215.97s
    ERROR: Max frequency for clock              '$glbnet$core_clk': 50.55 MHz (FAIL at 93.76 MHz)

The worst core_clk path of run 31 (19.78 ns, 7.37 ns of logic and 12.02 ns
of routing) runs from a lane's `completed` count through the carry chains
of the work gate's backlog (`credits.work_backlog`) and of
`core.bases_pending` into `credits.backlog_quarters`. 1,412 core_clk
register and block RAM inputs arrive later than 10.67 ns, most in the parser
(331, worst 16.79 ns), the lanes (165), the egress FIFO's write side (299),
the status counters (114, 16.66 ns), batch control's records and half state
(90, 16.12 ns), the cursor engine's base table output (52, 14.08 ns) and the
credit arithmetic. The worst tx_sclk path (run 33, seed 2) is the transmit
reset flip-flop driving every lane's output register (7.15 ns, 6.30 ns of
it routing), and the worst rx_sclk path runs from a lane's input register to
the trainer far from its pins (8.12 ns, 5.90 ns routing). Out of context
both link clocks met 150 MHz with 9 to 15% to spare.

## Run 34, `make seeds` at `c3bb933`

`flow/pnr.sh` on seeds 1 to 4 side by side, static placer, router1, after the
sweep changes. Seeds 2 and 3 routed in 995 s and 1,121 s with no hold
violation, and `ecppack` packed 1,549,298 and 1,550,814 bytes. Seeds 1 and 4
were still routing when the machine stopped (seed 1 had 51,936 arcs left
after 1,660 s, with a post-placement estimate of 34.83 MHz for core_clk), and
their logs went with the machine, so only the figures below were kept.

| Clock | Target | Seed 2 | Seed 3 |
|---|---|---|---|
| core_clk | 93.75 MHz | 50.24 | 50.96 |
| rx_sclk | 150 MHz | 136.86 | 130.98 |
| tx_sclk | 150 MHz | 147.78 | 143.37 |
| reg_clk | 25 MHz | 107.19 | 110.71 |

`flow/check_timing.py` fails both runs on core_clk, rx_sclk and tx_sclk and
on the untimed edge clocks. No run has been made since the merges of
`054831b` and `18e6fcb`, and no placement picture of a routed run is
committed. Run 35 (`runs/pnr-35.md`) places and routes both merges on four
seeds.
