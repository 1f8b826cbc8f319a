# Register and counter cases at the top level

Five cases check rules of the register port, the counters, the error log and
the start state at the top level. They are written by
`tests/top/make_regs_cases.py`, their host and board controller steps are in
`tests/top/tb_regs.svh`, and all five are in `tests/top/ci_cases.txt`. No
RTL was changed, and every case fails on the present RTL. None is listed in
`tests/top/known_misses.txt`, since each is expected to pass once the RTL
keeps its rule.

The whole list was run once with

    JOBS=4 tests/top/run_cases.sh

on the tree of `c53934d` with `bad_frame_log` added to the list, on a
machine shared by several runs (load 8 to 11). The build took 19 minutes and
the cases 176 s. The 63 earlier lines gave 57 passes and the 6 listed misses,
as before, and the five new lines failed:

    FAIL bytes_in_abandoned +stall=0: MISS bytes_in_abandoned: bytes-in counter 2208, expected 2176 from the 272 data words of good frames
    FAIL first_cycle_access: MISS first_cycle_access: SPI read of ID in the first reg_clk cycle after the board reset at 0000: status 00
    FAIL frame_counts_failure +seed=4: MISS frame_counts_failure: good-frame counter 719 (high word 0), receiver checked 473 to 475 good frames
    FAIL bad_frame_log +stall=0: MISS bad_frame_log: bad-frame log entry 0: detail 1, argument 8, expected sent count 6 of the last good header
    FAIL random_start +verilator+rand+reset+2 +verilator+seed+3: [1854622] %Error: batch_parser.sv:1312: Assertion failed in tb_top.dut.core.front.parser: batch_parser: a section completes 23 slices a row
    57 passed, 5 failed

## Causes seen

The bytes-in counter takes `pair_taken` of `c2r_core`, which leaves out only
the core's own flush marker. Each abort marker that `link_rx` writes into the
ingress FIFO (here the one that closes an abandoned batch at the next first
frame) is counted as 16 bytes.

The `spi_cs_n` synchronizer of `register_block` resets low, and a transfer
starts only after a high sample taken after the reset. A fall before the
first sample is never seen, so the transfer is answered `8'h00`. This holds
for the power-up reset (reg_rst falls on the 19th ref_clk edge) and for the
reset written through CONTROL bit 3, at 5, 20 and 35 ns after the edge.

`core_status` counts frames in rx_sclk, restarts the counts with the rx
reset and adds differences of snapshots. After the failure the bad-frame
counter read 256 and the good-frame counter was about 244 frames high. With
`+seed=3` the bad-frame counter read 4 and the good-frame counter was right.

The bad-frame log argument is `far_sent` of the snapshot in which the
bad-frame difference is seen. In all four entries that snapshot already held
the 2-word frame after the bad one, so the argument is 2 above the sent count
of the last good header (8, 24, 32 and 42 against 6, 22, 30 and 40).

`complete_before` and `complete_after` of `batch_parser` take no reset, and
the assertion reads them in every cycle out of reset. With a random start
state it fires from 1.85 us on, 0.85 us after board_rst_n rises and about
12,400 times before the first batch, and no other assertion fires once every
domain has taken an edge in reset (seeds 1, 2, 3, 5 and 7).

## Results

| Case | Rule checked | Present RTL |
|---|---|---|
| `bytes_in_abandoned +stall=0` | counter `16'h0110` is 8 bytes for every data word of a good frame | 2,208 against 2,176 |
| `first_cycle_access` | spi_cs_n falling within 40 ns of the edge that ends a reg reset is served | status `8'h00` in all three transfers, the SCRATCH write lost |
| `frame_counts_failure +seed=4` | `16'h0128` reads the 5 bad frames, `16'h0120` the good frames the receiver checked | 256, and 719 against 473 to 475 |
| `bad_frame_log +stall=0` | kind 3 argument is the sent count of the last good header | 2 high in 4 of 4 entries |
| `random_start` with a random start state | no assertion once every domain has been in reset | slices-per-row assertion 12,400 times |

No run was made on mended RTL, so the cases have not yet been seen to pass.

## Notes

The first version of `bad_frame_log` passed on the present RTL with seeds 1
to 12. The host then held one unit of credit at a time, and the next good
header reached the receiver 5 or more words after the bad check word, later
than the round of the frame-count crossing (about 7 rx_sclk cycles). The
spoiled frame now waits for three units and the frame after it is 2 words
long, which puts that header 4 words behind.

Seeds 1 to 8 of `frame_counts_failure` were run alone. With seeds 1, 2 and 5
the card trained only after a second eye scan (262.7 us), the cause listed
for `lane_stuck1_draining`, so `+seed=4` is used. The good-frame reference
counts `frame_good` of `c2r_top`, because which idle frames of the training
bursts the receiver takes cannot be seen at the pins.

The testbench is now built with `-I tests/top`. The coverage, full-rate and
gate builds were changed in the same way but not run. At gate level the
good-frame check of `frame_counts_failure` ends in a MISS, because
`frame_good` is not in the netlist, and none of the five cases is in the
gate list.

The front unit bench sends every batch of every case folder whole, so it now
takes the five new folders as well. `taskset -c 0-3 tests/unit/front/run.sh`
passed all five, and `table_queue_overlap` failed as its listed miss (67
passed, 1 failed). `model/tests/test_regs_cases.py` checks that the
committed folders match the generator (5 passed). Nothing else of
`make test` was run.
