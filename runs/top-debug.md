# Top-level testbench, egress and link fixes

`tests/top/run_cases.sh` was run on the 30 lines of `tests/top/ci_cases.txt`,
each time from a `git archive` copy of the tree so that uncommitted work of
other units stayed out. The first run passed 6 of 30. A monitor bound into
`tb_top` from outside the repository printed grants, drops, bases, seals,
egress jobs, notice confirmations and every chunk the crossbar took, which
located each first wrong event below.

## Causes and fixes

`batch_control` applied any parser drop to the filling record while a half
was filling. The half stays filling after `batch_end` until its seal, and the
parser by then reads the next batch, so a drop of that batch overwrote the
unsealed one. In `malformed_each` batch 0's record became the drop of
batch 1, and batch 0 never ended. A drop now applies to the filling batch
only before its `batch_end`, and a later one gets its own record.

`link_rx` wrote every abort marker with the number after the finished batch,
where the link protocol chapter gives the finished batch itself. The core
then dropped batch 2 in `drop_while_sending`, a batch never sent. Markers now
carry the batch, and the `link_rx` unit bench went from 5 to 15 of 15 (an
illegal header now also counts as a bad frame, as the link chapter states).

`link_tx` could plan a second notice frame while the first one's
confirmation was still in its crossing, which takes one at a time. The
second confirmation was lost, the record ring stopped at it, and the ended
counter read 1 instead of 2. A notice is now planned only when no other is
planned, on the line or confirming.

The egress FIFO showed a frame to the transmitter only once closed, so the
first block header waited for 64 words (32 core cycles) to be written. The
first data frame of a batch now closes at 8 words:

```
int64_aligned   seal 135,648,926 ps   first frame at the pins about 136,330,000 ps   (before)
clock_stop      seal 135,872,912 ps   first frame at the pins about 136,156,000 ps   (after)
```

After a core reset the egress FIFO's flush handshake is still running, and
batch control waited for the host to report its receiver untrained before
it released the egress. A core reset retrains neither link, so at 64fb19e
`core_reset_mid_batch` sealed both batches of the new epoch and sent
neither. That flush now ends as soon as the link reports trained.

After an rx reset, `rx_next_start` reached `link_rx` only after the reset,
because its crossing restarts with the rx domain, so `rx_next` started at 0
and the first idle frame gave a second drop notice for an ended batch. It now
follows `rx_next_start` until the first check word.

## Results

| Case group | First run | After the fixes |
|---|---|---|
| `malformed_each`, `drop_while_sending` | notice order, batch one above | pass (`malformed_each` with fix 1 below) |
| `int64_aligned`, `narrow_*_8`, `late_single_row` | 2,115 to 2,770 ns | 1,324 to 1,848 ns, pass |
| `basic_mixed`, `round_robin_*`, `rows_*`, `narrow_bytes_32` | time-out | pass with the credit control fix of that unit (`basic_mixed` with fix 1) |
| `rx_reset_mid_batch` | reason 1, expected 7 | pass |
| whole list at HEAD 27e937f | 6 of 30 | 19 of 30 |
| the same with fixes 1 and 2 below in a local copy | | 27 of 30 |

At HEAD the worst latency of a passing case is 1,848 ns (`narrow_bytes_8`).
With fix 1 it is 1,915 ns (`malformed_each`, batch 0), of which the prefix
sum takes 0.78 us between `rows_done` and `bases_valid`.

## Not fixed here

1. The cursor engine keeps `bases_valid` high from the previous batch until
   its next prefix sum starts, and the parser takes that level right after
   `rows_done`. The second batch in flight then scatters with the old bases:
   the staging assertion "forwarded bytes overlap a write" in seven cases and
   wrong words in `core_reset_mid_batch`. Clearing `bases_valid` on
   `batch_start` passes all eight.
2. The testbench waits for the card to close a `clock_stop` batch as soon as
   its first frame is sent, before the cut at half of the batch, so the clock
   is never stopped. Waiting only after the fault was applied passes the case.
3. Header-only batches (`header_only_p1`, `_p2`, `_p256`) stop at the last
   unit: the work gate counts the 2,048 prefix slices that wait for the bases
   as queued work and never grants the unit that completes them. Without the
   deadlock they would still need 512 cycles of slices after the bases, more
   than 2 us, so the latency target is not met for them.

4. At 64fb19e `malformed_each +seed=5` shows rows of a batch dropped in the
   middle of its partition IDs in the next batch's block (3 rows instead of
   1): the cursor engine leaves its row phase only through `rows_done`, so
   the next `batch_start` does not clear it. With fixes 1 and 2 and the
   core reset fix above, 26 of 30 pass at 64fb19e.

The tx reset with two unconfirmed notices and a lost egress frame are still
not exercised by any case.
