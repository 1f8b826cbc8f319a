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

Figures are MHz after routing. Run 6 is not counted, because its netlist had a second driver on the egress read pointer,
which Yosys resolved to a constant.

The final report:

```
Info: Max frequency for clock 'core_clk': 112.69 MHz (PASS at 93.76 MHz)
Info: Max frequency for clock  'tx_sclk': 165.23 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock  'rx_sclk': 153.12 MHz (PASS at 150.01 MHz)
check_link: PASS
```

The worst routed crossing paths, against a bound of 6.667 ns, were 1.54 ns
from core_clk to rx_sclk, 1.64 ns from core_clk to tx_sclk, 1.13 ns from
rx_sclk to core_clk and 1.14 ns from tx_sclk to core_clk. The 3.09 ns path
from rx_sclk to tx_sclk belongs to the harness, which wires the trained flag
across without a synchronizer.

## Size

| Cell | Count |
|---|---|
| LUT4 | 5,317 |
| CCU2C | 595 |
| TRELLIS_FF | 3,339 |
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

Only seed 1 was run. nextpnr-ecp5 reports no hold figures here, and it does
not time the 300 MHz edge clocks, whose paths lie inside the IOLOGIC. The
eye search and the word alignment were exercised only against the
behavioural models, in a private loopback smoke test.
