# Trial placements before run 52

Three trial placements were made on the way to the sign-off of run 52, each
on seeds 1 to 6 side by side with `PNR_SECONDS=7200 flow/pnr.sh SEED`, in
worktrees of the commits named. Each read the worst core_clk inputs with
`flow/endpoints.py REPORT core_clk 10.667 3` and the routed path of the
report, and the next change set mended the inputs at their cause. None of
these trials is a sign-off: they ran beside each other and beside the
benches, so their nextpnr times are longer than a quiet machine's.

## Trial 1, `61c23b7`

`next_batch` chosen from a registered words-left flag and one copy of
`bases_usable` for each lane, on the RTL of run 51.

| Seed | core_clk | rx_sclk | tx_sclk | nextpnr | Worst core_clk input |
|---|---|---|---|---|---|
| 1 | 92.17 MHz | 150.08 | 158.13 | 2,317 s | 10.85 ns `egress.blocks_sent` (issue path into the header count's adder) |
| 2 | 85.99 MHz | 150.99 | 180.12 | 5,656 s | 11.63 ns `front.slot_full` (37 inputs) |
| 3 | 87.84 MHz | 163.03 | 166.31 | 2,750 s | 11.38 ns `parser.fixed_words` (row count through an adder shared with the group unit, 5.05 and 3.96 ns routes) |
| 4 | 89.58 MHz | 154.73 | 178.79 | 2,518 s | 11.16 ns `control.half_state` enable (reset term of the job offer), `crossbar.skid` enables |
| 5 | 91.47 MHz | 155.81 | 160.18 | 2,301 s | 10.93 ns `parser.section_last_word` enable (the parser's take) |
| 6 | 74.40 MHz | 149.45, fail | 173.79 | 4,402 s | 13.44 ns `control.record_state` (28-bit head and tail compare of the block table queues) |

Seed 1 routed in 39 minutes, against the 100-minute stop of run 51. The
late paths of run 51 (`next_batch_held`, the lanes' `nulls_plus`) are gone.
On seeds 1 and 6 rx_sclk meets only by 0.08 MHz or misses, on the
receiver's `received` count behind `crc_good`.

## Trial 2, `fbea290`

Trial 1 with the crossbar's select registers, the header count of the
egress builder taken from the registered header flags, the job offer
without its reset term, the skid loaded while empty and the parser's
registered word counts.

| Seed | core_clk | rx_sclk | tx_sclk | nextpnr | Worst core_clk input |
|---|---|---|---|---|---|
| 1 | 91.07 MHz | 151.19 | 156.96 | 2,850 s | 10.98 ns `crossbar.skid_relation` (scatter FIFO read through the word relation), parser `quad_left_after` |
| 2 | stopped | | | | |
| 3 | 89.68 MHz | 139.94, fail | 167.20 | 3,056 s | 11.15 ns `parser.walking` enable (grant through the chunk take) |
| 4 | stopped | | | | |
| 5 | 90.10 MHz | 160.15 | 160.23 | 3,197 s | 11.10 ns `landed.rows_left` enable |
| 6 | 84.57 MHz | 152.00 | 177.40 | 3,194 s | 11.82 ns `chunker.wide_cut` (56 inputs) |

Seeds 2 and 4 were still placing and routing when run 52 started and were
stopped. The paths mended in trial 2 do not come back, and seed 3's rx_sclk
miss is the `received` path again (7.15 ns).

## Trial 3, `b4ce1df`

Trial 2 with the front end's pair checks made at the slot write
(`runs/front-timing-4.md`).

| Seed | core_clk | rx_sclk | tx_sclk | nextpnr | Worst core_clk input |
|---|---|---|---|---|---|
| 1 | 93.72 MHz | 154.39 | 146.58, fail | 3,473 s | 10.67 ns `landed.rows_left` enable (one input); tx_sclk 6.82 ns from the egress FIFO's block RAM (4.26 ns clock to output) through the even/odd select into `landing` |
| 2 | stopped | | | | |
| 3 | stopped | | | | |
| 4 | 90.10 MHz | 148.77, fail | 152.86 | 3,393 s | 11.10 ns `parser.bitmap_lane_rows` enable, `parser.section_last_word` enable (20 inputs); rx_sclk on `received` |
| 5 | 95.45 MHz | 151.58 | 156.42 | 2,414 s | none late, every clock met |
| 6 | 73.10 MHz | 147.60, fail | 174.16 | 2,473 s | 13.68 ns `landed.present` enable (4.36 and 3.87 ns routes inside the watermark, 73 inputs) |

Seed 5 met every clock with hold clean. Seeds 2 and 3 were stopped
when run 52 had started its placement. Seed 1 missed core_clk by 3 ps and
tx_sclk on the egress FIFO's read, a path that met on every other seed of
the three trials (152.86 to 180.12 MHz).

## What followed

Run 52 (`db5cef3`) adds to trial 3 the registered head and tail compare of
the block table queues and the registered sum and enable of the
receiver's `received` count. The skid's word relation, the parser's take
and grant paths, the watermark's `landed` inputs, the chunker and the
egress FIFO's read into `landing` were not changed.
