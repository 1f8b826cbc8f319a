# Place and route of the whole design, run 4

Runs 1 to 3 stopped before routing: runs 1 and 2 because the design did not
fit, run 3 because the static placer never legalized the design inside the
floorplan's logic regions. Run 4 keeps the 64 staging EBR and the PLLs on
fixed sites and leaves the rest of the logic to the placer, which is what
`make pnr REGIONS=0` now does. Two netlists were taken through it.

## Netlist at `fbbfaca`

Synthesis of a clean export of `fbbfaca` (`flow/synth.sh`) gave 53,471 LUT4,
3,930 CCU2C, 962 TRELLIS_DPR16X4, 40,758 flip-flops, 144 DP16KD and 8
MULT18X18D. nextpnr-ecp5 0.11.1 was then run by hand with the flags of
`flow/pnr.sh` and the router changed:

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/synth/c2r_top.json \
      --lpf constraints/c2r.lpf --placer static --router router2 --seed 1 \
      --pre-place <floorplan with C2R_REGIONS=0> --report ... --placed-svg ...

Packing and placement:

    Info:              DP16KD:     144/    208    69%
    Info:          MULT18X18D:       8/    156     5%
    Info:          TRELLIS_FF:   40758/  83640    48%
    Info:        TRELLIS_COMB:   70069/  83640    83%
    Info:        TRELLIS_RAMW:     962/  10455     9%
    Info: SA placement time 642.02s

The static placer legalized in about 10 minutes and the annealing refinement
took 642 s. The estimate after placement:

    Info: Max frequency for clock '$glbnet$tx_sclk': 119.66 MHz (FAIL at 150.01 MHz)
    Info: Max frequency for clock '$glbnet$rx_sclk': 94.38 MHz (FAIL at 150.01 MHz)
    Info: Max frequency for clock '$glbnet$core_clk': 30.87 MHz (FAIL at 93.76 MHz)

Router2 started on a congested placement:

    Info:     iter=1 wires=1321843 overused=113836 overuse=140651 archfail=NA
    Info:     iter=2 wires=1378452 overused=79528 overuse=87190 archfail=NA
    Info:     iter=3 wires=1408731 overused=61387 overuse=64850 archfail=NA

The last line seen, at the fourth iteration, gave 53,369 overused wires. The
run ended there when the
machine it ran on was shut down; router2 had not converged and no routed
result, hold figure or bitstream came out of it.

A map of the placed cells per tile was made for this run (`flow/placement_map.py`); the
repository keeps only the latest one, `runs/pnr-54-placement.png` (`runs/pnr-50.md`).

## Netlist at `b6c1b3f`

An earlier netlist (before the front end's and crossbar's timing rounds) was
placed the same way with router1, the default of `flow/pnr.sh`. Placement
finished, with a post-placement estimate of 31.94 MHz for core_clk, 102.75
MHz for rx_sclk and 91.23 MHz for tx_sclk. Router1 made slow progress on the
congested placement and was stopped:

    Info:     271000 |    65253     205051 |  299   701 |    180133|      33.91    2956.35|

180,133 arcs were still unrouted after 49 minutes. A heap-placer run of the
same netlist was still in its routing when it was stopped.

## Cause and next steps

The core_clk estimate follows the batch path front end, which reaches only
56 MHz out of context (`runs/ooc-front.md`); across the whole device its
paths stretch further. The congestion comes from a device filled to 83% with
the crossbar's fan-out between the two central EBR rows. Next are the front
end's parser paths, the EBR sites of the front end and cursor engine fixed as
the staging banks are, and a region for the crossbar that the static placer
can legalize.

| Figure | Run 3 (`c7a0b42`) | Run 4 (`fbbfaca`) |
|---|---|---|
| TRELLIS_COMB | 68,705 (82%) | 70,069 (83%) |
| TRELLIS_FF | 40,762 | 40,758 |
| DP16KD | 144 | 144 |
| placement | not legalized after 50 min | legalized, 642 s refinement |
| core_clk after placement | none | 30.87 MHz |
| routed | no | see above |

Not checked in this run: hold, the routed delays of the clock crossings, the
300 MHz edge clocks (nextpnr does not time them) and the bitstream.
