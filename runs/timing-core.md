# core_clk paths of the first routed whole design

Run 31 (static placer, router1, banks side by side in the middle of each EBR
row, `runs/pnr-23.md`) routed the whole design with core_clk at 50.55 MHz
against 93.75 MHz (10.67 ns). The endpoints past the period were counted by
unit from `--report` with `--detailed-timing-report`, with their worst
arrival. The changes below take the worst groups in order.

```
Info: Max frequency for clock '$glbnet$core_clk': 50.55 MHz (FAIL at 93.75 MHz)
   331  16.79 core.front.parser
   114  16.66 status.counters
    13  19.78 credits.backlog_quarters
    13  17.53 core.carried_backlog
    21  14.73 credits.section_credit
    18  16.12 core.control.half_state[]
    10  16.14 ingress.read_pointer_sync[].bit_sync
    10  14.03 ingress.read_pointer
     9  12.95 credits.freed
endpoints past the period 1412
```

## Cause and fix

The worst path (19.78 ns, 7.4 ns of logic) ran from a lane's `completed`
count through the lane's subtraction, the parser's four serial compares for
the largest lane backlog, the clamp and the prefix term, and the minimum with
the carried backlog in `c2r_core` into `backlog_quarters`. The parser now
finds the largest backlog in two register stages (pairs of lanes, then the
pair maxima with the clamp flag and the prefix term), so `work_backlog`
leaves the parser as a register and `carried_backlog` loads from it. Q
therefore reaches the gate two cycles later. The gate can then grant with up
to 8 cycles of slices unseen, which "Link protocol" now states and "Rate and
latency budget" adds to the latency sum (1,488 ns). `batch_parser` asserts
the bound in simulation, and the assertion fired on a copy of the lanes that
counts three times the slices.

`section_credit` multiplied `work_section_words`, a subtraction of the walk
registers, by `work_cost`, a decode of buffer compares, and subtracted the
product from four times the words. Both parser outputs are now registered,
the product is taken against `work_cost - 4`, and the batch's words left are
compared with the section's words a cycle late to keep the two aligned.

The status counters added `pair_read`, the parser's take, into 64-bit
counters across the die. The increments are registered first, so the counters
trail by a cycle and a clear drops the same events as before. `freed` in
`credit_control` also counts from a registered read.

The ingress FIFO fetched only when `pair_ready` allowed, so the read pointer,
its Gray code and the block RAM enable hung on the parser's take. A skid
register now holds a fetched pair that is not taken, the fetch depends on
registers only, and the decoded write pointer is registered.

For `half_state`, `job_valid` (a select of the record at the issue pointer)
went to the egress builder, was ANDed there and came back as `job_take`. The
builder now gives `job_ready` from its registers and batch control forms the
take itself. The comparison of `notice_sent_sequence` with the head record
was also tried a cycle ahead, but the egress testbench's full-ring case sends
notices on consecutive cycles, the match then belonged to the old head and
the case failed (7 events missing), so that change was taken out. The
parser's `fault_pending` group was not changed.

## Results

| Group | Run 31 | After |
|---|---|---|
| `credits.backlog_quarters` | 19.78 ns | one compare and a select from registers, not yet placed and routed |
| `core.carried_backlog` | 17.53 ns | loads a register |
| `credits.section_credit` | 14.73 ns | a product of two registers |
| `status.counters` | 16.66 ns | registered increments |
| `ingress.read_pointer`, Gray sync | 14.03, 16.14 ns | fetch from registers only |
| `core.control.half_state[]` | 16.12 ns | job select no longer round trip, path not confirmed |
| `core.front.parser` | 16.79 ns, 331 endpoints | unchanged |

Synthesis of `f0c1320` (before the job take change): 38,689 LUT4, 3,945
CCU2C, 25,692 TRELLIS_FF, 176 DP16KD, 10 MULT18X18D, 748 TRELLIS_DPR16X4;
49,571 LUT4 by unit.

`flow/pnr.sh 1` on that netlist was stopped after 100 minutes, while the
static placer was still legalising (HPWL 573,795 after a legalise), so no
frequency, worst path or endpoint count was measured after the changes. The
job take change was neither synthesized nor placed.

## Checks

`flow/lint.sh` is clean. The credit, registers, link, egress_fifo, front and
egress benches pass. The top-level cases (`JOBS=3 tests/top/run_cases.sh`)
give 39 passed and 3 listed misses at `83da565`, `b7a4d6e` and with the job
take change, and the backlog assertion never fired. `written_drops_in_a_row` misses at 3,602 ns as listed, while
the same testbench on the base commit passes it at 1,622 ns, so the base
fails the run with a listed case that passes. The later latencies moved by at
most 56 ns per case.

## After the merge into main

Merged onto the sweep changes at `054831b`, `make -k -j4 test` passes: 14
unit benches, 40 top-level runs with the 2 listed misses
(`header_only_p256` 8,978 ns and `header_only_nulls_p3` 2,290 ns, up 13 and
7 ns), `written_drops_in_a_row` among the passes, and 4 of 4 planted faults
caught. The backlog assertion did not fire. Synthesis gives 38,949 LUT4.
