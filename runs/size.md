# LUT reduction in the cursor engine and the lane trainers

The whole design filled 69,709 of 83,640 LUT cells at `561d1de` and router2
stalled with more than 56,000 overused wires. Synthesis by unit (`flow/synth.sh`,
which ends with `flow/unit_sizes.py`, CCU2C counted as two LUT4 and DPR16X4 as
four) put the cursor engine at 9,758 LUT4 against 6,000 and the ingress link
at 5,544 against 3,500. This record covers three changes in those two units.
Every port keeps its width and its cycles.

## Cause

The cursor engine was synthesized alone and each LUT was charged to the
registers its cone feeds. Of 8,761 LUT4, 3,800 sat in the live-value table:
1,666 in the write side of its 256 x (valid, lane) flip-flops and 2,148 in the
four AND-OR read ports. The lane field (two bits of the three) cost about
2,430 of them. The base tables took 1,716, of which 1,024 were 256 DPR16X4,
since each 13-bit bank left three bits of its fourth DPR16X4 column unused.

Each lane trainer synthesized to 135 LUT4 and 27 CCU2C (189 LUT4). It kept a
`target` register with two equality compares for the centre stepping, a
`good_start` register with its own load logic, and run and window counters a
bit wider than their counts.

## Fix

1. Bank codes (`c30b9dc`). Every store word carries a 2-bit code in the spare
   bits of the 36-bit EBR word, and the exclusive or of an entry's four codes
   names the bank written last. A writer stores its lane xor the other three
   codes, which travel with the word through every bypass. The lane field of
   the table is gone, and the 256 valid bits stay in flip-flops for the
   one-cycle clear. The Murphi model of the pipeline follows with codes.
2. Packed base tables (`6b6a1a0`). A readout group carries partitions 4k to
   4k+3, so its four start words are written as one 52-bit row of each copy,
   13 DPR16X4 columns with no bit unused.
3. Lane trainer (`c98d891`). The tap register is loaded with the complement
   of the centre and counts up to all ones, so the scan's incrementer serves
   the centre stepping. The widest window is kept as its last tap and half
   width, and `count` and `run` are 7 and 6 bits.

## Synthesis

Units alone (`synth_ecp5 -nowidelut`, LUT4 + 2 x CCU2C + 4 x DPR16X4):

    cursor_engine at 561d1de:  7275 LUT4  231 CCU2C  256 TRELLIS_DPR16X4  3025 TRELLIS_FF
    cursor_engine at c30b9dc:  5302 LUT4  231 CCU2C  256 TRELLIS_DPR16X4  2625 TRELLIS_FF
    cursor_engine at 6b6a1a0:  5228 LUT4  231 CCU2C  208 TRELLIS_DPR16X4  2625 TRELLIS_FF
    lane_trainer at 561d1de:    135 LUT4   27 CCU2C                         87 TRELLIS_FF
    lane_trainer at c98d891:    113 LUT4   26 CCU2C                         75 TRELLIS_FF

Whole design, `flow/synth.sh` on clean exports of `561d1de` and `c98d891`:

    561d1de: 53325 LUT4  3813 CCU2C  960 TRELLIS_DPR16X4  41005 TRELLIS_FF  144 DP16KD
    c98d891: 50548 LUT4  3790 CCU2C  912 TRELLIS_DPR16X4  40413 TRELLIS_FF  144 DP16KD

| Unit | Estimate | `561d1de` | `c98d891` | Change |
|---|---|---|---|---|
| ingress link | 3,500 | 5,544 | 4,699 | -845 |
| front path | 18,000 | 18,754 | 19,419 | +665 |
| cursor engine | 6,000 | 9,758 | 7,216 | -2,542 |
| crossbar and staging banks | 17,000 | 20,770 | 20,694 | -76 |
| batch control and egress builder | 2,000 | 3,911 | 3,600 | -311 |
| block table queue | 0 | 477 | 482 | +5 |
| egress FIFO and link | 2,000 | 1,896 | 1,888 | -8 |
| credit control | 0 | 624 | 805 | +181 |
| registers, counters, error log | 2,500 | 2,620 | 2,671 | +51 |
| top and unassigned | 0 | 437 | 302 | -135 |
| total | 51,000 | 64,791 | 61,776 | -3,015 |

Packing the two netlists (`nextpnr-ecp5 --pack-only` with
`constraints/c2r.lpf`, as `flow/pnr.sh pack` does):

    561d1de: TRELLIS_COMB: 69709/ 83640 83%   TRELLIS_RAMW: 960/ 10455 9%
    c98d891: TRELLIS_COMB: 66598/ 83640 79%   TRELLIS_RAMW: 912/ 10455 8%

Only the cursor engine and the lane trainers changed. The other rows move
because ABC maps the flattened design differently, so the front path's +665
and credit control's +181 are not caused by their own RTL. The ingress link
fell by 845 where the trainers alone account for 384. No place and route of
the whole design was made after the change.

| Unit alone | Before | After |
|---|---|---|
| cursor engine | 8,761 | 6,522 |
| lane trainer, one lane | 189 | 165 |
| lane trainers, 16 lanes | 3,024 | 2,640 |

## Out of context

Cursor engine (`flow/ooc/cursor.sh`, `SEED=1` and `SEED=2` side by side).
The starting point was run again from a clean export of `561d1de`, and run 6
of the cursor record had given 138.20 and 137.40 MHz at 9,389 logic cells:

| Commit | Seed 1 | Seed 2 | TRELLIS_COMB | TRELLIS_RAMW |
|---|---|---|---|---|
| `561d1de` | 130.36 MHz | 131.56 MHz | 9,391 | 256 |
| `c30b9dc` | 145.50 MHz | 148.21 MHz | 7,418 | 256 |
| `6b6a1a0` | 147.86 MHz | 146.33 MHz | 7,056 | 208 |

At `561d1de` the critical path of seed 1 ends at `s4_lane`, the lane field of
the live-value table read.

    Info: Max frequency for clock 'core_clk': 147.86 MHz (PASS at 125.00 MHz)
    Info:      setup  0.29  6.76 Source s4_match4_TRELLIS_FF_Q.LSR
    Info: 1.94 ns logic, 4.82 ns routing

The critical path now ends at the bypass matches of stage 4 rather than at the
live-value table read. `flow/ooc/cursor_netlist.sh` (the unit bench on the
synthesis view with the 16 DP16KD) passed 52 of 52 at both cursor commits
and at `37788b5`.

Link (`flow/ooc/link.sh`, seed 1, and the same netlists placed again with
seed 2):

| Netlist | Seed | rx_sclk | tx_sclk | core_clk | `check_link.py` |
|---|---|---|---|---|---|
| `561d1de` | 1 | 158.78 | 167.70 | 106.02 | pass |
| `561d1de` | 2 | 148.15 | 158.10 | 107.19 | fail, rx_sclk |
| `c98d891` | 1 | 165.32 | 149.34 | 104.49 | fail, tx_sclk |
| `c98d891` | 2 | 163.13 | 151.01 | 110.18 | pass |

rx_sclk meets 150 MHz on both seeds after the change and missed it on seed 2
before. The seed 1 miss of tx_sclk is a path from `transmitter.sending`
through `quiet` into `egress.load`, in link_tx and the egress FIFO, which did
not change. The check fails on either netlist with one of the two seeds.

## Tests

- `tests/unit/run_all.sh` at `c30b9dc` with the trainer change in the tree,
  and again at `c98d891`: 13 benches, 8 listed misses, 0 failed, as before.
  The cursor bench passed 52 of 52 at `6b6a1a0`.
- `tests/unit/plant.sh cursor` at `c30b9dc` and at `6b6a1a0`: both faults
  caught. `tests/unit/plant.sh link_rx` at `c98d891`: both faults caught.
- `tests/top/run_cases.sh` on the tree of `c30b9dc` with the trainer change,
  at `c98d891` and at `37788b5`: 27 passed, the three header-only cases
  failing as listed (7,271, 7,176 and 9,005 ns).
- `flow/lint.sh`: clean.
- `formal/run_models.sh formal/cursor.m`: 1,143,671 states, 1,672,360 rules
  fired, 70 s wall, no error. Two changed copies of the model fail as they
  should: a writer that stores its own lane as its code ("partition total
  differs from the sum of its rows") and a fourth bypass that takes the store
  codes ("poisoned bank code used").
- The cursor bench binary at `c98d891` passed 52 of 52 on each of 24
  Verilator seeds (`+verilator+seed+1` to `+24`), which change its random
  cases.
- Start contents of the store. With the clear of the behavioural store taken
  out of a copy of the engine at `c98d891`, built with `--x-initial unique`
  and run with `+verilator+rand+reset+2` so that every register and the store
  start random, the bench failed on all eight seeds tried, for example
  "random sizes, P = 256, 2048 rows (3274 of 8773 checks missed)", while
  `561d1de` passed 52 of 52 under the same settings. The four copies of a
  bank then start with different codes, and each read lane finds another
  newest bank. The device clears block RAM at configuration and writes the
  four copies of a bank together, so its copies never differ. The
  behavioural store is cleared from `c30b9dc` on, and the DP16KD model of the
  netlist check is now cleared as well. With the clear in place, the random
  start of every other register passed 52 of 52 on six seeds, and a start in
  which each bank's copies hold equal but arbitrary codes and words (set from
  the entry and bank number) passed 52 of 52 on four seeds.
- Two changed copies of the engine fail the cursor bench: the same own-lane
  code (18 of 52 cases fail) and the fourth bypass forwarding the newer codes
  (10 of 52). A swapped base table word fails 38 of 52.
- The new lane trainer was run beside the old one in a Verilator harness that
  is not in the repository, with the same nibbles and every output compared
  each cycle. Each of 12 seeds ran 400 trainings of random eye windows, noise
  and slips, about 22 million cycles: no output differed. A copy whose centre
  was one tap off for some window widths differed in the fifth training.

## Not checked

- The whole design was neither placed nor routed, so the effect on routing
  congestion is not known.
- A bounded Yosys SAT check of the two trainers at reduced parameters was
  stopped unfinished after about eight minutes.
- An upset in one copy's code is not removed at the next batch, as an upset
  in a word or a valid bit was. It lasts until the lane that owns the bank
  writes that entry again, and until then a read lane can take a stale copy
  of that partition's cursor. No upset rate was estimated.
- The Murphi model starts every code at zero and sets it to zero at every
  clear (cursor pipeline chapter, section "Formal model"), so it does not
  cover copies that differ.
- The design review table has no row for the bank codes.
