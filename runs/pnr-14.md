# Place and route of the whole design, runs 14 to 17

Runs 11 to 13 left router2 stalled near 22,000 overused wires with three
quarters of the overuse on the staging memory's nets. These runs try
router1, which had routed the crossbar with the banks out of context where
router2 diverged, and find and remove the staging nets that held the
routers up.

All runs: `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static
--seed 1 --pre-place flow/floorplan.py` with `C2R_REGIONS=0`, the staging
EBR and the PLLs fixed, and `flow/wire_report.py` before routing.

## Netlists

| Netlist | LUT4 by unit | FF | Staging change |
|---|---|---|---|
| `dae099e` (run 14) | 52,320 | 31,883 | none |
| `96d31f6` (run 15) | 53,172 | 30,731 | one read word per bank, half chosen in the bank |
| int4 (run 16) | 53,405 | 31,531 | forwarding matches from the port register, row copies and head tags kept apart |
| int4b (runs 16b, 17) | 53,410 | 31,723 | crossbar head registers and the banks' read registers kept per bank |

## Merged registers

A fan-out count of the `96d31f6` netlist showed flip-flops that yosys had
merged across the 16 banks because their inputs are equal in every bank:

| Flip-flop | Sinks | Where |
|---|---|---|
| `bank[15].read1` half bit | 1,218 | the read word select of every bank (new in `96d31f6`) |
| `bank[15].tag0` half bit | 1,154 | every bank's forwarding compares and RAM ports |
| `crossbar.head[0]` half bit | 324 | every bank's RAM addresses |
| `crossbar.row_data0`, `head_data0` | 16 banks | the row copies, merged into one |

Each such net runs to all 16 banks over both EBR rows. A `keep` on the
process of each copy keeps them apart; on the wires it does not.
