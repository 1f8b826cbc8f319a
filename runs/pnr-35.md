# Place and route of the whole design, runs 35 to 37

`make seeds` at `4554bc2`: synthesis (`flow/synth.sh`), then `flow/pnr.sh` on
seeds 1 to 4 side by side, static placer, router1, with the staging EBR and
the PLLs fixed by `flow/floorplan.py`. This is the first run with the
registered work gate, credit, status counters, ingress FIFO decode and egress
take of `054831b` and the gearing registers and per-IOLOGIC resets of
`18e6fcb`.

## Results

Every seed routed, with no hold violation after routing. Times are from the
log (`SA placement time`, `Router1 time`) and from the end of packing to the
end of the log.

| Seed | core_clk | rx_sclk | tx_sclk | reg_clk | Placement | Router1 | Wall | Bitstream |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 59.73 | 132.35 | 148.28 | 117.84 | 181 s | 613 s | 1,002 s | 1,557,202 B |
| 2 | 61.38 | 140.02 | 155.93 | 115.31 | 231 s | 547 s | 992 s | 1,552,482 B |
| 3 | 66.47 | 125.41 | 155.11 | 124.42 | 252 s | 611 s | 1,072 s | 1,556,844 B |
| 4 | 58.99 | 129.52 | 156.67 | 115.14 | 226 s | 650 s | 1,091 s | 1,556,639 B |

Targets are 93.75 MHz for core_clk, 150 MHz for rx_sclk and tx_sclk and
25 MHz for reg_clk. `flow/check_timing.py` fails every seed on core_clk and
rx_sclk, seed 1 also on tx_sclk, and all four on the 300 MHz edge clocks,
which nextpnr does not time. Every clock crossing stays within its bound
(seed 1: 0.77 to 5.72 ns).

    Info: 	              DP16KD:     176/    208    84%
    Info: 	          MULT18X18D:      10/    156     6%
    Info: 	          TRELLIS_FF:   25930/  83640    31%
    Info: 	        TRELLIS_COMB:   54356/  83640    64%
    Info: Router1 time 613.18s
    ERROR: Max frequency for clock               '$glbnet$rx_sclk': 132.35 MHz (FAIL at 150.01 MHz)
    ERROR: Max frequency for clock              '$glbnet$core_clk': 59.73 MHz (FAIL at 93.76 MHz)
    hold: 0 violations after routing

Against run 34 (`c3bb933`, seeds 2 and 3) core_clk rose from 50.24 and
50.96 MHz to 61.38 and 66.47 MHz, tx_sclk meets 150 MHz on three seeds of
four, and rx_sclk is unchanged within the spread of the seeds. Router1 took
547 to 650 s against 995 to 1,216 s before. A map of the placed cells per tile of seed 1 was made; the repository keeps
only the latest one, `runs/pnr-54-placement.png` (`runs/pnr-50.md`).

## Worst paths

On every seed the worst core_clk path starts at the ingress FIFO's block
RAM, whose read data reaches the parser without a register (4.26 ns from
the clock to the output):

    seed 1, 16.74 ns, 10.75 ns routing: ingress.odd_bank.0.1 (22,70) -> core.in_pair -> ingress.fetched
      -> parser.prefix_pending -> parser.descriptor_valid -> core.front.parser.columns_used (46,59)
    seed 3, 15.05 ns, 8.42 ns routing: ingress.even_bank.0.0 (31,70) -> parser.buffer_end_words (carry)
      -> parser.buffer_filled -> core.front.parser.next_filled (35,56)

`flow/endpoints.py` counts the core_clk register and block RAM inputs whose
latest arrival in the report (nextpnr's own, without setup) is past the
period, by unit. Seed 1:

    core_clk: 1546 inputs later than 10.67 ns
       945  16.64 core.front.parser
         1  15.10 ingress               (skid_valid)
        11  15.07 credits               (read_seen)
        52  14.62 core.cursors          (base)
         5  14.38 status                (amounts_held)
       165  13.65 core.front.chunker
        33  13.42 core                  (batch_words_left)
        37  12.42 core.egress
       131  12.35 core.control
       110  11.93 core.front.lanes[].lane

Seeds 2 to 4 give 1,414, 1,452 and 1,617 late inputs in the same groups.
The first count of this record (235 on seed 1) came from a version of the
script that added cell delays to arrivals that already included them and
left out registers whose outputs feed only LUTs; it was corrected before
the figures below.

The worst rx_sclk paths run from a gearing word register to the trainer's
eye search (`at_centre` into `lanes[].run`, 7.56 ns on seed 1 with 5.43 ns
routing, the trainer at (4,86) and the gearing at (10,79)) and, on seed 2,
from the register block's `lane_index` at (85,83) across the die to
`lane_selected` at (3,78). The worst tx_sclk path on seed 1 starts at the
domain reset flip-flop at (93,79) and reaches `transmitter.notice_next` at
(112,64) through `fifo_hold` (6.74 ns, 5.45 ns routing); on the other seeds
tx_sclk is limited by the egress FIFO's word count synchronizer chain.

## Next

The ingress FIFO needs an output register between its block RAM and the
parser, and the parser's and the other groups' late inputs follow. The
receiver needs its reset and the register block's lane select kept near the
link.

## Run 36, ingress FIFO output register

At `2ee7103` the ingress FIFO hands the pair over from an output register
with a skid register behind it, one core cycle later (the first-block
latencies of the top-level cases rose by 7 to 14 ns). `flow/pnr.sh` on
seeds 1 and 2 side by side; both routed with no hold violation.

| Clock | Run 35, seed 1 | Run 36, seed 1 | Run 35, seed 2 | Run 36, seed 2 |
|---|---|---|---|---|
| core_clk | 59.73 | 68.93 | 61.38 | 67.90 |
| rx_sclk | 132.35 | 131.53 | 140.02 | 140.27 |
| tx_sclk | 148.28 | 109.57 | 155.93 | 158.88 |
| reg_clk | 117.84 | 110.33 | 115.31 | 112.74 |

Router1 took 953 s and 585 s. The parser's late inputs fall from 945 and 865
to 42 and 11. On seed 1 the worst core_clk path (14.51 ns, 11.35 ns
routing) runs from `core.link_marker` at (102,72) through the marker select
of the pair and a lane's command carry chain into
`core.front.parser.fault_pending` at (91,59). `flow/endpoints.py` then finds
779 and 610 late inputs, 269 of them at the new output and skid registers,
whose load enable from the parser's take drives 266 flip-flops across the
front end (up to 14.65 ns, nearly all of it one wire), and the rest in the
cursor engine's base registers, the lanes, the egress FIFO and batch
control. tx_sclk on seed 1 fell to 109.57 MHz
because the transmitter landed at (114,28), far from the domain reset
flip-flop at (96,84); the reset paths are the subject of the link reset
tree.

## Run 37, two output slots

At `6a9f703` the output register and skid of run 36 became two slots read in
turn, so the parser's take moves the read slot and enables no data register.
The top-level cases give the latencies of run 36. `flow/pnr.sh` on seeds 1
and 2 side by side, both routed with no hold violation, 54,221 LUT cells
and 26,069 flip-flops.

| Clock | Run 36, seed 1 | Run 37, seed 1 | Run 36, seed 2 | Run 37, seed 2 |
|---|---|---|---|---|
| core_clk | 68.93 | 63.27 | 67.90 | 65.92 |
| rx_sclk | 131.53 | 125.38 | 140.27 | 135.08 |
| tx_sclk | 109.57 | 141.48 | 158.88 | 156.13 |
| reg_clk | 110.33 | 121.24 | 112.74 | 122.53 |

Router1 took 1,225 s and 759 s. The ingress FIFO has nearly left the late
list, but on both seeds the worst core_clk path is now the core domain reset, a single
flip-flop at (90,79) and (88,83), reaching the cursor engine's base registers
through 13.61 and 12.98 ns of routing (15.81 and 15.17 ns in all).
`flow/endpoints.py` finds 794 and 656 late inputs, with 4 left at the
ingress FIFO on seed 2 and none on seed 1; the parser (99 and 200), the
lanes (237 and 107), batch control and the egress FIFO follow. The core reset gets registered copies beside the
units it resets next.
