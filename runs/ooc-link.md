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
