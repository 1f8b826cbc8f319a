# Top-level defects: cases and mends together

Nineteen defects found at the pins of `c2r_top` were mended in one change
set, each with a top-level case (or, for the lane decision, a unit bench as
well) written from the specification apart from the mend. Every case was
run on the design before the mends (`e4d118a` with the cases added) and
failed there; the run records of the cases give the MISS lines
(`runs/top-data-cases.md`, `runs/top-regs-cases.md`,
`runs/top-link-cases.md`), and those of the mends the causes and probes
(`runs/gate-drop-flush.md`, `runs/parser-drops.md`, `runs/drop-last-group.md`,
`runs/link-resets.md`, `runs/spi-first-cycle-frame-counts.md`).

The merged design was run with `make -j4 test` at `339353f`: 76 top-level
runs pass and 7 are listed misses, all 15 unit benches pass with none
listed, 204 model tests pass, 4 of 4 planted bugs are caught, and synthesis
gives 58,831 LUT4 by unit (58,688 at `e4d118a`).

| Rule | Case | Before the mends | At `339353f` |
|---|---|---|---|
| a prefix-only batch of many rows gets its last unit | `prefix_only_700` | no frame moves for 10 us, host sent 32 units, grant 32 | pass |
| a drop never changes the next batch | `drop_then_long_batch +seed=2`, `+seed=3` | stall in the 1,415-row batch | pass |
| abort markers end a discard | `discard_then_lost_first` | no notice for the batch after the drop | pass |
| the egress resumes after a tx reset during an ingress retrain | `tx_reset_ingress_retrain` | no notice 5,694 ns after the last input word, bound 5,520 ns | pass |
| no staging byte written twice after a batch cut in its narrow values | `narrow_cut_then_batch` | `staging_bank: a byte of word 5 of half 0 written twice` | pass |
| the lane decision is made on the counted run | unit `lane_trainer` | 2 of 4 cases | 4 of 4 |
| an aligned receiver that takes no good frame retrains | `lane_slip_aligned` | untrained 171 us after alignment, bound 160 us | pass |
| frames of image format 2 drop the batch with reason 2 | `frame_format_2` | batch ended | pass |
| markers are not counted as bytes in | `bytes_in_abandoned +stall=0` | 2,208 bytes against 2,176 | pass |
| an SPI transfer in the first reg_clk cycle after a reset is served | `first_cycle_access` | status `00` | pass |
| an rx soft reset reports no failure | `rx_reset_no_failure` | link failure counted, IRQ bit 5, log kind 7 | pass |
| trained flags follow the rx reset | `rx_reset_flags` | STATUS `00000539`, headers trained = 1 in the reset | pass |
| a board reset with the forwarded clock stopped reports no failure | `board_reset_clock_stopped` | STATUS `00000338` | pass |
| a header sequence other than the frames' drops with reason 3 | `header_sequence_ahead` | batch closed as lost, blocks numbered one up | pass |
| only the frame cut by the flush fails its check word | `core_reset_held_idle` | 22 of 24 frames failed in a 20.2 us core reset | pass |
| frame counters keep every frame across a failure | `frame_counts_failure +seed=4` | 0x128 reads 256 against 5 | pass |
| the bad-frame log names the last good header before it | `bad_frame_log +stall=0` | argument 2 high in 4 of 4 entries | pass |
| a 131,057-byte value buffer drops with reason 6 | `oversize_wrapped_buffer` | reason 3 | pass |
| a batch of one word drops with reason 3 | `one_word_batch` | reason 1 | pass |
| no assertion fires from a random start | `random_start` | parser's slices-per-row assertion from 1.85 us | pass |

One case became a listed miss through a mend. With idle frames under a core
reset now passing their check word, `core_reset_in_tails` sees the grant
fall from 11 to 0 while the rx domain is still held, because the grant
crossing resets only its core side (README known issue "Grant through a
core reset"). Two mends of the crossing were tried and put three latency
cases 140 to 147 ns over their listed figures, so neither was taken.

## Testbench build time

With the new hooks the top-level testbench took about 24 minutes to build on
the loaded machine. Verilator inlined the host's frame sender at each of its
85 call sites, and with it the 64-step CRC loops, unrolled, into one
coroutine of 233,341 lines (16.8 MB of C++). `header_check` and `crc_step`
now carry `verilator no_inline_task`, which they allow because they read
nothing outside their arguments. The largest file fell to 5.9 MB and the
coroutine to 78,621 lines; the C++ of the whole testbench compiled in 51 s
with 8 jobs, and the top-level suite took 3 min 17 s in all, build included.

## New assertions seen to fail

Each new simulation assertion of the mends was run once on a planted fault
in a copy of the tree (`tests/top/run_cases.sh` in that copy):

| Assertion | Planted fault | Case | Result |
|---|---|---|---|
| `link_rx: untrained_end out of step` | limit compare at 597 in place of 598 | `lane_slip_aligned` | fires at count 598 |
| `batch_parser: registered marker compare differs from the marker at the head` | registered compare inverted | `discard_then_lost_first` | fires |

A first parser plant, which compared the marker's number without its low
bit, did not fire in `discard_then_lost_first`, whose two batch numbers
differ above bit 0. The assertions of batch control's retrain limit and of
the front end's bases after a restart were seen to fire in their own run
records (`runs/gate-drop-flush.md`, `runs/drop-last-group.md`).
