# Unit bench misses resolved in the RTL

The eight cases of `tests/unit/known_misses.txt` were fixed in the RTL at
their causes, one commit each from `fe80689` to `9c1cccf`, and taken off the
list. The causes and changes are in "Verification", section "Listed misses".
The runs below were made at `9c1cccf` and, for comparison, on an export of
`561d1de`, the commit before the fixes.

## Unit benches

`tests/unit/run_all.sh`:

    == scatter
    10 passed, 0 failed
    == egress_fifo
    13 passed, 0 failed
    == link_tx
    13 passed, 0 failed
    == registers
    22 passed, 0 failed
    13 benches, 0 listed misses, 0 failed

| Bench | Cases at `561d1de` | Cases at `9c1cccf` |
|---|---|---|
| `scatter` | 9 passed, 1 listed | 10 passed |
| `egress_fifo` | 12 passed, 1 listed | 13 passed |
| `link_tx` | 12 passed, 1 listed | 13 passed |
| `registers` | 17 passed, 5 listed | 22 passed |
| other nine benches | 174 passed | 174 passed |

The registers bench has one check more than before, on IRQ_STATUS bit 10
after a write answered `8'hA0`. `tests/unit/plant.sh scatter egress_fifo
link_tx registers front` caught all 14 planted faults (`0 survived`). The
queue-of-three fault of `scatter` follows its rewritten line.

## Top level

`tests/top/run_cases.sh` passed 27 of 30 runs, and the three header-only
cases failed only on their latency limit as listed. The egress FIFO now
asserts in simulation that no word is read from an empty queue, and no run
raised it. Before the `link_tx` fix, `core_reset_mid_batch`,
`tx_reset_mid_drain` and `drop_while_sending` also passed with the assertion,
since a core reset through CONTROL lasts about 10 us and covers any frame.
`malformed_each +seed=5` gives 1,955 ns of first-block latency on both
commits.

## Size and timing

`flow/synth.sh` on both commits:

| Figure | `561d1de` | `9c1cccf` |
|---|---|---|
| LUT4 | 53,325 | 53,260 |
| LUT4 by unit, total | 64,791 | 64,706 |
| registers, counters, error log | 2,620 | 2,567 |
| egress fifo and link | 1,896 | 1,898 |
| TRELLIS_FF | 41,005 | 41,000 |

`flow/ooc/link.sh` (seed 1):

| Clock | `561d1de` | `9c1cccf` |
|---|---|---|
| rx_sclk | 158.78 MHz | 157.51 MHz |
| tx_sclk | 167.70 MHz | 156.84 MHz |
| core_clk | 106.02 MHz | 106.10 MHz |

Both netlists have 5,314 LUT4. The tx_sclk critical path at `9c1cccf` runs
from the egress FIFO's block RAM output to the landing register (4.26 ns
clock to output, 1.82 ns of routing), not through `word_read`, so the drop
is placement.

`flow/ooc/front.sh` (seed 1, 125 MHz asked):

| Figure | `561d1de` | `9c1cccf` |
|---|---|---|
| LUT4 | 15,497 | 15,508 |
| Fmax | 55.76 MHz | 54.40 MHz |

Both fail 125 MHz on the parser's next-section word sum, as in
`runs/ooc-front.md`, and no scatter lane cell is on the critical path. In
both harnesses the resets are ports, so the new `rst` terms of the scatter
lanes and of `almost_full` were not checked against a flip-flop source. No
place and route of the whole design was made.
