# Place and route of the whole design, run 40 and on

Static placer, router1, staging EBR and PLLs fixed (`C2R_REGIONS=0`), as in
`runs/pnr-38.md`. Figures are MHz after routing, against core_clk
93.75 MHz, rx_sclk and tx_sclk 150 MHz and reg_clk 25 MHz.

## Run 40, first unit boundaries

`make seeds` on a scratch merge of main at `abfe708` with the first
boundary commits of the front half (`f04e41d`: input skid buffer, row group
output stage, registered scatter take, base tables moved into the scatter
lanes) and of the back half (`6097f8a`: batch control's grant and drop
readiness as flip-flops, sweep counted in batch control, registered chunk
take, table clear, watermark start and builder read idle). One line of
`batch_parser.sv` was moved for the run, because slang rejected a signal
used before its declaration (Verilator accepts it). Seeds 3 and 4 were
stopped to free the machine, which ran at a load of 30 to 42 on 15 cores.
51,316 LUT4 by unit.

| Clock | Run 39 seed 1 | Run 40 seed 1 | Run 39 seed 2 | Run 40 seed 2 |
|---|---|---|---|---|
| core_clk | 67.61 | 68.72 | 77.60 | 66.45 |
| rx_sclk | 159.46 | 137.01 | 158.55 | 154.92 |
| tx_sclk | 150.40 | 147.21 | 159.90 | 156.91 |
| reg_clk | 122.97 | 115.54 | 118.23 | 116.10 |

No hold violation on either seed, and every crossing within its bound. The
late core_clk inputs by `flow/endpoints.py` moved away from the cursor
engine's base registers and batch control's records, but their number and
their worst delay stayed. Seed 2's worst path lies inside the write
watermark: a carry chain's end cell placed 4.92 ns of routing away from the
compare it feeds, then 3.45 ns of routing to the enable of the group
register. Seed 1's worst inputs are the front end's new input skid buffer
(resets and enables, 14.27 ns). On seed 1 rx_sclk misses on the rx reset
generator's synchronizer reset (7.41 ns) and tx_sclk on one transmitter
header register (6.79 ns).

So registering the boundaries alone did not raise core_clk: the late paths
are now inside units whose cells are spread over the die, which the unit
regions of the floorplan must hold together.
