# Run 53: sign-off with the tx_sclk mends

`PNR_SECONDS=6000 make release` ran from a clean clone of `cc2ee61` in
4,813 s. The commit is that of run 52 (`db5cef3`, `runs/pnr-52.md`) with
two tx_sclk mends: `link_tx` registers the trained flag once more before
the header fields and their check, and the egress FIFO registers both block
RAM outputs before its bank select. 14 of 22 checks are met.

## Place and route

| Seed | core_clk | rx_sclk | tx_sclk | reg_clk | Hold | Crossings | nextpnr | Bitstream |
|---|---|---|---|---|---|---|---|---|
| 1 | 99.48 MHz | 158.98 MHz | 186.50 MHz | 122.55 MHz | 0 violations | 11 of 11 | 3,017 s | 1,726,608 B |
| 2 | 88.05 MHz, fail | 162.05 MHz | 166.00 MHz | 136.86 MHz | 0 violations | 11 of 11 | 3,191 s | 1,729,445 B |
| 3 | 90.74 MHz, fail | 160.03 MHz | 171.70 MHz | 127.88 MHz | 0 violations | 11 of 11 | 3,704 s | 1,734,781 B |
| 4 | 83.41 MHz, fail | 149.84 MHz, fail | 188.36 MHz | 135.94 MHz | 0 violations | 11 of 11 | 3,122 s | 1,730,396 B |

Targets: core_clk 93.75 MHz, rx_sclk and tx_sclk 150 MHz. Each seed fills
66,329 of 83,640 LUT cells (79%).

The committed seed 1 meets every clock, with 0.62 ns of slack on core_clk
and no hold violation. The other seeds miss core_clk, so the sign-off of
seed 1 and one other is not met:

    seed 2: core_clk: 4 inputs later than 10.667 ns
         3  11.36 core.front.chunker       (ends_before, ends_by)
         1  10.85 core.landed              (present enable)
    seed 3: core_clk: 34 inputs later than 10.667 ns
        20  11.02 core.front.chunker       (wide_cut, rows_left enable)
         9  10.94 core.egress
         4  10.84 core.front.parser
         1  10.69 core.control
    seed 4: core_clk: 34 inputs later than 10.667 ns
        24  11.99 core.control             (half_state enable, record_state)
         2  11.73 core.landed
         8  11.51 core.front.chunker
    seed 4: rx_sclk: 8 inputs later than 6.667 ns
         3   7.14 rx_reset_generator       (synchronizer reset)
         5   6.67 receiver

The chunker's `ends_by` and `ends_before` are the front end's worst paths
out of context too (`runs/front-timing-4.md`). The watermark's `present`
enable and batch control's `half_state` enable were late in the trials.

## Other checks

| Check | Figure | Met |
|---|---|---|
| make test | 204 model tests, 15 unit benches, 78 top-level runs pass and 6 listed, 4 of 4 planted bugs, in 586 s | yes |
| synthesis | 59,471 LUT4 by unit against 51,000, 30,203 FF, 176 EBR | no (estimate) |
| full-length rate runs | 92 pass, 28 listed, 93 of 120 at 1.0 GB/s, 118 with the first block within 2 us | no |
| gate-level smoke test | 12 of 12 | yes |
| four-state run | no x on a control output in 1,174,020 samples | yes |
| line coverage | 98.1% of 4,814 points | yes |
| Murphi models | link 3,440,393 states in 76 s, cursor 2,997,277 in 42 s | yes |
| out of context | cursor 146.50 MHz, link rx_sclk 173.85, tx_sclk 189.79, core side 128.11 MHz, egress units 139.94 to 175.59 MHz; front end 112.40 MHz against 125; staging 17,708 LUT4 against 17,000, so its place and route is not run | no (front end, staging size) |
| flash image | not built | no |

The placement map of seed 1 was `runs/pnr-53-placement.png`, which replaced
that of run 51 and was replaced by that of run 54 (`runs/pnr-54-placement.png`).

## Not run or not changed

The chunker's `ends_by`, `ends_before` and `wide_cut`, the watermark's
`present` and `rows_left` enables, batch control's `half_state` enable and
the rx reset generator's synchronizer reset were not changed. No ECO
script or netlist patch exists.
