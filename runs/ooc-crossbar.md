# Out-of-context timing of the crossbar and staging banks

The wrapper `staging_memory` (crossbar and all 16 staging banks, no unit
reduced) is synthesized with `synth_ecp5 -nowidelut` and placed and routed
out of context at 125 MHz on seed 1 by `flow/ooc/staging.sh`:

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
      --seed 1 --freq 125 --json build/staging/ooc/staging_memory.json \
      --pre-pack flow/floorplan/staging_banks.py ...

`flow/ooc/check_staging.py` then fails unless all 32 staging halves were
mapped to PDPW16KD, the last max frequency line of the log is at least
125 MHz, 64 DP16KD are used and routing completed. It was seen to fail on a
synthesis log with one mapped half, on a log reporting 110.5 MHz, on an
empty log and on a missing file.

## Synthesis

| Cell | Count |
|---|---|
| LUT4 | 41,811 |
| CCU2C | 378 |
| TRELLIS_DPR16X4 | 672 |
| TRELLIS_FF | 30,151 |
| DP16KD | 64 |

Every staging half was mapped to two PDPW16KD, and no staging memory was
left in flip-flops. The write queues are the 672 DPR16X4. One bank alone
synthesizes to 1,357 LUT4 and 1,540 FF, so the crossbar accounts for about
20,000 LUT4, and the two units together are about 2.5 times the 17,000 of
the estimate. The crossbar cost sits in the two 8-to-1 write selections
per bank at the centre and the two 4-lane data assemblies per bank beside
it. A bank carries two decoders (write and egress paths), an encoder and a
five-deep forwarding multiplexer.

nextpnr reports `TRELLIS_COMB: 47001/83640 56%`, `TRELLIS_FF: 30151/83640
36%`, `TRELLIS_RAMW: 672/10455 6%` and `DP16KD: 64/208 30%`.

## Run 1: banks in rectangular regions

The EBR of each bank were constrained with `ctx.createRectangularRegion`
and `ctx.constrainCellToRegion` to a one-row rectangle over its four sites,
in a pre-place script. The static placer spread the logic (`overlap:
COMB=4.3%, FF=1.1%`) but never legalized the block RAM:

    Info: overlap: COMB=4.8%, FF=0.8%, RAM=64.1%, MUL=0.0%
    Info: iter=571 steplen=1.369813 a=287.912018 penalty=[49.43, 49.43, 49.43, 49.43]

The run was stopped after 571 iterations with the RAM overlap still above
55%. The fix was to fix every staging EBR to its BEL site instead, through
the `BEL` attribute set in a pre-pack script, in the order half 0 low, half
0 high, half 1 low, half 1 high.

## Run 2: banks on fixed BEL sites

With the sites fixed the RAM overlap is zero from the first iteration and
the static placer converges (`overlap: COMB=10.0%, FF=2.2%, RAM=0.0%`).
Refinement took 33 iterations and 519 s. The estimate after placement is far
below the target:

    Info: SA placement time 519.03s
    Info: Max frequency for clock 'clk': 46.49 MHz (FAIL at 125.00 MHz)
    Info: [-13508, -12470) |+
    Info: [ -1052,    -14) |*********+

Most endpoints have positive slack. A few hundred lie between -14 ns and
-1 ns, which points at a small number of deep cones rather than at the
centre-to-bank nets. The likeliest are the centre's hold decision
(`set_done`, from the pending mask through the per-bank picks and queue room
to the enable of about 800 flip-flops) and the lane stage, where the 28 word
comparisons and the merge selections follow the skid multiplexer.

| Run | Floorplan | Placement | Fmax |
|---|---|---|---|
| 1 | regions over the bank sites | RAM never legal, stopped | none |
| 2 | fixed BEL sites | legal in 519 s of refinement | 46.49 MHz after placement |

The fixes planned next are to register the per-bank pick counts and room
flags one stage ahead of the hold decision, to split the lane stage into a
comparison stage and a merge stage, and to compute the queue room with
5-bit arithmetic instead of 32-bit sums.

## Run 3: one queue input, shared egress decoders

The first version was rebuilt for area, with the same function.

- The centre issues one merged write per bank per cycle, so each queue takes
  one entry a cycle. The per-bank selection among the eight parts is done
  once, and the queue LUT RAM halves. A set with two words in one bank
  costs one more cycle at the centre.
- The centre sends each bank a 2-bit lane number per byte instead of 32
  lane-byte selects, and the byte is picked from the row copy of the rotated
  lane data as it is written into the queue. Rotating beside the bank would
  need a 32-to-64-bit rotator per lane and bank, so the rotation stays at
  the lanes.
- The egress reads one bank pair a cycle, so the 32 per-bank decoders were
  replaced by two in `staging_memory`, after an OR of the raw words that the
  banks return (zero when not read). The 5-cycle read latency is unchanged.
- The read-modify-write pipeline is three stages instead of six. The bank
  reads the old word from the queue head a cycle early, and a write that
  meets an older write of its word in the pipeline ORs in that write's bytes
  from a forwarding register that is cleared unless the words match. The
  rule that makes the OR exact is checked by an assertion in
  `staging_bank`, seen to fire on a planted double write of one byte.
- The merged data is registered once per half and cleared for the other
  half, so a clear on the other half needs no gate on 64 data bits.
- yosys had wrapped every staging half in read-first emulation logic
  (`emulate_read_first` in the log), 146 LUT4 a bank. Both halves now carry
  `no_rw_check`, because no read result is ever used on the edge that
  writes its word.

| Unit | LUT4 before | LUT4 after |
|---|---|---|
| crossbar with queues | about 20,000 | 6,711 |
| one staging bank | 1,357 | 682 |
| `staging_memory` | 41,811 | 18,750 |

| Cell | Before | After |
|---|---|---|
| LUT4 | 41,811 | 18,750 |
| TRELLIS_FF | 30,151 | 16,366 |
| TRELLIS_DPR16X4 | 672 | 336 |
| CCU2C | 378 | 252 |
| DP16KD | 64 | 64 |

The unit testbenches `tests/unit/staging` (16 cases) and `tests/unit/secded`
(12 cases) pass on this version.

### Place and route

Both seeds were placed from the same netlist with the BEL-fixed banks. The
static placer converged in 494 iterations (seed 1) and the estimate after
placement improved from 46.49 MHz, but is still far below the target:

    Info: SA placement time 172.38s
    Info: Max frequency for clock 'clk': 67.50 MHz (FAIL at 125.00 MHz)
    Info: [ -6814,  -6111) |+

| Run | Netlist | Seed | LUT4 | FF | DPR16X4 | EBR | MHz after placement | MHz after routing |
|---|---|---|---|---|---|---|---|---|
| 2 | first version | 1 | 41,811 | 30,151 | 672 | 64 | 46.49 | not finished |
| 3 | rebuilt | 1 | 18,750 | 16,366 | 336 | 64 | 67.50 | see below |
| 3 | rebuilt | 2 | 18,750 | 16,366 | 336 | 64 | 69.81 | see below |

About 1,100 endpoints (of 28,700 cells) have negative slack after placement,
the worst near -6.8 ns.

## Run 4: run 3 routed

The netlist of run 3 was placed and routed to the end on seed 1 with the
default router1, which took 1,139 s after a 322 s placement. The run gave the
first critical path of this version.

    Info: Max frequency for clock 'clk': 67.50 MHz (FAIL at 125.00 MHz)
    Info: Routing complete.
    Info: Router1 time 1138.75s
    Info:   clk-to-q  0.40  0.40 Source crossbar.target_TRELLIS_FF_Q_114.Q
    ...
    Info:    routing  1.65  7.99 Net crossbar.follows_..._LUT4_D_1_Z[1] (73,59) -> (53,54)
    ...
    Info:      logic  0.33 12.05 Source crossbar.room_..._CCU2C_S0$CCU2_COMB0.F
    Info: 3.11 ns logic, 9.75 ns routing
    ERROR: Max frequency for clock 'clk': 77.76 MHz (FAIL at 125.00 MHz)

The path runs from a centre target bit through the issue of each part, the
port word selection and the queue room sum to a room flag, eleven LUTs and a
carry chain in one cycle. A LUT costs 0.18 ns, but every net between two
LUTs costs 0.45 to 1.0 ns even inside the centre, so about eight LUT levels
fit in the 8 ns period. About 4,000 endpoints had negative slack. The
synthesized netlist showed the same picture: the centre reached 14 LUT
levels, and the hold decision was 9 levels deep before it fanned out to
about 900 enables.

A run of router2 on the same netlist and seed was stopped after 35 iterations with
the overused wires rising from 2,585 to 5,712, so the flow keeps router1.

The fixes, all with unchanged cycle behaviour (the unit benches check the
4-cycle chunk-to-write latency):

- The stall is registered from the queues' own occupancy with a margin of
  two writes, so room no longer depends on the cycle's issue.
- Conflict (two pending owners in one bank) and empty are kept as
  registers one cycle ahead, so the hold decision is one LUT from registers.
- Each part is issued from a registered mark of the owners of its bank
  ahead of its own owner, so the centre no longer chains owner issue and
  follower lookup.
- The queue stores a partial-mask flag and a registered head valid, so the
  bank's RAM address follows the LUT RAM read through one LUT.
- The bank registers its idle flag exactly.

## Run 5: new centre

| Cell | Run 3 | Run 5 |
|---|---|---|
| LUT4 | 18,750 | 18,854 |
| TRELLIS_FF | 16,366 | 16,580 |
| TRELLIS_DPR16X4 | 336 | 336 |
| CCU2C | 252 | 188 |
| DP16KD | 64 | 64 |

A first version that carried the merged masks and lane numbers of every
owner into the centre reached 20,634 LUT4 and was dropped before placement.
Both seeds were placed and routed (router1 1,735 s and 1,597 s):

    Info: Max frequency for clock 'clk': 76.68 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock 'clk': 97.99 MHz (FAIL at 125.00 MHz)
    Info: Slack histogram:
    Info: [ -2205,  -1729) |+
    Info: [  -777,   -301) |****+
    Info: [  -301,    175) |********+

The critical path of both seeds now lies in a bank: the old word of a
partial write (`old1`) through the syndrome trees and the uncorrectable test
to the poison flag, eleven LUTs. Synthesis maps every cone up to the depth
of the deepest one, so this path also set the depth of many others. The fix
registers the syndrome at the end of stage 1 and moves the uncorrectable
test into stage 2, where it runs beside the check bit trees. The bank alone
then maps to 6 LUT levels instead of 11.

## Run 6: syndrome registered

The netlist maps to 18,455 LUT4 and 16,708 FF, at most 8 LUT levels where
run 5 had 11. Both seeds were placed (83.82 and 86.52 MHz estimated) and
seed 2 routed in 1,973 s:

    ERROR: Max frequency for clock 'clk': 108.94 MHz (FAIL at 125.00 MHz)
    Info: [ -1179,   -755) |+
    Info: [  -755,   -331) |*+
    Info: [  -331,     93) |********+

    Info:   clk-to-q  0.40 crossbar.port[0] (78,55)
    Info:    routing  2.41 -> crossbar.queue[7].occupancy_next (24,55)
    Info:      logic  ...    occupancy sum and compare, nearly-full OR
    Info:    routing  2.07 -> crossbar.stall (58,59)

Seed 1 routed in 2,117 s to 105.73 MHz. Its critical path stays inside
bank 8, from `old1` through the syndrome and correction to `merged`, eight
LUTs at 0.5 to 1.5 ns of routing each, although the same cone maps to six
levels when the bank is synthesized alone.

On seed 2 the path runs from a port register across the chip to the queue of
bank 7, through the occupancy sum, and back across the chip to the stall
register. Each queue's nearly-full flag is therefore registered beside its
bank, and the margin grows from two writes to three.

Two further changes were made before the next run. The word and bank of
every pair of parts are compared ahead of the lane register, and the head's
partial flag, half and word are held in flip-flops beside the LUT RAM
queue, which takes the LUT RAM read off the bank's address and forwarding
paths. Synthesis still reported 8 LUT levels, because the mapper works on
the flattened design and lets every cone grow to the depth of the deepest
cone of the crossbar. Mapped on its own, a bank needs 6 levels. The flow
therefore keeps the hierarchy through LUT mapping (`read_slang
--keep-hierarchy`, `synth_ecp5 -noflatten`) and flattens afterwards. The
placement script and the EBR check match the flattened names unchanged.

## Run 7: hierarchy kept through mapping

`flow/ooc/staging.sh` with seeds 1 and 2 side by side:

    STAGING_SEEDS="1 2" flow/ooc/staging.sh

The netlist maps to 18,824 LUT4, 16,904 FF, 336 DPR16X4, 236 CCU2C and
64 DP16KD. Each bank maps to 6 LUT levels and the crossbar to 7.

    Info: Max frequency for clock 'clk': 98.76 MHz (FAIL at 125.00 MHz)
    Info: Router1 time 1432.22s
    ERROR: Max frequency for clock 'clk': 122.80 MHz (FAIL at 125.00 MHz)
    Info: [  -143,    229) |+
    Info: [   229,    601) |**+

    Info:   clk-to-q  0.40  0.40 crossbar.queue[9].head_valid (25,59)
    Info:    routing  1.11  1.50 -> crossbar.bank_partial (32,68)
    Info:    routing  1.13  2.81 -> bank[9].staging_bank.write_partial (34,72)
    Info:    ...             three LUTs of the match with stage 2
    Info:    routing  1.34  5.60 -> ... (36,63)
    Info:    routing  0.82  7.17 -> bank[9].staging_bank.near3 reset (40,60)
    Info:      setup  0.29  8.14 bank[9].staging_bank.near3 (42,59)

Seed 1 misses the period by 0.14 ns on fewer than 75 endpoints. Seed 2
reaches 114.16 MHz with the same kind of path (queue 6, worst slack
-0.76 ns). The path starts at the queue's head valid flag, is ANDed with the
held partial flag beside the queue, crosses to the bank, and runs through
the word comparison with stage 2 into the clear of the collision register
`near3`, six LUTs and 5.1 ns of routing.

The fix that followed registers the partial flag of the head as one
flip-flop (head valid and partial together), which removes a LUT and a net
of about 1.1 ns from this path.

## Run 8: partial flag registered

Same flow and seeds. The netlist maps to 18,823 LUT4 and 16,904 FF.

    Info: Max frequency for clock 'clk': 103.90 MHz (FAIL at 125.00 MHz)
    Info: Router1 time 1635.83s
    ERROR: Max frequency for clock 'clk': 124.21 MHz (FAIL at 125.00 MHz)
    Info: [   -51,    317) |+

    Info: Router1 time 1921.17s
    Info: Max frequency for clock 'clk': 125.30 MHz (PASS at 125.00 MHz)
    Info: [    19,    383) |+
    check_staging: PASS: clk 125.30 MHz, LUT4 18823, COMB 21583 FF 16904 RAMW 336 EBR 64

Seed 2 meets 125 MHz and passes `check_staging.py`. The committed seed 1
misses by 51 ps on a few endpoints. Its critical path (8.05 ns) and the
worst path of seed 2 (7.98 ns) both run in a bank from the registered
syndrome `syndrome2` through the uncorrectable test, which synthesis builds
partly on a carry chain (the weight-one test), into the poison XOR of the
check bits and the EBR write data.

The next fix, not run, is to write the uncorrectable test as a plain LUT
function of the eight syndrome bits, or to register the poison decision
one stage earlier from the stage 1 syndrome split into its two nibble
decodes.

| Run | Change | LUT4 | FF | Seed | MHz after placement | MHz after routing |
|---|---|---|---|---|---|---|
| 4 | area version (run 3) | 18,750 | 16,366 | 1 | 67.50 | 77.76 |
| 5 | registered hold decision, parts issued by owners ahead | 18,854 | 16,580 | 1 | 76.68 | 97.99 |
| 5 | | | | 2 | 75.24 | 98.16 |
| 6 | syndrome registered before the uncorrectable test | 18,455 | 16,708 | 1 | 83.82 | 105.73 |
| 6 | | | | 2 | 86.52 | 108.94 |
| 7 | compares before the lane register, head fields in flip-flops, nearly-full registered, hierarchy kept | 18,824 | 16,904 | 1 | 98.76 | 122.80 |
| 7 | | | | 2 | 89.94 | 114.16 |
| 8 | head partial flag registered with its valid | 18,823 | 16,904 | 1 | 103.90 | 124.21 |
| 8 | | | | 2 | 105.25 | 125.30 |

All runs use 336 DPR16X4 and 64 DP16KD. Router1 took 1,139 s to 2,172 s.
Two intermediate netlists were placed but stopped before routing, because
the next netlist already contained their fixes. A third, run 7 without the
registered nearly-full flags, routed to 109.25 MHz on seed 2 with the stall
path of run 6 still critical, which confirms that fix.

## Runs 9 to 13: the poison path and stage 1

The committed netlist of run 8 was placed and routed again on seeds 1 and 2
with `STAGING_SEEDS="1 2" flow/ooc/staging.sh`, and on seed 3 from the same
netlist. Seeds 1 and 2 repeat run 8 exactly, and seed 3 reaches 120.42 MHz,
limited by the forwarding compare with stage 2 into the clear of `near3`
(8.30 ns). On seeds 1 and 2 the critical path runs from the registered
syndrome through the uncorrectable test, which synthesis builds partly on a
carry chain (the weight-one test), into the poison of the check bits and the
block RAM write data:

    Info:   clk-to-q  0.40  0.40 Source bank[2].staging_bank.syndrome2_TRELLIS_FF_Q_6.Q
    Info:      logic  0.35  3.58 Source bank[2].staging_bank.exposed2_..._CCU2C_S1$CCU2_COMB0.FCO
    Info:    routing  1.54  7.06 Net bank[2].staging_bank.exposed2_LUT4_A_Z[3] (39,35) -> (50,45)
    Info:      setup  0.13  8.05 bank[2].staging_bank.half1.0.1.DIB11
    ERROR: Max frequency for clock 'clk': 124.21 MHz (FAIL at 125.00 MHz)

The uncorrectable syndromes are now the union of six products of a low and a
high nibble set, which `scripts/hsiao_matrix.py` derives from the matrix, so
the test is three LUT levels and no carry chain. The `secded` bench checks
the function against the decoding table on all 256 syndromes. In the
synthesized netlist the block RAM write data of a bank fell from 7 to 5 LUT
levels, and the registers of the two egress decoders, which use the same
test, from 7 to 4. Run 12 is this change alone. The poison path is gone, and
the critical path of seed 1 is stage 1 of a bank, from the old word through
the syndrome trees and the correction into `merged`, six LUTs with 6.55 ns of
routing:

    Info:   clk-to-q  0.40  0.40 Source bank[12].staging_bank.old1_TRELLIS_FF_Q_37.Q
    Info:    routing  1.51  4.85 Net bank[12].staging_bank.placed1_... (69,74) -> (68,76)
    Info:    routing  1.01  8.02 Net bank[12].staging_bank.placed1[31] (66,78) -> (65,86)
    Info:      setup  0.00  8.02 bank[12].staging_bank.merged_TRELLIS_FF_Q_31.M
    ERROR: Max frequency for clock 'clk': 124.64 MHz (FAIL at 125.00 MHz)

Four other netlists were placed and dropped.

- Run 9 registered the nibble products at the end of stage 1 instead of the
  syndrome. The bank's deepest cone grew to 7 LUT levels and synthesis let
  stage 1 grow with it. Seed 1 reached 120.66 MHz, limited by the forwarding
  compare with stage 2 into the clear of `near3` (8.29 ns), and seed 3
  115.81 MHz on stage 1 (7 LUTs, 8.64 ns).
- Run 10 registered the three match flags and kept the older bytes
  unconditionally, so that a compare no longer drives the clears of 192 data
  bits. It cost 1,112 LUT4, because the forwarded bytes then take two LUTs a
  bit in stage 0, and it was stopped after placement (107.35 and 99.41 MHz
  estimated).
- Run 11 compared the half and word of the queue's next head with the bank's
  pipeline a cycle ahead, so that each match is one LUT from registers. The
  compare then followed the queue's own next-head choice, its LUT RAM read and
  a long net into the bank, which became critical on seed 1 (123.14 MHz,
  8.12 ns). Seed 2 reached 124.89 MHz on stage 1 and seed 3 118.26 MHz on the
  crossbar centre, from `pending` through the issue of a part into its port
  register (six LUTs, 8.46 ns, one net of 2.66 ns).
- Run 13 made the write pipeline four stages, with the syndrome registered
  between its trees and the correction, a fourth forwarding register and a
  collision four cycles after a write. The bank then maps to at most 5 LUT
  levels, but only once its sweep counter is built from LUTs, because the
  carry chain of the counter set the delay to which synthesis let every other
  cone of the bank grow. The netlist came to 20,299 LUT4 and 20,440 FF, over
  the 20,000 LUT4 that `check_staging.py` allows, mostly because stage 0 then
  ORs five sources a bit. It was stopped during routing. The unit benches and
  the top-level short cases passed on it, with first blocks one core cycle
  later.

| Run | Change | LUT4 | FF | CCU2C | Seed | MHz after placement | MHz after routing |
|---|---|---|---|---|---|---|---|
| 8 | committed netlist, placed again | 18,823 | 16,904 | 236 | 1 | 103.90 | 124.21 |
| 8 | | | | | 2 | 105.25 | 125.30 |
| 8 | | | | | 3 | 96.92 | 120.42 |
| 9 | nibble products registered in stage 1 | 18,583 | 16,824 | 204 | 1 | 98.80 | 120.66 |
| 9 | | | | | 3 | 100.03 | 115.81 |
| 10 | match flags registered, older bytes kept | 19,695 | 15,960 | 204 | 1 | 107.35 | stopped |
| 10 | | | | | 2 | 99.41 | stopped |
| 11 | nibble products from the registered syndrome, matches a cycle ahead | 18,292 | 17,016 | 204 | 1 | 103.23 | 123.14 |
| 11 | | | | | 2 | 98.20 | 124.89 |
| 11 | | | | | 3 | 103.23 | 118.26 |
| 12 | nibble products from the registered syndrome | 18,329 | 16,968 | 204 | 1 | 104.57 | 124.64 |
| 12 | | | | | 2 | 101.29 | 125.50 |
| 12 | | | | | 3 | 101.93 | 125.09 |
| 13 | four-stage write pipeline, sweep counter in LUTs | 20,299 | 20,440 | 124 | 1 | 106.64 | stopped |
| 13 | | | | | 2 | 101.29 | stopped |

Run 12 was the committed netlist until run 14. Router1 took 1,522 s to 2,609 s in these
runs. Seeds 2 and 3 pass `check_staging.py`, and seed 1 still
misses 125 MHz by 23 ps:

    check_staging: PASS: clk 125.50 MHz, LUT4 18329, COMB 20963 FF 16968 RAMW 336 EBR 64
    check_staging: PASS: clk 125.09 MHz, LUT4 18329, COMB 20963 FF 16968 RAMW 336 EBR 64

The worst paths of run 12 are stage 1 of a bank on seeds 1 and 3 (8.02 and
7.99 ns, six LUTs with 6.5 ns of routing) and, on seed 2, the queue head's
word through the forwarding compare with stage 2 into the clear of `near3`
(7.97 ns). A margin of a few percent on all three seeds was not reached.

With run 12's RTL the unit benches (`tests/unit/run_all.sh`, 9 of 9), the
top-level short cases (27 passed, the three header-only misses unchanged)
and `flow/lint.sh` pass.

Synthesis maps every module to the delay of its deepest cone, so the depth
of a bank's stage 1 is set by whatever cone is deepest in the bank, and the
crossbar's by the split of the chunk inputs, whose 13-bit increment and 28
word compares are not timed out of context. The mapper's delay estimate for
the crossbar was 2,914 ps in run 12's synthesis, and 2,815 ps for the
crossbar synthesized alone with that split moved into a module of its own.
That change was not placed.

## Run 14: bytes chosen at the old-word register, sweep counter in LUTs

Run 12's bank was changed in two ways. The bytes that stand unless corrected
(new bytes where the mask covers them, the old word elsewhere) are chosen as
the old word is registered, so stage 1 ends in one LUT of the base byte, the
mask and the two nibble decodes. The sweep address counts in LUTs instead of
on a carry chain, whose delay had set the depth to which synthesis let the
other cones of the bank grow. The netlist has 19,177 LUT4 (848 more than run
12, under the 20,000 of the check), 17,992 FF and 124 CCU2C. It was placed and
routed on seed 1 only, from a copy of the tree:

    Info: Router1 time 1298.98s
    Info: Max frequency for clock 'clk': 131.96 MHz (PASS at 125.00 MHz)

The critical path is still stage 1, from `old1` into `written2` (7.58 ns,
6.28 ns of it routing). Seeds 2 and 3 were not run on this netlist; run 15
below places the merged tree on three seeds. With run 14's RTL the
`staging` and `secded` benches, the top-level short cases (27 passed, the
three header-only misses unchanged) and `flow/lint.sh` pass. The other unit
benches were not run again on it.

| Run | Change | LUT4 | FF | CCU2C | Seed | MHz after placement | MHz after routing |
|---|---|---|---|---|---|---|---|
| 14 | bytes chosen at the old-word register, sweep counter in LUTs | 19,177 | 17,992 | 124 | 1 | 105.25 | 131.96 |

## Not checked

- Run 14 was routed on seed 1 only (131.96 MHz). Run 12 reached 124.64,
  125.50 and 125.09 MHz on seeds 1 to 3.
- Stage 1 of a bank needs six LUT levels (syndrome trees, nibble decode,
  correction and the choice of new bytes), and the forwarding compares
  drive the clears of 64 flip-flops. A four-stage write pipeline maps to five
  levels but was over the LUT limit as built (run 13), and matches made a
  cycle ahead moved the path into the queue (run 11).
- The whole design is synthesized flattened, so there every cone may grow to
  the depth of the deepest cone of the design, not of its own unit. These
  out-of-context figures rely on the hierarchy being kept through mapping.
- The stall and its margin of three writes are never exercised, because no
  queue holds more than one write. That is asserted in simulation, and the
  margin is argued in the staging memory chapter only.
- The chunk inputs now carry a 13-bit increment and three LUT levels before
  the skid select. Out of context these inputs are not timed, and the
  scatter lanes drive `chunk` from a FIFO read multiplexer, so the path from
  the scatter lanes has to be checked in the full design.
- `read_slang --keep-hierarchy` is marked experimental in yosys-slang.
- A region that keeps the crossbar logic between the two EBR rows was not
  tried.
- The 16-deep queues never hold more than one write in this structure, so
  they absorb no burst. Bursts are absorbed by holding the centre and
  dropping `crossbar_ready`.

## Run 15, the merged tree

`STAGING_SEEDS="1 2 3" flow/ooc/staging.sh` on `ada877e`, where the run 14
bank and SECDED changes meet the followed egress's `crossbar_hold` and
`set_done`, three seeds side by side (30 minutes):

    check_staging: PASS: clk 134.41 MHz, LUT4 19122, COMB 21532 FF 17993 RAMW 336 EBR 64
    check_staging: PASS: clk 134.52 MHz, LUT4 19122, COMB 21532 FF 17993 RAMW 336 EBR 64
    check_staging: PASS: clk 131.20 MHz, LUT4 19122, COMB 21532 FF 17993 RAMW 336 EBR 64

The critical path of seed 1 is still stage 1 of a bank, from `old1` through
the correction and the choice of new bytes into `merged` (1.48 ns logic,
5.97 ns routing).

| Netlist | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| run 8 (`fc7c61a`) | 124.21 | 125.30 | 120.42 |
| followed egress alone (`37bae69`) | 121.40 | 121.37 | 123.90 |
| run 15 (`ada877e`) | 134.41 | 134.52 | 131.20 |

All three seeds meet 125 MHz with 5% to 7.6% to spare.

## Run A of the size reduction

The write queues became head registers and the skid briefly held raw
chunks (`8077ad2`). That netlist failed at 114.85 MHz on seed 1 and
121.77 MHz on seed 2, both on the skid path, and the skid went back to
the split form. The figures and the open timing of the kept changes are in
`runs/size-staging.md`.

| Netlist | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| run A (`8077ad2`, raw-chunk skid) | 114.85 | 121.77 | stopped |
