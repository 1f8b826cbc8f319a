# Run 51: sign-off after the crossing mend

`make release` ran from a clean clone of `e5934f1` in 7,070 s with
`PNR_SECONDS=6000`
(the router limit of `flow/pnr.sh` raised from 90 to 100 minutes). The
commit holds the crossing mend (the source side of `cdc_value` has no reset)
and the registered batch close and marker reason of `link_rx`. The other
late paths of run 50, the front end's input pair and the crossbar's pending
flags, were not changed. No ECO script or netlist patch exists in the tree.

## Place and route

| Seed | core_clk | rx_sclk | tx_sclk | reg_clk | Hold | Crossings | nextpnr | Bitstream |
|---|---|---|---|---|---|---|---|---|
| 1 | not routed in 100 min, 92,061 arcs left | | | | | | 6,000 s | no |
| 2 | 86.32 MHz, fail | 156.54 MHz | 157.26 MHz | 126.41 MHz | 0 violations | 11 of 11 | 4,632 s | 1,730,742 B |
| 3 | 89.76 MHz, fail | 151.42 MHz | 156.91 MHz | 125.66 MHz | 0 violations | 11 of 11 | 2,521 s | 1,723,417 B |
| 4 | 93.16 MHz, fail | 154.42 MHz | 156.86 MHz | 123.11 MHz | 0 violations | 11 of 11 | 2,492 s | 1,713,002 B |

Targets: core_clk 93.75 MHz, rx_sclk and tx_sclk 150 MHz. Each seed fills
65,656 of 83,640 LUT cells (78%), 29,521 FF, 176 EBR and 6 MULT18.

rx_sclk now meets on every routed seed, against 143.95 and 147.21 MHz in
run 50. The batch close and the marker reason no longer appear. The worst
rx_sclk paths are the receiver's header check (seed 3, `lane_word` to
`header_ok`, eight LUT levels, 6.60 ns) and the received count behind the
nibble match (seed 4, 6.48 ns, 5.36 ns of it routing).

core_clk still misses on every routed seed. The late inputs
(`flow/endpoints.py`):

    seed 2: core_clk: 123 inputs later than 10.667 ns
        18  11.59 core.front.lanes[]
        11  11.53 core.front.chunker
        16  11.53 core.egress
        56  11.38 core.staging.crossbar
         5  11.32 core.front.parser
    seed 3: core_clk: 27 inputs later than 10.667 ns
        16  11.14 next_batch_held
        10  10.98 core.landed
    seed 4: core_clk: 3 inputs later than 10.667 ns
         1  10.73 core.front.parser
         2  10.68 core.control

Seed 4 misses by 0.06 ns, on the parser's `buffer_filled` behind the read
slot copy and lane 0's command decode (4.08 ns on one net) and on batch
control's `half_state` enable. Seed 3 misses on the register that holds
`next_batch` for the receiver crossing: the core's take length runs through
the carry chain of `taken_first` and `batch_words_left` into `next_batch`,
with 3.08 and 3.11 ns on two nets (11.14 ns, 9.09 ns of it routing).
Seed 2 spreads the front end, the egress builder and the crossbar apart,
and its worst path runs from the parser's `bases_usable` into lane 0's
`nulls_plus` (11.59 ns, 9.75 ns routing). In every seed at least 80% of
the late path is routing.

## Other checks

| Check | Figure | Met |
|---|---|---|
| make test | 204 model tests, 15 unit benches, 78 top-level runs pass and 6 listed, 4 of 4 planted bugs, in 523 s | yes |
| synthesis | 58,846 LUT4 by unit against 51,000, 29,521 FF, 176 EBR | no (estimate) |
| full-length rate runs | 92 pass, 28 listed, 93 of 120 at 1.0 GB/s, slowest `bytes_32_one` 0.696 GB/s | no |
| gate-level smoke test | 12 of 12 | yes |
| four-state run | no x on a control output in 1,174,020 samples | yes |
| line coverage | 98.0% of 4,710 points | yes |
| Murphi models | link 3,440,393 states in 80 s, cursor 2,997,277 in 43 s | yes |
| out of context | cursor 146.50 MHz, link rx_sclk 177.84, tx_sclk 172.50, core side 138.24 MHz, egress units 142.31 to 175.59 MHz; front end 111.16 MHz against 125 and 18,011 LUT4 against 18,000; staging 143.64 MHz but 17,160 LUT4 against 17,000 | no (front end, staging size) |
| flash image | not built | no |

## Not run or not met

Seed 1 placed and then routed for 5,464 s before the limit stopped it,
with 92,061 of 279,733 arcs left, so the sign-off of seed 1 and one other
is not shown either way for seed 1. The front end's input pair was not registered, and the
crossbar's pending flags and the path into `next_batch_held` were not
changed, so the core_clk paths of run 50 remain and a new one shows on
seed 3. The unit regions were not applied (`REGIONS ?= 0`).

## Out of context at the RTL of the sign-off

The front end and the back half were also timed on seeds 1 to 3 at
`9649a1b`, whose front end and crossbar RTL is that of `e5934f1`
(`FRONT_SEEDS="1 2 3" flow/ooc/front.sh`, `STAGING_SEEDS="1 2 3"
flow/ooc/staging.sh`).

| Unit | Seed 1 | Seed 2 | Seed 3 | Size |
|---|---|---|---|---|
| front end | 111.16 MHz | 111.01 MHz | 109.48 MHz | 13,467 LUT4 and 2,272 CCU2C, 18,011 LUT4 |
| crossbar and banks | 143.64 MHz | 146.52 MHz | 147.86 MHz | 17,160 LUT4 |

The front end's worst paths are the parser's `offsets_failed` and
`null_busy` (9.00 to 9.13 ns). The placement map of seed 4 is
`runs/pnr-51-placement.png`, which replaced that of run 50 and was replaced by that of run 53, seed 1.
