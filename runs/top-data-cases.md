# Data path cases at the top level

Eight top-level cases check rules of "Malformed input" and "Link protocol"
that the design as built breaks. Each drives `c2r_top` at its pins and is
judged at the ports, so each fails now and is meant to pass once the RTL
keeps its rule. No RTL was changed. The cases are written by
`tests/top/make_data_cases.py`, and the testbench's new fault kinds are in
`tests/top/tb_data.svh` ("Verification", section "Data path cases").

A stalled ingress used to show only as the case's time-out, several hundred
microseconds of simulation later. The `progress_watch` kind now fails a case
when a batch is open and no frame has moved either way for 10 us, and names
the open batch with the host's sent count and the grant. The whole case list
was run with

    JOBS=4 tests/top/run_cases.sh

at `dc0142b`: 57 passed, the 6 listed
misses as before, and the 9 new lines failed (wall time 187 s for the runs,
each new case 6 to 11 s).

## How each case fails on the design as built

| Case | Rule | First miss |
|---|---|---|
| `prefix_only_700` | every batch begun ends with a notice; the work gate grants the last unit once Q alone is at most 94 cycles | batch 1 (case 1) open with no frame sent either way for 10100 ns, bound 10000 ns; host sent 32 units, grant 32 |
| `drop_then_long_batch +seed=2` | the drop of a batch never changes the state of the next | batch 5 (case 5) open with no frame sent either way for 10100 ns; host sent 261 units, grant 261 |
| `drop_then_long_batch +seed=3` | as above | batch 1 (case 1) open with no frame sent either way for 10100 ns; host sent 52 units, grant 53 |
| `discard_then_lost_first` | a marker for m finishes m and every batch below it | batch 1 (case 1) open with no frame sent either way for 10100 ns; host sent 21 units, grant 26 |
| `narrow_cut_then_batch` | the next batch after a drop is unharmed, no staging byte written twice | `staging_bank: a byte of word 5 of half 0 written twice` (bank 1), then batch 1 with 26 words wrong and bad-block bitmap `0x0e` |
| `frame_format_2` | a frame of image format 2 drops its batch with reason 2 | record 0: batch 0 end, expected batch 0 (case 0) drop |
| `header_sequence_ahead` | a header sequence other than the frames' gives reason 3 | record 0: batch 0 lost, expected batch 0 (case 0) drop |
| `oversize_wrapped_buffer` | blocks over 65,536 bytes give reason 6 | batch 0 drop: reason 3, expected 6 |
| `one_word_batch` | a last frame that ends before the stated length gives reason 3 | batch 0 drop: reason 1, expected 3 |

In `prefix_only_700` the host had sent 894 of the 906 link words of the
700-row batch in 14 frames and held no credit for the last 12 words. In
`discard_then_lost_first` the card dropped batch 0 with reason 4 while the
host had sent 3 of its 10 frames. The host then sent the seven frames of
batch 1 whose first frame it had spoiled, and no notice for batch 1 came.

In `narrow_cut_then_batch` the design's assertion fired 56 times, the first
in the good batch of the first pair. Batches 1 and 13 also came out with
wrong block words at the ports, for example

    MISS narrow_cut_then_batch: batch 1 word 25: 5c324b0000000000, expected 5c324b0010000200

and with uncorrectable errors in their end notices' bitmaps. The eight good
batches alone, without the cut batches ahead of them, pass with no assertion.

`header_sequence_ahead` also shows the symptom of the rule. The card sent
the blocks of batch 0 under the number 1, which the host took as data of a
batch not in flight, and batch 0 was closed as lost.

## Seeds of drop_then_long_batch

The drop meets the next batch's first pair in the parser only at some phases
of the stream. With 21 pairs, seeds 1 to 4 stopped at pairs 13, 3, 1 and 1.
The committed case has four pairs, one for each way of ending the dropped
batch (stated length one word short, stream one word short, stated length
one word long, two words past the stated length). Over seeds 1 to 6, seeds
3 and 4 stop at the first pair and seeds 2 and 5 at the third, while seeds 1
and 6 pass, so CI runs seeds 2 and 3.

A probe bound into a separate build (not committed) printed `drop_held`
and the words left in `c2r_core` at every first pair and every registered
drop. With seed 3 the drop of batch 0 was registered one core cycle after
batch 1's first pair was taken, and it cleared batch 1's count:

    PROBE 137686132 drop_held 0 taken_first 1 words_left_held 0 batch_words_left 1609
    PROBE 137696798 drop_held 1 taken_first 0 words_left_held 1609 batch_words_left 0

With seed 1, which passes, the drop of batch 2 came three cycles after
batch 3's first pair and cleared its count of 1,520 words as well, yet
batch 3 ended. The ports therefore show the cleared count only when the
batch that lost it also holds slices that cannot drain without more input,
and a mend that left the count wrong could still pass a seed.

## Checks seen to fail, and not

Each new check was seen to fail on the design as built, as listed above.
The progress watch was also seen to stay silent on healthy runs:
`drop_then_long_batch` with seeds 1 and 6 passed with the watch armed, and
so did the good batches of `narrow_cut_then_batch` alone.

Not run or not shown:

* No case was run on a mended RTL, so none has been seen to pass.
* A 450-row prefix-only batch with P = 256 did not stall, but its first
  block came 3,003 ns after its last input word, the header-only latency
  problem of the README's known issue "Header-only batches", so it is not a case.
* The build scripts of the coverage, gate-level and full-length runs now
  pass `-I tests/top` for the include, but none of them was run.
* The close of a batch is bounded only against a hang (10 us without a
  frame). A batch that ends slowly passes, and the end-to-end time of a
  batch is checked only by the 2 us first-block monitor.
