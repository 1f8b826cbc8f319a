# Place and route of the whole design, run 2

The commands are those of run 1 (`flow/synth.sh`, then `flow/pnr.sh 1`).
Since run 1 the crossbar has been restructured, the receiver and
transmitter take the card epoch, the next batch number and the notice
number from the core, and the register block latches a counter's high word
through a five-way select. The credit control unit is still missing and the
same 184 LUT4 stand-in took its place.

The run again stopped after packing, 4,206 LUTs over the device:

    Info:              DP16KD:     124/    208    59%
    Info:          MULT18X18D:       5/    156     3%
    Info:          TRELLIS_FF:   35217/  83640    42%
    Info:        TRELLIS_COMB:   87846/  83640   105%
    Info:        TRELLIS_RAMW:    2943/  10455    28%
    pnr: TRELLIS_COMB: 87846 of 83640

| Unit | Run 1 LUT4 | Run 2 LUT4 | Estimate |
|---|---|---|---|
| ingress link | 4,987 | 5,141 | 3,500 |
| batch parser, metadata and scatter lanes | 19,060 | 19,243 | 18,000 |
| cursor engine | 24,164 | 23,807 | 6,000 |
| crossbar and staging banks | 24,097 | 20,795 | 17,000 |
| batch control and egress builder | 3,498 | 3,506 | 2,000 |
| block table queue in the core | 480 | 479 | 0 |
| egress FIFO and link | 1,788 | 1,836 | 2,000 |
| registers, counters, error log | 3,918 | 3,796 | 2,500 |
| total | 82,239 | 78,854 | 51,000 |

| Figure | Run 1 | Run 2 |
|---|---|---|
| TRELLIS_COMB | 91,195 (109%) | 87,846 (105%) |
| TRELLIS_FF | 37,331 | 35,217 |
| DP16KD | 124 | 124 |
| synthesis time | 923 s | 1,029 s |

The cursor engine is still the largest excess, 17,800 LUT4 over its
estimate and 13,800 over the 10,000 that its structure was expected to
need. The batch parser's combinational loop warning is still in the
synthesis log (19 warnings). No clock, hold figure, crossing bound,
bitstream or placement picture exists yet, for the reasons of run 1.
