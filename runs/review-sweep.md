# Review of the written flag: two written drops in a row

## Cause

The written flag frees a dropped half at once only when no chunk reached
it. A batch dropped after chunks of its values were taken still costs a
512-cycle sweep (5,461 ns), and sweeps run one at a time. When two such
batches come in a row, both halves are swept and the next batch waits for
the first sweep to end. `written_drops_in_a_row` drops batches 1 and 2 (64
rows of one int64 column) for their length at the end of the walk, after
their value words went to the crossbar, and then sends a short batch 3.

    MISS written_drops_in_a_row: batch 2: first block 3636 ns after its last input word
    latency: 1 batches measured, worst 3636 ns, 0 exempt around faults
    checks 525, misses 1, bad egress frames 0, stray words 0, new epochs 0

The testbench numbers batches from 0, so its batch 2 is the case's batch 3.
Blocks and notices match the model. A copy of the RTL with a print of the
sweeps and releases in `batch_control` (not committed) gave these times:

| Event | Time (ns) |
|---|---|
| batch 1 dropped, half 0 written | 135,436 |
| sweep of half 0 starts | 135,585 |
| batch 2 dropped, half 1 written | 137,910 |
| batch 3 granted half 0 | 141,067 |
| sweep of half 1 starts | 141,078 |

The grant comes 514 cycles after the sweep of half 0 starts. No fix is
built. Sweeping only the words of the dropped batch's blocks, whose total
is known from the bases before any chunk is taken, would take at most a
tenth of the batch's input time. The case is listed in
`tests/top/known_misses.txt`.

## Runs

    JOBS=3 tests/top/run_cases.sh written_drops_in_a_row bases_before_grant
    TOPTB_TREE=<copy with the print> JOBS=3 tests/top/run_cases.sh written_drops_in_a_row \
        "tx_reset_mid_drain +ppm=-50" "malformed_each +seed=1" core_reset_mid_batch \
        rx_reset_mid_batch drop_while_sending
    tests/unit/egress/run.sh
    flow/lint.sh

| Case | Result |
|---|---|
| written_drops_in_a_row | listed miss, 3,636 ns |
| bases_before_grant | pass, 1,822 ns |
| tx_reset_mid_drain +ppm=-50 | pass, 1,021 ns, aborted half 0 swept (written) |
| malformed_each +seed=1 | pass, 1,955 ns, batches 4 (narrow, slices only) and 9 swept, four drops freed at once |
| core_reset_mid_batch | pass, 1,839 ns |
| rx_reset_mid_batch | pass, 1,812 ns, the dropped half freed at once |
| drop_while_sending | pass, 1,835 ns |
| `tests/unit/egress` | 18 of 18 pass |
| `flow/lint.sh` | clean |

The five existing cases ran on the copy with the print, whose only change
is the `$display`. `make test`, the other unit benches and the rest of
`ci_cases.txt` were not run.
