# Release 1.0

`make release` (`tests/release/run.sh`) from a clean clone of `54adee1`,
with `build/` linked to an empty folder under `/var/cache`, on a machine
that also carried one top-level simulation run and a CI dry run. The run
took 6,450 s (1 h 47 min), with the seeds and the out-of-context runs in one
background chain, the four-state run in another, and the rate runs, the
gate-level test, coverage and the models in the foreground.

    make release
    9 of 22 checks not met.

| Check | Result | Figures | s |
|---|---|---|---|
| `make test` | met | 180 model tests; 14 unit benches; 56 top-level runs pass, 5 listed; 4 of 4 planted bugs caught | 593 |
| edge clocks | met | 5 nets reach only edge clock and IOLOGIC cells | |
| synthesis | met | 43,502 LUT4, 29,415 FF, 176 DP16KD, 6 MULT18X18D; 58,688 LUT4 by unit against 51,000 | |
| seed 1 (committed) | not met | router1 stopped by `flow/pnr.sh` after 5,400 s with 77,745 arcs left, no report | |
| seed 2 | met | core_clk 95.99, rx_sclk 158.05, tx_sclk 155.79, reg_clk 128.40 MHz; 11 of 11 crossings; no hold violation; 1,713,284-byte bitstream | |
| seed 3 | not met | core_clk 92.76 MHz (batch control's record and half states, 10.78 ns) | |
| seed 4 | not met | core_clk 81.47 MHz (parser's offset check, 12.27 ns), tx_sclk 144.20 MHz (egress FIFO's landing register) | |
| seed 1 and one other | not met | | 5,412 |
| bitstreams | not met | 3 of 4 packed, seed 1 has no routed design | |
| full-length rate runs | not met | 92 pass, 28 listed misses; 93 of 120 at 1.0 GB/s or more, 118 with the first block within 2 us | 871 |
| gate-level smoke test | met | 12 of 12, build 320 s | 782 |
| four-state run | met | 1,174,020 samples, no x on a control output | 2,819 |
| line coverage | met | 97.8% of 4,631 line points | 329 |
| Murphi models | met | cursor 2,997,277 states in 41 s, link 3,440,393 states in 81 s | 144 |
| out of context: cursor | met | 146.50 MHz | 48 |
| out of context: cursor netlist | met | 61 passed | 14 |
| out of context: staging | not met | 17,160 LUT4 against 17,000 (timing met) | 444 |
| out of context: front | not met | 112.27 MHz against 125 | 260 |
| out of context: link | met | rx_sclk 169.89, tx_sclk 174.09, core side 133.53 MHz | 67 |
| out of context: egress | met | 142.31, 160.23, 143.66 and 199.08 MHz | 79 |
| out of context: row copies | met | 4 copies of the sweep command kept apart | 86 |
| flash image | not met | not built, the key-hash upgrade does not exist | |

Seed 1 routed slowly from the start (195,194 arcs left after 1,395 s,
against 14,276 to 56,588 on the other seeds), as seed 1 did at `8e2164c`
in run 43; the time limit of `flow/pnr.sh` ended it. The RTL of `54adee1`
is that of run 48 with the parser's gate step chosen with the cost
(`e127f07`), so this run is also the first place and route of that change:
`work_step` no longer appears among the late inputs of seeds 2 to 4.

Before this run the gate-level build failed, because the testbench named
signals that the flat netlist does not have, and after that fix one group
of its evaluation code ran for more than an hour at -Os; both were fixed
(`f44c8f7`, `54adee1`). The release script itself was tried twice without
the seeds (`runs/release-shakeout.md`). The tag `v1.0` is on `54adee1`.
