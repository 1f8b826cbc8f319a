# Drops missed by the parser and the receiver

Six faults of the batch parser and `link_rx` were reproduced before the
mends and run again after them. The top-level probes were cases written with
the reference model into the build folder, run by a copy of
`tests/top/run_cases.sh` whose testbench copy can set image format 2 on the
data frames after a batch's first and raise the batch header's sequence by
one. The copies are not committed, and the committed cases come with the
verification of these faults. The RTL before the mends is `e4d118a`.

## Causes and mends

After a drop the parser discarded the batch's remaining words and took
every abort marker on the way. When the link closed the dropped batch with a
marker and the next batch lost its first frame, the next batch's marker was
swallowed too and it got no notice. A marker now ends the discard. The marker
of the dropped batch is taken, and any other is left for the idle state, which
reports it. The sequence compare is registered while the marker waits at the
head, so nothing new lies on the take.

A data frame's image format was kept only for status, so frames of format 2
were taken. The receiver now compares the format in its header stage, never
keeps such a frame and closes the batch with reason 2. The parser numbered a
batch from its header, so a header whose sequence differed from its frames'
renumbered the batch. The receiver now compares the header's sequence in a
first frame's payload word 0 with the frame's, rolls a mismatching frame back
at its check word and writes a marker with reason 3 (2 when header byte 0 is
not 1).

The value buffer flag took `offset[N]` as 17 bits and read a wrapped
round-up as an empty buffer, which skipped the section and gave reason 3 for
an oversize batch. The flag now tests all 32 bits. A first pair that was also
the batch's last was taken in IDLE without a look at its last tag, which
gave reason 1. IDLE now drops it with reason 3. The registers read by the
slices-per-row assertion had no reset and fired it out of reset with a
random start state. They now take the reset.

## Results

Top-level probes (`JOBS=4`, one build each), and the parser alone with
Verilator `--x-initial unique`, `+verilator+rand+reset+2`, eight seeds:

| Probe | Before | After |
|---|---|---|
| batch n dropped at word 8 (reason 4), n + 1 fails the CRC of its first frame | n + 1 closed only as lost | drop, reason 1 |
| the same, first frame of n + 1 lost | n + 1 closed only as lost | drop, reason 1 |
| frames after the first of image format 2 | end notice | drop, reason 2 |
| header sequence one above the frames' | n closed only as lost | drop for n, reason 3 |
| `offset[N]` of 131,057, 131,063, 131,066, 131,072 bytes | reason 3 | reason 6 |
| `offset[N]` of 131,056 and 131,073 bytes | reason 6 | reason 6 |
| batch of one 16-byte word | reason 1 | reason 3 |
| parser out of reset, no traffic | "a section completes 17 slices a row" (17 to 53) at 208 ns | no assertion in 200 cycles |

    FAIL p17_131063: MISS p17_131063: batch 1 drop: reason 3, expected 6
    pass p17_131063 (728 checks, 2 batches measured, worst 1322 ns, 0 exempt around faults)

Out of context on seed 1, before and after:

| Run | Figure before | Figure after | LUT4 before | LUT4 after |
|---|---|---|---|---|
| `flow/ooc/front.sh`, clk at 125 MHz | 112.27 MHz | 108.28 MHz | 13,438 | 13,419 |
| `flow/ooc/link.sh`, rx_sclk, tx_sclk, core_clk | 169.89, 174.09, 133.53 MHz | 174.31, 177.78, 137.70 MHz | 4,561 | 4,601 |

The front end's worst path is the known one both times, from a read slot
copy of the input pair to the parser's offset fault register (8.91 ns
before, 9.23 ns after), and none of the new logic is on it.

## Not checked

A probe in which n + 2 also loses its first frame ends n + 1 with reason 1,
but then times out, because the testbench spoils the headers of its idle
frames too until its next data frame, so the card sees no good frame for
4 us and resets the rx domain. The testbench was not changed. Only seed 1
was placed out of context, and the whole design was not placed and routed.
