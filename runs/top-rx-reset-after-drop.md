# rx soft reset between batches after a drop

## Case

`rx_reset_after_drop` is written by `tests/top/make_link_cases.py`: four
batches, 0, 2 and 3 of workload width 32 with 24 rows and skew p4, and 1 of
width 64 with 40 rows and skew p8. The first frame of batch 1 has a bad CRC, so the card drops batch 1 with reason 1 (frame).
Batch 2 ends. Before batch 3 the host makes an rx soft reset of about 21 us
(`rx_reset_quiet`, a STATUS read inside it) and sends idle frames naming
batch 3 until the link has trained again. Batch 3 then ends.

`link_rx` loads `rx_next` from `rx_next_start`, which is the core's
`next_batch`: with no batch being read, the number after the last batch the
parser ended or dropped. Here that is 3, the number in the idle frames, so no
marker follows. A restart number of 2 would put the idle frames one ahead,
and their marker would drop batch 2 again after its end notice. A restart
number more than three below the idle frames' number gives no marker at all,
so the case shows the restart number only within that window.

## Runs

`tests/top/run_cases.sh rx_reset_after_drop` on the tree committed as
`3aa3faa`:

    pass rx_reset_after_drop (1181 checks, 2 batches measured, worst 1329 ns, 1 exempt around faults)

The same command in a copy of `b8d6672` with the new case folder and
`rtl/core/c2r_core.sv` line 189 changed to
`if (!(batch_drop && batch_drop_ready)) settled_next <= batch_drop_sequence + 1'b1;`,
so that `settled_next` follows the last drop on every cycle without one:

    drop notice (reason 1) for closed batch 2, 1 behind the oldest open batch 3, ignored
    MISS rx_reset_after_drop: reason 1 drop counter 2, expected 1
    RESULT FAIL rx_reset_after_drop at 554834168 ps

Before this case, that change passed every case of `tests/top/ci_cases.txt`
and every other check of `make test`. The other cases with an rx reset
between batches (`rx_reset_no_failure`, `rx_reset_flags`,
`lane_slip_aligned`) make it before batch 0. There the changed design
restarts from 1, since the parser's drop number starts at 0, and the idle
frames' number 0 is behind it, which gives no marker either.

`python3 scripts/mutants.py run 5` plants the same change as row 5 of
`tests/mutants/table.csv` (operator `invert-if-statement`) and runs the case:
caught (exit 1) in 72 s, with the same MISS line in the case log.

`.ci/run` from a clean clone with an empty HOME and environment:

| Commit | Time | Top-level runs | Planted bugs | `front` bench |
| --- | --- | --- | --- | --- |
| `3aa3faa` | 444 s | 79 passed, 6 listed | 5 caught, 0 survived | 84 passed |
| `5d98cc8` | 431 s | 79 passed, 6 listed | 5 caught, 0 survived | 84 passed |

In both, `rx_reset_after_drop` passed the top-level testbench with 1,181
checks and the `front` bench, which runs every case folder, with 1,114.
