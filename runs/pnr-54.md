# Run 54: sign-off after the fifth timing pass

`dd16ac5` is run 53's RTL with the fifth timing pass of the chunker, the
parser and group queue, batch control and the core's bases, the watermark
and the egress builder (`runs/timing-*-5.md`), and the parser's narrow
start values formed from a copy of the row count (`runs/pnr-54-trials.md`).
Every change keeps its unit's ports cycle for cycle.

In a clean clone of `dd16ac5` under `/var/cache`, `make seeds` ran first
(synthesis, then seeds 1 to 4 side by side), and then
`RELEASE_SEEDS=reuse make release`, which ran every other step and read the
four seeds' reports from that `make seeds`. The release took 2,749 s and met
16 of its 22 checks (the six not met are seeds 2 and 3 each, the listed rate
misses, the staging size, the front end out of context and the flash
image). `make release` would run the same `flow/seeds.sh` on the same
netlist. Whether a second placement of the same seed gives the same figures
was not checked.

## Place and route

| Seed | core_clk | rx_sclk | tx_sclk | reg_clk | Hold | Crossings | nextpnr | Bitstream |
|---|---|---|---|---|---|---|---|---|
| 1 | 97.23 MHz | 156.40 MHz | 180.80 MHz | 126.04 MHz | 0 violations | 11 of 11 | 3,216 s | 1,738,284 B |
| 2 | 93.29 MHz, fail | 157.63 MHz | 184.47 MHz | 122.56 MHz | 0 violations | 11 of 11 | 2,283 s | 1,722,262 B |
| 3 | 92.47 MHz, fail | 152.35 MHz | 177.40 MHz | 124.38 MHz | 0 violations | 11 of 11 | 3,000 s | 1,726,824 B |
| 4 | 95.56 MHz | 157.60 MHz | 182.62 MHz | 124.88 MHz | 0 violations | 11 of 11 | 4,134 s | 1,733,821 B |

Targets: core_clk 93.75 MHz, rx_sclk and tx_sclk 150 MHz. Each seed fills
66,431 of 83,640 LUT cells (79%), 176 of 208 EBR and 6 MULT18X18D.

    seeds met: 1 4
    seeds missed: 2 3

Seeds 1 and 4 meet every clock with hold clean and every crossing within its
bound, so the sign-off of seed 1 and one other is met. Seeds 2 and 3 miss
core_clk by 0.05 and 0.15 ns:

    seed 2: core_clk: 3 inputs later than 10.667 ns
         3  10.72 core.control             (half_state enable, the job offer)
    seed 3: core_clk: 1 inputs later than 10.667 ns
         1  10.81 core                     (heads_at_tails)

Seeds 5 and 6 of the same netlist were placed beside the release for
information (`C2R_PNR_OUT=build/pnr-extra/seedN PNR_SECONDS=7200
flow/pnr.sh N`). Neither finished routing within its 7,200 s, so neither
gives a figure. Seed 2 of the trial before (`runs/pnr-54-trials.md`) also
stalled in the router.

The placement map of seed 1 is `runs/pnr-54-placement.png`, which replaces
that of run 53.

## Other checks

| Check | Figure | Met |
|---|---|---|
| make test | 204 model tests, 15 unit benches, 78 top-level runs pass and 6 listed, 4 of 4 planted bugs, in 440 s | yes |
| synthesis | 59,599 LUT4 by unit against 51,000, 44,383 LUT4 and 30,336 FF, 176 EBR | no (estimate) |
| full-length rate runs | 92 pass, 28 listed, 93 of 120 at 1.0 GB/s, 118 with the first block within 2 us | no |
| gate-level smoke test | 12 of 12 | yes |
| four-state run | no x on a control output in 1,174,020 samples | yes |
| line coverage | 98.2% of 4,981 points | yes |
| Murphi models | link 3,440,393 states in 72 s, cursor 2,997,277 in 33 s | yes |
| out of context | cursor 146.50 MHz; link rx_sclk 173.85, tx_sclk 189.79, core side 128.11 MHz; egress builder 140.15, watermark 163.69, batch control 148.04, status 175.59 MHz; front end 114.38 MHz against 125 and 18,065 LUT4 against 18,000; staging 17,708 LUT4 against 17,000, so its place and route is not run | no (front end, staging size) |
| flash image | not built | no |

## Not run or not changed

The job offer into batch control's `half_state` enable and the registered
heads-at-tails compare of the core, which are seed 2's and seed 3's late
inputs, were not changed. A second parser pass (the walk take into the
word-in-work registers, `work_cost` and `wide_bytes`) was prepared while the
seeds ran and was not merged, because the seeds met without it.
No ECO script or netlist patch exists.
