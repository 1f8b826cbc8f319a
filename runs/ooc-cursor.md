# Out-of-context timing of the cursor engine

Every run uses `flow/ooc/cursor.sh`: Yosys `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed 1`
with core_clk constrained to 125 MHz by `flow/ooc/cursor_clocks.py`. The
script fails when the post-route `Max frequency` line for core_clk is missing
or below 125 MHz. `SEED=2` places the same netlist with another seed. A run
takes 7 to 30 minutes, most of it in placement and routing.

## Run 1: LUT RAM store, binary table read

The first build keeps the 16 cursor copies in LUT RAM as planned. Yosys infers
TRELLIS_DPR16X4 for every copy (2,048 of them) and for the base tables (256).

```
synthesis:  13978 LUT4   231 CCU2C   2304 TRELLIS_DPR16X4   3220 TRELLIS_FF
Info:         TRELLIS_FF:    3220/  83640     3%
Info:       TRELLIS_COMB:   28382/  83640    33%
Info:       TRELLIS_RAMW:    2304/  10455    22%
ERROR: Max frequency for clock 'core_clk': 107.78 MHz (FAIL at 125.00 MHz)
Info: clk-to-q 0.40  Source s3_part_TRELLIS_FF_Q_19.Q
Info: routing  2.89  Net s3_part[17] (71,45) -> (76,89)
Info: ... seven LUT4 levels ...
Info: setup    0.00  9.28  Source s4_lane_TRELLIS_FF_Q_2.DI
Info: 1.65 ns logic, 7.62 ns routing
```

The critical path is the read of the live-value table, a 256:1 multiplexer of
flip-flops for each of the three bits (valid and lane) on each read lane,
addressed by the stage 3 partition. The address net also drives the read
ports of 512 DPR16X4 cells, so its routing alone takes 2.9 ns. Only a few
endpoints fail; the slack histogram shows every path through the store
copies and the loop with positive slack.

The fix registers one-hot nibbles of the partition in stage 3 and reads the
table as an AND-OR tree on them. The merge in stage 4 is rewritten as an
AND-OR select with its priority decided one cycle earlier. The pipeline keeps
its cycle timing, so the Murphi model still describes it.

## Run 2: one-hot table read

```
synthesis:  13427 LUT4   231 CCU2C   2304 TRELLIS_DPR16X4   3356 TRELLIS_FF
Info:         TRELLIS_FF:    3356/  83640     4%
Info:       TRELLIS_COMB:   27831/  83640    33%
ERROR: Max frequency for clock 'core_clk': 124.50 MHz (FAIL at 125.00 MHz)
Info: clk-to-q 0.40  Source s6_part_TRELLIS_FF_Q.Q
Info: routing  1.93  ... (44,56) -> (58,39)
Info: routing  2.81  ... (58,39) -> (34,66)
Info: ... six LUT4 levels in all ...
Info: setup    0.00  8.03  Source live_lane_TRELLIS_FF_Q_95.DI
Info: Slack histogram:
Info: [   -32,    335) |+
```

The table read now has slack, and the failing path moved to the write side of
the same table. The stage 6 partition of each writer lane is decoded to 256
entries in the write cycle, and the decode nets cross the engine twice (4.7 ns
of routing). Only this path fails, by 32 ps. The fix registers one-hot nibbles
of each writer's partition with stage 6, so that an entry's write enable is one
AND of two registered bits.

The same netlist placed with seed 2 passes at 127.16 MHz. Its critical path
is the one-hot table read (0.40 ns clock to output, 1.48 ns of logic and
6.39 ns of routing in all, ending at `s4_lane`), so the read keeps little
margin on either seed.

A third run with the stage 3 read address replicated per store bank was
stopped during placement once run 2 had shown the store reads with positive
slack.

## Run 4: one-hot table write

```
synthesis:  12970 LUT4   231 CCU2C   2304 TRELLIS_DPR16X4   3484 TRELLIS_FF
Info:       TRELLIS_COMB:   27374/  83640    32%
ERROR: Max frequency for clock 'core_clk': 117.08 MHz (FAIL at 125.00 MHz)
Info: clk-to-q 0.40  Source s3_part_TRELLIS_FF_Q_12.Q
Info: routing  4.63  Net s3_part[9] (65,73) -> (20,31)
Info: logic    0.18  Source g_bank[0].g_copy[1].copy.0.30$DPRAM_COMB1.F
Info: ... four LUT4 levels of the 16:1 read multiplexer ...
Info: setup    0.00  8.54  Source s4_bank_TRELLIS_FF_Q_309.DI
seed 2: ERROR: Max frequency for clock 'core_clk': 117.33 MHz (FAIL at 125.00 MHz)
```

Both table paths now pass, and the store read fails on both seeds with the same
shape. One stage 3 partition register drives the read address of all 512
DPR16X4 of its lane, which the placer spreads over the die, so the address net
alone takes 4.6 ns. The fix replicates the read address once per store bank,
so that each register drives 128 cells. Yosys would merge the equal registers,
so the flow marks them `keep` before synthesis.

## Run 5: replicated read address, met

```
synthesis:  12953 LUT4   231 CCU2C   2304 TRELLIS_DPR16X4   3580 TRELLIS_FF
Info:         TRELLIS_FF:    3580/  83640     4%
Info:       TRELLIS_COMB:   27357/  83640    32%
Info:       TRELLIS_RAMW:    2304/  10455    22%
Info: Max frequency for clock 'core_clk': 129.47 MHz (PASS at 125.00 MHz)
Info: clk-to-q 0.40  Source s3_low_TRELLIS_FF_Q_10.Q
Info: setup    0.00  7.72  Source s4_lane_TRELLIS_FF_Q.DI
Info: 1.48 ns logic, 6.25 ns routing
seed 2: Info: Max frequency for clock 'core_clk': 125.34 MHz (PASS at 125.00 MHz)
seed 2: critical path s3_low to s4_lane, 7.98 ns, 6.50 ns routing
```

The engine meets 125 MHz on the committed seed with 4.2 MHz to spare and on
seed 2 with 0.3 MHz. The critical path on both seeds is again the one-hot read
of the live-value table, now mostly routing, which is where the next margin
must come from. Seeds 3 and 4 were not run.

## Comparison: cursor store in EBR

Without the `ram_style` attribute Yosys folds the stage 4 register into the
memories and maps the 16 copies to 16 DP16KD. This run was made once to size
the alternative and is not the committed design.

```
synthesis:  8285 LUT4   231 CCU2C   16 DP16KD   256 TRELLIS_DPR16X4   2764 TRELLIS_FF
Info:       TRELLIS_COMB:   10401/  83640    12%
ERROR: Max frequency for clock 'core_clk': 108.33 MHz (FAIL at 125.00 MHz)
Info: clk-to-q 4.26  Source g_bank[0].g_copy[3].copy.0.0.DOB6
Info: ... six LUT4 levels ...
Info: setup    0.00  9.23  Source s5_merged_TRELLIS_FF_Q_114.DI
Info: 5.34 ns logic, 3.89 ns routing
```

The EBR store saves about 18,000 LUT positions, but its output is late
(4.26 ns clock to output) and feeds the merge directly. It would need the EBR
output register and therefore one more stage and a fourth bypass.

## Run 6: store in EBR with the output register

The comparison showed that the store fits in 16 DP16KD but that the EBR
output, 4.26 ns after the clock, cannot feed the merge. With the output
register the clock to output is 0.72 ns (speed 8 timing data), and the
register sits where the stage 4 store register was. The read address must then
be registered one edge earlier, so it is taken from stage 2 and the EBR's own
address register replaces the stage 3 read address copies. The pipeline keeps
its length and the offsets their six-cycle latency. A write at the read edge
now belongs to the group four ahead, which needs a fourth bypass from the
older word of stage 7, and the Murphi model was changed and checked before
the RTL.

Yosys infers a DP16KD for each copy but never enables its output register, so
the RTL instantiates the 16 blocks when `SYNTHESIS` is defined and keeps a
behavioural store for simulation. The flow now checks the netlist with
`flow/ooc/check_cursor.py` (16 DP16KD at 36 bits with `REGMODE_A` and
`REGMODE_B` set to `OUTREG`, 256 DPR16X4 all in the base tables, nothing else
in the store), and `flow/ooc/cursor_netlist.sh` runs the unit testbench on the
synthesis view with a behavioural DP16KD (52 of 52 cases pass). The table
clear was registered in the same change, which puts `row_ready` at t+73.

```
synthesis:  7273 LUT4   231 CCU2C   16 DP16KD   256 TRELLIS_DPR16X4   3025 TRELLIS_FF
PASS: 16 DP16KD with output registers, 256 TRELLIS_DPR16X4 in the base tables
Info:               DP16KD:      16/    208     7%
Info:           TRELLIS_FF:    3025/  83640     3%
Info:         TRELLIS_COMB:    9389/  83640    11%
Info:         TRELLIS_RAMW:     256/  10455     2%
Info: Max frequency for clock 'core_clk': 138.20 MHz (PASS at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source s3_low_TRELLIS_FF_Q_56.Q
Info:    routing  2.08  2.47 Net s3_low[46] (43,45) -> (20,57)
Info: ... six LUT4 levels of the table read ...
Info:      setup  0.00  7.24 Source s4_lane_TRELLIS_FF_Q_6.DI
Info: 1.48 ns logic, 5.76 ns routing
seed 2: Info: Max frequency for clock 'core_clk': 137.40 MHz (PASS at 125.00 MHz)
seed 2: critical path s3_low to s4_lane, 7.28 ns, 5.80 ns routing
seed 3: Info: Max frequency for clock 'core_clk': 129.65 MHz (PASS at 125.00 MHz)
seed 3: critical path s3_low to s4_lane, 7.71 ns, 6.24 ns routing
```

Seeds 1 and 2 meet 125 MHz with about 12 MHz to spare and seed 3 with 4.6
MHz, and the engine takes
9,389 logic cells instead of 27,357. The critical path on both seeds is still
the one-hot read of the live-value table, now with less routing because the
store no longer spreads the engine over the die. The base tables were left in LUT RAM (256 DPR16X4):
in EBR they would cost 8 DP16KD and deliver `base` either 4.3 ns into the
scatter lane's cycle or one cycle later than its port allows.

Not checked: the DP16KD instance is simulated only against the behavioural
model in `flow/ooc/cursor_dp16kd.sv`, which was written from the primitive's
documented 512 x 36 mode and not from a vendor model, and the whole design has
not been placed with the new engine in this run.

| Run | Store | LUT4 (synth) | TRELLIS_FF | TRELLIS_COMB | DPR16X4 | EBR | Fmax (MHz) | Critical path |
|---|---|---|---|---|---|---|---|---|
| 1 | LUT RAM | 13,978 | 3,220 | 28,382 | 2,304 | 0 | 107.78 | table read, stage 3 to 4 |
| 2 | LUT RAM, one-hot table read | 13,427 | 3,356 | 27,831 | 2,304 | 0 | 124.50 (seed 2: 127.16) | table write decode, stage 6 |
| 4 | LUT RAM, one-hot table write | 12,970 | 3,484 | 27,374 | 2,304 | 0 | 117.08 (seed 2: 117.33) | store read address fanout, stage 3 to 4 |
| 5 | LUT RAM, read address per bank | 12,953 | 3,580 | 27,357 | 2,304 | 0 | 129.47 (seed 2: 125.34) | table read, stage 3 to 4 |
| EBR comparison | EBR | 8,285 | 2,764 | 10,401 | 256 | 16 | 108.33 | EBR output to merge, stage 4 to 5 |
| 6 | EBR, output register, fourth bypass | 7,273 | 3,025 | 9,389 | 256 | 16 | 138.20 (seed 2: 137.40, seed 3: 129.65) | table read, stage 3 to 4 |
