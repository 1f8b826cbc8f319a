# Back half and receiver timing, third pass

The routed whole design misses core_clk on some seeds by a few hundred ps to
1 ns (`runs/pnr-40.md`, runs 42 and 43). `flow/endpoints.py` on the routed
reports of those runs gives these late inputs of the back half and the
receiver, in ns against 10.67 (core_clk) and 6.67 (rx_sclk):

    run 43 seed 2  core.control.half_state[0]_TRELLIS_FF_Q  CE  11.20
    run 43 seed 2  core.egress.group_pending                DI  11.47
    run 43 seed 3  core.control.half_state[0]_TRELLIS_FF_Q  CE  10.84
    run 42 seed 3  core.staging.crossbar.blocked            DI  11.72
    run 43 seed 4  core.staging.crossbar.lane_relation      DI  10.67
    run 42 seed 3  receiver.trainer.lanes[0].state          DI   6.90
    run 43 seed 4  receiver.lane_failed                     CE   7.01

The routed report holds one full path a clock, so each cone was read in the
RTL and in the out-of-context netlists of `flow/ooc/egress.sh`,
`flow/ooc/staging.sh` and `flow/ooc/link.sh`, with LUT levels counted by
`flow/ooc/input_depth.py` (new, counted as in `port_depth.py`). Every change
below keeps the function bit for bit and adds no cycle to any path. The
room flag relies on two invariants: a pop needs a filled queue, and no
count passes 32, which a simulation assertion checks.

## Causes and fixes

**Half states.** The deepest cone into `half_state[0]` (8 levels, 107
sources) ran from a copy of the head pointer through a LUT RAM read into the
16-bit notice compare, `confirm`, and the held-half test. Batch control
meant `head_sequence` to be a flip-flop, but its write bypass in front of
the register made Yosys treat it as a transparent read and move the
register to the LUT RAM's address, so the read was back on the confirm
path. The read, the written value and the bypass flag are now registered
apart and selected after the registers. The held-half test also selected
the head record's state and half through an 8-to-1 multiplexer. Each half
now keeps the index of the record granted into it, and a held half is freed
when that index equals the head's. A simulation assertion checks this
compare against the head record's state and half whenever a half is held
and a record is issued.

**Pending groups.** The walk cleared the group that `lowest_of` picked
through its 16-way decode, so `group_pending` had the priority encoder and
the decode in front of its 16 inputs (8 levels). It now takes `pending &
(pending - 1)` through a carry chain, also when the set is empty, which
removes the `group_pending != 0` test from its enable. A Yosys SAT proof
shows the two equal for every 16-bit value:

    yosys -q formal/equiv/pending_rest.ys
    SAT proof finished - no model found: SUCCESS!

**Room decision.** `blocked` was one register fed by the conflict flag, the
16 queue counts compared with 18 and the set count compare. The counts come
from queues spread over the RAM rows, and in the out-of-context netlist they
reached `blocked` through 6 levels. Each queue now registers its own room
flag for the count it will hold, so the flag equals, cycle for cycle, the
compare of its count that it replaces. The hold decision is the OR of three
registers: `conflict`, which already held the conflict term,
`blocked_room`, the AND of the 16 flags (2 levels), and `blocked_sets`, and
`advance` stays one LUT from registers. A first form of the flag
(`70faf84`) compared `count_next` with 18, which put a second carry chain
behind the queue's merge and sum (see Results). The flag now decodes the
count as at most 16, 17, 18 or 19 beside the merge, and the cycle's pushes
and pop only select. A pop needs a count above zero and no count passes 32,
so the decode equals the compare. The room rule and the overflow arithmetic
in "Staging memory", section Room, are unchanged, and the overflow
assertion (every count at most 32) stays. Two new assertions check the room flags against the counts and
the three registers against the terms registered together.

**Trainer lane states.** A lane's next state compared the 6-bit run counter
with 3, 8 and 15 and the shared count with 3 in the same cycle (6 levels).
The three run ends are registered a cycle ahead per lane (`run_at_3`,
`run_at_8`, `run_settled`), from `counting` and the count one below, and
`centre_end` is registered once for all lanes from a count of 2. Simulation
assertions check each flag against the compare it replaces.

**Lane failure.** `lane_failed` took its enable from the magic compare of
the header word and the valid-header flag. The header stage now registers
`header_broken` (magic without a valid header) beside `header_ok`, so the
enable reads one flip-flop for it. An assertion checks it against the word.

**Lane relations.** The high part's word is the chunk address plus one, so
every word relation with a high part ran through a 13-bit increment and a
13-bit compare (8 levels). Two parts of the same kind now compare their
addresses, and a high part with a low part tests x = y + 1 as x + ~y = 0,
where every sum bit must equal the carry into it, which needs no chain. A
Yosys SAT proof covers every pair of 13-bit values,

    yosys -q formal/equiv/word_after.ys
    SAT proof finished - no model found: SUCCESS!

and an assertion checks every word relation against the incremented words.
The bank relations of high parts keep the increment.

## Results

Out of context, seed 1. Before is a copy of `cd224e7`, first is `70faf84`
(room flag from `count_next`, no lane relation change), after is the final
commit of this record.

| Unit | MHz before | first | after | LUT4 before | after | FF before | after |
|---|---|---|---|---|---|---|---|
| `egress_builder` (125 MHz) | 132.75 | 131.72 | 131.72 | 2,740 | 2,730 | 1,881 | 1,881 |
| `batch_control` (125 MHz) | 144.26 | 143.66 | 143.66 | 580 | 614 | 188 | 224 |
| crossbar with banks (125 MHz) | 131.79 | 120.34 FAIL | 143.64 | 16,971 | 17,160 FAIL | 10,506 | 10,511 |
| links, rx_sclk (150 MHz) | 175.28 | 178.54 | 178.54 | | | | |
| links, tx_sclk (150 MHz) | 171.79 | 171.79 | 171.79 | | | | |
| links, core_clk (125 MHz) | 127.39 | 136.44 | 136.44 | | | | |

The egress and link units did not change after `70faf84`, so their runs
were not repeated. The crossbar of `70faf84` was 16,955 LUT4. An intermediate
crossbar that compared the count with 18 for each of the four changes
reached 143.76 MHz at 17,231 LUT4.

    check_staging: PASS: clk 131.79 MHz, LUT4 16971, COMB 22805 FF 10506 RAMW 832 EBR 96   (before)
    check_staging: FAIL: clock clk reaches 120.34 MHz, FAIL at 125.0 MHz                  (first)
    check_staging: FAIL: 17160 LUT4 after synthesis, more than 17000                     (after)
    Info: Max frequency for clock 'clk': 143.64 MHz (PASS at 125.00 MHz)                  (after)

The first form's worst path was a queue's merge of the issued parts into
`count_next`, a carry chain, then the compare with 18 as a second chain into
`room_here` (8.31 ns, 5.59 ns of it routing), which the decode removed. The
crossbar with the banks now passes 125 MHz by a wider margin than before,
but it is 160 LUT4 over the 17,000 of `check_staging.py`: the room decode
adds about 110 LUT4 and the word relations about 90 (crossbar alone, 8,858
LUT4 at `70faf84`, 8,968 with the decode, 9,056 with both). The limit was
not raised.

LUT levels into the late groups from `flow/ooc/input_depth.py`, on the
out-of-context netlists and on the whole-design netlist of `make synth`
(before: run 43's netlist at `8e2164c`, whose RTL equals `cd224e7`):

| Input | unit before | unit after | whole before | whole after |
|---|---|---|---|---|
| `half_state[0]` CE | 8 | 7 | 9 | 9 |
| `group_pending` DI | 8 | 6 | 9 | 9 |
| `group_pending` CE | 7 | 7 | 8 | 8 |
| queue counts to the room decision | 6 | 2 | 9 (`blocked`) | 2 (`blocked_room`) |
| a queue's room flag (`room_here`), local to its bank | | 6 | | 9 |
| conflict term of the decision | 7 | 6 | 9 | 9 |
| `lane_relation` DI | 8 | 7 | 8 | 8 |
| `trainer.lanes[0].state` DI | 6 | 3 | 5 | 3 |
| `lane_failed` CE | 5 (10 sources) | 4 (6 sources) | 6 (10 sources) | 4 (6 sources) |

In the whole-design netlist the deepest cone of both `half_state[0]` and
`group_pending` is the same: `filling`, `bases_seen` and `follow_seen`
through batch control's job select (`job_drain`, `job_valid`, the record
state at the issue pointer) into the builder's take and the half states.
The changes above cut the unit's own depth but not this cone, so those two
groups keep 9 levels after flattening. `lane_relation` keeps 8 levels there
because the scatter lane's read logic lies in front of the chunk address,
although the increment has left the word relations.

The out-of-context worst paths of the egress units moved but did not
shorten. `batch_control`'s worst path was the head pointer copy through the
LUT RAM read into `half_state[0]` CE (6.93 ns). It is now `head_bypass`
through the notice compare, `confirm` and the next head address into
`head_stored` (6.96 ns). `egress_builder`'s stays in the slot issue
(`reserved` into `words_left`, 7.59 ns, before into `phase`, 7.53 ns).

Tests at the final commit:

| Check | Result |
|---|---|
| `flow/lint.sh` | clean |
| `tests/unit/run_all.sh` | 14 benches pass, none listed (at `70faf84` the front bench first failed to build on a stale precompiled header left by a stopped run, and passed alone with 58 cases) |
| `JOBS=4 tests/top/run_cases.sh` | 55 passed, 3 listed misses, every first-block latency equal to the nanosecond to the same run at `cd224e7` (also at `70faf84`) |
| `make synth` | 43,389 LUT4 and 29,381 flip-flops, against 43,188 and 29,290 at `8e2164c` |
| `python3 flow/unit_sizes.py` | 58,559 LUT4 by unit against 58,442 (+117): crossbar and banks 20,612 (+59), batch control and egress builder 4,432 (+55), ingress link 3,331 (+53), the other units moved by up to 101 either way as synthesis shares cells differently |

Every new assertion was seen to fire on a planted fault, run on a copy of
`rtl/` through `UNIT_RTL`:

| Fault | Check that fired |
|---|---|
| `room_here` from `count`, not `count_next` (first form) | `crossbar: registered room 1 differs from the queue counts` (staging bench) |
| decode with a count of 17 blind to the pop | `crossbar: registered room 0 differs from the queue counts` (staging bench) |
| high and low word arguments swapped in one case of `word_after` | `crossbar: word relation of parts 2 and 1 differs from the word compare` (staging bench) |
| `a[11:0] & ~b[11:0]` for the carry in the proof's miter | `SAT proof finished - model found: FAIL!` |
| `blocked_room` also needing `lane_valid` | `crossbar: hold decision 0 differs from the single register` (staging bench) |
| `half_record` loaded with `tail_index + 1` | `batch_control: half 0 record index 1 disagrees with the head record 0` (egress bench) |
| `run_at_8` from a run of 8, not 7 | `lane_trainer: run flags out of step, run 8` (link_rx bench) |
| `centre_end` from a count of 3, not 2 | `lane_trainer: centre_end out of step` (link_rx bench) |
| `header_broken` with the valid header's terms not inverted | `link_rx: header_broken differs from the header word` (link_rx bench) |
| `pending - 16'd2` in the proof's miter | `SAT proof finished - model found: FAIL!` |

## Not done or not checked

- The whole design was not placed and routed, so the routed arrivals of
  these groups after the change are not measured. The levels and the
  out-of-context figures above are the only evidence, and the whole-design
  netlist shows no fewer levels for `half_state`, `group_pending` and
  `lane_relation`.
- The job select of batch control (`job_valid`, `job_drain`) still feeds
  the builder's take and the half states through 5 to 6 levels. Registering
  it from the next state of the records, as the grant already is, was not
  attempted in this pass.
- The confirm compare reads `notice_sent_sequence` from the notice crossing
  in `c2r_top`, whose data register loads with its event, so it cannot be
  compared a cycle ahead inside batch control.
- The crossbar with the banks is 17,160 LUT4 out of context, over the
  17,000 of `check_staging.py`, so `flow/ooc/staging.sh` fails on size
  while it meets 125 MHz.
- The room decode equals the compare of `count_next` only while no count
  passes 32, which is a simulation assertion, not a proof. A pop of an
  empty queue is excluded by the pop's own term.
- The out-of-context runs used seed 1 only, on a machine at a load of 30 to
  40, and a one-seed figure moves by several MHz from placement alone.
- The planted faults of the first commit's crossbar were run before
  `blocked_conflict` was folded into `conflict`, which has the same
  expression and which synthesis had already merged with it.
