# Work gate, drop, tx flush and bytes-in counter

Four faults were reproduced on a `git archive` copy of `e4d118a` with a
testbench copy outside the repository. It reads counter 0x110 at the end,
counts the pairs read from the ingress FIFO, reports every `drop_held` that
clears a nonzero `batch_words_left`, and can run a core reset followed by a
tx reset while the ingress retrains. The same cases were then run on the
mended tree.

## Prefix-only batch stalls the ingress

A small batch is followed by a batch of one 2-byte column and one nullable
variable column whose tails are all empty, so every row is a 5-byte prefix of
two slices. A lane emits slice by slice over its rows, so slice 1 of the early
rows waits until slice 0 of the last rows is written. With the FIFO empty and
no credit left at the host, each lane held about 154 completed slices that
could drain only with the withheld unit, and the starved term of `gate_open`
compared that backlog with 94 cycles:

```
MISS p1_700_1: time-out after 433 us: 1 of 2 records received, 1 batches in flight
```

Each metadata lane now registers `slices_waiting` (nothing pending, or the
emit slice incomplete with no command staged or arriving and no null merge
under way). `front_path` ANDs the four flags into `work_waiting`, and
`credit_control` registers it beside `starved`, where it opens the starved
term as a backlog of at most 94 cycles does. The priced term is unchanged.

## A drop clears the next batch's words left

Batch A (21 rows, length field one word off) is dropped with reason 3 and
batch B (1,415 rows, a nullable 2-byte column and tails of 0 to 16 bytes)
follows at once. When A and B wait in the FIFO behind a batch that keeps the
parser in FINISH, B's first pair reaches the front's input slots before the
parser drops A, and the drop cleared B's count:

```
139467354: PROBE drop clears 1624 words left of batch 2
MISS p2x_1: time-out after 507 us: 2 of 3 records received, 1 batches in flight
```

`drop_held` is now set only when `batch_drop_sequence` equals
`reading_sequence`. Consecutive batches always have different numbers.

## tx reset while the ingress retrains

Batch control waited after a tx flush until it saw the host's trained flag
fall and rise, and that flag reaches the core only in good ingress frames.
After a core reset the ingress retrains for 130 us, so a tx reset in that time
left the egress held for good:

```
MISS p4: time-out after 900 us: 0 of 2 records received, 2 batches in flight
```

The wait now also ends, with `tx_trained` high, 938 core cycles (10 us) after
the flush. That is the transmitter's own limit on its training, counted from
the earlier end of the tx reset. The assertion on the registered limit flag
fired in the egress unit bench when the flag was planted to rise one cycle
into the wait.

## Bytes-in counter

`pair_taken` left out only the core's own flush marker. It now leaves out
every pair with `abort` set. Markers carry no credit units.

## Results

| Case | Before | After |
|---|---|---|
| small batch, then 450 prefix rows, P = 1 | time-out | ends, 902 ns |
| small batch, then 700 prefix rows, P = 1 | time-out | ends, 849 ns |
| small batch, then 700 prefix rows, P = 256 | time-out | ends, 2,636 ns (over 2 us) |
| 450 and 300 prefix rows, P = 256 | 2,982 and 2,409 ns | same |
| 300 prefix rows, P = 1 | 915 ns | 915 ns |
| drop then B, 20 pairs, seeds default and 7 | 40 pass, no clear of B | 40 pass |
| prefix batch, drop, then B, 12 lines | B's count cleared in 12, 6 time-outs (2-byte column) | no clear of B, 12 pass |
| core reset, tx reset written 21 us after its end, two batches (2 lines) | time-out, no record | pass, worst 1,006 ns |
| `lost_frame_credit`, 0x110 | 15,552 bytes, 971 pairs and 1 marker | 15,536 bytes |

`JOBS=4 make -j4 test` on the mended tree passed in 10 min 48 s: 57 top-level
runs pass with the six listed misses of main, 14 unit benches with
`table_queue_overlap` listed, and 4 of 4 planted bugs caught.

Out of context, seed 1, before (`e4d118a`) and after:

| Run | Before | After |
|---|---|---|
| `flow/ooc/link.sh` core_clk | 133.53 MHz, 4,561 LUT4 | 140.61 MHz, 4,499 LUT4 |
| `flow/ooc/egress.sh` batch control | 143.66 MHz, 224 FF | 155.01 MHz, 235 FF |
| `flow/ooc/front.sh` | 112.27 MHz, 13,438 LUT4 | 109.39 MHz, 13,412 LUT4 |

Both front end runs end at `parser.offsets_failed`, behind the input pair
(README known issue "Front end out of context"), not at the new flag. The link harness now drives
`work_waiting`, and still leaves `work_step` undriven.

## Not checked

The mended tree carries all four mends, so the drop cases after the mend
would also pass on the new starved term alone. The probe line shows that the
clear itself is gone. The new flag does not see a section start that the
parser has still to make or pairs held in the front's input slots, so in
those few cycles the starved term can grant up to two units early. No case
measures this. The P = 256 prefix batches end but miss 2 us, as
`header_only_p256` does. A host whose receiver trains later than 10 us after
a tx reset would lose the first frames after the hold falls, which the loss
rules cover. No case runs this.
