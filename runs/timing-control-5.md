# Batch control timing, fifth pass

The worst core_clk input of batch control in run 53 was a round trip within
one cycle. `filling` left batch control, went through `queue_own`,
`bases_known` and `table_write` in `c2r_core` to form `control_bases_valid`
and `control_oversize`, and came back as `bases_valid` and `oversize` into
`overflow_open`. From there it reached the `half_state` enables, the record
states, `grant_open`, `drop_open` and the resets of `filling` and
`idle_run`. The path carried two cross-unit routes:

```
seed 4, run 53                                   cumulative ns
   clk-to-q   0.40 core.control.filling
   route  2.70 ns
   logic      3.28 core.queue_own
   logic      4.05 core.bases_known
   logic      4.54 core.table_write
   route  3.27 ns
   logic      7.99 core.control.oversize
   logic      9.42 core.control.filling
   logic      9.94 core.control.half_next
   logic     10.74 core.control.half_next
   logic     11.40 core.control.half_state[0]
   setup     11.99 core.control.half_state[0]
```

The same path ended in `record_state[3]` (11.68 ns), `grant_open` (11.07),
`drop_open` (10.98) and the `filling` reset (10.40) on seed 4 of run 53, in
`half_state[0]` (10.69) and `record_state[0]` (10.36) on seed 3, and in
`record_state[3]` (10.48) on seed 5 of the third trial.

## Cause and fix

**Bases registered in the core.** `control_bases_valid` is now `filling`
ANDed with `bases_written`, a register in `c2r_core`, and `control_oversize`
is a register. Both are loaded from the next values of the terms that they
replaced (`filling_bases_next`, `bases_known_next`, `epoch_match_next` and
`bases_oversize_next`, which now also load the old registers). `filling` is
taken out of the register, because its next value is formed in batch
control. The term `readout_epoch != filling_epoch` becomes
`!epoch_match_next`.

The next value of `heads_at_tails` is a 28-bit compare after the head
select, which hangs on `filling` through `queue_found`. It is not used.
A table write in the current cycle makes the register low in any case, and
without one the next heads are the tails (`queue_stale`) or the current
heads. Because a head never passes its tail, the heads are at the tails in
the next cycle exactly when no entry is pushed and they are there now or the
queues are stale. `filling` therefore reaches `bases_written` through
`queue_found`, `queue_stale` and `filling_bases_next` only, inside the core.
Batch control sees `filling` from its own register and two registers from
the core, and `overflow_open` is one LUT from them.

The push condition of the block table queues, written three times before,
is the wire `queue_push`.

**Oversize drop applied last.** In `half_next` the filling half tested
`overflow_open` first. The test now sits in the last select of
`half_state`, beside the parser's drop:
`(drop_filling || overflow_open) && half_state[h] == HALF_FILLING`. No
sweep can pick a filling half, because `sweep_go` picks only a half in
`HALF_DROPPED` or `HALF_ABORTED`, so nothing after the case statement
changed a filling half that overflowed. The record states, `grant_open` and
`drop_open` were left as they were, because their late term is now a single
LUT from registers.

The behaviour of batch control and of `c2r_core` at their ports is
unchanged cycle for cycle.

## Assertions and plants

`c2r_core` asserts, outside reset, that `control_bases_valid` equals the
expression it replaced and that `control_oversize` equals
`filling_bases ? filling_oversize : bases_oversize`. Each fault was planted
in a copy of the RTL and run with
`JOBS=3 TOPTB_TREE=<copy> tests/top/run_cases.sh <cases>`:

| Fault planted in `c2r_core` | Cases run | Result |
|---|---|---|
| `control_oversize` loaded from `bases_oversize`, not its next value | `basic_mixed`, `oversize_65537`, `table_queue_overlap` | fired in `oversize_65537` |
| heads at tails term reduced to `queue_push == '0` | `basic_mixed`, `table_queue_p256`, `table_queue_overlap`, `bases_before_grant` | fired in the first three |
| `!table_write` in place of `!queue_found` | `basic_mixed`, `header_only_p1`, `one_word_batch`, `oversize_wrapped_buffer` | fired in all four |
| `!queue_found` left out | `basic_mixed`, `oversize_65537`, `table_queue_overlap` | not caught |
| `queue_push == '0` left out | `basic_mixed`, `oversize_65537`, `table_queue_overlap` | not caught |
| `bases_known` in place of `bases_known_next` | the seven cases of the second and third rows | not caught |

The `!queue_found` term cannot change the value in a reachable state. A
queue found in a cycle is not empty, so `heads_at_tails` and `queue_stale`
are low, and the epochs cannot part in that cycle because a grant needs
`filling` low and `rows_done` needs empty queues. The last two faults need
an entry pushed, or the bases rising, in a cycle where every other term is
already true, and none of the cases run has that cycle.

The half state change is combinational and was proved equal to the
previous module with Yosys (`read_slang` of both versions, the old one
renamed, then `proc`, `memory`, `equiv_make` with `half_next` left
unmatched, `equiv_simple -seq 2`, `equiv_induct` and
`equiv_status -assert`). All 682 equivalence cells were proven. With
`overflow_open` left out of the new select, 8 cells of `half_state` stayed
unproven and the status check failed. The script was run from the build
folder and is not committed, because it reads a copy of the previous RTL.

## Results

| Check | Before | After |
|---|---|---|
| seed 4 `half_state[0]` CE, run 53 | 11.99 ns | not placed and routed |
| `batch_control` out of context, seed 1 | 143.99 MHz, 611 LUT4, 235 FF | 148.04 MHz, 599 LUT4, 235 FF |
| worst path out of context | `issue` through `confirm` into `half_state[0]` CE, 1.65 ns logic, 5.29 ns routing | `record_state[1]` through `job_drain` and `job_half` into `half_state[0]` CE, 1.84 ns logic, 4.92 ns routing |
| `make lint` | | clean |
| `tests/unit/egress/run.sh` | | 18 passed, 0 failed |
| `JOBS=3 tests/top/run_cases.sh` | | 78 passed, the 6 listed misses, 0 failed, in 491 s |

The top-level suite was also run on a copy of the tree before these
changes (`TOPTB_TREE`). Every case log of the two runs is the same line for
line, apart from Verilator's closing lines of wall time and speed, so the
cases see the same cycles.

The out-of-context runs are
`OUT=build/ooc/NAME SEED=1 UNITS=batch_control sh flow/ooc/egress.sh`, the
first on a copy of the tree before these changes. That flow takes
`bases_valid` and `oversize` from ports, so it does not time the round trip
through the core, and its gain comes from the half state select alone.

## Not done or not checked

- The full chip was not placed and routed, so the effect on the seed 3 and
  seed 4 paths is not measured.
- `c2r_core` was not synthesized on its own, so the LUT count of the two new
  registers and their next-value logic is not known.
- The job offer path into `half_state` (`record_state` at the issue pointer
  through `job_drain` and `job_half`) is now the worst path out of context.
  It was not changed.
