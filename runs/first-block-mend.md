# First block: table banks, short first frame, whole-block watermark

## Cause

The latency probe (`tests/top/latency.sh`) at `bcaee7c` split the listed
first-block misses into their parts. Behind full 64-word frames:

| Part (core cycles) | `header_only_p256` | `one_stream_p256` | `late_first_block` | `nullbyte_1_uniform` batch 0 |
|---|---|---|---|---|
| parser's last pair after the last commit crosses | 30 | 30 | 30 | 10 |
| readout of 64 groups, to `bases_valid` | 73 | 73 | 73 | before the last word |
| block table entries through the queues, to `control_bases_valid` | 167 after the first release | 167 | 17 | 150 after the commit |
| first hold after the take | 327 | 13 | 19 | after the seal |
| first frame closed after its header is written | 30 (seal 16, then 14) | 5 | 49 | 4 |
| total | 7,371 ns | 3,750 ns | 2,684 ns | 2,342 ns |

Three causes lay after the parser's backlog, which full frames lengthen:

* The table queues took one entry a cycle into the egress table, so 256
  occupied partitions held the take for about 190 cycles after the readout.
* The first frame closed at 8 words and its first hold waited for 4 readable
  words, so a slowly growing first block held the header back.
* A block whose last word is only partly filled (2-byte header-only rows,
  1-byte prefix rows) could be read only once every row of the batch was
  released (`rows_landed`) or the batch sealed.

The parser's backlog itself comes from the ingress FIFO, which hands a frame
to the core only at its CRC check; it was left as built.

## Changes

* The egress builder's block table has a bank for each cursor lane (the
  partitions whose low two bits are the lane), 128 entries each in block RAM,
  and each lane's table queue in `c2r_core` writes its own bank, so the
  entries leave four a cycle with the readout. Every readout entry is queued
  and written, empty ones too, so that a group written by any lane is written
  by all four and no lane keeps an occupancy word of an earlier batch.
* The first data frame of a batch closes at 2 words (the first block's
  header and first word), and the batch's first hold starts at the first
  readable word.
* The builder gives the watermark its block's last byte as the bound, and a
  release that ends there is rounded up to the word, so the partly filled
  last word is read once the block's last row is released.
* The lane's table entry is selected into a register ahead of the block
  queue, and the walk counts reads in both stages against its four slots.

## Trials on the way

| Tree | Result | Next |
|---|---|---|
| banks with the occupancy word of each lane gated by its live flag on the walk's read | `egress.sh` 123.50 and 119.12 MHz on seeds 1 and 2 (140.15 at `bcaee7c`), late path `group_pending` to `group_bits` through the gate | gate removed |
| occupancy as a flip-flop per partition | 8,165 LUT4 and 105.13, 100.83, 104.46 MHz on seeds 1 to 3 | back to LUT RAM words |
| LUT RAM words without the read gate, only occupied entries queued | `basic_mixed`, `tail_after_drop`, `one_byte_column` and four more fail on block order and data words: a lane that wrote nothing into a group kept an older word | every readout entry queued |
| every entry queued | 126.23, 125.77, 121.52 MHz; seed 3's late path is the block RAM output through the lane select into the block queue's LUT RAM | lane's entry registered |
| `0272430` (RTL of `8067bec`) | 139.98, 132.29, 137.97 MHz, 3,560 LUT4, 8 DP16KD | signed off in run 55 |

## Runs

On the top-level testbench (`tests/top/run_cases.sh`), first block in ns:

| Case line | `bcaee7c` | `8067bec` |
|---|---|---|
| `header_only_p256` | 7,218 | 3,404 |
| `header_only_p256 +stall=0` | 7,371 | 3,557 |
| `header_only_p256 +stall=0 +frame_words=32` | 7,198 | 3,384 |
| `one_stream_p256` | 3,597 | 1,763 |
| `one_stream_p256 +stall=0` | 3,750 | 1,917 |
| `one_stream_p256 +stall=0 +frame_words=32` | 3,584 | 1,743 |
| `late_first_block` | 2,537 | 1,763 |
| `late_first_block +stall=0` | 2,684 | 1,917 |
| `late_first_block +stall=0 +frame_words=32` | 2,517 | 1,743 |
| `header_only_random_56 +seed=3` | 7,425 | 2,697 |
| `header_only_random_64 +seed=3` | 7,412 | 5,391 |
| `header_only_random_58 +stall=0 +seed=3` | 7,412 | 3,811 |
| `header_only_random_2421 +stall=0` | 7,358 | 7,331 |
| `header_only_random_2421 +seed=3` | 7,358 | 7,332 |
| `header_only_random_19513 +stall=0` | 7,398 | 7,378 |
| `header_only_random_19513 +stall=0 +frame_words=32` | 7,231 | 7,204 |
| `fullrate/nullbyte_1_uniform +stall=0` | 2,342 | 1,260 |
| `fullrate/nullbyte_1_uniform +stall=0 +frame_words=32` | 2,515 | 1,282 |
| `fullrate/bytes_32_uniform +stall=0` | 2,030 | 1,990 |
| `fullrate/bytes_32_uniform +stall=0 +frame_words=32` | 1,550 | 1,524 |
| `fullrate/bytes_32_uniform +seed=4` | 1,684 | 2,184 |

`make test` at `8067bec` passed: 224 model tests, 15 unit benches, 89
top-level runs and 14 listed, 5 of 5 planted bugs. `make fullrate` at
`8067bec`: 93 passed, 27 listed once `bytes_32_uniform` left the list and
`nullbyte_1_uniform` kept only its rate miss (0.750 GB/s); 93 of 120 reach
1.0 GB/s, and `bytes_32_one` gives 0.696 GB/s (0.698 at `dd16ac5`). Synthesis
gives 60,344 LUT4 by unit (59,599 at `dd16ac5`) and 182 EBR (176).

## Left open

* A header-only batch waits for its lowest partition's first word, four
  2-byte rows, so the figure follows the row that fills it. Of 20,000 random
  ID draws, 137 have that row among the last 48 of 2,048. Seeds 2421 and
  19513 (row 2,047 and 2,046) give 7,331 to 7,378 ns behind full 64-word and
  random frames, over the 7,204 ns figure, since the parser's backlog (30
  cycles), the readout (73), the slice pass (about 520) and the seal (18 after
  the last chunk) all lie on the path. They are listed at their figures.
* `bytes_32_uniform` behind the host's random frames gave 2,184 ns on host
  seed 4 and 2,171 on seed 7 of seeds 1 to 10 (four of the ten gave 2,098 to
  2,218 ns at `bcaee7c`), over 2 us and its 2,023 ns figure. Host seed 4 is a
  listed CI line.
* The egress bench wrote the table one lane a cycle in these runs; four
  writes in one cycle ran at the top level only.
