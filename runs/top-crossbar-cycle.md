# Top-level suite after the crossbar's select registers

`tests/top/run_cases.sh` was run on `42b814c`, the first commit with the
crossbar's select registers, and failed 5 of 82 runs:

    FAIL header_only_p256: ... first block 7218 ns after its last input word (listed up to 7204)
    FAIL one_stream_p256: ... first block 3597 ns after its last input word (listed up to 3590)
    FAIL late_first_block: ... first block 2537 ns after its last input word (listed up to 2524)
    FAIL lane_stuck1_draining +lane=15: ... detected 4075 ns after the fault (listed up to 4071)
    FAIL tx_reset_unconfirmed_notice: tx reset missed its window: end notice of batch 1 already confirmed at the core

The three latency cases lose the core_clk cycle that the select registers
add to every bank write, plus the frame timing that moves with it. The
lane fault is detected 4 ns later with the same cause as its listed row.
Their ceilings in `tests/top/known_misses.txt` were raised to the measured
figures (`950f470`), and the suite passed at `fbea290` with 78 runs and the
6 listed misses.

In `tx_reset_unconfirmed_notice` the host took the end notice of batch 1
26 ns after `link_tx` sent it, in the same core cycle in which its
confirmation reached batch control, so the testbench had no time step in
which to place the tx reset. Run by hand with `+confirm_delay_ns=100` and
`+confirm_delay_ns=50`, the case found its window ("confirmation not yet at
the core") and passed. The case now runs with 100 ns in
`tests/top/ci_cases.txt` (`fd7d22a`). Without the hold it fails its own
window check, not a design check.

## Planted faults for the new assertions

Each was planted in a copy of the RTL and run with
`TOPTB_TREE=COPY tests/top/run_cases.sh CASES` or the unit bench with
`UNIT_RTL=COPY`.

| Fault | Run | Result |
|---|---|---|
| `held_several` compared with 2 (`c2r_core`) | `basic_mixed` | words-left assertion fires |
| `taken_several` compared with 2 (`c2r_core`) | `basic_mixed`, `header_only_p1` | passes, no batch of one pair |
| lane usable copy loaded from `bases_usable` (`batch_parser`) | front bench | copy assertion fires |
| `heads_at_tails` from the present heads and tails (`c2r_core`) | `basic_mixed` | queue compare assertion fires |
| renumbered term left out of `add_ready` (`link_rx`) | `link_rx` bench | passes |
| the same | `header_sequence_ahead` | received sum assertion fires |
| one more unit in `received_plus` (`link_rx`) | `link_rx` bench | received sum assertion fires |
| second header flag left out of `blocks_sent` (`egress_builder`) | egress bench | header count assertion fires |
| builder ready under reset (`egress_builder`) | egress bench | batch control's reset assertion fires |
