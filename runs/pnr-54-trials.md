# Trial placements before run 54

The late inputs of run 53 (`runs/pnr-53.md`) and of the three trials before
it (`runs/pnr-52-trials.md`) were mended unit by unit, each keeping the
unit's ports cycle for cycle: the chunker (`runs/timing-chunk-5.md`), the
parser and group queue (`runs/timing-parser-5.md`), batch control and the
core's bases (`runs/timing-control-5.md`), the watermark
(`runs/timing-watermark-5.md`) and the egress builder
(`runs/timing-egress-5.md`). With every change the top-level case logs were
equal line for line to those of `10098c5`, apart from the simulator's run
times.

Two trial placements were then made side by side with
`PNR_SECONDS=7200 flow/pnr.sh SEED` in worktrees: all five change sets
(`7dbd04d`), and the same without the chunker's commits, because out of
context the chunker's change set had lowered the front end from 112.40 to
109.41 MHz on seed 1. Each read the late core_clk inputs with
`flow/endpoints.py REPORT core_clk 10.667 3`. Neither is a sign-off.

## All five change sets, `7dbd04d`

| Seed | core_clk | rx_sclk | tx_sclk | nextpnr | Late core_clk inputs |
|---|---|---|---|---|---|
| 1 | 92.15 MHz | 157.55 | 186.15 | 3,193 s | 2: `parser.section_last_word` enable 10.85 ns (the group queue's `space` through the walk take, 3.67 and 3.01 ns routes), `parser.start_used` 10.78 ns |
| 2 | stopped | | | 6,030 s | router still at 46,400 overused wires |
| 3 | 91.20 MHz | 159.49 | 161.13 | 3,396 s | 1: `parser.work_cost` 10.97 ns (the section's value buffer size compared with the row count) |
| 4 | 96.00 MHz | 166.06 | 165.81 | 4,193 s | none, every clock met |
| 5 | 94.55 MHz | 164.45 | 173.70 | 2,784 s | none, every clock met |
| 6 | 89.65 MHz | 163.40 | 162.55 | 3,131 s | 14: `parser.wide_bytes` enable 11.15 ns, a lane's `emit_enable` 10.90 ns |

None of the late inputs of run 53 comes back: the chunker, batch control,
the watermark and the egress builder have no input past 10.667 ns on any
seed. Every late input left is in the parser. Out of context the front end
of `7dbd04d` makes 109.81 MHz on seed 1 (`FRONT_OUT=build/front2/ooc
flow/ooc/front.sh`), against 112.40 before, with the chunker's `cut_after`
(9.11 ns), the lanes' `null_busy` (8.95 ns) and the chunker's `head_flags`
(8.82 ns) as its latest inputs. Seed 2 was stopped after 100
minutes to free the core for the sign-off run.

## Without the chunker's commits

| Seed | core_clk | rx_sclk | tx_sclk | nextpnr | Late core_clk inputs |
|---|---|---|---|---|---|
| 1 | 88.70 MHz | 168.12 | 177.65 | 3,098 s | 11: `chunker.held` 11.27 ns (the chunk length adder), `control.record_state` 10.81 ns |
| 2 | 83.83 MHz | 139.88, fail | 155.45 | 4,900 s | 22: `groups.needed` enable 11.93 ns, `egress.nonzero_value` 11.76 ns |
| 3 | 94.06 MHz | 164.93 | 167.28 | 2,969 s | none, every clock met |
| 4 | 91.54 MHz | 141.18, fail | 176.65 | 3,613 s | 3: `chunker.held` 10.92 ns, `groups.needed` enable |

Without them the chunker's output set comes back late and rx_sclk misses on
two seeds, so the chunker's change set stays in spite of the out-of-context
figure.

## What followed

`dd16ac5` adds to `7dbd04d` the parser's narrow start values formed from a
copy of the row count (the `start_used` input of seed 1). Yosys merges that
copy with the chunker's `rows_copy`, so the netlist has one copy for both. A registered
compare of each value buffer size with the row count was also tried for
`work_cost` (seed 3). Its assertion fired in `rx_reset_in_tails`, where the
row count changes while the section is still a value section, so the cost
would have differed for a cycle. It was taken out. The walk take into
`section_last_word` and the parser's `wide_bytes` enable were not changed.
