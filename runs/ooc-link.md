# Link units out of context

`flow/ooc/link.sh` synthesizes `link_rx`, `ingress_fifo`, `egress_fifo` and
`link_tx` in the harness `flow/ooc/link_ooc.sv` and places and routes them
with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context
--seed 1`, rx_sclk and tx_sclk at 150 MHz and core_clk at 93.75 MHz.
`flow/ooc/check_link.py` then requires every clock met and both FIFOs in 8
EBR. `flow/ooc/link_gearing.sh` places and routes both gearing wrappers on
the link balls of the pin table.

## Timing closure

The first netlist reached 101 MHz in rx_sclk, 94 MHz in tx_sclk and 75 MHz
in core_clk. In tx_sclk the unregistered block RAM output (4.1 ns clock to
output) fed the 64-bit CRC update, in rx_sclk the header decisions fed the
FIFO write enables through ten levels, and in core_clk the Gray decode of the
read pointers fed the frame cutting and the unit count.

Four changes closed it. The CRC-32 is linear, so its data term is computed a
stage ahead from a registered word and only the 32-bit state term stays in
the loop, in both directions. The receiver registers the deskewed word, makes
its sent-count, epoch and sequence comparisons one stage ahead, sends its
FIFO operations through a register and updates its status a cycle after the
check word. The egress FIFO registers its ready flag and its descriptor
count, and lands every word in a register before a four-word queue, so no
block RAM output feeds the transmitter. Synthesis had built the 32-bit check
compare as a chain of eight LUTs, and keeping the four byte matches as wires
made it a tree.

| Run | Change | rx_sclk | tx_sclk | core_clk |
|---|---|---|---|---|
| 1 | first netlist | 100.87 | 93.62 | 75.35 |
| 2 | CRC data term ahead, header compares ahead, FIFO operations registered | 131.29 | 137.08 | 113.71 |
| 3 | descriptor count registered, check word kept off enables | 136.67 | 142.47 | 104.43 |
| 4 | deskew register, three-word egress queue | 144.47 | 141.46 | 108.90 |
| 5 | landing register and four-word queue, check complement precomputed | 149.93 | 140.39 | 111.12 |
| 7 | status a cycle after the check word, words needed by a frame registered | 148.37 | 149.72 | 108.39 |
| 8 | byte tree for the check compare, header CRC-8 beside the deskew register | 153.12 | 165.23 | 112.69 |
| 9 | illegal headers counted as bad frames | 152.88 | 160.51 | 107.16 |
| 10 | deskew marker matched lane by lane | 152.44 | 165.32 | 107.52 |
| 11 | marker and epoch rules of the link protocol chapter | 127.45 | met | met |
| 12 | marker numbers registered during the frame | 112.20 | 180.12 | 106.75 |
| 13 | markers and rx_next a cycle after the check word | 149.03 | 156.76 | 98.95 |
| 14 | trainer run lengths compared without an adder | 155.71 | 150.76 | 104.90 |
| 15 | frame and idle headers checked side by side | 165.04 | 156.94 | 111.42 |

Figures are MHz after routing, seed 1 (for run 11 only the failing clock was
kept). Run 6 is not counted, because its
netlist had a second driver on the egress read pointer, which Yosys resolved
to a constant. Run 11 put the chapter's marker rules on the check word, where
the new sequence arithmetic lengthened the path from the CRC compare to
``rx_next``, and run 12 still selected among the numbers after the compare.
Run 13 moved every marker that depends on a check word, and the ``rx_next``
update, one cycle later, from candidates registered at the check word. On
run 9's netlist seeds 2 and 3 missed rx_sclk by less than 0.2 ns (149.12 and
148.35 MHz) on the 64-bit marker compare, which run 10 removed, and seed 2 of
run 10's netlist then reached 151.81 MHz.

The final report:

```
Info: Max frequency for clock 'core_clk': 111.42 MHz (PASS at 93.76 MHz)
Info: Max frequency for clock  'tx_sclk': 156.94 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock  'rx_sclk': 165.04 MHz (PASS at 150.01 MHz)
check_link: PASS
```

Seeds 2 and 3 of run 15's netlist also met every clock:

| Seed | rx_sclk | tx_sclk | core_clk |
|---|---|---|---|
| 1 | 165.04 | 156.94 | 111.42 |
| 2 | 161.42 | 155.50 | 108.35 |
| 3 | 163.32 | 158.63 | 102.40 |

The worst routed crossing paths of run 15, against a bound of 6.667 ns, were
1.58 ns from core_clk to rx_sclk, 1.54 ns from core_clk to tx_sclk, 1.13 ns
from rx_sclk to core_clk and 1.19 ns from tx_sclk to core_clk. The 3.10 ns
path from rx_sclk to tx_sclk belongs to the harness, which wires the trained
flag across without a synchronizer.

## Core side at 125 MHz

The whole device needs core_clk timed alone about a third above its
93.75 MHz, as the cursor engine and the crossbar are, so `flow/ooc/link.sh`
now constrains core_clk at 125 MHz and `check_link.py` requires it. The
harness also takes `credit_control` and `link_monitor`, the remaining core
side of the links, so the core side is the ingress FIFO read side, the egress
FIFO write side, the credits and the failure monitor. `LINK_SEEDS` places
seeds side by side:

    LINK_SEEDS="1 2 3" flow/ooc/link.sh

Run 16 is the committed RTL in this harness. The work gate's price was the
critical path, from the registered pair count through the section compare,
a MULT18X18D (3.07 ns) and two sums into `present_work`:

    Info:   clk-to-q  0.40  0.40 Source credits.queued_pairs_TRELLIS_FF_Q_2.Q
    Info:      logic  3.07  7.32 Source credits.present_work_TRELLIS_FF_Q_DI_MULT18X18D_P1.P7
    Info:      setup  0.00 10.49 credits.present_work_TRELLIS_FF_Q_15.DI
    ERROR: Max frequency for clock 'core_clk': 95.32 MHz (FAIL at 125.00 MHz)

The gate asks for Q + c(n) <= 94 cycles. Inside the current section that is
n times the cost against 376 - Q quarters, and past its end it is 4n against
the same room less the section's price plus four quarters for each of its
pairs. Both rooms now come from registers that do not follow the grant, and
only the product of the granted pairs, the compare and the gate's OR lie
between a grant and `gate_open`, so the gate keeps its three stages and its
four-cycle pace. The rewrite was compared with the old sum on 20 million
random pair counts, sections, costs and backlogs, with no difference. Runs
17 to 22 had instead registered the products in a fourth stage with a pace of
five cycles.

The next paths were in the egress FIFO write side, where the two words of a
cycle are cut into frames. The length of each word's frame was an increment
followed by compares, then the unit count took two chained sums, and the
`sent` field of a frame opened by the second word reached the descriptor LUT
RAM through a sum (8.10 ns in run 18). The lengths are now tested by constant
compares of the registered length, the two increments are summed before one
add, and descriptors are registered and written a cycle after their cut, on
the edge that registers the Gray code of the descriptor pointer. A first
version of that write left yosys unable to prove the two write ports of each
descriptor bank exclusive, so the descriptors went into 1,200 flip-flops
(run 19). Each bank now gets one registered write, since the two descriptors
of a cycle always go to different banks. Runs 19 to 23 also held the Gray
code a further cycle. With that and the pace of five, the first blocks of the
short cases left 6 to 83 ns later than with the committed RTL (most by 7 to
14 ns), so both were dropped. Against the committed egress FIFO, the new one gave the same frames
(68,595 frames, 2.0 million words) and the same `units_written` in every
cycle over two million random core cycles of batches and notices, in a
Verilator comparison outside the repository.

In `credit_control` the grant's distance to the target and the outstanding
count were five-term sums (8.19 ns in run 19). S + W - R and R - S are now
loaded with the counts, the distance is registered, and no unit is granted in
the cycle after a count update, since a new (S, R) can lower the target. In
`link_rx` the marker distance subtracted after a selection by frame type
(7.01 ns in rx_sclk, run 18), and both distances are now taken from
registers.

| Run | Change | LUT4 | FF | MULT18 | Seed | rx_sclk | tx_sclk | core_clk |
|---|---|---|---|---|---|---|---|---|
| 16 | harness with credits and monitor, core_clk at 125 MHz | 5,602 | 3,775 | 2 | 1 | 160.08 | 170.30 | 95.32 |
| 17 | price products registered, pace five | 5,558 | 3,860 | 3 | 1 | 153.82 | 159.87 | 106.67 |
| 18 | frame lengths by constant compares | 5,567 | 3,860 | 3 | 1 | 142.63 | 161.68 | 123.47 |
| 19 | descriptors written a cycle later (in flip-flops) | 7,560 | 5,068 | 3 | 1 | 146.95 | 148.77 | 122.09 |
| 20 | grant distance registered, rx marker distance split | 7,548 | 5,070 | 3 | 1 | 147.58 | 132.15 | 132.00 |
| 21 | S + W - R and R - S loaded with the counts | 7,593 | 5,088 | 3 | 1 | 170.77 | 160.90 | 134.77 |
| 21 | | | | | 2 | 165.59 | 171.35 | 137.84 |
| 22 | descriptors back in LUT RAM | 5,560 | 3,966 | 3 | 1 | 163.19 | 164.23 | 145.52 |
| 23 | gate priced against rooms, pace four | 5,561 | 3,997 | 4 | 1 | 167.64 | 171.03 | 143.76 |
| 23 | | | | | 2 | 162.18 | 176.55 | 137.55 |
| 24 | Gray code of the descriptor pointer on the write edge | 5,563 | 3,991 | 4 | 1 | 164.47 | 156.81 | 135.70 |
| 24 | | | | | 2 | 166.81 | 169.03 | 137.36 |
| 24 | | | | | 3 | 167.42 | 164.93 | 136.35 |

Runs 17 to 20 were synthesized with `-nowidelut -D SYNTHESIS`, as the whole
design is, and runs 16 and 21 to 24 with the committed options of
`link.sh`. In those four runs rx_sclk fell to 142.63 MHz and tx_sclk to
132.15 MHz on paths whose RTL had not changed, where placement spread the
transmitter and the egress FIFO read side apart (1.8 ns and 1.3 ns nets). The
flow was set back so that the runs compare with the record above, and the
link units were not checked again with `-nowidelut`.

Run 24 is the committed netlist. Its worst core_clk path on every seed runs
from `grant` through the outstanding count and the window compare into the
synchronous set of `outstanding_pairs` (7.37 ns on seed 1). The worst
rx_sclk path is a lane trainer's tap compare (6.08 ns) and the worst tx_sclk
path the egress word EBR output into its landing register (6.38 ns, 4.26 ns of
it the block RAM's clock to output).

    check_link: rx_sclk 164.47 MHz against 150.0 MHz
    check_link: tx_sclk 156.81 MHz against 150.0 MHz
    check_link: core_clk 135.70 MHz against 125.0 MHz
    check_link: PASS

The worst routed crossing paths of run 24 on seed 1 were 1.69 ns from
core_clk to rx_sclk, 1.57 ns from core_clk to tx_sclk, 1.26 ns from rx_sclk to
core_clk and 1.01 ns from tx_sclk to core_clk, against 6.667 ns. The 5.15 ns
path from rx_sclk to tx_sclk is the harness's unsynchronized trained flag.

With run 24's RTL the unit benches (`tests/unit/run_all.sh`, 9 of 9), the
top-level short cases (27 passed, the three header-only misses unchanged at
7,271, 7,176 and 9,005 ns) and `flow/lint.sh` pass. Every first-block latency
of the short cases is the committed one except `exact_64k_single`, 868 ns
against 862 ns. `egress_fifo` still has no unit bench of its own.

## Size

| Cell | Count |
|---|---|
| LUT4 | 5,298 |
| CCU2C | 628 |
| TRELLIS_FF | 3,426 |
| TRELLIS_DPR16X4 | 18 |
| DP16KD | 8 |

The ingress FIFO and the egress FIFO take 4 EBR each. The LUT count is above
the plan's 3,500 for the ingress link, mainly because each of the 16 lanes has
its own trainer with its own counters.

## Gearing

The gearing wrappers route on the balls of the pin table with rx_sclk at
260 MHz and tx_sclk at 198 MHz. Two forms in the plan did not route. The
rx_eclk path through DLLDELD was refused (`cell type 'DLLDELD' is
unsupported`), and so was a DELAYF ahead of ECLKSYNCB (`Unable to route edge
clock source ... to pin ... ECLKI using dedicated routing`), so the forwarded
clock now drives ECLKSYNCB directly and the lane eye search covers the
quarter-period shift. An ECLKSYNCB output could not feed ECLKBRIDGECS
(`Unable to route edge clock source 'txg.bank3_eclk' to pin
'txg.bridge.CLK0'`), and two ECLKSYNCB behind the bridge competed for one
site, so the PLL output enters the bridge and one bridged ECLKSYNCB serves
both egress banks.

## Not checked

nextpnr-ecp5 reports no hold figures here, and it does not time the 300 MHz
edge clocks, whose paths lie inside the IOLOGIC. The eye search, word
alignment, deskew, frame path, abort marker on a corrupted frame and
retraining after a 4.3 us clock stop were exercised only against the
behavioural models, in a loopback smoke test that is not part of the
repository.

## Run 25, the merged tree

`LINK_SEEDS="1 2 3" flow/ooc/link.sh` on `ada877e`, where this work meets
the lane trainer reduction (`runs/size.md`) and the fixes of `link_tx` and
the egress FIFO from the unit benches:

| Seed | rx_sclk | tx_sclk | core_clk | `check_link.py` |
|---|---|---|---|---|
| 1 | 154.04 | 150.97 | 142.09 | pass |
| 2 | 151.06 | 153.73 | 136.31 | pass |
| 3 | 156.74 | 169.98 | 140.43 | pass |

Every clock passes on three seeds, the sclk domains by 0.6% to 13%. The
run still synthesizes without `-nowidelut`, unlike the whole design.

From run 26 on, `flow/ooc/link.sh` synthesizes with `-nowidelut -D
SYNTHESIS`, as the whole design does, and the runs are recorded in
`runs/size-link.md`.
