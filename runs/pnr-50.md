# Run 50: sign-off after the top-level defect mends

`make release` ran from a clean clone of `339353f`, the commit that holds
every RTL, constraint and flow change of the top-level defect mends, in
6,449 s (`build/release/summary.md`). 12 of 22 checks are met. No ECO script
or netlist patch exists in the tree; every mend is in the RTL.

    make release
    release: test: exit 0 after 478 s
    release: fullrate: exit 0 after 496 s
    release: gate: exit 0 after 681 s
    release: fourstate: exit 0 after 2291 s
    release: seeds: 5409 s
    10 of 22 checks not met.

## Place and route

Seeds 1, 2 and 3 were stopped by the 90-minute router limit of
`flow/pnr.sh`, with 119,014, 27,047 and 41,152 arcs left, on a machine that
also ran the rate runs, the gate-level and four-state builds and a CI dry
run. Seed 4 finished.

| Seed | core_clk | rx_sclk | tx_sclk | reg_clk | Hold | Crossings | Bitstream |
|---|---|---|---|---|---|---|---|
| 1 | not routed in 90 min | | | | | | no |
| 2 | not routed in 90 min | | | | | | no |
| 3 | not routed in 90 min | | | | | | no |
| 4 | 91.52 MHz, fail | 147.21 MHz, fail | 154.39 MHz | 120.58 MHz | 0 violations | 11 of 11 | 1,715,588 B |

Targets: core_clk 93.75 MHz, rx_sclk and tx_sclk 150 MHz. Seed 4 fills
65,653 of 83,640 LUT cells (78%), 29,518 FF, 176 EBR and 6 MULT18.

The late inputs of seed 4 (`flow/endpoints.py`):

    core_clk: 2 inputs later than 10.667 ns
     10.93 core.staging.crossbar.queue[12].issued_here_TRELLIS_FF_Q M
    rx_sclk: 4 inputs later than 6.667 ns
      6.95 rx_reset_generator.synchronizer.stages_TRELLIS_FF_Q_1 LSR
      6.95 rx_reset_generator.held_TRELLIS_FF_Q LSR
      6.79 receiver.fifo_marker_data_TRELLIS_FF_Q_16 DI

The core_clk path runs from the crossbar's pending flags through the part
selection into a write queue, 1.84 ns of logic and 9.09 ns of routing. The
rx_sclk path into `fifo_marker_data` is new: the marker reason that
`link_rx` now chooses for frames of another image format and renumbered
batches follows `close_marker`, `continuing` and the format compare through
seven LUT levels (6.79 ns, 4.96 ns of it routing). The rx reset generator's
synchronizer is reached by its reset at 6.95 ns.

## Other checks

| Check | Figure | Met |
|---|---|---|
| make test | 204 model tests, 15 unit benches, 76 top-level runs pass and 7 listed, 4 of 4 planted bugs | yes |
| synthesis | 58,831 LUT4 by unit against 51,000, 29,518 FF, 176 EBR | no (estimate) |
| full-length rate runs | 92 pass, 28 listed, 93 of 120 at 1.0 GB/s, slowest `bytes_32_one` 0.696 GB/s | no |
| gate-level smoke test | 12 of 12 | yes |
| four-state run | no x on a control output in 1,174,020 samples | yes |
| line coverage | 98.0% of 4,699 points | yes |
| Murphi models | link 3,440,393 states in 70 s, cursor 2,997,277 in 39 s | yes |
| out of context | cursor 146.50 MHz, link rx_sclk 171.14, tx_sclk 176.21, core side 134.90 MHz, egress units 142.31 to 188.54 MHz; front end 111.16 MHz against 125; staging 17,160 LUT4 against 17,000 | no (front end, staging size) |
| flash image | not built | no |

The rate figures average a four-batch train whose first batch starts on an
idle card. A run of `bytes_32_one` with `+trace` on the same build gives
the host's last data frames of batches 0 to 2 at 200.02, 319.36 and
438.69 us and the last input word at 558.19 us, so batches 1 to 3 (221,568
bytes) took 358.17 us, 0.619 GB/s, against 0.696 GB/s over the train.

The placement map of seed 4 was `runs/pnr-50-placement.png`, since replaced by that of run 51, which replaced
that of run 42.

## Not run

The unit regions were not applied (`REGIONS ?= 0`). Registering the front
end's input pair and moving the marker reason of `link_rx` ahead of its
check word were not tried, because this run had to show the mends as they
are.

## Seeds 1 to 3 with a longer router limit

Seeds 1 to 3 were placed and routed again from the same netlist with the
limit raised to 3 hours (`PNR_SECONDS=10800 flow/pnr.sh N` in a clone of
`339353f`), beside the rest of the release run. Seed 2 finished in 6,478 s; seeds 1 and
3 were still routing when the results were written (96,280 and 25,163 arcs
left after about 6,200 s of routing) and are not reported.

| Seed | core_clk | rx_sclk | tx_sclk | reg_clk | Hold | Crossings | Bitstream |
|---|---|---|---|---|---|---|---|
| 2 | 84.13 MHz, fail | 143.95 MHz, fail | 176.46 MHz | 123.75 MHz | 0 violations | 11 of 11 | 1,741,901 B |

    core_clk: 31 inputs later than 10.667 ns
        10  11.89 core.front.lanes[]
        16  11.57 core.front.chunker
         2  11.01 core.front
         3  11.00 core.front.parser
    rx_sclk: 7 inputs later than 6.667 ns
         2   8.41 rx_reset_generator.synchronizer
         1   8.41 rx_reset_generator
         4   6.95 receiver

On seed 2 the late core_clk inputs are the front end's, behind its input
pair, as in the earlier runs, and rx_sclk misses on the rx reset generator's
reset (8.41 ns) and the receiver's batch flag (6.95 ns).
