# Place and route of the whole design, runs 38 and 39

Static placer, router1, staging EBR and PLLs fixed (`C2R_REGIONS=0`), as in
`runs/pnr-35.md`. Figures are MHz after routing. Targets: core_clk
93.75 MHz, rx_sclk and tx_sclk 150 MHz, reg_clk 25 MHz. `flow/check_timing.py`
fails every run on the 300 MHz edge clocks, which nextpnr does not time.

## Run 38, reset registers

`flow/pnr.sh` on seeds 1 and 2 side by side at `f3f137c`: the two output
slots of the ingress FIFO (run 37), the link domain reset registers and link
path changes of `runs/timing-reset.md`, and a kept reset register for every
core_clk unit (`reset_tree`, inside and outside the core). 54,113 LUT cells,
26,245 flip-flops, no hold violation.

| Clock | Run 37, seed 1 | Run 38, seed 1 | Run 37, seed 2 | Run 38, seed 2 |
|---|---|---|---|---|
| core_clk | 63.27 | 66.99 | 65.92 | 70.06 |
| rx_sclk | 125.38 | 163.27 | 135.08 | 171.03 |
| tx_sclk | 141.48 | 153.63 | 156.13 | 155.79 |
| reg_clk | 121.24 | 122.22 | 122.53 | 122.07 |

Router1 took 416 s and 378 s. Both link clocks meet 150 MHz on both seeds.
No core_clk path starts at the reset generator any more. The worst paths
run from a scatter lane's registers through the chunker's output handshake
and the lane's base table address into the cursor engine's base registers
(seed 1, 14.93 ns, 12.55 ns routing), and from the row groups' space
through the parser's stall and the chunker's room into the ingress FIFO's
read slot (seed 2, 14.27 ns). `flow/endpoints.py` finds 413 and 223 late
inputs.

## Run 39, `make seeds` at `29efba6`

The tree of run 38 with the core_clk changes of `runs/timing-paths.md` and
the front end changes of `runs/timing-front.md`. 55,482 of 83,640 LUT cells
(66%), 26,901 flip-flops, 176 of 208 DP16KD, 6 MULT18X18D.

    Info: 	              DP16KD:     176/    208    84%
    Info: 	          MULT18X18D:       6/    156     3%
    Info: 	          TRELLIS_FF:   26901/  83640    32%
    Info: 	        TRELLIS_COMB:   55482/  83640    66%
    ERROR: Max frequency for clock              '$glbnet$core_clk': 77.60 MHz (FAIL at 93.76 MHz)
    hold: 0 violations after routing

| Seed | core_clk | rx_sclk | tx_sclk | reg_clk | Placement | Router1 | Wall | Bitstream |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 67.61 | 159.46 | 150.40 | 122.97 | 175 s | 2,581 s | 2,924 s | 1,605,351 B |
| 2 | 77.60 | 158.55 | 159.90 | 118.23 | 242 s | 625 s | 1,022 s | 1,574,322 B |
| 3 | 73.80 | 156.54 | 155.93 | 126.37 | 159 s | 810 s | 1,125 s | 1,588,954 B |
| 4 | 72.65 | 167.28 | 159.39 | 109.76 | 184 s | 622 s | 959 s | 1,572,450 B |

No seed has a hold violation. rx_sclk and tx_sclk meet 150 MHz on all four
seeds, tx_sclk on seed 1 with 0.3% to spare. core_clk misses on every seed,
at 67.61 to 77.60 MHz against 58.99 to 66.47 MHz in run 35. Router1 took
43 minutes on seed 1, which came down slowly from about 49,000 arcs left
after 1,500 s, against 10 to 14 minutes on the other seeds.
The placement map of seed 1 of this run was replaced by the
map of run 42, later by that of run 50 then by that of run 51 and then by that of run 53 and then by that of run 54 (`runs/pnr-54-placement.png`, `runs/pnr-54.md`).

Every clock crossing stays within its bound on every seed.

The worst core_clk paths are routing over half the die:

    seed 1, 14.79 ns, 12.30 ns routing: core.landed.rows_of (27,43) -> core.landed.released (114,19)
    seed 2, 12.89 ns, 10.69 ns routing: core.front.lanes[1].scatter.room (44,36) -> chunker.out_leave
      -> lanes[3].scatter.base_address -> cursors.g_base_copy[3] LUT RAM -> core.cursors.base (117,24)
    seed 3, 13.55 ns, 11.72 ns routing: staging.bank[15].sweep_halves (83,76) -> core.control.half_state[0] (109,31)
    seed 4, 13.77 ns, 11.28 ns routing: core.landed.group (31,55) -> core.landed.released (117,83)

`flow/endpoints.py` counts 715, 292, 551 and 361 late core_clk inputs on
seeds 1 to 4, against 1,414 to 1,617 in run 35 (seed 1: parser 232,
cursor engine 93, batch control 77, chunker 60, lanes 56, write watermark
46). The groups left are the cursor
engine's base registers (52 inputs on every seed, behind the chunker's
output handshake and the lanes' base table address), batch control and its
records, the parser, the lanes, the chunker, the write watermark and the
receiver crossing. The base address of a scatter lane depends on whether
its data request is taken, which depends on the ready of all four lanes; a
select that ignores the ready would give the wrong base when a slice is
taken beside a data request held back, so that path needs the chunker's
output handshake changed, which is not done.

The worst rx_sclk paths are now inside the receiver (trainer count to a
lane state, frame state to `lane_failed`, CRC to the nibble match, 6.0 to
6.4 ns), and the worst tx_sclk paths are the egress FIFO's block RAM read
into the landing register and a descriptor synchronizer's reset into the
transmitter (6.3 to 6.4 ns).
