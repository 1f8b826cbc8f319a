# rx_sclk and tx_sclk at the pins in the routed whole design

Run 33 (seed 2, static placer, router1, `C2R_REGIONS=0`) routed the whole
design with rx_sclk at 123.09 MHz and tx_sclk at 139.80 MHz. Both worst
paths ended at or began in the IOLOGIC:

    tx_sclk 7.15 ns: tx_reset_generator.rst -> 2 LUTs -> tx_data_p[0]$tr_io$IOL.LSR (6.30 ns routing)
    rx_sclk 8.12 ns: rx_data_p[4]$tr_io$IOL.RXDATA3 -> 7 LUTs -> receiver.trainer.lanes[4].run LSR (5.90 ns routing)

The gearing reset was one combinational net (`state != READY || domain_rst`)
to all 17 serializers of banks 2 and 3, and the IDDRX2F outputs fed the
trainer's logic directly from bank 6. The next rx_sclk endpoint was the 16-to-1
LANE selection into `registers.lane_held` (7.28 ns arrival).

## Fix

At `d817f6d` every IDDRX2F output feeds only a register, and every IOLOGIC
has a kept reset register of its own in sclk, set at once by the core_clk
register `starting` and otherwise following `domain_rst` one cycle later.
The LANE word is selected a cycle ahead of its hold. At `2cd5fad` the
floorplan adds receiver and transmitter regions beside their banks when the
unit regions are off (since the merge into main they are used only with `C2R_LINK_REGIONS=1`). After synthesis
every IDDRX2F (16) and ODDRX2F (17) has its own reset driver. The whole design
is 38,782 LUT4 and 25,646 FF.

## Runs

`C2R_REGIONS=0 flow/pnr.sh 1` with the link regions, and the same nextpnr
command with `C2R_LINK_REGIONS=0` side by side, both on the netlist of
`d817f6d`.

| Run | rx_sclk | tx_sclk | core_clk | reg_clk |
|---|---|---|---|---|
| 33, seed 2, before | 123.09 | 139.80 | 50.01 | 120.34 |
| seed 1, no link regions | 132.47 | 137.23 | 51.25 | 124.50 |
| seed 1, link regions | 134.73 (placement) | 85.84 (placement) | 44.45 (placement) | 127.78 (placement) |

Figures are MHz after routing, except where marked. The run with the link
regions was still in router1 after 81 minutes of routing with about 35,000
overused arcs and was stopped, so it has no routed figures and the regions
are not shown to help.

Without the link regions the gearing paths have left the worst list. The
worst paths now start at the domain reset registers, which the placer put
near the centre of the device:

    tx_sclk 7.29 ns: tx_reset_generator.rst (98,78) -> read_hold -> 4 LUTs -> transmitter.notice_next (5.99 ns routing)
    rx_sclk 7.55 ns: rx_reset_generator.rst (82,84) -> receiver.trainer.rst -> 3 LUTs -> trainer.lanes[0].state (6.43 ns routing)

The next step is to place each domain reset generator with its link, or to
give the receiver and transmitter their own registered copy of the reset.

## Other checks

`flow/lint.sh` clean. Unit benches registers (25), link_rx (15), link_tx
(13) and link (10) pass. `JOBS=2 tests/top/run_cases.sh`: 40 passed, 0
failed, the 2 listed misses unchanged. `flow/ooc/link.sh` seed 1: rx_sclk
161.45, tx_sclk 162.71, core_clk 128.82 MHz, pass. `flow/ooc/link_gearing.sh`
routes both wrappers at rx_sclk 225.28 and tx_sclk 190.29 MHz. The cross-clock
bounds of `flow/check_timing.py` were not read for the run without link
regions, and no other seed was run.
