# Sweep of a dropped half up to the highest word written

## Cause

A dropped or aborted half that a chunk had reached was swept whole, 512
cycles (5,461 ns), and sweeps run one at a time. In
`written_drops_in_a_row` batches 1 and 2 (64 rows of one int64 column) are
dropped for their length after their value words were taken, so both
halves were written, and the short batch 3 waited for the first sweep. Its
first block left 3,636 ns after its last input word (design review row 48).

## Fix

- A batch writes its half only below its total size, because its blocks
  start at byte 0 and follow each other. The core forms, for every take,
  the highest bank word that its chunks reach (bits 15:7 of each chunk's
  last byte address) in four register stages, and batch control keeps the
  largest for each half beside the written flag, cleared with it.
- `sweep_start` carries `sweep_top`. Every bank clears bank words
  `sweep_top` down to 0 of the half, `sweep_top` + 1 cycles. The address
  still counts in LUTs, now downwards, and the end test is the compare of
  the address with 1, registered a cycle ahead. The sweep after reset
  still clears 512 words of both halves.
- Simulation assertions in `c2r_core` at every `sweep_start`: no take for
  the swept half is still in the four stages, and no bank holds a byte
  written above `sweep_top` (`highest_written` of the `written` record in
  `staging_bank`). The grant assertion is kept and now also catches words
  left above a top that was too low.
- `tests/unit/staging_bytes` case "sweep up to its top word and no
  further", and the `egress` bench's staging model sweeps up to the top and
  checks the top of a written dropped half. Two rows in
  `tests/unit/plant.sh` force the top one word low.
- No row of `tests/mutants/table.csv` anchors a changed line.

A monitor bound to `batch_control` for one run only (not committed,
`TOPTB_EXTRA`) printed the sweeps:

    written_drops_in_a_row:  135584 ns: sweep of half 0 up to bank word 3 starts, ends 135638 ns
                             138048 ns: sweep of half 1 up to bank word 3 starts, ends 138102 ns
    malformed_each +seed=1:  sweeps up to bank words 1 and 2
    clock_stop_mid_batch:    sweep of half 1 up to bank word 19
    tx_reset_mid_drain:      aborted half 0 swept up to bank word 511 (5,472 ns, as before)

## Runs

Every command ran under `taskset -c 0-2`.

    TOPTB_TREE=<rtl of 0b96b11> JOBS=3 tests/top/run_cases.sh     # before
    JOBS=3 tests/top/run_cases.sh                                  # after, RTL of 351c646, case still listed
    JOBS=2 tests/top/run_cases.sh                                  # after, 351c646 with the list updated
    tests/unit/{staging_bytes,staging,secded,egress}/run.sh
    tests/unit/plant.sh staging_bytes egress
    python3 scripts/mutants.py run 2; python3 scripts/mutants.py run 3
    flow/lint.sh
    flow/synth.sh at 0b96b11 and at 351c646
    yosys synth_ecp5 -nowidelut of batch_control and staging_bank alone, before and after

```
before: 3 listed misses ... 39 passed, 0 failed (wall time 215 s)
after:  FAIL written_drops_in_a_row: passes but is listed as a miss, take it off tests/top/known_misses.txt
after:  2 listed misses ... 39 passed, 1 failed (wall time 237 s)
final:  pass written_drops_in_a_row (523 checks, 1 batches measured, worst 1622 ns, 0 exempt around faults)
final:  2 listed misses ... 40 passed, 0 failed (wall time 252 s)
staging_bytes: pass sweep up to its top word and no further (519 checks) ... 11 passed, 0 failed
staging: 23 passed, 0 failed; secded: 12 passed, 0 failed; egress: 18 passed, 0 failed
plant: fault 10 (egress, core/batch_control.sv): caught, 9 passed, 9 failed
plant: fault 11 (staging_bytes, core/staging_bank.sv): caught, 10 passed, 1 failed ... 0 survived
mutants: row 2 caught (exit 1); row 3 caught (exit 1)
lint: clean
```

First-block latency in ns (batch index of the testbench in brackets). No
other line of `ci_cases.txt` changed its latency line in any batch.

| Case line | Before (0b96b11) | After (351c646) |
|---|---|---|
| `written_drops_in_a_row` | 3,636 (2), listed miss | 1,622 (2), pass |
| worst of every other line | 1,955 (`malformed_each`) | 1,955 (`malformed_each`) |

`written_drops_in_a_row` counted 523 checks after against 525 before, with
no miss other than the latency.

| Unit alone, `synth_ecp5 -nowidelut` | LUT4 | CCU2C | FF |
|---|---|---|---|
| `batch_control`, before | 444 | 0 | 146 |
| `batch_control`, after | 508 | 4 | 173 |
| `staging_bank`, before | 432 | 0 | 326 |
| `staging_bank`, after | 431 | 0 | 327 |

| Whole design, `flow/synth.sh` | LUT4 | CCU2C | FF | EBR | LUT4 by unit |
|---|---|---|---|---|---|
| `0b96b11` | 38,873 | 3,925 | 26,568 | 176 | 49,715 |
| `351c646` | 39,145 | 3,954 | 26,697 | 176 | 50,045 |

The new registers are the four stages of the core (87), the tops and
`sweep_top` in batch control (27) and `sweep_last` in each bank (16), 130
against the 129 flip-flops added. Of
the 330 LUT4 by unit, 384 fall on "top and unassigned", where the core's
stages go, and 128 on the banks, whose sweep address now loads `sweep_top`
instead of a constant. Credit control and the registers came out 225
smaller with no change, so the split between units is partly mapping noise.

## Checks seen to fail

- `staging_bytes` with the bank's sweep started at `sweep_top - 1`: "sweep
  to word 37 took 37 cycles, 38 expected" and "half 1 word 37 holds
  9b000026f235150000".
- `egress` with batch control's `sweep_top` one below the half's top: 9 of
  18 cases fail, "dropped half of 22 words swept up to bank word 0, 1
  expected" and "half 0 granted holding 17 words".
- Top level, a copy of the tree with the reach of every take one word low:
  the sweep assertion stopped `malformed_each +seed=1` ("sweep of half 1
  stops at word 1, bank 10 holds a byte written in word 2"),
  `clock_stop_mid_batch` and `tx_reset_mid_drain`. In
  `written_drops_in_a_row` the takes of bank word 0 wrapped to 511, so the
  halves were swept whole and the case missed the latency at 3,636 ns
  again. `malformed_each +seed=5` sweeps no half and passed.

## Not run or open

- Packing, place and route, `make ooc`, `make coverage`, `make model`, the
  reference model tests and the unit benches that compile none of the
  changed files were not run. No timing figure exists for the core's four
  stages, which load the chunk inputs with one more register each.
- `sweep_top` is a 9-bit net from batch control to all 16 banks, beside
  `sweep_half`. It is used only on `sweep_start`, but it adds to the nets
  that run over all four RAM rows.
- An aborted half is swept up to the top of its whole batch, even when the
  egress had cleared part of it.
