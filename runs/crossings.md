# Clock crossing pairs of check_timing

`flow/check_timing.py` bounds every clock pair found in the routed report
and fails when a pair of `CROSSINGS` has no path. The routed report of run 39
(`make seeds` at `29efba6`, `runs/pnr-38.md`) holds 11 pairs, while
`CROSSINGS` listed 9. The two missing pairs are real crossings of the RTL:

* reg_clk to tx_sclk, the soft tx reset (CONTROL bit 1) into the
  `reset_sync` of the tx reset generator;
* tx_sclk to reg_clk, the register block's copy of the tx reset into its
  in-reset `sync_bit`.

Seed 1 of run 39, from the log of `flow/seeds.sh`:

    crossing                   bound   delay
    core_clk -> reg_clk        10.67    5.59  PASS
    reg_clk -> tx_sclk          6.67    1.47  PASS
    tx_sclk -> reg_clk          6.67    0.91  PASS

Both pairs were bounded in run 39 and met, so no result changes. Before
`9e9d15a` a routed run that lost either pair would still have passed. Checked
on two reports written for the purpose, with every clock and all 11 pairs at
1 ns:

| Report | `CROSSINGS` before | `CROSSINGS` after |
|---|---|---|
| all 11 pairs | pass | pass |
| reg_clk to tx_sclk left out | pass | `FAIL: reg_clk -> tx_sclk: no path in the report` |

The crossing table of "Clock and reset plan" lists every crossing of the RTL,
and its pairs between two clocks of `CLOCKS` are exactly the 11 of
`CROSSINGS`. The SPI input skew (10 ns, assumed) and the edge clocks are not
checked by any run.
