# Link reset cases at the top level

Six top-level cases and one unit bench check rules of the link and reset
chapters that no earlier case judged. The top-level cases are written by
`tests/top/make_link_cases.py`, and their faults are run by
`tests/top/tb_link.svh` with the links trained, before batch 0 is sent. Every
case ends with two small batches that must end as expected, and a batch sent
whole that has no notice within twice the 2 us latency limit and twice its
drain fails the case at once with a miss naming it. The cases were run on
the present RTL with

    JOBS=4 tests/top/run_cases.sh core_reset_held_idle rx_reset_no_failure rx_reset_flags board_reset_clock_stopped tx_reset_ingress_retrain lane_slip_aligned
    tests/unit/lane_trainer/run.sh

on a machine shared with seven other builds (load 6 to 13). Each case took
13 to 24 s of wall time to simulate 296 to 592 us. The whole list was then
run once with `JOBS=4 tests/top/run_cases.sh`: 57 passed, the 6 listed
misses failed as listed, and the 6 new cases failed as below, with the
testbench built in 8.5 minutes and the cases run in 212 s.

## How they fail on the present RTL

| Case | First miss |
|---|---|
| `tx_reset_ingress_retrain` | batch 0: no notice 5694 ns after its last input word, bound 5520 ns |
| `lane_slip_aligned` | receiver aligned with lane 15 one bit off, not trained 171 us later, bound 160 us (STATUS ffff0519) |
| `rx_reset_no_failure` | STATUS reads 00000539 in an rx soft reset, expected rx_in_reset without link_failed |
| `rx_reset_flags` | STATUS reads 00000539 in an rx soft reset, expected rx_in_reset and egress_trained, no receiver or lane bit |
| `board_reset_clock_stopped` | STATUS reads 00000338 after a board reset with the forwarded clock stopped, expected 00000038 |
| `core_reset_held_idle` | 22 of 24 egress frames failed their check word in a core reset of 20.2 us, at most 1 allowed |
| unit `lane_trainer` | phase 12: lane done off the word boundary by 1 of 4 bits, training words read 4'b1000 (offsets 1 and 2, one phase of 66 each) |

The later misses of each case show the rest of the rule:

    MISS rx_reset_no_failure: link failure counter 1 after an rx soft reset, 0 before
    MISS rx_reset_no_failure: IRQ_STATUS 000001e0 after an rx soft reset, link failure bit set
    MISS rx_reset_flags: card headers carry trained = 1 573 ns into an rx reset
    MISS rx_reset_flags: STATUS reads ffff033e with the forwarded clock stopped, expected rx_in_reset and egress_trained, no receiver or lane bit
    MISS rx_reset_flags: IRQ_STATUS 000001e0 after two rx resets, expected the ingress trained bit and not the egress one
    MISS board_reset_clock_stopped: IRQ_STATUS 00000120 after a board reset with the forwarded clock stopped, link failure bit set
    MISS tx_reset_ingress_retrain: 0 records received, expected 2

After the mends every case is expected to pass. None was run against a
mended tree, except the unit bench, which passes with a trial change (in a
copy of the RTL, not committed) that takes the alignment decision on the
last counted nibble.

## Notes

A CONTROL bit set and cleared by two SPI writes holds its domain for at
least 10.72 us at 6.25 MHz, so the 2 us core reset and the 1 to 4 us tx
reset of the tx reset case, and the 6 us rx reset of the failure case, are
10.72 us and 21.6 us holds at the pins. Both stay within the conditions of
the rules (a tx reset inside the ingress retrain, an rx reset beyond the
4 us quiet time).

`lane_slip_aligned` first moved host lane 7 by one bit once the lanes were
deskewed, and it passed on the present RTL. The lane 7 nibble of the host's
idle headers was zero, as were its neighbours, so the headers still passed
the hunt, their check words failed, and three bad frames reset the rx
domain 1.8 us after the slip. The case now moves lane 15, whose nibble
carries the frame magic, so no word passes the hunt and no frame can count
as bad, which is the state a wrong alignment decision leaves.

The first build of the testbench with these cases grew the largest
generated file from 11.3 to 18.7 MB and its compile past 20 minutes,
because Verilator inlines `idle_step` at each of its call sites. The host
now idles in one process of its own while a case waits (11.8 MB).

## Not checked

The rule that the lane decision is made on a nibble of the counted
run is checked only in the unit bench, since at the pins it occurs in about
one board reset in 500. The top-level case builds the aligned state by
moving a lane. The stale STATUS of one rx soft reset in eight is not forced.
The cases were not run at gate level, and the `-I` flag added to the gate,
coverage and full-rate builds was not exercised.
