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
and multipliers fixed inside its region, logic free.
