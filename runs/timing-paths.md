# core_clk paths outside the batch path front end

Run 35 (`4554bc2`, `make seeds`, static placer, router1) routed the whole
design with core_clk at 59.73 MHz on seed 1 and 61.38 MHz on seed 2. The
worst path on every seed runs from the ingress FIFO's block RAM output,
unregistered, into the parser. The changes below take the other core_clk
groups past 10.67 ns, in the link, the core's glue, the egress builder, the
egress FIFO and the work gate. The parser, the lanes, the chunker and the
ingress FIFO were not changed.

## Reading the report

The endpoint arrivals below are nextpnr's own, the second value of each
endpoint's `delay` in `detailed_net_timings` (the latest arrival at that
input). The report lists only timing endpoints, never LUT inputs, so a path
cannot be followed back through its LUTs from the report alone. The causes
were found by tracing the cone of each late register through the synthesized
netlist and by the one critical path that the report gives per clock.

Two properties of the report matter when endpoints are grouped from it:

- A register whose output feeds only LUTs drives no net of the report, so a
  count that takes a register as sequential only when it appears as a net
  driver misses most registers. Taken over every endpoint, run 35 has 1,554
  core_clk inputs past 10.67 ns on seed 1 (1,422 on seed 2), against 235
  (296) counted that way. `core.cursors.base` (52 inputs, 14.62 and
  15.20 ns) and most of the batch control group appear only in the full
  count.
- A LUT RAM's write ports are endpoints, and adding their arrival to the
  read output's arrival treats a synchronous write as a combinational path.
  `core.egress.active_sequence` (14.30 ns) and `registers.event_held`
  (13.70 ns) were read that way. Their real arrivals are 8.20 ns (CE, from
  `job_take`) and 2.76 ns.

## Cause and fix

**The parser's take.** `credits.read_seen` (15.07 ns), `status.amounts_held`
(14.38 ns), the 32 inputs of `core.batch_words_left` (13.42 ns) and
`core.link_marker` (12.99 ns) each sampled `pair_ready` or the core's
`taken` with one or two LUTs after it, in three units across the die, and the
words left also ran the block RAM's length field through a 16-bit
subtraction. `pair_ready` itself is late because the parser decides its take
from the unregistered block RAM read. `c2r_core` now registers the take once
(`taken_held`) with the fields of the taken pair. `batch_words_left` is
formed from these registers and a register of the previous count, which
gives the same value in the same cycle. The credit's freed count takes
`pair_taken` and the traffic counter takes it in place of its own increment
register, so neither moves by a cycle. `link_marker` still samples the take.

**The egress builder's issue into batch control and the banks.**
`egress_read_idle` and the 16 bank read enables were decoded from the issued
slots (valid, read and bank fields, selected by the pair and header logic).
Every issue in the block phase reads `block_word`, so a read is issued exactly
when `block_go` is, and a pair adds the odd word in the other bank of the same
two. Both are now formed that way. Simulation assertions tie `block_go` and
every bank enable to the slots, and each fired once on a planted fault (the
enable without the pair term, a wrong `block_go` in the assertion).

**The egress FIFO's unit count.** The builder's write enables arrive late, and
`units_written` and the descriptors' `sent` field added the units of the cut
after them. The sums of the register and 1 to 4 are now formed ahead and the
cut only selects one.

**The work gate's section credit.** The product of the section's words and
`work_cost - 4` was negated by a 22-bit adder after the multiplier. The sign
now goes into the operand (`4 - work_cost`, 8 bits signed), which Yosys's
SAT check proved equal over every input.

No change adds a cycle of latency, so the rate budget and the latency
monitor are unchanged.

## Runs

Synthesis of `df98829`: 38,967 LUT4 (38,862 at `4554bc2`), 3,964 CCU2C,
25,922 FF, 176 DP16KD, 49,887 LUT4 by unit.

`C2R_REGIONS=0 flow/pnr.sh 1` and `2` side by side on that netlist, routed in
about 20 minutes each:

    seed 1: core_clk 59.01 MHz, rx_sclk 127.89, tx_sclk 160.98, reg_clk 124.77, hold 0 violations
    seed 2: core_clk 65.07 MHz, rx_sclk 139.53, tx_sclk 152.28, reg_clk 119.16, hold 0 violations

Every clock crossing stays within its bound on both seeds. Run 35 had rx_sclk
at 132.35 and 140.02 MHz and tx_sclk at 148.28 and 155.93 MHz on seeds 1 and
2; no rx_sclk or tx_sclk logic was changed. Both worst core_clk paths are
still the ingress FIFO read into the parser
(16.95 ns seed 1, 15.37 ns seed 2, through the lanes' command adders into
`parser.fault_pending`).

| Endpoints (ns) | run 35 s1 | now s1 | run 35 s2 | now s2 |
|---|---|---|---|---|
| core_clk | 59.73 MHz | 59.01 MHz | 61.38 MHz | 65.07 MHz |
| `credits.read_seen` | 15.07 | removed | 14.91 | removed |
| `status.amounts_held` | 14.38 | 10.25 | 14.41 | 10.48 |
| `core.batch_words_left` (32) | 13.42 | below 10 | 13.09 | below 10 |
| `core.taken_held` (new) | | 12.27 | | 11.13 |
| `core.link_marker` | 12.99 | 13.48 | 12.87 | 12.55 |
| `core.egress.group_nonzero` (32) | 12.42 | 10.68 | 11.21 | below 10 |
| `core.egress.bank_read` | 11.72 | 10.32 | 10.58 | 10.09 |
| batch control (`core.control`) | 12.35 | 12.28 | 12.81 | 12.77 |
| `credits.section_credit` | 10.92 | below 10 | 10.72 | below 10 |
| `egress.units_written` (8) | 10.79 | 11.08 | 10.80 | 11.07 |
| `egress.descriptor_data` | 10.05 | 11.36 | 11.49 | 10.59 |
| `core.staging.crossbar.lane_relation` | 10.58 | 10.94 | 10.89 | 10.57 |
| `status.queue` (LUT RAM write) | 11.52 | 12.57 | 11.43 | 12.31 |
| `core.cursors.base` (52) | 14.62 | 14.05 | 15.20 | 15.35 |
| every core_clk input past 10.67 | 1,554 | 1,638 | 1,422 | 1,264 |

`endpoints.py` on the same reports, worst group arrivals (its own method):

    run 35 seed 1: ingress 15.28, credits 15.25, parser 14.62, core.egress 14.30, registers 13.70, core 13.60 (32)
    now seed 1:    registers 14.68, ingress 13.97, core 13.66 (10), parser 13.63, core.egress 12.56
    run 35 seed 2: ingress 16.07, credits 15.09, core.egress 15.06, registers 13.93, core 13.27 (32)
    now seed 2:    registers 14.84, core.egress 14.61, parser 14.59, core 12.73 (2), ingress 12.55

Its `registers` and `core.egress` groups are the LUT RAM reading above.

Out of context, against `4554bc2` built the same way:

| Unit | seed | before | after |
|---|---|---|---|
| egress builder (`flow/ooc/egress.sh`) | 1 | 138.39 | 133.62 |
| | 2 | 137.34 | 144.43 |
| | 3 | 139.43 | 137.10 |
| links, core side (`flow/ooc/link.sh`) | 1 | 141.78 | 144.09 |

The builder's worst path at seed 1 is its own issue decision
(`reserved` to `block_word`, 7.48 ns), which the change did not touch, and
the three seeds average the same before and after.

## Checks

`flow/lint.sh` clean. `tests/unit/run_all.sh`: 14 benches pass, none
listed, among them egress_fifo (13 cases), egress (18), credit (12, with the
core's take register modelled in the bench) and registers (25). `JOBS=4 tests/top/run_cases.sh`: 40 passed, the 2 listed misses at
8,978 and 2,290 ns as before, no assertion fired. `flow/ooc/link.sh` passes.

## Open

- The single register of the take and `link_marker` still sit at 11 to
  13.5 ns, since `pair_ready` is late until the ingress FIFO's read is
  registered. The gain of the other changes can only be judged after that.
- `units_written` and the descriptors did not improve in the routed runs,
  although the adder left their cone. Their arrival moves with placement by
  about a nanosecond between runs, which is as large as the change.
- Batch control (up to 12.8 ns) was not changed. Its late inputs are the
  parser's registered `batch_begin` and `batch_drop` through `batch_grant`,
  `batch_drop_ready` and the record writes, and the ring and half state
  decodes on the same paths. Keeping `ring_full` and the free halves as
  registers would shorten it.
- `status.queue` (12.6 ns) runs from the frame count crossing through the
  delta subtraction and the log's priority select. Registering the event
  sources together would delay the log by a cycle without changing its order.
- `core.cursors.base` (52 inputs, 14 to 15 ns) reads the base table's LUT RAM
  at the front lanes' `base_address`, which arrives late from the front end.
- `core.staging.crossbar.skid` (292 CE inputs at 12.81 ns) appeared on
  seed 1 only, with no change to the crossbar.
- With the unit regions on (`C2R_REGIONS` unset, the floorplan script's
  default), the registers region is 86% full (3,118 of 3,640 LUTs, 2,763 at
  `4554bc2`) and the floorplan script stops the run. The LUTs that moved
  are named after the register block's core word select; the design grew
  by 105 LUT4 in all. `make pnr` and `make seeds` keep the regions off. The floorplan script
  now applies them only with `C2R_REGIONS=1`.
- The egress bench did not fail when the second read ignored
  `second_ready` (a followed half whose pair is not readable), so the bank
  enable's pair term in that case rests on the assertion and the top-level
  cases.
- The first start of both seeds, `flow/pnr.sh 1` without `C2R_REGIONS=0`,
  stopped in the floorplan script for that reason before placement.
- Seeds 3 and 4 were not run.
