# Place and route of the whole design, run 6

After the LUT reduction (`runs/size.md`) the whole design was synthesized
again and placed on seeds 1 and 2 side by side with `flow/pnr.sh` (static
placer, router2, staging EBR and PLLs fixed), to see whether 79% of the LUT
cells routes where 83% did not (`runs/pnr-5.md`).

## Netlist at `c9c06b2`

| Cell | Run 5 (`5c928f2`) | Run 6 (`c9c06b2`) |
|---|---|---|
| LUT4 | 53,325 | 50,545 |
| CCU2C | 3,813 | 3,811 |
| TRELLIS_DPR16X4 | 960 | 912 |
| TRELLIS_FF | 41,005 | 40,480 |
| LUT4 by unit | 64,791 | 61,815 |
| TRELLIS_COMB packed | 69,709 (83%) | 66,645 (79%) |

## Placement

The static placer did not spread this netlist as far as the one of run 5.
Its overlap fell as before until about the 630th iteration and then stayed
at 15.8% of the LUT cells on seed 1 (16.3% on seed 2), where run 5 reached
9.8%:

    Info: iter=688 steplen=2.378176 a=346.458252 penalty=[202.73, 202.73, 202.73, 202.73]
    Info: overlap: COMB=15.8%, FF=5.9%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 74479 cells...

Run 5 handed 77,315 cells to the strict legaliser at 9.8% overlap, and its
refinement started within minutes. Here the strict legaliser took every cell
at 15.8% overlap and had not finished on either seed after 96
minutes, when the runs were stopped. No post-placement estimate, routing
figure or bitstream came out of run 6.

## Cause and next steps

Why the placer stalled at a higher overlap on a smaller netlist is not
known. The cells that changed are the cursor engine's base tables, now 13
DPR16X4 columns a copy in 52-bit rows, and the lane trainers. The static
placer's density output (`--static-dump-density`) was not written, so where
the overlap stayed is not known either. The heap placer legalized the run 5
netlist in 53 minutes and is the next placement to try on this netlist,
followed by router2 for as many iterations as it needs.
