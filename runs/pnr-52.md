# Run 52: sign-off with the core_clk mends

`PNR_SECONDS=6000 make release` ran from a clean clone of `db5cef3` in
4,965 s. The commit holds the mends of the late core_clk and rx_sclk inputs
found in run 51 and in the trial placements (`runs/pnr-52-trials.md`): the
registered words-left flag for `next_batch`, one `bases_usable` copy per
lane, the crossbar's select registers, the egress builder's header count
from registered flags, the job offer without its reset term, the skid
loaded while empty, the parser's registered word counts, the registered
head and tail compare of the block table queues, the receiver's registered
`received` sum and enable, and the front end's pair checks made at the
slot write. 14 of 22 checks are met.

## Place and route

| Seed | core_clk | rx_sclk | tx_sclk | reg_clk | Hold | Crossings | nextpnr | Bitstream |
|---|---|---|---|---|---|---|---|---|
| 1 | 94.34 MHz | 159.54 MHz | 149.12 MHz, fail | 121.64 MHz | 0 violations | 11 of 11 | 3,843 s | 1,731,377 B |
| 2 | 94.01 MHz | 160.69 MHz | 171.03 MHz | 125.41 MHz | 0 violations | 11 of 11 | 2,587 s | 1,722,986 B |
| 3 | 89.15 MHz, fail | 150.78 MHz | 159.90 MHz | 129.48 MHz | 0 violations | 11 of 11 | 3,335 s | 1,724,979 B |
| 4 | 78.85 MHz, fail | 165.95 MHz | 152.84 MHz | 126.61 MHz | 0 violations | 11 of 11 | 3,650 s | 1,734,968 B |

Targets: core_clk 93.75 MHz, rx_sclk and tx_sclk 150 MHz. Each seed fills
66,295 of 83,640 LUT cells (79%).

Seed 2 meets every clock. Seed 1 meets core_clk and rx_sclk, the first time
since run 42, and misses tx_sclk by 0.04 ns on one input:

    tx_sclk: 1 inputs later than 6.667 ns
      6.71 transmitter.plan_header_TRELLIS_FF_Q_1 DI
      0.40 rx_trained_tx (clock to output)
      4.03 routing to transmitter.idle_check
      2.28 four LUTs of the header check into plan_header

The trained flag's synchronizer register lies by the receiver, and the
header check that the transmitter plans reads it directly. Seed 3 misses
core_clk on one input, the egress builder's `walk_active` enable
(11.22 ns). Seed 4 spreads the chunker (147 inputs, worst 12.68 ns on
`buffer_count`).

So the sign-off of seed 1 and one other is not met, by the tx_sclk input
of seed 1.

## Other checks

| Check | Figure | Met |
|---|---|---|
| make test | 204 model tests, 15 unit benches, 78 top-level runs pass and 6 listed, 4 of 4 planted bugs, in 579 s | yes |
| synthesis | 59,437 LUT4 by unit against 51,000, 30,137 FF, 176 EBR | no (estimate) |
| full-length rate runs | 92 pass, 28 listed, 93 of 120 at 1.0 GB/s, 118 with the first block within 2 us | no |
| gate-level smoke test | 12 of 12 | yes |
| four-state run | no x on a control output in 1,174,020 samples | yes |
| line coverage | 98.1% of 4,810 points | yes |
| Murphi models | link 3,440,393 states in 73 s, cursor 2,997,277 in 39 s | yes |
| out of context | cursor 146.50 MHz, link rx_sclk 159.34, tx_sclk 173.01, core side 136.57 MHz, egress units 139.94 to 175.59 MHz; front end 112.40 MHz against 125; staging 17,708 LUT4 against 17,000 | no (front end, staging size) |
| flash image | not built | no |

## What followed

The trained flag is registered once more inside `link_tx`, and the egress
FIFO registers both block RAM outputs before its bank select, the other
tx_sclk path that missed in the trials. Both are in run 53
(`runs/pnr-53.md`), where seed 1 meets every clock and seeds 2 to 4 miss
core_clk. The egress builder's walk and the chunker were not changed.
