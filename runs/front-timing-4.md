# Front end timing, fourth pass

Out of context the front end reached 104.41 to 110.50 MHz against 125 MHz on
`61c23b7`, and in each seed its worst path started at the parser's selected
input pair. The read slot copies select one of the two input slots, and the
128 bits that come out drove, in the same cycle, the parser's offset and
partition checks, the header checks, the word count compares, the value
buffer flag and the lanes' offset lengths. The offset check shared its carry
chain with the length subtract of the lane commands:

```
9.58 parser.offsets_failed_TRELLIS_FF_Q/DI                        base, seed 2
     0.40 read_copies[2].copy_TRELLIS_FF_Q/Q
     1.52 lanes[0].lane.cmd_LUT4_Z_164/F
     4.20 lanes[1].lane.cmd_CCU2C_S1$CCU2_COMB1/FCO
     6.56 lanes[1].lane.cmd_CCU2C_S1_COUT_LUT4_D_1/F
     9.46 parser.offsets_failed_TRELLIS_FF_Q_DI_LUT4_Z/F
```

Every run is `FRONT_SEEDS="1 2 3" FRONT_OUT=build/front2/NAME
flow/ooc/front.sh`, and the paths are from `flow/ooc/late_endpoints.py` on
each seed's SDF. No latency was added, so the pair still reaches the parser
in the cycle after it is written into its slot.

## Causes and fixes

**Checks of the pair.** The checks are now made in `front_path` from
`in_pair` as the pair is written into its slot and are kept beside it in a
`pair_checks_t`. They are: the nonzero flag of each 32-bit slice
(`buffer_end_filled`, `head_nonzero`, `offset_start_bad` and the high part of
word 5's check), the offset checks and 16-bit lengths of lanes 0 to 2, the
check and length of lane 3, the partition check of each lane, the format and
header checks of word 0, the low bytes of word 5, and the word count compares
of word 0. The read slot copies select them with the data, so each check
reaches its register through one LUT after the select. Lane 3's check runs
from the last offset of the pair pushed before (`pushed_last`), which in an
offsets section is the word taken before. The partition check reads the
parser's `partitions`, which is set by the header's first word, eight pairs
ahead of any partition ID pair. The lanes' offset lengths are taken from the
same stored values, so each length shares its carry chain with its check's
low half compare, as it did in the parser.

**Frame flags.** `pair_valid`, `abort`, `first` and `last` came through the
read slot's select into the parser's take. They are now registers
(`waiting_valid` and the `waiting_*` flags), loaded from the slots' next
contents, so the take starts at flip-flops. The take reaches each flag
through one LUT, because the select leaves out reset. The flags are read
only with `waiting_valid`, which is low in the first cycle after reset.

Each new register has a simulation assertion against the expression that it
replaced, in `front_path` for the frame flags and in `batch_parser` for the
checks, each evaluated where the parser reads the value. Each assertion was
seen to fail on the front bench with one fault planted in a copy of the RTL:

| Fault planted | Assertion that fired | Cycle |
|---|---|---|
| `pushed_last` loaded on every slot write, not on a push | lane 3 offset check | 102045 |
| `waiting_last` without the write bypass | registered frame flags | 2025 |
| partition check with `>` for `>=` | partition check of lane 3 | 12335 |
| slice flag from the low byte of each slice | zero check of slice 1 | 55 |
| operands of the lane offset check swapped | offset check of lane 2 | 55 |
| lane length from the high half of the start offset | offset check or length of lane 0 | 55 |
| `count_two` with `<` for `<=` | header checks | 12955 |
| partition count tested as `!= 0` in the header check | header checks | 55 |
| high slices left out of word 5's check | header checks | 12315 |

Three further faults passed the bench without a failure, because no pair in
the bench has the value that tells them apart. These faults were a slice
flag that leaves out bit 31, a row count limit of 2,049 and `>` for `>=` in
the byte limit of word 5's check.

## Out of context

| Run | RTL | LUT4 (CCU2C as two) | FF | Seed 1 | Seed 2 | Seed 3 | Past 8 ns | Excess (ns) |
|---|---|---|---|---|---|---|---|---|
| base | `61c23b7` | 17,989 | 8,228 | 110.50 | 104.41 | 107.90 | 43, 144, 85 | 12.4, 50.9, 28.6 |
| 1 | offset, partition and slice checks, frame flags | 18,069 | 8,284 | 114.90 | 105.65 | 102.34 | 34, 127, 75 | 8.5, 51.4, 21.9 |
| 2 | run 1 with the header checks, and the checks registered like the frame flags | 18,082 | 8,311 | 119.53 | 113.44 | 108.01 | 11, 22, 121 | 1.9, 4.8, 39.6 |
| 3 | run 2 with the checks read through the slot copies, and stored lengths of lanes 0 to 2 | 18,012 | 8,390 | 115.41 | 105.57 | 108.51 | 43, 100, 99 | 7.0, 30.5, 27.2 |
| 4 | run 3 with lane 3's length stored, committed | 17,996 | 8,405 | 103.10 | 110.79 | 111.72 | 74, 41, 27 | 21.1, 12.9, 8.0 |

`check_front.py` fails every seed of every run on its clock, so 125 MHz is
not met. The mean of the three seeds is 107.60 MHz in the base and 108.54
MHz in run 4. Run 2 reached 113.66 MHz but took 18,082 LUT4, over the limit
of 18,000, because the lanes' lengths and the checks no longer shared their
carry chains and every check had a register select of its own. Runs 3 and 4
recovered the LUTs. Run 4 is the only run under the limit.

Worst arrival in ns of the groups fed by the selected pair (seeds 1, 2 and
3). A `-` means that the group is not among the 40 latest groups, which end
at 7.77, 8.02 and 7.96 ns in the base and at 7.78, 7.67 and 7.51 ns in
run 4:

| Group | base | run 4 |
|---|---|---|
| `parser.offsets_failed` | 9.05, 9.58, 9.27 | -, -, - |
| `parser.partition_failed` | 8.46, 8.36, 8.56 | -, -, - |
| `parser.words_left` | 7.80, 8.89, 8.59 | -, -, - |
| `parser.seen_near` | 7.78, 8.85, 8.73 | -, -, - |
| `parser.next_filled` | 7.81, 8.68, 8.05 | -, -, - |
| `parser.fifth_failed` | 8.19, -, 8.00 | -, -, - |
| `read_copies[*].copy` | -, 8.65, 8.74 | -, -, - |
| `waiting_valid` (new) | | 8.15, -, - |

The worst paths of run 4 lie inside the lanes and the chunker. Seed 1 is set
by the lanes' merge step through `null_busy_next` into `null_busy` (9.70 ns),
seed 2 by the chunker's `ends_by` (9.03 ns) and seed 3 by the chunker's
`head_flags` (8.95 ns). The lanes' `emit_flags` follow at 8.7 to 9.3 ns:

```
9.70 null_busy_TRELLIS_FF_Q/DI                                   run 4, seed 1
     0.40 lanes[2].lane.merge_active_TRELLIS_FF_Q/Q
     3.42 lanes[2].lane.merge_step_LUT4_Z/F
     7.64 lanes[2].lane.null_busy_LUT4_C/F
     8.77 lanes[2].lane.null_busy_next_LUT4_Z_1/F
     9.58 null_busy_TRELLIS_FF_Q_DI_LUT4_Z_1/F
```

None of these paths changed, so they do not depend on the pair. The seed 1
figure is below the base because of them.

## Latency and tests

`JOBS=6 TOPTB_TREE=... tests/top/run_cases.sh` was run on copies of the base
and of runs 1 to 4. Each gives 78 passed, the 6 listed misses and none
failed. The worst first-block latency and the check count agree with the
base on every one of the 84 case logs, and the listed figures are the
same (`header_only_p256` 7,204 ns, `one_stream_p256` 3,590 ns,
`late_first_block` 2,524 ns, `lane_stuck1_draining` 4,071 ns,
`lane_invert_draining` 4,080 ns, `notice_confirm_stall` 3 notices).

Also run on run 4, and on runs 1 and 2:

- `flow/lint.sh`: clean.
- `tests/unit/front/run.sh`: 83 of 83 cases pass, and the length check proof
  holds.
- `tests/unit/run_all.sh`: 15 benches pass, none listed.

## Not run or not checked

- No whole-device place and route was run, so the effect on core_clk there
  is not known.
- The checks are now formed on the path from the ingress fifo's read select
  and the core's link marker select into the front end's slots. The OOC run
  does not time paths from `in_pair`, so that path is not measured. It has
  the whole 10.67 ns period in the device.
- `tests/top/latency.sh` was not run, because no cycle was added and the
  latencies of the case logs are unchanged.
- `tests/unit/plant.sh` was not run. Its fault table has no row in the lines
  that were changed.
- The frame flag assertion compares the `waiting_*` flags only while
  `waiting_valid` is high, so a fault that shows only on an empty slot is
  not caught.
