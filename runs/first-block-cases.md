# First block behind full frames

The first block of a batch must leave within 2 us of its last input word, or
of the previous batch's last block where that is later. Five kinds of batch
miss it on the design as built and are held to a figure each: a header-only
batch of 2,048 rows over 256 partitions to 7,204 ns, `one_stream_p256` to
3,590 ns, `late_first_block` to 2,524 ns, and the worst batch of the
full-length workloads `nullbyte_1_uniform` and `bytes_32_uniform` to 2,335
and 2,023 ns. The figures must hold behind any host that keeps the link
protocol. Until now the top-level suite sent these batches only in frames of
random length with random gaps, and the rate harness listed its latency
misses without a figure.

## Changes

The top-level host takes `+frame_words=N`, an even cap of 2 to 64 payload
words on its data frames (64 when not given, a fatal error otherwise). With
`+stall=0` every frame then carries N words, the batch's last frame the rest,
and frames follow each other with no gap while credit allows. The case line
of every log now gives the cap and the stall, and the host's frame trace the
word at which each frame starts.

`header_only_p256`, `one_stream_p256` and `late_first_block` run in CI behind
full 64-word and 32-word frames as well as behind random frames, and their
rows in `tests/top/known_misses.txt` are held to 7,204, 3,590 and 2,524 ns.
`tests/top/make_header_cases.py` writes header-only batches of 2,048 rows
over 256 random partition IDs, one batch a case folder, so each batch is
measured from its own last input word (the probe reports `from pins_in` and
the log `1 batches measured`). `tests/top/make_fullrate_cases.py` writes
`nullbyte_1_uniform` and `bytes_32_uniform` from the rate list into
`tests/cases/fullrate/`, word for word as `model/make_fullrate.py` writes
them for the harness. In `tests/fullrate/known_misses.txt` a latency miss now
carries a ceiling in ns, and the summary fails a worst first block above it.

## Frames in the trace

`header_only_p256 +stall=0 +trace` gives 33 host data frames for the batch's
2,066 words. They start at words 19,866, 19,932 and on, 66 words apart
(header, 64 payload words and CRC word), and the last carries 18 words. With
`+frame_words=32` there are 64 frames of 32 words and a last one of 18, 34
words apart. No frame waited for credit in either run, and the grant seen by
the host stayed ahead of its sent count:

    133392136: host  data frame at word 19866, batch 0 first     , 64 words, sent 0, grant seen 4
    133832171: host  data frame at word 19932, batch 0           , 64 words, sent 2, grant seen 5
    147473185: host  data frame at word 21978, batch 0       last, 18 words, sent 64, grant seen 65

## Where full frames add time

For `header_only_p256`, `one_stream_p256` and `late_first_block` the
latency probe (`tests/top/latency.sh`) gives the same core cycles for every
step after the parser's last pair, whatever the frames. The frames change
only the time from the last frame's commit to that pair. The ingress FIFO
moves its commit pointer, the only one the core sees, at a frame's CRC check,
so a whole frame reaches the parser at once. The parser takes a pair a cycle,
and a full 64-word frame (32 pairs) is still being read when the 18-word last
frame commits 20 words later. A probe bound into the testbench for one run,
and not kept, counted 29 committed pairs unread at that commit behind 64-word
frames and 13 behind 32-word frames:

    BACKLOG cycle 13734 commit seen +32 pairs, 32 pairs committed and not yet read, taken 992
    BACKLOG cycle 13746 commit seen +9 pairs, 29 pairs committed and not yet read, taken 1003
    BACKLOG cycle 13776 last pair taken, taken 1033

| Part of `header_only_p256`, ns | random frames | 64-word frames | 32-word frames |
|---|---|---|---|
| words ahead of the last word | 171 | 320 | 149 |
| prefix sum and block table | 2,560 | 2,560 | 2,560 |
| egress read | 3,562 | 3,562 | 3,562 |
| all other parts | 925 | 929 | 927 |
| total | 7,218 | 7,371 | 7,198 |

In the random header-only cases the readout and the block table take the
same 2,560 ns, and the first hold comes near or after the end of the slice
pass, 330 to 361 core cycles after the egress takes the batch, as the lowest
partitions end late (partition 2 at row 2,013 in seed 56, at row 2,029
in seed 64). In `bytes_32_uniform` behind 64-word frames the parser takes
its last pair 25 core cycles after the last commit crosses and the slices end
115 cycles after the take, against 9 and 87 behind 32-word frames.

## Runs

Every figure below comes from the RTL of `bcaee7c`, which the branch leaves
unchanged, with the testbench of `56a50dd` or later.

    tests/top/run_cases.sh LINE ...                  # the lines one by one and together
    tests/top/latency.sh LINE ...                    # parts of the first block
    python3 tests/top/make_header_cases.py --seeds 1 96 --out /tmp/...
    JOBS=2 tests/fullrate/run.sh nullbyte_1_uniform bytes_32_uniform
    tests/top/run_cases.sh                           # all of ci_cases.txt

The search for random header-only cases ran ID seeds 1 to 96, each behind
host seeds 1 to 3 with the default stall and behind `+stall=0`, 384 runs in
414 s with 12 at a time. The figures were 7,118 to 7,425 ns (median 7,325)
behind random frames and 7,271 to 7,424 ns (median 7,344) behind full frames,
all over 7,204 ns. The five worst ID seeds then ran behind host seeds 1 to 12
and, with `+stall=0`, 1 to 4 (80 runs, 116 s). ID seeds 56, 64 and 58 came
out worst. Behind host seed 3 the last frame of seeds 56 and 64 followed a
full frame, so the parser took its last pair 30 core cycles after the last
commit crossed, as behind `+stall=0`.

| Case line | Frames | First block ns | Ceiling ns | Verdict | Wall s alone |
|---|---|---|---|---|---|
| `header_only_p256` | random | 7,218 | 7,204 | FAIL | 9.5 |
| `header_only_p256 +stall=0` | 64 | 7,371 | 7,204 | FAIL | 10.1 |
| `header_only_p256 +stall=0 +frame_words=32` | 32 | 7,198 | 7,204 | listed miss | 10.3 |
| `one_stream_p256` | random | 3,597 | 3,590 | FAIL | 10.0 |
| `one_stream_p256 +stall=0` | 64 | 3,750 | 3,590 | FAIL | 10.3 |
| `one_stream_p256 +stall=0 +frame_words=32` | 32 | 3,584 | 3,590 | listed miss | 10.2 |
| `late_first_block` | random | 2,537 | 2,524 | FAIL | 10.2 |
| `late_first_block +stall=0` | 64 | 2,684 | 2,524 | FAIL | 11.2 |
| `late_first_block +stall=0 +frame_words=32` | 32 | 2,517 | 2,524 | listed miss | 11.2 |
| `header_only_random_56 +seed=3` | random | 7,425 | 7,204 | FAIL | 9.9 |
| `header_only_random_56 +stall=0 +seed=2` | 64 | 7,425 | 7,204 | FAIL | 10.5 |
| `header_only_random_64 +seed=3` | random | 7,412 | 7,204 | FAIL | 10.7 |
| `header_only_random_58 +stall=0 +seed=3` | 64 | 7,412 | 7,204 | FAIL | 10.2 |
| `fullrate/nullbyte_1_uniform +stall=0` | 64 | 2,342 (batch 0) | 2,335 | FAIL | 13.7 |
| `fullrate/nullbyte_1_uniform +stall=0 +frame_words=32` | 32 | 2,515 (batch 0) | 2,335 | FAIL | 12.4 |
| `fullrate/bytes_32_uniform +stall=0` | 64 | 2,030 (batch 2) | 2,023 | FAIL | 25.3 |
| `fullrate/bytes_32_uniform +stall=0 +frame_words=32` | 32 | 1,550 (batch 2) | 2,000 | pass | 24.1 |

The three lines behind random frames of the first group were listed misses
before, up to 7,218, 3,597 and 2,537 ns. With host seeds 2 to 5 the
full-length lines gave 2,342 to 2,356 and 2,515 to 2,523 ns for
`nullbyte_1_uniform` and 2,030 to 2,037 and 1,550 to 1,564 ns for
`bytes_32_uniform`. The wall times were taken one run at a time at a load of
10 to 13 on 15 cores. Every case line takes under 30 s alone, so all of them
run in CI.

The whole of `tests/top/ci_cases.txt`, 99 lines, took 3 min 22 s (188 s of
runs) at a load of 6 to 9 on 15 cores:

    wall time 188 s, logs in /work/wt-tests/build/toptb/logs
    6 listed misses, each with its reason in tests/top/known_misses.txt
    80 passed, 13 failed

The 13 failures are the lines above marked FAIL. The 6 listed misses are the
three 32-word lines and the three listed before.

The rate harness on its two latency workloads took 136 s (111 s of it the
probe build):

    FAIL bytes_32_uniform: first block 2030 ns, listed up to 2023 ns (first block 2030 ns)
    FAIL nullbyte_1_uniform: first block 2342 ns, listed up to 2335 ns (rate 0.740 GB/s, first block 2342 ns)

The summary on copies of these two logs with the worst figures edited to
2,015 and 2,330 ns gave `listed miss` for both and exit 1, since no workload
of that run passed. `model/tests/test_fullrate_summary.py` runs the summary
on made-up logs at and over a ceiling and on malformed rows. Against the
summary before this change it fails 3 of its 5 cases.
`model/tests/test_latency_cases.py` regenerates the new case folders and
failed on a committed case with one word changed. `python3 -m pytest -q model/tests` gave 220 passed.

## Not run

`make test` and `.ci/run` were not run, nor the planted-bug checks. The rate
harness ran only `nullbyte_1_uniform` and `bytes_32_uniform`, not its 120
workloads. The random header-only cases were searched over ID seeds 1 to 96
only, and none of them behind 32-word frames.
