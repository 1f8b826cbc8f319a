# Place and route of the whole design, run 1

The whole design (`c2r_top`, every unit at full size) was synthesized and
packed for the LFE5U-85F-8BG554C, and placement was attempted on the
committed seed:

    flow/synth.sh
    flow/pnr.sh 1

`flow/synth.sh` runs `read_slang` on the RTL and `synth_ecp5 -nowidelut -top
c2r_top`. `flow/pnr.sh` packs with `nextpnr-ecp5 --85k --package CABGA554
--speed 8 --lpf constraints/c2r.lpf --pack-only`, stops when a resource is
over its capacity, and otherwise places and routes with `--placer static
--seed 1 --pre-place flow/floorplan.py`, checks timing with
`flow/check_timing.py` and packs the bitstream.

The run failed at packing. The design needs 109% of the device's LUTs, so
no placement, timing or bitstream exists yet, and every clock is listed as a
miss below. The credit control unit does not exist yet, and a stand-in of
185 LUT4 kept outside the repository took its place, so the figures will
move when it lands.

## Utilization

Packing reports:

    Info:              DP16KD:     124/    208    59%
    Info:          MULT18X18D:       5/    156     3%
    Info:          TRELLIS_FF:   37331/  83640    44%
    Info:        TRELLIS_COMB:   91195/  83640   109%
    Info:        TRELLIS_RAMW:    2943/  10455    28%
    pnr: TRELLIS_COMB: 91195 of 83640

The synthesized netlist by unit, counted by `flow/unit_sizes.py` from the
cell names (LUT4, with each CCU2C as two and each DPR16X4 as four), against
the estimates of the specification:

| Unit | LUT4 | Estimate | EBR | Estimate |
|---|---|---|---|---|
| ingress link | 4,987 | 3,500 | 4 | 8 |
| batch parser, metadata and scatter lanes | 19,060 | 18,000 | 40 | 48 |
| cursor engine | 24,164 | 6,000 | 0 | 4 |
| crossbar and staging banks | 24,097 | 17,000 | 64 | 64 |
| batch control and egress builder | 3,498 | 2,000 | 2 | 4 |
| block table queue in the core | 480 | 0 | 8 | 0 |
| egress FIFO and link | 1,788 | 2,000 | 4 | 4 |
| registers, counters, error log | 3,918 | 2,500 | 2 | 2 |
| total | 82,239 | 51,000 | 124 | 134 |

The netlist has 62,491 LUT4, 4,116 CCU2C, 2,943 TRELLIS_DPR16X4, 37,331
flip-flops, 124 DP16KD and 5 MULT18X18D. Synthesis took 923 s.

## Cause

The cursor engine, at four times its estimate, and the crossbar with the
staging banks, at 1.4 times, take 48,000 LUT4 between them against 23,000.
The cursor engine's LUT RAM copies account for most of the 2,943 DPR16X4.
Neither unit can be cut here, since no unit is reduced to reach a result.
The fix has to come from the two units' own structure, and the targets stay
as they are.

The floorplan follows the same numbers. The metadata and cursor region
(x 2 to 124, y 9 to 42) holds 30,504 LUT sites, and 58,932 logic cells
(LUTs, flip-flops and RAM write ports) are constrained into it.

## Before and after

An earlier netlist, from the sources before the crossbar
rework and before the block table queue was fixed, was also taken through
placement to see how the static placer behaves over capacity. The queue
there had been written as one array read at a variable lane, so synthesis
built it from flip-flops and multiplexers. It now sits in one memory per
lane, which synthesis puts in two EBR each.

| Figure | Earlier netlist | Run 1 |
|---|---|---|
| TRELLIS_COMB | 106,976 (127%) | 91,195 (109%) |
| TRELLIS_FF | 60,091 | 37,331 |
| DP16KD | 132 | 124 |
| block table queue LUT4 | 11,556 | 480 |
| crossbar and staging banks LUT4 | 46,429 | 24,097 |
| synthesis time | 1,285 s | 923 s |

On the earlier netlist the static placer ran 171 iterations in 316 s with
the overlap stuck above 90% and was stopped:

    Info: overlap: COMB=93.3%, FF=88.4%, RAM=86.8%, MUL=40.0%
    Info: iter=171 steplen=0.495379 a=87.614746 penalty=[0.00, 0.00, 0.00, 0.00]

That run is why `flow/pnr.sh` now fails after packing when any resource is
above its capacity.

## Problems found on the way

Three earlier attempts stopped before placement, and each was fixed where the
fault lay:

| Failure | Fix |
|---|---|
| `read_slang` has no `$onehot` (lane trainer) | rewritten in the lane trainer |
| `cell type 'DLLDELD' is unsupported`, in nextpnr-ecp5 with every placer | the rx gearing drives the edge clock from the forwarded clock directly |
| `read_slang` cannot see the parameters of the ECP5 cells in `cells_bb.v` | `flow/primitives.sv` declares the cells the RTL uses, read first |

Synthesis also warns of a combinational loop in the batch parser
(`rtl/core/batch_parser.sv`, lines 761 to 777, eight bits through one
multiplexer), which is not yet fixed.

## Not reached

| Check | Result |
|---|---|
| reg_clk 25 MHz | not placed, miss |
| core_clk 93.75 MHz | not placed, miss |
| rx_eclk and tx_eclk 300 MHz | not placed, miss |
| rx_sclk and tx_sclk 150 MHz | not placed, miss |
| hold | not placed, miss |
| crossing bounds | not placed, miss |
| bitstream | not made |
| placement picture | not made, since no placement exists |
| seeds other than 1 | not run |

`flow/check_timing.py` was run only on hand-written reports. It fails on a
clock below its target, a missing clock, a crossing above its bound, a
missing report section and a hold violation in the log, and passes on a
report that meets every figure.
