# SPI access after a reg reset, frame counters and the bad-frame argument

## First SPI transfer after a reg reset (467e5ab)

The spi_cs_n synchronizer of `register_block` was reset low with the reg
domain, and a transfer opened only on a high sample taken after the reset.
Its first sample came on the edge after the one that ended the reset, so a
spi_cs_n that fell in the first reg_clk cycle was never seen high. The
transfer was answered `8'h00` with MISO low and a write in it was lost. A
reg reset from CONTROL bit 3 behaved the same.

The synchronizer now runs through the reset, and `cs_n_fresh` (low in the
reset, high a cycle after it) keeps a sample taken before the reset's last
edge from opening a transfer. A transfer whose spi_cs_n was already low when
the reset ended is still discarded.

## Frame counters across an rx reset (d384fdd)

`core_status` counted frames in rx_sclk, restarted the counts and the rx
side of their crossing with every rx reset, and took the first value after
it as a new baseline. A value of the old counts that reached the core after
the baseline window was subtracted from the restarted ones and wrapped, and
frames counted after the last value that crossed before the reset were lost,
typically the third bad frame that caused the failure.

The counts and the rx side of the crossing are now cleared only on the first
rx_sclk edge after configuration and run on through rx resets. A baseline is
taken only after a core reset. The rx reset copy that fed `core_status` is
removed from `c2r_top`.

## Argument of log kinds 3 and 9 (3e7dd44)

The argument was `far_sent` of the snapshot in whose difference the event
was seen, which could already hold a later good header. The sent count is
now taken in rx_sclk with each bad frame (`bad_sent`) and each overrun
(`overflow_sent`) and crosses with the counts, so the crossing grows from 41
to 50 bits. When several bad frames fall into one snapshot, the one entry
names the last of them.

## Runs

The probes are throwaway benches in the build folder, each built once on a
`git archive` of `e4d118a` and once on the branch.

- `c2r_top` with the ECP5 models, board reset and CONTROL reset, spi_cs_n
  falling 5, 20 and 35 ns after the edge on which `reg_rst` falls (edge 19
  after board_rst_n, edge 13 after the CONTROL write), then an ID read or a
  SCRATCH write with a read back.
- `core_status` alone, 200 trials of 60 good frames with one overrun, two
  isolated bad frames and then three in a row, the rx reset 0 to 12 core
  cycles after the third and rx_sclk stopped for 1.0 to 1.5 us in every
  second reset, then 30 good frames of retraining.
- A copy of the top-level testbench that reads 0x128 and 0x120 before its
  closing reads and counts `frame_bad` and `frame_good` at the receiver,
  on 12 fault and plain cases.

Report lines, before and after:

    board reset, spi_cs_n falls 5 ns after edge 0 of the release (release on edge 19): ID read status 00 data 00000000 -> DEFECT
    board reset, spi_cs_n falls 5 ns after edge 0 of the release (release on edge 19): ID read status a5 data c2e00101 -> as specified
    trial 0 (rx reset 11 core cycles after the third bad frame): bad counter 256 of 5, good counter 286 of 170, ...
    trial 0 (rx reset 11 core cycles after the third bad frame): bad counter 5 of 5, good counter 170 of 170, ...

| Check | Before (e4d118a) | After | After at |
|---|---|---|---|
| first-cycle transfers served (ID read and SCRATCH write, 3 delays, 2 resets) | 0 of 12 | 12 of 12 | 467e5ab |
| transfers with spi_cs_n low when the reset ended (falls 1 and 20 ns before that edge), discarded | 8 of 8 | 8 of 8 | 467e5ab |
| `core_status` trials with a wrong bad-frame counter | 79 of 200 (256, 4 or 3 for 5) | 0 | d384fdd and 3e7dd44 |
| trials with a wrong good-frame counter | 11 of 200 (+116) | 0 | d384fdd and 3e7dd44 |
| trials with a wrong kind 3 argument | 53 of 200 | 45 of 200, then 0 | d384fdd, 3e7dd44 |
| trials with a wrong kind 9 argument | 70 of 200 | 80 of 200, then 0 | d384fdd, 3e7dd44 |
| top level, `lane_stuck0_draining` bad-frame counter against receiver pulses | 2 against 3 | 3 against 3 | 3e7dd44 |
| top level, `rx_reset_in_tails` good-frame counter against receiver pulses | 301 against 50 | 71 against 50 | 3e7dd44 |

In the top-level copy every case reads 21 good frames more than the
testbench counted at the receiver, the same before and after. The offset
was not traced.

Out of context (`UNITS=core_status flow/ooc/egress.sh`, targets clk 125 MHz
and rx_clk 150 MHz):

| Seed | clk e4d118a | clk 3e7dd44 | rx_clk e4d118a | rx_clk 3e7dd44 |
|---|---|---|---|---|
| 1 | 199.08 | 188.54 | 515.20 | 414.08 |
| 2 | 156.18 | 182.92 | 465.12 | 509.68 |
| 3 | 192.12 | 187.13 | 460.83 | 515.20 |

The unit grows from 359 to 365 LUT4 and from 1,138 to 1,182 flip-flops, with
454 CCU2C before and after.

## Suite, top-level cases and whole design

`make -j4 test` at `3e7dd44` passed as on main: lint clean, 184 model
tests, 14 unit benches with `table_queue_overlap` as the one listed miss,
57 top-level runs passed with the 6 listed misses, 4 of 4 planted bugs
caught, 58,716 LUT4 by unit, packed.

The register cases of the top-level testbench were merged in afterwards
(`ac8b5ff`) and run with `JOBS=2 tests/top/run_cases.sh`. Each failed on
the tree before the mends, as their own run record shows.

    pass first_cycle_access (918 checks, ...)
    pass frame_counts_failure +seed=4 (1264 checks, ...)
    pass bad_frame_log +stall=0 (1015 checks, ...)
    pass frame_counts_failure +seed=3 (1268 checks, ...)

`tests/gate/fourstate.sh` on the synthesized netlist of `3e7dd44` passed
(1,174,020 samples, no x on a control output, `counts_start` kept at its
initial value). `make pnr SEED=2` on the same netlist routed in 1,911 s and
missed core_clk:

    core_clk   $glbnet$core_clk                93.75     93.22  FAIL
    rx_sclk    $glbnet$rx_sclk                150.00    159.16  PASS
    tx_sclk    $glbnet$tx_sclk                150.00    160.95  PASS
    hold: 0 violations after routing

Every crossing met its bound. The worst core_clk path runs from batch
control's `record_state` to the clock enable of its `half_state` (10.73 ns,
8.71 ns of it routing), the path that seed 3 missed at the release, and no
path of `core_status` or `register_block` is near it. Seed 2 gave 95.99 MHz
at `54adee1`; `e4d118a` was not placed on seed 2 here, so how much of the
change comes from these mends and how much from the commits between was not
measured.

## Not checked

The log argument was checked in the `core_status` probe only, not at the
pins. Several bad frames inside one snapshot and an overrun in the same
snapshot as a bad frame were not exercised. The committed top-level cases
for these three points are written on another branch and were not run
here. Seeds 1, 3 and 4 were not placed, and the gate-level run was not repeated.
The frame-count flip-flops start unknown until the first rx_sclk edge, as
the old ones did until the first edge of the rx reset, and the four-state
run does not read the counters. `make -j4 test` was not repeated after the
merge, where `bytes_in_abandoned` and `random_start` (other points) are
expected to fail.
