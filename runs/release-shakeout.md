# Release target shake-out

`make release` runs `tests/release/run.sh`, which now starts the long
single-core steps beside the others instead of after them. `make test` runs
first and alone, then `make synth` (a cache hit when `make test` has just
built the netlist). Two background chains then read that netlist while the
remaining steps run in the foreground:

| Step | Command | Started | Cores |
|---|---|---|---|
| test | `JOBS=4 make -k -j4 test` | first, alone | 4 |
| synth | `make synth` | after test | 1 |
| seeds | `make -o synth seeds` | in the background after synth | 4 |
| ooc | each command of `make -n ooc`, at most four at once | in the background after the seeds | 4 |
| fourstate | `make -o synth fourstate` | in the background after synth | 1 |
| fullrate | `JOBS=6 make fullrate` | in the foreground after synth | 6 |
| gate | `make -o synth gate` | after fullrate | 4 |
| coverage | `make coverage` | after gate | 4 |
| model | `make model` | after coverage | all, for about 3 minutes |

The out-of-context runs follow the seeds because both are one nextpnr per
core, so at most four nextpnr of the release are placing at any time. While
the seeds run, 15 cores less four seeds and the four-state run leave ten. The
rate runs take six of them, which is also the limit for this shared machine,
and the four out-of-context runs after the seeds fit beside them. The
netlist steps are started with `-o synth` because their make targets depend
on `synth`, and after a failed synthesis each would rerun it into the same
`build/synth` at the same time. They are not started at all when synthesis
fails, and their rows say so. Each step writes its exit status and seconds to
`build/release/STEP.exit`, and the summary is built from those files in the
old order once every step has ended.

## Runs

Both runs were made from a fresh clone of branch `release` with `build/`
linked to an empty folder under `/var/cache`:

    RELEASE_STEPS="test synth fullrate gate fourstate coverage model ooc" make release

The seeds were left out, because four whole-design place and route runs
were already on the machine. Run 1 was at `231b744`, the first version of the
parallel script. Run 2 was at `12e0450`. The last two fixes of the table below came after it
and change only the report. The report-phase fixes were checked by reading
the logs of run 1 again with the final script. The machine load was 14 to 60 during run 1 and 10 to
27 during run 2.

## Results

Run 1, as read by the final script:

| Check | Result | Figures | Time (s) |
|---|---|---|---|
| make test | met | model tests 174 passed, mutants 4 caught and 0 survived, top-level runs 55 passed and 0 failed with 3 listed misses, unit 14 benches with 0 listed misses and 0 failed | 676 |
| edge clocks reach only IOLOGIC and edge clock cells | met | 5 nets | - |
| whole-design synthesis | met | netlist of make test, 43,188 LUT4, 29,290 TRELLIS_FF, 176 DP16KD, 6 MULT18X18D, 58,442 LUT4 by unit against 51,000 estimated | 0 |
| full-length rate runs | not met | 92 passed, 28 listed misses and 0 failed, 93 of 120 workloads at or above 1.0 GB/s, 118 with the first block within 2,000 ns | 1,396 |
| gate-level smoke test | not met | build fails: `tests/top/tb_top.sv:1219:24: Can't find definition of 'monitor' in dotted scope/variable: 'dut.monitor'` | 26 |
| four-state run | met | no x on a control output, 1,174,020 samples (build 2,256 s, run 1,299 s) | 3,571 |
| line coverage | met | 97.7% of 4,524 RTL line points | 392 |
| Murphi models | met | cursor 2,997,277 states in 70 s, link 3,440,393 states in 93 s | 183 |
| out-of-context: cursor | met | core_clk 146.50 MHz against 125, 16 DP16KD with output registers | 126 |
| out-of-context: cursor_netlist | met | 61 passed, 0 failed | 32 |
| out-of-context: staging | met | clk 131.79 MHz against 125 | 1,038 |
| out-of-context: front | not met | clk 103.59 MHz against 125 | 581 |
| out-of-context: link | met | rx_sclk 175.28, tx_sclk 171.79, core_clk 127.39 MHz | 182 |
| out-of-context: egress | met | 132.75, 160.23, 144.26 and 199.08 MHz against 125, rx_clk 515.20 MHz against 150 | 208 |
| out-of-context: row_copies | met | 4 copies of sweep_copy on flip-flops of their own | 219 |
| seeds, flash image | not met | not run, and not built | - |

The rate, gate and front-end misses are those of the design, not of the
script. The gate-level build fails on two hierarchical references that
`tb_top.sv` gained with the recovery cases (`dut.monitor.lane_failed_sync` at
line 1219 and `dut.core.staging.bank[b].staging_bank` from line 1368), which
exist in the RTL hierarchy but not in the flat netlist. Its README row (12 of
12 gate cases at `6c115c4`) no longer holds at this commit.

## Wall times

| Step | Run 1 (s) | Run 2 (s) |
|---|---|---|
| test | 676 | 589 |
| synth | 0 | 0 |
| fullrate | 1,396 (build 635) | 792 |
| gate | 26 (build fails) | 23 (build fails) |
| coverage | 392 | 314 |
| model | 183 | 156 |
| ooc, all seven side by side | 1,038 (staging) | 525 (staging) |
| fourstate | 3,571 (build 2,256) | 2,427 (build 1,411) |
| whole run | 4,247 | 3,016 |

In sequence the steps add up to 8,630 s in run 1 and 5,576 s in run 2,
against 4,247 s and 3,016 s side by side. Run 2 gave the same verdicts and
figures as run 1. The four-state run sets the end of both runs. With the
seeds, the seed chain should take about as long. The test step (about
600 s), the seeds (nextpnr alone took 1,976 to 2,331 s a seed in run 42) and
the out-of-context runs (525 to 1,038 s) come to 3,500 to 4,100 s, so a whole
release should take 60 to 75 minutes. This is an estimate, because the seeds
were not run through the script.

## Faults found and fixed

| Fault | Seen in | Before | After |
|---|---|---|---|
| reused seed reports judged by all four statuses | seeds reuse run | make seeds not met with seeds 1 and 2 met | seed 1 and one other, as in `flow/seeds.sh` |
| edge clock lines (`(netlist check)`) have six fields and were dropped | seeds reuse run | clock list without rx_eclk and tx_eclk | listed as netlist check, and fewer than six clock lines is not met |
| crossing table not reported | reading | no crossing figures | `11 of 11 crossings within their bound`, or each late one |
| a status of 0 was trusted against its report | reading | met | not met when the report has a FAIL or lacks its final line |
| `make test` ran the top-level cases 12 at a time | run 1, load 60 | `run_cases.sh` default | `JOBS=4` |
| rate runs reported met with 28 listed misses | run 1 | met, first eight pass lines | not met, pass, miss and rate counts |
| four out-of-context rows had no figures | run 1 | only `^PASS` lines matched | every check script's verdict and MHz lines |
| gate row gave no cause | run 1 | `FAIL: build` | first build error added |
| figures held the clone's absolute paths | run 1 | `/tmp/...` | paths relative to the checkout |
| synthesis row showed 0 s unexplained | run 1 | 0 s | `netlist of make test` |
| an exit of 0 from make seeds was trusted against the seed rows | reading | met | the rule of `flow/seeds.sh` applied to the rows as well |

The seed part was also seen to fail on planted reports, copied from the
reports of run 42 and then altered: seed 2's status set to 1, one crossing of
seed 1 moved to 7.13 ns (`FAIL`) with its status left at 0, and seed 4's
tx_eclk line removed. Each of the three seeds was reported not met and the
make seeds row not met:

    | place and route, seed 1 (committed) | not met | ...; 10 of 11 crossings within their bound, core_clk to rx_sclk 7.13 ns against 6.67; hold: 0 violations; status 0 against a report that is not met; ... |
    | place and route, seed 4 | not met | ..., tx_sclk 179.24 MHz PASS, 5 of 6 clock lines; ... |
    | make seeds: seed 1 and one other meet every clock | not met | ... | (earlier run) |

The same altered crossing with a `make seeds` exit status of 0 was reported
not met in the make seeds row as well.

With the unaltered copies the reuse run reports seeds 1 and 2 met (core_clk
95.31 and 95.48 MHz, 11 of 11 crossings, no hold violation), seeds 3 and 4
not met (85.30 and 93.40 MHz) and four bitstreams packed. Those copies are
the reports of run 42 at `bacfa87`, so they are not figures of this commit.
At `07f7468` a fresh clone ran `RELEASE_STEPS="model seeds"
RELEASE_SEEDS=reuse make release` over them in 148 s and gave the same seed
rows.

## Not run or not checked

- `make seeds` through the script was not run, so the seed and
  out-of-context chain and the removal of old seed folders before it are
  checked by reading only. `flow/pnr.sh` reads an old `report.json` if
  nextpnr stops before writing a new one, which the removal avoids here.
- The seeds have no time-out. A router1 run that does not converge (seed 1
  of run 43) holds the release until it is stopped.
- `make model` builds its checkers with rumur's default thread count, which
  is every hardware thread, and can push the load above 15 for about three
  minutes while the seeds run.
- The gate-level smoke test did not build, so no gate case ran.
- The flash image with the golden fallback was not built.
