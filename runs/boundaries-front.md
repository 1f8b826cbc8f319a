# Registered unit boundaries in the batch path front end

`make seeds` at `29efba6` (run 39, `runs/pnr-38.md`) reaches core_clk 67.61 MHz
on seed 1 and 72.65 to 77.60 MHz on seeds 2 to 4 against 93.75 MHz. Ten to
twelve ns of each late path is routing between units, and several paths chain
a handshake through three or four units: a scatter lane's room through the
chunker's output handshake to the lane's base address and the cursor engine's
base registers, and the row groups' space through the parser's stall and the
chunker's room to the ingress FIFO's read slot. On seed 1 the late groups of
`flow/endpoints.py` were `core.front.parser` (232 inputs, 14.67 ns),
`core.cursors` base registers (13.76 ns), `core.front.chunker` (14.41 ns),
`core.front.groups`, the lanes and the ingress read slot (13.28 ns).

## Fix

Every signal between the front units now leaves a register, as listed in
"Batch path", section Unit boundaries:

- the ingress pairs enter two slots in `front_path`, written and read in turn,
  with `in_ready` a register, so the parser's take moves only a read slot
  (copied for every 16 bits of the pair) and never reaches the ingress FIFO;
- the row groups leave `front_groups` through an output register with a spare,
  and the last group carries `row_last`;
- chunked words reach the chunker from parser registers a cycle after the take,
  the chunker's room keeping a place for the word in flight;
- the chunker offers each scatter lane a registered valid and partition, and
  the four lanes and the chunker form the set's leave from the same four room
  registers, so no ready runs back through the chunker;
- the base tables moved from the cursor engine into the scatter lanes, written
  from stage 10 registers and read at the partition on offer, so no base
  crosses the die and the scatter pipeline keeps its length;
- `null_busy` is the lanes' own registers through one OR.

Three boundaries add a cycle on the latency paths, so two were removed: the
cursor engine starts its readout in the cycle after it takes the group flagged
`row_last`, and the ingress FIFO fetches on a compare of the two Gray pointers
instead of a registered decode. Inside the parser a word's checks are
registered apart from its take, and the drop reason follows from the section.

## Out of context, `FRONT_SEEDS="1 2 3" flow/ooc/front.sh`

Run on an archive of each commit. LUT4 counts CCU2C as two, as `check_front.py`
does.

| Run | Commit | LUT4 | DPR16X4 | FF | Seed 1 | Seed 2 | Seed 3 | Past 8 ns | Excess (ns) |
|---|---|---|---|---|---|---|---|---|---|
| base | `afe55e5` | 16,737 | 371 | 7,444 | 110.83 | 113.74 | 108.40 | 79, 40, 88 | 17.3, 8.6, 22.6 |
| 1 | `c09f465` input skid, group stage, scatter take register | 17,042 | 371 | 8,162 | 99.60 | 106.36 | 105.29 | 394, 69, 209 | 171.8, 19.5, 56.0 |
| 2 | `524bfc0` chunked word register, base tables in the lanes | 17,656 | 579 | 8,002 | 96.18 | 109.66 | 106.26 | 316, 128, 191 | 224.7, 51.1, 70.5 |
| 3 | `5dd8c58` input slots, offer registers, banked tables | 17,859 | 579 | 8,205 | 105.21 | 99.57 | 104.50 | 180, 611, 371 | 61.9, 258.0, 108.7 |
| 4 | `8ddb2e0` read slot copies | 17,846 | 579 | 8,213 | 104.46 | 107.90 | 105.33 | 217, 283, 237 | 90.6, 62.1, 75.7 |
| 5 | `5646e67` in-word offset check by compares of its own | 17,931 | 579 | 8,213 | 102.33 | 111.47 | 105.15 | 545, 118, 196 | 220.1, 27.4, 40.8 |

`check_front.py` fails every seed on its clock, so 125 MHz is not met. Run 5
kept `parser.word_failed` on seeds 1 and 3 and moved the worst path to the
parser's column count of the header (9.77 ns on seed 1), so it stayed within
the spread of the seeds and was reverted; the branch ends with the RTL of
run 4. The rewritten check was proved equal to the borrow test for all 32-bit
offsets (`yosys sat -prove`, and an off-by-one variant failed the proof),
because no case holds a row length above 65,535 inside one offset word: with
that check removed the front bench and both `malformed_each` lines still
pass. The
base run did not time the parser's word logic from the ingress pair, because
`in_pair` was an input port of `front_path`. With the input slots inside the
front end those paths are timed, and they are now the worst on every seed:

```
9.57 parser.word_failed_TRELLIS_FF_Q/DI                 run 4, seed 1
     0.40 read_copies[0].copy_TRELLIS_FF_Q/Q
     1.58 lanes[0].lane.cmd_LUT4_Z_171/F
     3.99 lanes[0].lane.cmd_CCU2C_S1_6$CCU2_COMB0/FCO  (offset length, 33-bit subtract)
```

Groups of `flow/ooc/late_endpoints.py` (period 8 ns), first five of seed 1:

| base | run 4 |
|---|---|
| `null_busy` 2, 9.02 | `parser.word_failed` 1, 9.57 |
| `lanes[1].lane.queue_room` 1, 8.93 (scatter room through the chunker's leave) | `lanes[3].lane.size_value` 17, 9.21 |
| `chunker.rows_pending` 5, 8.91 (room through `word_done`) | `parser.next_filled` 1, 9.18 |
| `chunker.lane_in` 14, 8.50 | `parser.header_error` 1, 9.12 |
| `lanes[1].lane.queue_head` 6, 8.43 | `parser.columns_used` 12, 9.04 |

The cross-unit handshakes of the base (scatter room through the chunker's leave
to the lanes' slice queues, `null_busy`) leave the list. `chunker.rows_pending`
stays on seeds 2 and 3 (8.39 and 8.75 ns), now from the row stage alone. Run 2's worst
path ran from the chunker's output count through the scatter lane's table
lookup (9.41 ns), which run 3 removed with the offer registers and the banked
tables. Left are the parser's header and offset checks from the input slots
(9.1 to 9.6 ns), the lanes' size sums and the chunker's row stage. The
chunker's word-closed signal is a combinational decision of its row stage,
not a register, and was not copied.

## Latency, `JOBS=4 tests/top/run_cases.sh`

At `5dd8c58` and again at `8ddb2e0` (archives, `TOPTB_TREE`) 40 of 42 runs pass
with the two listed misses, `header_only_p256` (8,825 ns) and
`header_only_nulls_p3` (2,303 ns), with the same latency on every line.
27 runs give the same worst latency as at `afe55e5`. The others:

| Case | `afe55e5` (ns) | `5dd8c58` (ns) |
|---|---|---|
| `basic_mixed` | 1,116 | 1,095 |
| `basic_mixed +ppm=-95 ... +stall=30` | 1,398 | 1,411 |
| `wide_codes_64 +seed=29` | 831 | 1,151 |
| `written_drops_in_a_row` | 1,642 | 1,569 |
| `string_misaligned +seed=11` | 822 | 835 |
| `round_robin_p2`, `_p4`, `_p8` | 929, 931, 929 | 942, 944, 942 |
| `rows_120 +seed=17` | 1,189 | 1,162 |
| `rows_136` | 1,196 | 1,209 |
| `header_only_p1` | 1,850 | 1,703 |
| `header_only_p256` (listed) | 8,971 | 8,825 |
| `exact_64k_single +stall=0` | 895 | 902 |
| `tx_reset_mid_drain +ppm=-50` | 1,042 | 1,055 |
| `reg_reset_mid_batch +seed=19` | 908 | 922 |

`malformed_each` (both seeds, 1,982 ns) and `bases_before_grant` (1,975 ns)
are unchanged. Before the two savings they failed: at `c09f465` 2,015, 2,022
and 2,008 ns, at `f04e41d` 2,008, 2,008 and 1,995 ns. A bind monitor
(`TOPTB_EXTRA`, not committed) showed `rows_done`, `bases_valid` and
`batch_end` two cycles late there, one from the input and one from the group
stage. The chunked word register cost nothing on these batches, since the
parser's three-stage section choice already waits that long.

`wide_codes_64` grows by 320 ns with the Gray compare alone: the archive of
`dbb04d7` with the ingress FIFO of `8292916` gives 851 ns. The last batch's
last pair is taken about 450 ns later after its bases, while the work gate was
open for 2,097 and 2,103 of 2,390 cycles of the first batch in the two runs.
The cause was not traced. `width_sweep` rose from 1,682 to 1,887 ns at
`c09f465` and `f04e41d` and is back at 1,682 ns; the monitor showed the host
sending batch 2's header 600 ns after the card was idle, because the work
gate was closed with the FIFO empty and the host holding less than a frame of
credit.

## Sizes, `flow/synth.sh`

| | `afe55e5` | `5dd8c58` |
|---|---|---|
| LUT4, CCU2C, FF | 39,270, 4,211, 26,901 | 39,642, 4,224, 27,614 |
| front path by unit (`flow/unit_sizes.py`) | 18,555 | 20,441 |
| cursor engine by unit | 4,906 | 3,427 |
| total by unit | 50,684 | 51,082 |

The base tables (208 DPR16X4, 832 LUT4 by unit) and their read logic moved
from the cursor engine to the front path, so most of the front path's growth
is the cursor engine's loss. The design grows by 398 LUT4 and 713 flip-flops
and is now 82 LUT4 over the 51,000 estimate.

## Checks

- `tests/unit/run_all.sh` at `8ddb2e0`: 14 benches pass, none listed. The
  scatter bench has since gained a case that fills the queue with gaps under a
  held crossbar (11 of 11 pass), because the planted room fault of
  `tests/unit/plant.sh` survived the other cases. `tests/unit/plant.sh front
  scatter cursor link` catches all nine of its faults after the scatter
  lane's faults were moved to its rewritten lines. The front bench
  checks `rows_done` against `row_last` (fired with `row_last` planted low,
  42 of 43 cases failed); the chunker asserts that no word arrives with eight
  places held (fired with the old room thresholds) and that the offer
  registers match the set on offer (fired with the bypass of a set written in
  the same cycle removed); the scatter bench loads the tables through the
  write port; the cursor bench flags the last group by `row_last` or
  `rows_done` at random.
- `flow/lint.sh` clean. `make model` (cursor only): 1,145,727 states, 79 s,
  no error; the model is unchanged, since it already offers `rows_done` with
  the last group.
- `flow/ooc/cursor.sh` seed 1: core_clk 152.46 MHz, PASS at 125 MHz, 16 DP16KD
  and no LUT RAM (`check_cursor.py` now expects none). `flow/ooc/cursor_netlist.sh`:
  the cursor bench passes on the synthesized engine, 55 of 55.
- Not run: the whole-design place and route, so the effect on core_clk is not
  known; seeds 4 to 6 of the front end.
