# Unit regions of the whole design

All runs use the netlist of `make synth` at `afe55e5` (the same RTL as
`29efba6`, run 39): 55,482 TRELLIS_COMB, 26,901 TRELLIS_FF, 748
TRELLIS_RAMW, 176 DP16KD and 6 MULT18X18D after packing. Place-only
attempts ran nextpnr with `flow/floorplan.py` as pre-place script and a
pre-route script that wrote the cell sites and stopped, with every log line
stamped with the seconds since the start. The machine's load was 30 to 43
on 15 cores during these runs, so every time below is about twice what an
idle machine gives. The figures are MHz after routing.

## Device grid

The chip database (through a pre-route script on a small design) gives
logic tiles at x 2 to 124 and y 2 to 93, 680 LUTs in every column, EBR rows
22, 46, 70 and 82 with 52 sites each, and MULT18 rows 10, 34 and 58 (not
only 10 and 34) with 52 sites each. A carry chain runs along a row, four
CCU2C to a tile (a 64-bit adder takes x 55 to 72 of row 33), so a region
must be wide enough for its longest chain, not tall enough. The longest
chain of the design (the error log's counter) spans 9 tiles.

## Attempt 1, first layout (static placer)

Regions along the data flow with the chunker, scatter lanes and base table
copies in the staging region. The first pre-place check stopped the run:

    AssertionError: floorplan: region ingress is 82% full, above 80%, no room for the upgrade, 91% above 90%

The ingress was widened by a column and the cursor engine's region grown
downwards. The next run passed the checks (fills 42% to 78%), and the
static placer reached

    181 Info: overlap: COMB=18.6%, FF=3.7%, RAM=0.0%, MUL=0.0%
    181 Info: Strict legalising 52536 cells...

and wrote nothing more in 32 minutes, when it was stopped. The heap placer
on the same regions stopped after 27 s:

    ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_940$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts

That cell heads a 22-cell carry chain of `core.front.lanes[0].scatter.fifo`
in the staging region, which was 71% full.

## Attempt 2, sites only

To see where the units go on their own, the block RAMs and multipliers of
each unit were fixed at their region's sites and the logic left free
(`C2R_REGIONS=sites`). Strict legalisation of the 52,536 cells took 1 s and
the whole placement 399 s. The anchored placement already follows the data
flow, but 4% to 94% of each unit's cells fall outside the first layout's
regions. The chunker sat at the top left beside the lanes (x 9 to 44, y 3 to
47), the base table copies beside the cursor engine, the credit control
beside the control logic and the registers at the top right.

## Attempt 3, regions redrawn around the anchored placement

The chunker moved to the front region, the base table copies to the cursor
engine, and the front region took the top of the centre columns and a
strip beside the staging banks. The static placer reached strict
legalisation at 331 s (COMB overlap 9.9%) and had not finished 5 minutes
later.

A check of the constraints found 424 pairs of a LUT and the flip-flop on its
output that were in different regions, for example

    receiver.overflow_CCU2C_A0$CCU2_COMB1 -> status.overflow_count_TRELLIS_FF_Q_1

Yosys names a LUT after any of its nets, here the receiver's input to a
status counter, so the LUT matched the ingress pattern and its flip-flop the
registers pattern. nextpnr places such a pair as one cluster, and a cluster
with cells of two regions has no legal site. The pre-place script now puts
every group that nextpnr places as one piece (carry chain, LUT with the
flip-flop on its output, LUT RAM with its write port) into the region of
most of its flip-flops. After that no pair crosses a region boundary.

## Attempt 4, groups kept whole

Strict legalisation started at 417 s and had not finished after 25 minutes.
The heap placer on the same regions stopped after 85 s:

    ERROR: Unable to find legal placement for cell 'core.front.groups.queues[0].fifo.0.0$DPRAM_COMB0' of type 'TRELLIS_COMB' after 10001 attempts

a LUT RAM of the row groups in the front region, 72% full. The heap
legaliser searches around the cell's spread position with a window no
wider than half the region, so a cell spread outside its region is not
brought back, and the heap placer was not tried again.
With the flip-flops left out of the regions (LUTs only) it started at 298 s
and had not finished after 6 minutes either. Both were stopped.

## Attempt 5, regions one at a time

| Regions applied | Strict legalisation of 52,536 cells |
|---|---|
| none (sites only) | 1 s |
| egress | 1 s |
| ingress, control, registers | 1 s |
| front | 3 s |
| scatter | 1 s |
| cursors | 1 s |
| all but cursors | 2 s |
| all but registers | not finished after 3 min, stopped |
| all, base table copies free | not finished after 2 min, stopped |

Every region legalises alone, and so does every region but the cursor
engine's together, but no set that holds the cursors region with the front,
scatter and ingress regions finished. The log gives no cell, region or
count during strict legalisation, and the cause inside the legaliser was not
found. HPWL rose by 45,000 to 107,000 in legalisation where it finished,
against 39,000 without regions.

## Attempt 6, all regions but the cursor engine's, routed

`flow/pnr.sh` on seeds 1 and 2 with every region but the cursors region.
Both legalised in 2 s, and the refinement then printed

    Info:   at iteration #1: temp = 0.000000, timing cost = 1804, wirelen = 562429

and nothing more in 25 minutes (seed 1) and 20 minutes (seed 2), against 10 s
an iteration without regions. Both were stopped. Of the place-only runs,
those with only single-rectangle regions (egress, cursors) reached the
refinement's fifth iteration within a minute, and none with a region made
of several rectangles printed it before being stopped. The front, scatter,
ingress and registers regions need several rectangles, because EBR rows
must go to the unit whose block RAMs are on them.

## Attempt 7, sites only, routed

`C2R_REGIONS=sites flow/pnr.sh` on seeds 1 and 2: every unit's block RAMs
and multipliers fixed inside its region, logic free. core_clk rose on
seed 1 and fell on seed 2, and rx_sclk failed on both, because the
receiver's lane checks were drawn towards the centre:

    rx_sclk seed 1: receiver.checked_LUT4_C_1_Z_LUT4_D (16,79) -> receiver.checked_LUT4_B (91,74), 3.46 ns routing

## Attempt 8, single-rectangle regions, routed

Logic regions for the cursors, control and egress regions only, the others
holding their sites. Both seeds routed, rx_sclk still failed, and the worst
core_clk path of seed 1 ran from the parser to the credit control and back
through the parser's `work_cost` multiplier, which the pre-place script had
fixed at (14,58) by its name:

    core.front.parser.work_cost_TRELLIS_FF_Q_3 (51,57) -> credits.cost_step (91,59), 2.41 ns
    credits.cost_step (92,59) -> core.front.parser.work_cost_MULT18X18D_B1 (14,58), 3.60 ns
    core.front.parser.work_cost_MULT18X18D_B1 (14,58) -> credits.section_credit (91,59), 3.92 ns

Multipliers now go to the unit that takes most of their product bits, so
this one sits at row 58, x 91 to 97 with the credit control's three. The
ingress region became the single rectangle (2, 71, 30, 93), which leaves
row 82 at x 31 and 33 to the lanes, and its logic was constrained too.

## Attempt 9, ingress, cursors, control and egress regions, routed

`C2R_REGIONS=1 flow/pnr.sh 1` and `2` side by side at `b7a6d6b`. Both
legalised at once, refined normally and routed.

    floorplan: ingress      4014   5104   79%   2342    4/12     0/0     3    29
    floorplan: upgrade of 5584 LUTs fills front and cursors to 85%
    Info: Router1 time 439.70s
    hold: 0 violations after routing

## Results

Figures in MHz after routing. Run 39 is `make seeds` at `29efba6`
(`runs/pnr-38.md`), the same RTL. Late inputs are core_clk register and
block RAM inputs later than 10.67 ns by `flow/endpoints.py`. The refinement
time is nextpnr's `SA placement time`.

| Run | core_clk | rx_sclk | tx_sclk | reg_clk | late core_clk inputs | refinement | Router1 | hold violations |
|---|---|---|---|---|---|---|---|---|
| 39, seed 1 | 67.61 | 159.46 | 150.40 | 122.97 | 715 | 175 s | 2,581 s | 0 |
| 39, seed 2 | 77.60 | 158.55 | 159.90 | 118.23 | 292 | 242 s | 625 s | 0 |
| 7, sites only, seed 1 | 70.63 | 143.95 | 168.86 | 113.37 | 256 | 248 s | 615 s | 0 |
| 7, sites only, seed 2 | 70.74 | 131.68 | 158.86 | 115.83 | 338 | 333 s | 717 s | 0 |
| 8, three regions, seed 1 | 70.48 | 134.35 | 162.81 | 118.55 | 343 | 263 s | 539 s | 0 |
| 8, three regions, seed 2 | 69.00 | 136.05 | 164.88 | 109.27 | 353 | 201 s | 821 s | 0 |
| 9, four regions, seed 1 | 69.22 | 160.64 | 160.59 | 111.06 | 400 | 286 s | 440 s | 0 |
| 9, four regions, seed 2 | 72.79 | 149.32 | 163.80 | 115.74 | 365 | 268 s | 443 s | 0 |

Late input groups (count and latest arrival in ns):

| Group | 39, seed 1 | 9, seed 1 | 39, seed 2 | 9, seed 2 |
|---|---|---|---|---|
| core.front | 366, 14.67 | 130, 12.99 | 101, 12.48 | 113, 13.22 |
| core.control | 97, 13.42 | 113, 14.45 | 103, 12.46 | 101, 13.47 |
| core.cursors | 93, 13.76 | 52, 12.73 | 52, 12.89 | 52, 12.92 |
| core.landed | 46, 14.68 | none | 9, 10.98 | none |
| status (all) | 1, 10.70 | 45, 12.32 | none | 53, 12.97 |

Router1 took 440 s on both seeds against 625 to 2,581 s. On seed 1 every
clock is faster than in run 39 and every clock crossing is within its
bound. On seed 2 core_clk is 4.81 MHz slower, rx_sclk misses 150 MHz by
0.68 MHz and the rx_sclk to reg_clk crossing takes 7.14 ns against its
6.67 ns bound, so the regions are not made the default of `make pnr` and
`make seeds` (`REGIONS ?= 0` stays).

The worst paths of run 9 cross the die between units that the data flow
puts at opposite ends:

    core_clk seed 1, 14.45 ns, 12.07 routing: core.front.parser.batch_drop_sequence (40,79)
      -> core.control.ended (93,79) -> core.control.oversize (92,65) -> core.front.parser.batch_drop (47,65)
      -> core.control.ended (108,65) -> core.control.record_state[2] (111,64)
    rx_sclk seed 2, 6.70 ns, 6.30 routing: registers.lane_selected (15,68) -> registers.lane_held (116,21)
    rx_sclk seed 1, 6.22 ns, 5.01 routing: receiver.header_error (29,71) -> status.header_count (116,49)

The parser's batch drop and batch control's record form a combinational
path from the left third to the control region and back. The register
block's lane selection and the status counters run in rx_sclk from the
receiver to the register block at the top right. Both need either a
register on the crossing (RTL) or these units moved next to the parser and
the receiver, and neither was tried.

The map of run 9, seed 1 was replaced by that of run 42 and then by that of run 50, seed 4 (`runs/pnr-50-placement.png`, `runs/pnr-50.md`), then by that of run 51, seed 4, then by that of run 53, seed 1, and then by that of run 54, seed 1 (`runs/pnr-54-placement.png`, `runs/pnr-54.md`).

## Checks

The fill check stopped attempt 1 as shown. The unit check was seen to stop a
run with the chunker pattern changed to `core\.front\.chunker_renamed\.`:

    AssertionError: floorplan unit chunker matched no cell, so its instance was renamed

`flow/pnr.sh pack` passes with the regions off.

## Not done

The static placer did not legalise the front, scatter and registers regions
together with the cursors region, and its refinement stalled with regions
made of several rectangles. The cause inside nextpnr was not found, since
the log says nothing during either step and the binary has no symbols. The
heap placer stopped at once on both layouts it was given. Those three
regions therefore fix only their block RAMs and multipliers. Only seeds 1
and 2 were routed, on a loaded machine, and the upgrade's fill is computed,
not placed. `make test` was not rerun beyond the pack step.
