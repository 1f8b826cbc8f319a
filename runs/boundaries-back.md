# Unit boundaries of the egress side

In the routed whole design of run 39 (`make seeds` at `29efba6`,
`runs/pnr-38.md`), core_clk reached 67.61 MHz on seed 1 against 93.75 MHz.
`flow/endpoints.py` on the routed report of seed 1 gives these groups of
the egress side among the late inputs:

    python3 flow/endpoints.py /var/cache/c2r-build/pnr/seed1/report.json core_clk 10.67 3
        46  14.68 core.landed
        77  13.42 core.control
        34  12.46 core.egress
        27  12.36 core.table_queues[].queue
        16  11.38 receiver_crossing
         8  10.89 core.control.record_reason
        12  10.89 core.control.record_sequence
         1  10.70 status
     14.68 core.landed.read_pointer_TRELLIS_FF_Q_6 CE
     14.50 core.landed.released_TRELLIS_FF_Q_1 LSR
     13.42 core.control.half_state[0]_TRELLIS_FF_Q_2 CE
     13.22 core.control.record_state[0]_TRELLIS_FF_Q_2 CE
     12.46 core.egress.group_nonzero[0]_TRELLIS_FF_Q_11 M
     12.36 core.table_queues[2].queue.0.1 ADB9

## Cause

Most of each of these paths is routing between units, and several chain a
handshake through three units. The grant was decoded in batch control from
the parser's `batch_begin`, the ring and both half states, went back to the
parser and on to the core's epochs, the egress builder's group tables
(`group_nonzero`) and the watermark's start, which clears most of the
watermark's registers (`read_pointer`, `released`). The drop ready ran the
16-bit sequence compare of the parser's drop into the record writes. The
half state waited for the OR of the 16 banks' `sweep_busy`. The queue
addresses went through the epoch compare, four pointer compares and the
pick. The receiver crossing sampled `next_batch`, formed from the core's
take of the parser, and the status log ran the frame count differences
through its priority select into the queue.

## Fix

Every signal of the table in "Egress", section Unit boundaries, now leaves
a flip-flop (`14c3a95`):

- `batch_grant`, `batch_half` and `batch_drop_ready` are flip-flops set from
  the next state of batch control, so a request is taken in the same cycle
  as before. The parser's request and drop are applied last, the drop's
  compare is registered and the head record's sequence is held in a
  register for the confirmation.
- Batch control counts each sweep, and the banks take the command through a
  copy for each RAM row. `sweep_busy` is read only by an assertion.
- The core registers `chunk_taken`, the table clear and the table queues'
  not-empty flags and next heads, the builder registers `read_idle`,
  `c2r_top` registers `next_batch`, and `core_status` registers the log
  sources.
- The watermark registers its start, counts a chunk of the start cycle from
  the cleared state, counts the rows left in each lane's pass with flags for
  the pass end and the last pass, and releases by held flags.

## Results

Out of context, `flow/ooc/egress.sh` with `SEED` 1 to 3, before at
`afe55e5` and after at `14c3a95` (`core_status` with rx_clk at 150 MHz):

| Unit | seed 1 | seed 2 | seed 3 | LUT4 | FF |
|---|---|---|---|---|---|
| `egress_builder` before | 133.62 | 144.43 | 137.10 | 2,740 | 1,866 |
| `egress_builder` after | 139.43 | 138.52 | 140.53 | 2,752 | 1,867 |
| `write_watermark` before | 131.82 | 123.73 FAIL | 126.60 | 391 | 421 |
| `write_watermark` after | 160.23 | 167.64 | 157.98 | 581 | 489 |
| `batch_control` before | 126.47 | 129.30 | 122.58 FAIL | 492 | 173 |
| `batch_control` after | 144.26 | 146.13 | 148.74 | 580 | 188 |
| `core_status` before | 121.09 FAIL | 116.36 FAIL | 119.29 FAIL | 359 | 1,060 |
| `core_status` after | 170.94 | 171.12 | 172.38 | 361 | 1,138 |

The crossbar with the staging banks (`STAGING_SEEDS="1 2 3"
flow/ooc/staging.sh`) gives 137.61, 147.21 and 145.18 MHz at `f3606c7`
(141.00, 142.63 and 141.92 MHz at `fedeac2`), and `flow/ooc/row_copies.sh`
passes:

    check_row_copies: PASS: 4 copies of sweep_copy (start_copy 1 bit, half_copy 1 bit, top_copy 9 bits) on flip-flops of their own

LUT levels between the ports and the first or last register, from
`flow/ooc/port_depth.py` on the seed 1 netlists:

| Port | Unit | before | after |
|---|---|---|---|
| `batch_grant` (out) | batch control | 3 | 1 |
| `batch_drop_ready` (out) | batch control | 5 | 1 |
| `batch_half` (out) | batch control | 2 | 0 |
| `batch_drop_sequence` (in) | batch control | 9 | 5 |
| `notice_sent_sequence` (in) | batch control | 9 | 7 |
| deepest input other than `rst` (in) | batch control | 9 | 7 |
| `read_idle` (out) | egress builder | 5 | 0 |
| `start` (in) | write watermark | 3 | 1 |
| `block_end_bytes` (in) | write watermark | 8 | 5 |
| `failure_clock`, `egress_uncorrectable` (in) | core status | 6, 5 | 1, 0 |

The 42 top-level runs (`JOBS=4 tests/top/run_cases.sh`) give the same
first-block latency in every run before and after, to the nanosecond:
40 pass and the two listed misses stay at 8,971 ns (`header_only_p256`) and
2,303 ns (`header_only_nulls_p3`). `malformed_each` stays at 1,982 ns on
both seeds and `bases_before_grant` at 1,975 ns. No boundary cycle lies on a
first-block path. The cycles added elsewhere are listed in "Rate and latency
budget".

`make synth` at `14c3a95` against `afe55e5`:

| | before | after |
|---|---|---|
| LUT4 | 39,270 | 39,692 |
| flip-flops | 26,901 | 27,131 |
| by unit, total | 50,684 | 51,162 |
| batch control, egress builder, watermark | 3,813 | 4,206 |
| registers, counters, error log | 2,746 | 3,107 |
| block table queue | 271 | 334 |

The registers unit grows by 2 LUT4 out of context. The rest of its figure
moved from "top and unassigned" (912 to 584), because `flow/unit_sizes.py`
charges a cell to the unit whose net it drives. The design is now 162 LUT4
over the estimate of 51,000.

## Checks

`flow/lint.sh` is clean, `tests/unit/run_all.sh` passes 14 benches with none
listed, and the egress bench passes 18 cases. The egress bench now raises
a request and a drop in separate cycles and leaves `batch_drop` low for a
cycle after a taken drop, as the parser does, since batch control asserts
both rules. Its sweep model adds the cycle of the row copies and checks that
no half is free while it is swept.

Each new check was seen to fail on a planted fault:

| Fault | Check that fired |
|---|---|
| grant readiness from the current state, not the next | `batch_control: registered grant differs from the state` (egress bench) |
| sweep count loaded with `sweep_top` + 1 | egress bench, `half 1 free while its sweep runs`, and in `written_drops_in_a_row` `c2r_core: banks ... still sweeping after the sweep count ended` |
| head + 1 of a table queue from the current head | `c2r_core: held next head of queue 0 differs from its head` (`table_queue_p256`) |
| no bypass of a record write into the held head sequence | `batch_control: held head sequence differs from the head record` |
| watermark wrap flag set at 3 rows left instead of 2 | `write_watermark: last slices 0000, a row counter gives 1111` (`header_only_p1`) |
| no `keep` on the sweep copies | `check_row_copies: FAIL: 1 of 1 bits of sweep_copy[1].start_copy share the flip-flop of sweep_copy[0]`, and so on for every copy |
| `flow/ooc/fmax_check.py` of `afe55e5` on the `core_status` log | it took rx_clk's 509.68 MHz as clk and passed, the new compare fails at 121.09 MHz |
| `flow/ooc/port_depth.py --limit 7` on the netlist of `afe55e5` | fails on batch control's inputs of 8 and 9 levels |

## Not done or not checked

- The whole design was not placed and routed, so the late endpoints after
  the change are not measured.
- Batch control's inputs still reach up to 7 LUT levels through its
  next-state logic (its reset copy 8), and its job ports stay selects of the records, since
  registering them costs a cycle on every first block.
- `bases_valid` into batch control, `link_marker` and the cursor engine's
  base path are unchanged.
- While the builder has not yet taken the first block of a followed batch,
  `block_end_bytes` still holds the last block end of the batch before. A
  release in that window is compared with that bound. A case of a 16 KiB
  batch followed by a header-only batch of 256 partitions
  (not committed) gave correct data, with its first block at 3,453 ns, but
  no assertion covers the window.
- The intermediate watermark of `8c5acb0` failed 125 MHz on seeds 2 and 3
  (121.64 and 120.28 MHz) before its counters were rebuilt.
