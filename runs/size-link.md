# Link size and out-of-context timing with -nowidelut

The lane trainers of the receiver were the largest part of the ingress link,
and the out-of-context run of the links (`flow/ooc/link.sh`) still
synthesized without `-nowidelut`, unlike the whole design. This record covers
both. Unit sizes come from synthesizing one module alone:

    yosys -p "read_slang -D SYNTHESIS flow/primitives.sv rtl/c2r_pkg.sv rtl/lib/secded_pkg.sv \
      rtl/core/front_pkg.sv <files> --top <module>; synth_ecp5 -nowidelut -top <module>; stat"

and timing from `LINK_SEEDS="1 2 3" flow/ooc/link.sh`, which now reads
`flow/primitives.sv` with `-D SYNTHESIS` and runs `synth_ecp5 -nowidelut`, as
`flow/synth.sh` does.

## Shared scan timing

Each of the 16 trainers ran its own scan sequencer: a 7-bit cycle counter, an
8-bit tap counter, the state machine and, for the return to the centre, the
tap counter loaded with the complement of the centre. The scan takes the same
cycles on every lane, and so does the return, up to the number of steps. One
sequencer in `lane_trainer` now times all lanes: it loads and steps every
DELAYF, and during the return it counts the steps made so far. Each lane keeps
its run counter, its stable flag, the length and end of its widest good
window and its word alignment. A lane leaves the return at the end of the
step whose count equals its centre, which is the cycle a trainer of its own
would have left in, so every delay control and every done and failed output
keeps its cycle. The run counter also times the settling and the slips of the
alignment, where the old trainer used its cycle counter, and a lane only
compares its window with the best for equality, since a window that has
reached the best length leads for as long as it grows.

The new trainer was compared with 16 copies of the old one in a Verilator
harness outside the repository, with a delay line model per lane that gives
random eyes (none, one or two windows, some of them the full range), random
noise inside the eye, random bit offsets, lanes that never align and random
resets. Every output of every lane matched in every cycle: 12 seeds of
400,000 cycles at 16 taps and windows of 16, and 6 seeds of 3.2 million
cycles at the committed parameters. On two thirds of the seeds every lane
has an eye, and 2,352 to 9,600 lane trainings ended in done. On the others
some lanes have no eye or never align, so a lane fails, the harness resets
all lanes, and no training ends with every lane done. A run counter one bit
too narrow, in the first version, showed 150,337 mismatching cycles on
seed 1.

| Module, synthesized alone | LUT4 | CCU2C | LUT4 with CCU2C as two | FF |
|---|---|---|---|---|
| `lane_trainer` at `25def46`, one lane | 113 | 26 | 165 | 75 |
| the same, 16 lanes | 1,808 | 416 | 2,640 | 1,200 |
| `lane_trainer`, 16 lanes, shared scan | 1,216 | 187 | 1,590 | 855 |

Synthesized alone, `link_rx` (with the trainers) went from 3,110 LUT4, 496
CCU2C and 2,111 FF at `25def46` to 2,480 LUT4, 267 CCU2C and 1,791 FF at
`0a47ef2`, and `link_tx` from 933 LUT4, 40 CCU2C and 441 FF to 936, 43 and
444, the registers that the timing fixes below added.

## Out-of-context timing

Run 26 is the RTL of `25def46` with the new synthesis options. Against run 25
(`runs/ooc-link.md`) rx_sclk lost 4 to 7 MHz and missed 150 MHz on two
seeds:

    ERROR: Max frequency for clock  'rx_sclk': 149.48 MHz (FAIL at 150.01 MHz)
    ERROR: Max frequency for clock  'tx_sclk': 148.19 MHz (FAIL at 150.01 MHz)

On every seed the worst rx_sclk path ran from the registered check word
through the byte matches of the CRC-32 compare, which synthesis built as a
chain of four LUTs each, into `crc_good` and the batch decisions on the
enable of `batch_open`, nine LUTs in all (6.66 to 6.70 ns, of which 4.6 to
5.1 ns routing). On seeds 1 and 2 the worst tx_sclk path ran from the
transmitter's `remaining` through the compare `remaining <= 2` (three
chained LUTs) into `may_plan`, the choice of the next frame and the take of
the egress FIFO.

Without wide LUT multiplexers every compare and selection costs LUT levels,
and each level costs about 0.5 ns of routing. The fixes take levels out of
the paths that the reports named, one run after another:

- run 27: the shared trainer; the check word compared a cycle early, from
  the word before its register and the next CRC value, into four registered
  byte matches; the transmitter's `remaining <= 2` registered as
  `payload_tail`;
- run 28: the receiver's CRC register holds the seed while hunting, so no
  selection lies ahead of the CRC state term, and eight registered nibble
  matches replace the byte matches, which leaves the compare two LUTs deep on
  each side of the register;
- run 29: a batch closed by a data header sets `rx_next` a cycle later, like
  every other update of `rx_next`, which takes the header decisions off its
  selection, and the transmitter registers whether the planned frame and the
  frame on the line are notices;
- run 30: the marker distance tested as bits (`distance[15:2] == 0`), where
  synthesis had added a second carry chain for `distance <= 3` behind the
  subtraction (7.01 ns on seed 2 of run 29), and each lane compares its
  centre with the step count a cycle ahead of its use (6.62 ns through the
  centre subtraction on seed 3 of run 29).

| Run | LUT4 | CCU2C | FF | Seed | rx_sclk | tx_sclk | core_clk |
|---|---|---|---|---|---|---|---|
| 26 | 5,238 | 796 | 3,798 | 1 | 150.20 | 155.30 | 136.04 |
| 26 | | | | 2 | 149.48 | 148.19 | 128.88 |
| 26 | | | | 3 | 149.23 | 156.40 | 134.55 |
| 27 | 4,642 | 573 | 3,459 | 1 | 153.99 | 173.58 | 128.90 |
| 27 | | | | 2 | 155.79 | 155.33 | 132.82 |
| 27 | | | | 3 | 154.20 | 169.52 | 138.24 |
| 28 | 4,646 | 570 | 3,463 | 1 | 151.29 | 149.43 | 137.17 |
| 28 | | | | 2 | 163.29 | 152.37 | 126.44 |
| 28 | | | | 3 | 153.66 | 151.91 | 130.57 |
| 29 | 4,647 | 570 | 3,466 | 1 | 163.48 | 177.62 | 132.43 |
| 29 | | | | 2 | 142.71 | 160.21 | 129.85 |
| 29 | | | | 3 | 151.08 | 155.23 | 128.70 |
| 30 | 4,623 | 570 | 3,482 | 1 | 166.78 | 153.16 | 135.94 |
| 30 | | | | 2 | 165.92 | 164.72 | 128.34 |
| 30 | | | | 3 | 164.61 | 171.76 | 128.34 |

Figures are MHz after routing, from the last report of each clock, and cell
counts of the whole harness (all runs also hold 8 DP16KD, 18
TRELLIS_DPR16X4 and 4 MULT18X18D). Run 28 missed tx_sclk on seed 1 with a
transmitter RTL that is the same as in run 27, on a path through the
planning logic that run 29 shortened. The tx_sclk figures of the same RTL
spread by 20 MHz over seeds and runs.

In run 30 every clock passes on every seed. rx_sclk has 9.7% to 11.2% to
spare. Its worst paths are a lane's run counter (5.71 ns), the CRC state term
into the nibble matches (6.03 ns) and the deskew selection into the header
CRC-8 (6.07 ns), each with 1.65 to 2.12 ns of logic and the rest routing.
The worst tx_sclk paths all lie in the egress FIFO's read side: the block
RAM output into `fetched_odd` (6.53 ns, 4.26 ns of it the unregistered
DP16KD clock to output, seeds 1 and 2) and the Gray decode of the write
count (5.82 ns, seed 3).

    check_link: rx_sclk 166.78 MHz against 150.0 MHz
    check_link: tx_sclk 153.16 MHz against 150.0 MHz
    check_link: core_clk 135.94 MHz against 125.0 MHz
    check_link: PASS

## Deskew lines in LUT RAM

The deskew kept the last four nibbles of each lane in 16 flip-flops and
picked one with a four-way selection per bit. Each lane now writes its
nibble into the low four words of a 16 by 4 LUT RAM (TRELLIS_DPR16X4), one
slot a cycle, and reads the slot written d + 1 cycles before for a delay of
d words. In run 31 the read slot was computed from the write slot and the
delay, and the LUT before the RAM put the deskew into the header CRC-8 path
at 6.80 ns (147.10 MHz on seed 3):

    ERROR: Max frequency for clock  'rx_sclk': 147.10 MHz (FAIL at 150.01 MHz)

Run 32 makes the read slot a register per lane that steps with the write
slot and is loaded when the delays are set, and it replaces the delay
registers.

| Run | LUT4 | CCU2C | DPR16X4 | FF | Seed | rx_sclk | tx_sclk | core_clk |
|---|---|---|---|---|---|---|---|---|
| 31 | 4,446 | 570 | 34 | 3,228 | 1 | 152.00 | 174.49 | 134.93 |
| 31 | | | | | 2 | 154.23 | 171.73 | 140.33 |
| 31 | | | | | 3 | 147.10 | 171.32 | 127.71 |
| 32 | 4,533 | 570 | 34 | 3,228 | 1 | 165.65 | 177.43 | 132.98 |
| 32 | | | | | 2 | 162.89 | 172.62 | 131.54 |
| 32 | | | | | 3 | 172.77 | 175.22 | 135.63 |

Synthesized alone, `link_rx` is then 2,369 LUT4, 267 CCU2C, 16 DPR16X4 and
1,537 FF, which is 47 LUT4 fewer, with CCU2C as two and DPR16X4 as four, and
254 FF fewer than at `0a47ef2`. How many LUT cells nextpnr spends on a
DPR16X4 beside its four was not checked.

## Whole design

`flow/synth.sh` on the tree of each commit, with `flow/unit_sizes.py`
for the unit column (LUT4 with CCU2C as two and DPR16X4 as four) and the
cells of the same units counted from the netlist:

| Commit | LUT4 | CCU2C | FF | ingress link | its LUT4 | its CCU2C | its FF | egress fifo and link |
|---|---|---|---|---|---|---|---|---|
| `25def46` | 50,661 | 3,988 | 42,288 | 4,688 | 3,450 | 619 | 2,274 | 1,885 |
| `0a47ef2` | 50,085 | 3,769 | 41,971 | 3,415 | 2,731 | 342 | 1,954 | 1,887 |
| `284f6fb` | 50,117 | 3,791 | 41,717 | 3,412 | 2,664 | 342 | 1,700 | 1,897 |

At `284f6fb` the ingress link also holds 16 DPR16X4 and the whole design
950 (934 before).

The other units moved by up to 201 LUT4 between these netlists with no
change to their RTL, so differences of that size are synthesis noise of the
flattened design.

## Not reached or not checked

200 MHz was not reached in either sclk domain. In rx_sclk it would need
every path at four LUT levels or fewer, which the CRC-32 state term alone
(up to 19 inputs a bit) does not allow without a further register in the
CRC loop. In run 32 tx_sclk reached 172 to 177 MHz, but in runs 26 to 30 the
same kind of netlist gave 148 to 156 MHz on some seeds, set by the egress
FIFO's unregistered block RAM output (4.26 ns clock to output) and its Gray
decode, which lie outside the link transmitter.

Each change was checked with the link, link_rx and link_tx unit benches,
`flow/lint.sh` and the top-level short cases (30 passed, the two listed
misses unchanged). The whole unit bench set (`tests/unit/run_all.sh`, 13
benches) was run at `0a47ef2`, and `python3 scripts/mutants.py run` caught
all four planted faults at `284f6fb`. No whole-design place and route was
made.
The IDDRX2F and DELAYF models are the only check of the trainer against a
real eye besides the comparison harness, which is not part of the
repository.
