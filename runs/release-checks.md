# Release checks: edge clocks, gate level, four-state, coverage

The release checks were built and run at commits `0996a9b` to `faeae2a`,
where the RTL is that of `afe55e5`. Every run used `build/synth/c2r_top.json`
from `make synth` (39,270 LUT4, 26,901 TRELLIS_FF, 176 DP16KD, 6 MULT18X18D,
4,211 CCU2C, 748 TRELLIS_DPR16X4). The machine was shared with other place
and route and simulation runs, at a load of 27 to 46 on 15 cores, so the
times below are long.

| Check | Command | Result | Time |
|---|---|---|---|
| edge clock netlist check | `make edges` (in `make test`) | 5 nets, only edge clock and IOLOGIC loads | 2.4 s |
| gate-level smoke test | `make gate` | 12 of 12 lines of `tests/gate/cases.txt` pass | build 291 s, cases 245 s |
| gate level, every CI line | `tests/gate/run.sh` with the 42 lines of `ci_cases.txt` | 40 pass, the 2 listed misses fail as in RTL | 343 s |
| four-state run, 40 us | `RUN_US=40 make fourstate` | no x on 44 signals, 229,298 samples | build 1,233 s, run 235 s |
| four-state run, 200 us | `make fourstate` | fails: x on fifo_marker and far_update once the receiver has trained | run 868 s |
| four-state run, 200 us, receiver_crossing kept | by hand | no x, 1,174,020 samples | about 20 min |
| line coverage | `make coverage` | 97.5% (4,069 of 4,175 line points) | 343 s |
| CI | `JOBS=4 make -j4 test` | pass | 578 s |
| seed 1 | `flow/pnr.sh 1` | as run 39, core_clk 67.61 MHz | 61 min |

## Edge clock netlist check

nextpnr does not time the 300 MHz edge clocks, so `flow/check_edge_clocks.py`
walks the netlist from the input of every ECLKSYNCB and ECLKBRIDGECS through
the edge clock cells and fails on any other load. It also fails when an
IDDRX2F or ODDRX2F takes its ECLK from anything but an edge clock, or its SCLK
from anything but the CLKDIVF of that edge clock.

    edge clock net                   driven by                loads
    rx_clk_p                         port rx_clk_p            1 ECLKSYNCB.ECLKI
    rx_gear.eclk                     ECLKSYNCB.ECLKO          1 CLKDIVF.CLKI, 16 IDDRX2F.ECLK
    tx_gear.bridged_clk              ECLKBRIDGECS.ECSOUT      1 ECLKSYNCB.ECLKI
    tx_gear.eclk                     ECLKSYNCB.ECLKO          1 CLKDIVF.CLKI, 17 ODDRX2F.ECLK
    tx_gear.pll_clk                  EHXPLLL.CLKOP            1 ECLKBRIDGECS.CLK0, 1 ECLKBRIDGECS.CLK1, 1 EHXPLLL.CLKFB
    edge clocks: 5 nets reach only edge clock and IOLOGIC cells

The check was seen to fail on a copy of the tree in which the register after
each IDDRX2F in `rx_gearing.sv` was clocked by `eclk` instead of `sclk`,
synthesized with `flow/synth.sh`:

    rx_gear.eclk                     ECLKSYNCB.ECLKO          1 CLKDIVF.CLKI, 16 IDDRX2F.ECLK, 64 TRELLIS_FF.CLK
    FAIL: edge clock rx_gear.eclk reaches TRELLIS_FF rx_gear.word_TRELLIS_FF_Q at CLK
    FAIL: 44 more

No row for this fault was added to `tests/mutants/table.csv`, because none of
the operators of `scripts/mutants.py` changes a clock, so the demonstration
is not repeated by CI.

## Gate-level smoke test

`tests/gate/build.sh` writes the netlist with `write_verilog` and builds the
unchanged top-level testbench around it in Verilator with Yosys's cell models
(`common_sim.vh` and `ccu2c_sim.vh` where Yosys installs them), the
project's models of the I/O and clock primitives in `sim/ecp5/`, and two
models of its own in `tests/gate/`. Yosys's `cells_sim.v` declares DP16KD as
an empty box and has no MULT18X18D, so `dp16kd.v` models the block RAM in the
data layout that Yosys's mapping assumes (the lower 18 bits of a 36-bit word
on DIA and DOA, a narrow read on DOB) and `mult18x18d.v` the unregistered
multiplier. The testbench's references to `dut.rx_rst`, `dut.tx_rst`,
`dut.core_rst` and `dut.reg_rst` resolve in the flat netlist, so it needed no
change. The verdict is that of `run_cases.sh`: a RESULT PASS line, a clean
exit, no miss and at least one check.

The first build took 1,787 s, most of it in one compile of the start-up code
at `-Os`. Building that code at `-O0` brought the build to 291 s. The cases
ran in 56 to 105 s each, four at a time (`basic_mixed` took 34 s alone after
the first build):

| Case | RTL worst latency (ns) | Gate worst latency (ns) | Gate run (s) |
|---|---|---|---|
| `basic_mixed` | 1,116 | 1,123 | 56 |
| `width_sweep +ppm=40 +seed=3` | 1,682 | 1,682 | 60 |
| `malformed_each +seed=5` | 1,982 | 1,982 | 61 |
| `exact_64k_single +stall=0` | 895 | 888 | 91 |
| `rx_reset_mid_batch` | 1,859 | 1,865 | 105 |
| `tx_reset_mid_drain +ppm=-50` | 1,042 | 801 | 94 |
| `core_reset_mid_batch` | 1,866 | 1,866 | 99 |
| `clock_stop_mid_batch` | 1,868 | 1,864 | 75 |

The latencies differ by a few nanoseconds, and by 241 ns after the tx reset,
because the netlist starts from other initial values than the RTL (block RAM
and LUT RAM contents, the noise of the IDDRX2F model), so the link trains at
other times. With all 42 lines of `tests/top/ci_cases.txt`, 40 passed and the
two listed misses failed on their latency as in RTL: `header_only_p256` at
8,805 ns (8,971 ns in RTL) and `header_only_nulls_p3` at 2,303 ns.

The check was seen to fail on a copy of `basic_mixed` whose first expected
word was changed in its last bit:

    FAIL /tmp/.../basic_mixed: MISS basic_mixed: batch 0 word 0: 0000000007e00200, expected 0000000007e00201

## Four-state run

`tests/gate/tb_fourstate.sv` is a bench of its own, because Icarus 13 does
not compile the top-level testbench (`inside`, nested `foreach`). It drives
the board reset, training bursts and idle frames on the ingress lanes at
600 Mb/s, and SPI reads of ID and STATUS and writes of SCRATCH. From the end
of the board reset and the lock of both PLLs it checks, on every cycle of
their clock, irq_n, spi_miso while spi_cs_n is low, the four soft reset
requests, the receiver's FIFO writes and status, the core's handshakes and
link monitor outputs, and the egress FIFO's descriptor and read signals. From
the end of the first tx reset it checks tx_clk_p and tx_data_p in the middle
of every bit.

The first two runs failed on the method, not on the design:

| Run | Flip-flops set to x | Result | Cause | Fix |
|---|---|---|---|---|
| 1 | all 26,901 | no check started in 5 us | the reset synchronizers were set to x while their asynchronous set was active, and the Yosys model acts only on its rising edge, so gearing_rst and core_rst stayed x | keep a flip-flop whose asynchronous set or reset is active (106) |
| 2 | 26,795 | x on the link monitor and receiver outputs from 2.11 us | the activity monitor's divider and toggle have declared initial values in place of a reset, which the x start overwrote | keep the RTL's declared initial values (10 flip-flops of `activity_monitor` and `credit_control`) |
| 3 | 26,785 | pass | | |

    2099940: board reset ended and plls locked, checks start
    2223415: tx domain out of reset, lanes checked
    14720000: ID reads c2e00101, status a5
    36160000: STATUS reads 00000019
    pass: no x on a control output, 229298 samples, run 235 s

Block RAM contents start from their INITVAL (zero), as the cursor engine's
codes rely on, and LUT RAM contents start at x, as their INITVAL is
undefined in the netlist. A read of a block RAM word that the other port
writes on the same edge returns x.

A run of 40 us ends before the receiver has finished its eye scan (about
126 us), so the default length is 200 us. In that run the receiver trained at
131.7 us, and one rx_sclk cycle later fifo_marker and far_update were x:

    131711138: card receiver trained
    131717806: x on fifo_marker (000000000000000x)
    131717806: x on far_update (000000000000000x)
    receiver trained 1, transmitter sees host trained 0
    samples 1174020, unknowns 336
    RESULT FAIL fourstate at 201000000 ps

The cause is `receiver_crossing` in `c2r_top.sv`, the only `cdc_value` with
`destination_rst` tied to 0. Its destination registers (`acknowledge`, the
request synchronizer and `destination_value`, 23 flip-flops) have neither a
reset nor a declared initial value, so they start at x, the handshake never
completes, and `rx_next_start` and `rx_card_epoch` stay x until frames reach
the receiver's decisions. A run of the same build in which only these 23
flip-flops kept their configuration value passed for 200 us (1,174,020
samples, no x). On the device they start at 0, the reset value of the core
side. The fix belongs in the RTL, with a declared initial value as in
`activity_monitor` or a reset that `link_rx` does not depend on. Until then
`make fourstate` fails, and the release reports it not met.

The run was seen to fail on a copy of the RTL in which the reset of the
`link_tx` state register was removed, synthesized with `flow/synth.sh`:

    2223415: tx domain out of reset, lanes checked
    2264255: x on tx_data_p (xxxxxxxxxxxxxxxx)
    2323435: x on word_read (000000000000000x)

## Coverage at release

`make coverage` now fails below 90% (the minimum cannot be set lower), on a
malformed `DA:` line of the lcov file and when no RTL file is found in it.
It runs four cases at a time by default.

    cases ran in 249 s
    rtl/link/crc32_word.sv                        25       3   12.0%
    rtl/link/crc8_header.sv                       17       3   17.6%
    rtl/link/tx_gearing.sv                        27      24   88.9%
    RTL total                                   4175    4069   97.5%
    coverage: 97.5% of 4175 RTL line points, at least 90%

| Figure | `c48f818` | `afe55e5` |
|---|---|---|
| RTL line points | 3,417 | 4,175 |
| hit | 3,312 | 4,069 |
| line coverage | 96.9% | 97.5% |

The threshold was seen to fail on a test lcov file at 66.7% and on a `DA:`
line with a non-numeric count.

## Release target

`make release` runs `tests/release/run.sh`, which runs `make -k -j4 test`,
`make synth`, `make seeds`, `make fullrate`, `make gate`, `make fourstate`,
`make coverage`, `make model` and each command of `make -n ooc` in turn and
writes `build/release/summary.md`. A step left out by `RELEASE_STEPS` is
reported not met. It was run only in part, twice.

`RELEASE_STEPS="synth seeds" RELEASE_SEEDS=reuse` read the reports of the
seed 1 run above, which gave the figures of run 39 (`runs/pnr-38.md`):

    | place and route, seed 1 (committed) | not met | reg_clk 122.97 MHz PASS, core_clk 67.61 MHz FAIL, rx_eclk untimed, rx_sclk 159.46 MHz PASS, tx_eclk untimed, tx_sclk 150.40 MHz PASS; hold: 0 violations; bitstream 1605351 B | - |

`RELEASE_STEPS="fullrate gate fourstate coverage model"` at `68f10b1` took
1,708 s. The four-state run still had its 40 us default there.

| Check | Result | Time (s) |
|---|---|---|
| full-length rate runs | not met, make has no fullrate target | 0 |
| gate-level smoke test | met, 12 passed (cached build) | 159 |
| four-state run, 40 us | met, 229,298 samples | 1,136 |
| line coverage | met, 97.5% | 213 |
| Murphi models | met, cursor 1,145,727 states in 58 s, link 3,440,393 states in 122 s | 200 |
| flash image | not met, not built | - |

## Not done or not checked

- `make seeds` with four seeds, `make fullrate` (its target does not exist in
  this tree), `make ooc` and a whole `make release` were not run.
- `flow/check_timing.py` still fails every seed on `rx_eclk` and `tx_eclk`,
  which have no clock in the report, so `make seeds` cannot pass as it
  stands, even with core_clk met. Its tx edge clock pattern
  (`tx_gear.bank3_eclk`) no longer names a net of the netlist.
- The flash image with the golden fallback was not built, because the
  key-hash image does not exist.
- The gate-level runs have no timing (no SDF), and the IOLOGIC and clock
  primitives are the project's behavioural models, as in RTL.
- The block RAM model follows Yosys's data layout. Whether the device puts the
  lower half of a 36-bit read on DOA or DOB is still open, so the gate-level
  run cannot settle it.
- The four-state run sends no batch, and the bench does not decode the
  card's lanes, so the egress never leaves training and no data frame is
  checked. Its 200 us default was run only from the build made for 40 us
  (the length is a plusarg).
- `make rate` fails at once: `model/rate.py` requires a subcommand.

## Four-state run after the synchronizer power-up values

`cdc_value` and `sync_bit` now declare the power-up value of their
destination registers (`received`, `received_new`, `acknowledge`,
`stages`), which `tests/gate/unknown_start.py` keeps as configuration gives
them, so the receiver's crossing, whose destination reset is tied off, no
longer starts unknown.

    make fourstate              (at a173cf5)
    unknown_start: 29290 flip-flops, 252 keep the initial value of the RTL
    samples 1174020, unknowns 0
    RESULT PASS fourstate at 201000000 ps

The Icarus build took 1,251 s and the run 906 s, beside a full-length
rate run and four place and route runs.
