# Place and route of the whole design, run 3

This is the first whole-design run with the credit control unit in the
repository, the cursor store in block RAM and the reworked crossbar. The
netlist was built from a clean export of commit `c7a0b42` with the commands
of run 1:

    flow/synth.sh
    flow/pnr.sh 1

## Synthesis and packing

Synthesis took 712 s. The netlist has 52,663 LUT4, 3,891 CCU2C, 879
TRELLIS_DPR16X4, 40,762 flip-flops, 144 DP16KD and 13 MULT18X18D. The design
now fits, and packing reports:

    Info:              DP16KD:     144/    208    69%
    Info:          MULT18X18D:      13/    156     8%
    Info:          TRELLIS_FF:   40762/  83640    48%
    Info:        TRELLIS_COMB:   68705/  83640    82%
    Info:        TRELLIS_RAMW:     879/  10455     8%

| Unit | Run 2 LUT4 | Run 3 LUT4 | Estimate | Run 3 EBR |
|---|---|---|---|---|
| ingress link | 5,141 | 4,957 | 3,500 | 4 |
| batch parser, metadata and scatter lanes | 19,243 | 18,878 | 18,000 | 44 |
| cursor engine | 23,807 | 9,823 | 6,000 | 16 |
| crossbar and staging banks | 20,795 | 20,765 | 17,000 | 64 |
| batch control and egress builder | 3,506 | 3,585 | 2,000 | 2 |
| block table queue in the core | 479 | 476 | 0 | 8 |
| egress FIFO and link | 1,836 | 1,885 | 2,000 | 4 |
| credit control | 184 (stand-in) | 707 | 0 | 0 |
| registers, counters, error log | 3,796 | 2,767 | 2,500 | 2 |
| total | 78,854 | 63,961 | 51,000 | 144 |

| Figure | Run 2 | Run 3 |
|---|---|---|
| TRELLIS_COMB | 87,846 (105%) | 68,705 (82%) |
| TRELLIS_FF | 35,217 | 40,762 |
| DP16KD | 124 | 144 |
| synthesis time | 1,029 s | 712 s |

## Floorplan

The pre-place script now counts the LUT sites of each region and stops the
run when a region's own cells fill more than 85% of them, which leaves the
field upgrade its tenth. The first attempt stopped there:

    floorplan: metadata 26543 of 30504 LUTs, 87%
    AssertionError: floorplan region metadata is 87% full, above 85%

The metadata region held the front end and the cursor engine in rows 9 to
42. It was grown to rows 2 to 45, above the staging row at 46, where it
overlaps the register region. The second attempt passed the check:

| Region | LUTs of its cells | LUT sites | Fill |
|---|---|---|---|
| metadata | 26,543 | 40,344 | 66% |
| scatter | 12,098 | 19,536 | 62% |
| ingress | 4,957 | 9,200 | 54% |
| egress | 1,921 | 13,984 | 14% |
| registers | 2,789 | 3,640 | 77% |

Regions overlap (the ingress and egress columns cross the metadata rows, and
the register rows lie inside the metadata region), so these fills are lower
bounds of the real contention. The check was seen to fail on purpose with a
limit of 5%.

The static placer converged with the regions and fixed staging EBR, with no
RAM overlap left before legalization:

    Info: overlap: COMB=16.3%, FF=7.1%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 76565 cells...

## Not finished

The analytic phase reached that state after 11 minutes. Strict legalization
of the 76,565 cells then ran for more than 50 minutes, on a shared machine
with a load of about 30 on 15 cores, without a further log line, and the run
was stopped there. Routing never started. No achieved frequency, hold
figure, crossing delay, critical path, placement picture or bitstream exists
for this run, so every clock counts as a miss until a run completes. Whether
the regions make the legalizer this slow, or the load alone, was not found
out. The next run should time the legalizer on an idle machine, and with
the cursor engine's 16 EBR and the front end's 44 fixed to sites as the
staging banks are, before any region is changed.
