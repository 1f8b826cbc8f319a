# Egress bench on the banked block table

The egress builder's block table has a bank for each cursor lane since
`0272430`. The core writes a read-out group a cycle, all four lanes in the
same cycle, with an entry for every partition of the group (empty ones too)
up to the highest group of the readout. The table clear is registered a
cycle after the grant. The unit bench still wrote one partition a cycle on
lane p % 4, wrote all 256 partitions in every batch and cleared the table in
the cycle of the grant. Every lane's occupancy word was therefore rewritten
whole by every batch, so a word left from an earlier batch could never reach
the walk, and no bench check depended on the live flags or on the clear.

## Bench changes

The clear is now registered after the grant and the first table write comes
a cycle after it, as in the core, for every case. `fill_batch` was split
into staging, table writes and the end of the batch, and `fill_groups`
writes a read-out group a cycle on all four lanes up to a given group, with
optional idle gaps between groups. Four cases were added.

| Case | What it drives |
|---|---|
| four lanes written together | 12 random batches of 1 to 256 partitions on both halves at 30% FIFO back-pressure, half of them with gaps, then 256 blocks of 1 to 16 bytes |
| a half reused by a smaller batch | six pairs in half 0: a dense batch over 256 partitions, drained, then a sparse one whose readout ends inside a group of 16 that the first batch occupies above it (partitions 1, 6, 19, 37, 40 and 70 to group 18, partition 64 alone to group 16, four random sets) |
| groups of 16 with one lane occupied | one partition in each group of 16, covering every lane and position, one group occupied in lane 3 only, partition 255 alone and partition 0 alone |
| a sealed table stays whole | the egress disabled while a sealed batch waits in one half and the other half is granted, cleared and written, dense then sparse and the reverse |

    tests/unit/egress/run.sh

| Bench | Cases | Result |
|---|---|---|
| before (`409a492`) | 18 | 18 passed, 0 failed |
| after (`de60b40`) | 22 | 22 passed, 0 failed |

The whole run takes 67,082 cycles against the bench's time-out of
500,000.

## Planted faults

Each fault was planted in a copy of `rtl/` and the bench built on it with
`UNIT_RTL`. As committed, `run.sh` stops at the first failed simulation
assertion of the RTL, which for most faults is the builder's own check of
the occupancy against a flag per partition. To see what each case's own
checks catch, a throwaway copy of the bench ran every case alone after
reset, with `+verilator+error+limit+1000000` so that the RTL's assertions
do not stop it. On the unchanged RTL every case passed in that copy except
the last, which counts the words of the whole run and so fails alone. The
counts of earlier cases below leave it out.

| Fault | `run.sh` as committed | New cases failing on their own checks | Earlier cases failing on their own checks |
|---|---|---|---|
| lane's occupancy word read without its live flag (`group_old = group_memory[...]`) | `[9885] ... occupancy 0000 0001, written directly 0000 0000` | four lanes, half reused, sealed table | none |
| lane's entry selected by `table_address[3:2]` | one batch fails (325 of 1,789), then `[40735] ... words left disagree with the block end` | all four | 16 of 17, all but the full ring |
| walk counts `read_pending` only against the block slots | `0 passed, 2 failed` (one batch, 233 of 1,892, then the time-out) | all four | one batch, random batches, flush mid-drain, batch after the flush |
| walk counts `read_landed` only against the block slots | `0 passed, 2 failed`, as above | all four | as above |
| clear leaves `group_live` | `[9885] ... occupancy 0000 0001, written directly 0000 0000` | four lanes, half reused, sealed table | none |
| clear leaves `group_nonzero` | `[9875] ... occupancy 0000 0001, written directly 0000 0000` | all four | none |
| clear of both halves (`table_clear_half` ignored) | `[12555] ... occupancy 0000 0000, written directly 0000 ffff` | sealed table | none |
| occupancy of a half from the last lane only (`=` for `\|=`) | `[5195] ... occupancy 0000 0000, written directly 0000 0001` | all four | 11 of 17 |
| delayed occupancy write left out of `group_occupied` | `[5195] ... occupancy 0000 0000, written directly 0000 0001` | none | none |

Without its live flag, the half-reused case's first pair sends partition
76 of the earlier batch after partition 70 (`got 000 ... 0065000000c0014c,
want 110 ... 0065000000060001`), since read-out group 19 is never written
and lane 0's word of the group keeps bit 3. The group-of-16 case passes on
this fault because none of its batches reuses a half below an occupied
group. With both halves cleared, the sealed batch's end notice arrives with
no block.

The last fault is caught only by the RTL's assertion. The walk captures the
occupancy at the take, and with the core's timing the take comes at least
two cycles after the last table write (the core's `bases_valid` rises in
the first cycle without a table write and batch control registers it), by
which time `group_nonzero` holds that write. The bench drives the same timing.

## Checks seen to fail

A copy of the bench with one change each, on the unchanged RTL, each case
alone:

| Change | Result |
|---|---|
| one-lane case written up to group 22 instead of 23 | `partition 95 occupied above read-out group 22`, then the blocks miss |
| later batch expected in the other half | `later batch in half 0, first in 0`, six times |
| sealed-table batches expected in one half | `both batches in one half`, twice |
| egress left enabled in the sealed-table case | `words written with the egress disabled`, twice |
| first table write in the clear's cycle | four lanes fails (`word 72 of half 0 read twice`), half reused and the other new cases pass |

## Not run

No RTL changed, so the top-level cases, `make test` and the other unit
benches were not rerun. `tests/unit/plant.sh egress` was run on the
unchanged RTL and reports `3 survived`: faults 8, 9 and 10 of its list no
longer change `core/batch_control.sv` because their lines were rewritten,
which is independent of this bench. Faults 7 and 12 are caught.

A failing case leaves records unconfirmed, so the cases after it wait for a
grant until the time-out, and one run of `run.sh` shows only the first
failing case. The per-case figures above come from the throwaway copy,
which is not committed. The bench drives the core's table writes but not
the core's table queues themselves, which only the top-level cases reach.
