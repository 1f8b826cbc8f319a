# Dropped halves freed without a sweep when no write reached them

## Cause

Batch control swept every half whose batch was dropped or aborted after its
grant, 512 cycles (5,461 ns) each, and sweeps run one at a time. Most drops
in the short cases come from a fault found before the batch's bases, so no
chunk of the batch was ever taken and the half was still all zero. The next
batch waited for the sweep all the same. `bases_before_grant` (two drops
after their grants) left its first block 5,616 ns after its last input word,
and `malformed_each +seed=1` 5,244 ns for batch 9, against the 2,000 ns
limit.

## Fix

- `batch_control` keeps a written flag for each half. The core gives it
  `chunk_taken` (the crossbar's `crossbar_ready` with any valid chunk), and
  the flag of `filling_half` is set on it. The crossbar takes `fill_half`
  with the chunk, so the flag covers writes still in the crossbar and bank
  pipelines. It is cleared when the half's sweep starts, when the egress
  issues the end notice of a drained batch (every word read is cleared to
  zero) and by reset.
- A dropped half still waits for `crossbar_idle` to settle and an aborted
  half for its fill to end and the egress reads to stop. Then it is swept if
  the flag is set and freed at once otherwise.
- Simulation assertion in `c2r_core`: at every grant, no word of the granted
  half in any bank holds a byte written since its last sweep or clear (the
  `written` record of `staging_bank`, counted by `words_written`).
- Row 2 of `tests/mutants/table.csv` follows its line, renamed from
  `sweep_ready` to `release_ready`.

`batch_control` alone with `synth_ecp5 -nowidelut`: 431 LUT4 and 144 FF at
`57e74a7`, 444 LUT4 and 146 FF with the flag. The whole design
(`flow/synth.sh`) gave 38,872 LUT4, 3,929 CCU2C and 26,566 FF on main at
`1882b4a` and 38,873 LUT4, 3,925 CCU2C and 26,568 FF at `bf3d6b5`, 176 EBR
in both, so the change is lost in the mapping noise.

## Runs

    JOBS=3 tests/top/run_cases.sh                 # before, 57e74a7
    JOBS=3 tests/top/run_cases.sh                 # after, 6eb7784
    tests/unit/egress/run.sh
    tests/unit/plant.sh egress
    python3 scripts/mutants.py run 2
    flow/lint.sh

Every command ran under `taskset -c 0-2`.

```
before: 4 listed misses ... 37 passed, 0 failed (wall time 178 s)
after:  pass malformed_each +seed=1 (634 checks, 2 batches measured, worst 1955 ns, 0 exempt around faults)
after:  pass bases_before_grant (530 checks, 1 batches measured, worst 1822 ns, 0 exempt around faults)
after:  2 listed misses ... 39 passed, 0 failed (wall time 341 s, shared machine)
egress: 18 passed, 0 failed
plant:  fault 9 (egress, core/batch_control.sv): caught, 8 passed, 10 failed ... 0 survived
mutants: row 2 caught (exit 1)
lint: clean
```

First-block latency in ns (batch index in brackets). No other line of
`ci_cases.txt` changed in any batch.

| Case line | Before (57e74a7) | After (6eb7784) |
|---|---|---|
| `bases_before_grant` | 5,616 (2), listed miss | 1,822 (2), pass |
| `malformed_each +seed=1` | 1,955 (0), 5,244 (9), listed miss | 1,955 (0), 1,903 (9), pass |

Both cases are off `tests/top/known_misses.txt`. The margins are thin
(178 ns and 97 ns).

After main was merged into the branch (`c08a0e1`, the staging and secded
benches on the byte-write bank) the full top-level run gave the same result,
39 passed, 0 failed, 2 listed misses, with every batch's latency equal to
that at `6eb7784`. At `c08a0e1` the `egress` (18), `staging` (23) and
`secded` (12) benches pass and `flow/lint.sh` is clean.

A monitor bound to `batch_control` for one run only (not committed) printed
each drop, abort, sweep and release. In `bases_before_grant` both dropped
halves had no write and were freed 53 ns after the drop. In
`malformed_each +seed=1` six batches now get a half before their fault,
because halves come free sooner. Four had no write and were freed at once,
and two were written and swept. `tx_reset_mid_drain` and
`clock_stop_mid_batch` sweep their written halves as before, and
`rx_reset_mid_batch` and the three oversize cases free an unwritten half.

## Checks seen to fail

The skip was forced on for written halves by never setting the flag
(`half_written[filling_half] <= 1'b0`).

- Egress bench (now a row of `plant.sh`): 10 of 18 cases fail, with "half 0
  granted holding 5863 words", "written dropped half not swept" and "aborted
  half not swept".
- Top level, a copy of the tree with the same line: the grant assertion
  stopped `malformed_each` with both seeds ("half 0 granted with 1 words of
  bank 0 written since their last sweep or clear") and `tx_reset_mid_drain`
  (420 words of bank 0). `bases_before_grant`, `drop_while_sending`,
  `rx_reset_mid_batch`, `clock_stop_mid_batch`, `oversize_65537` and
  `core_reset_mid_batch` still passed, because no written half was freed
  and granted again in them.

## Not run or open

- The Murphi link model was not changed. It sweeps every dropped or aborted
  half, and "Link protocol" now says that it leaves the written flag out.
- The change had no review by a second reader.
- Packing, place and route, `make coverage`, `make model`, the reference
  model tests and the ten unit benches that compile none of the changed
  files were not run. The planted-bug harness ran row 2 only.
- A half that is aborted while held after a complete drain is freed without
  a sweep. Only the egress bench covers it, because no top-level case resets
  the tx domain between an end notice and its confirmation.
