# Router2 on the shipping netlist

Router1 took 6,000 s and more on the seeds of run 50, so router2 with four
threads was tried once on seed 1 of the same netlist (`9649a1b`, RTL of
`339353f`), with `--router router2 --threads 4` in place of `--router router1`
in `flow/pnr.sh`, beside four out-of-context runs.

    Info: SA placement time 390.77s
    Info: Max frequency for clock '$glbnet$core_clk': 58.46 MHz (FAIL at 93.76 MHz)
    Info:     iter=1 wires=1159741 overused=90727 overuse=108988 archfail=NA
    Info:     iter=10 wires=1289683 overused=17472 overuse=17712 archfail=NA
    Info:     iter=21 wires=1377019 overused=39880 overuse=40928 archfail=NA

| Iteration | Overused wires |
|---|---|
| 1 | 90,727 |
| 5 | 24,399 |
| 10 | 17,472 |
| 21 | 39,880 |

The overuse fell to 17,472 wires by the tenth iteration and then rose again
at every iteration, as in the earlier router2 runs around the staging banks,
so the run was stopped after 2 h 52 min in all. Router1 stays the
router of `flow/pnr.sh`. No routed figure came from this run.
