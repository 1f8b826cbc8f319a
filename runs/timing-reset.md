# rx_sclk and tx_sclk in the whole design

The links met their clocks out of context, but in the routed whole design
rx_sclk stayed at 125 to 140 MHz and tx_sclk at 148 to 157 MHz. Run 35
(`4554bc2`, four seeds, static placer, router1, `C2R_REGIONS=0`) is the
baseline below. Its worst paths were not only the domain resets of
`runs/timing-link.md`:

    rx_sclk seed 1: rx_gear.word -> 8 LUTs -> receiver.trainer.lanes[11].run LSR
    rx_sclk seed 2: registers.lane_index (85,83) -> 4.11 ns -> 4 LUTs -> registers.lane_selected (3,78)
    tx_sclk seed 1: tx_reset_generator.rst (93,79) -> 2.68 ns -> transmitter.fifo_hold -> 4 LUTs -> notice_next
    tx_sclk seeds 2, 3: egress.word_synchronizer[10] -> 10 LUTs (Gray decode) -> egress.write_word_count

The worst 20 register inputs of each clock were read from `report.json`
with a lister of the detailed net timings, since folded into
`flow/endpoints.py`, whose list after the groups gives the same inputs.
Each group below was taken off the list in turn.

## Cause and fix

The rx and tx domain resets now reach every unit of their domain through a
kept register of its own (`reset_tree`, 7 for rx and 6 for tx, the gearing
included), set with the domain reset and released one cycle after it. The
trainer and the deskew search take a further register, loaded from the
receiver's reset or a retrain. After this change no path from a reset
generator appeared among the worst paths of any run. On seed 1 at `5943536`
the worst tx_sclk path still began at the egress FIFO's reset register and
ran through the FIFO hold and the adder of `notice_sequence + 1` into
`notice_next` (1.76 ns and 1.27 ns of route), which the change to
`notice_after` below shortened. The link units leave a domain reset one
cycle later, which "Link", section "Failure detection", and the
specification's section "Resets" state.

The next groups were logic depth and long routes into logic:

* The trainer lanes judged each raw nibble in the cycle it arrived. Each lane
  now registers the nibble and whether it repeats the one before, and acts
  on them a cycle later. The shared window end and each lane's length
  comparison are registered a cycle ahead.
* The deskew search compared and ORed the markers of 16 lanes spread over
  bank 6 within its state logic. The markers are registered first, so the
  search runs a cycle late on every lane alike and its verify deadline
  counts one less.
* The LANE word's 16-to-1 choice took its index from a register beside the
  register block. A second index register placed itself there too (seed 1
  at `5943536`, 4.12 ns of route), so each of the 17 bits now takes a kept
  index copy of its own.
* The egress read side decoded the synchronized write pointer through ten
  LUTs in a chain. Written as a tree of reductions, yosys mapped it back to
  the same chain (checked in the netlist at `990b1de`), so that change was
  reverted and the fetch now compares a Gray copy of its pointer instead.
* `link_tx` drives `word_read` and the egress fetch from a register set a
  cycle ahead, `notice_sequence + 1` is formed with `notice_sequence`, and
  `link_rx` registers a header's credit units with the header.

Each register set a cycle ahead has a simulation assertion against the
expression it replaces. Each assertion failed once in its unit bench with a
planted error (`link_tx` without the flush term in `reading`, `notice_after`
plus two, the window end a cycle late, the length comparison inverted).

## Runs

    make synth
    C2R_REGIONS=0 flow/pnr.sh 1 > build/pnr/s1.out 2>&1 &   (and seeds 2, 3, side by side, then 4)
    flow/endpoints.py build/pnr/seed1/report.json rx_sclk 6.67

| Commit | Change | Seed | rx_sclk | tx_sclk | core_clk |
|---|---|---|---|---|---|
| `4554bc2` (run 35) | baseline | 1 | 132.35 | 148.28 | 59.73 |
| | | 2 | 140.02 | 155.93 | 61.38 |
| | | 3 | 125.41 | 155.11 | 66.47 |
| | | 4 | 129.52 | 156.67 | 58.99 |
| `39bdf17` | reset tree | 1 | 137.89 | 142.05 | 55.42 |
| | | 2 | 149.14 | 161.45 | 63.60 |
| | | 3 | 138.81 | 147.51 | 60.25 |
| `990b1de` | trainer nibble register, one LANE index copy | 2 | 144.18 | 170.33 | 58.21 |
| | | 3 | 152.25 | 150.35 | 58.95 |
| `5943536` | marker registers, Gray fetch compare | 1 | 148.41 | 148.04 | 61.54 |
| `12c62a6` | `word_read` and credit units ahead, index copies, window end | 1 | 160.33 | 159.01 | 62.56 |
| | | 2 | 163.93 | 157.85 | 62.78 |
| | | 3 | 160.62 | 150.72 | 64.24 |
| | | 4 | 152.39 | 171.29 | 61.65 |

Figures are MHz after routing. Every run routed, with no hold violation and
every listed crossing within its bound in `flow/check_timing.py`, which
fails each run on core_clk (93.75 MHz) and on the untimed edge clocks as
before. The runs of `fd9c7f7` were stopped in placement, since `12c62a6`
contains it.

At `12c62a6` the worst register inputs are:

    rx_sclk seed 1: 6.24 receiver.received.CE, 5.97 receiver.header_check.DI, 5.93 receiver.lane_failed.CE
    rx_sclk seed 4: 6.56 receiver.header_check.DI, 6.09 ingress.space.DI, 5.95 receiver.received.CE
    tx_sclk seed 3: egress.even_bank (116,46) 4.26 ns clock to output -> 2.07 ns -> 1 LUT -> egress.landing (120,68)

The whole design is 38,859 LUT4 and 26,091 FF after synthesis (38,862 and
25,930 at `4554bc2`).

## Other checks

At `12c62a6`: `flow/lint.sh` clean. `tests/unit/run_all.sh`: 14 benches
pass, among them link_rx (15), link_tx (13), egress_fifo (13), link (10) and
registers (25). `JOBS=4
tests/top/run_cases.sh`: 40 passed, 0 failed, with the two listed misses
(`header_only_p256` at 8,818 ns, `header_only_nulls_p3` at 2,290 ns).
`flow/ooc/link.sh` seed 1: rx_sclk 164.77, tx_sclk 176.58, core_clk
139.30 MHz, pass.

## Open

tx_sclk on seed 3 and rx_sclk on seed 4 have 0.5% and 1.6% to spare. Its worst path starts at the egress
FIFO's block RAM output, which has no output register, and crosses about 20
rows to the landing register, so it depends on where the placer puts those
block RAMs. The rx_sclk paths that follow are the frame logic of `link_rx`
(the header check from the deskew LUT RAM through the CRC-8, the received
count, the failure count) and the ingress FIFO's free space, whose Gray
decode is still a chain, at 5.9 to 6.6 ns. No case of
the top-level testbench measures the extra cycle of reset in the link
domains, the cycle later lane judgement or the registered markers beyond the
cases that train and retrain the link, and none of the new assertions is
proved.
