# Ingress window of 16 units and the work gate

A credit unit is outstanding for about 200 core cycles behind the assumed
1.3 us host once frames reach the parser after their CRC word, so 8 units
carry at most 0.64 batch words a cycle against the 0.667 that 1.0 GB/s
needs, and every workload of the rate model missed (`runs/ratemodel.md`). A
16-unit window alone had put `malformed_each` at 2,663 and 2,509 ns at
`9616864` (`runs/ingress-window.md`). The plan at `dbd3d03` took 16 units and
limited the credit past the end of the batch being read, and all credit
while no header was read, to 2 units. The limit was built, measured and
dropped. The window went in with the gate as built, at `1a65f45`.

## Window alone at 2cb1d9c

The 16-unit window with nothing else changed, on the tree of `2cb1d9c` in a
scratch copy, no longer shows the latency misses of `9616864`:

    JOBS=3 tests/top/run_cases.sh      (INGRESS_WINDOW_UNITS = 16)
    pass malformed_each +seed=5 (640 checks, 2 batches measured, worst 1982 ns, 0 exempt around faults)
    pass malformed_each +seed=1 (637 checks, 2 batches measured, worst 1982 ns, 0 exempt around faults)
    FAIL rx_reset_mid_batch: MISS rx_reset_mid_batch: host holds 6 units of ingress credit at rest, 5 before the first batch
    48 passed, 4 failed

The credit at rest before the first batch stays at 5 units, because words of
a batch whose header is unread are priced at one cycle and 94 of them fill
the gate whatever the window. The four failures are the recovery cases that
compare the host's credit at rest after the link retrains with its value
before the first batch. A probe of `credit_control` in `rx_reset_mid_batch`
showed the grant at 15 with the host's sent count at 5 when the rx reset
came, granted for the 183 words left in the batch being read. The flush
drops that batch, and the grant cannot move back, so the host keeps the
unused units.

## Limit of 2 units, tried

The limit was built in `credit_control` and the model (`next_units=2`), first
with the fallback as built, then with a fallback that grants whenever no more
than 2 units are outstanding, so that it does not wait for the host's idle
frame. Both made the short-batch cases worse:

| Case | Window 16 | Limit past the end | Limit with no header read | Limit past the end, new fallback |
|---|---|---|---|---|
| `malformed_each +seed=5` | 1,982 | 2,403 | 2,403 | 2,410 |
| `malformed_each +seed=1` | 1,982 | 2,337 | not run | 2,270 |
| `table_queue_overlap` | 1,455 | 2,521 | assertion | 2,080 |
| `written_drops_in_a_row` | 1,569 | not run | 2,002 | 1,656 |
| `tail_after_drop`, four batches | 2,002 to 2,243 | 789 to 2,236 | 2,243 worst | 2,243 worst |

First block in ns after the last input word. The frame traces (`+trace`)
of `malformed_each` show the cause. At 16 units alone the host was one unit
short after the dropped batch 9 and sent batch 10 at 143.83 us, after the
card had dropped batch 9. With the limit it held exactly the 2 units of
batch 10's one frame and sent it at 145.55 us, right behind batch 9, and
batch 10 then waited for batch 9's drop (notice at 146.74 us). The gate
counts neither a pending drop nor a sweep. With the fallback as built, a
batch of more than one frame also waited for the host's idle frame, 1 us, in
`written_drops_in_a_row`. In the rate model the limit past the end cost 14
workloads behind the 1.3 us host and 2 behind the testbench host. A limit of
3 units cost 3 and none.

## Runs at 1a65f45

    python3 model/rate.py rates --jobs 3
    314 workloads, 48 with a miss behind the 1.3 us host, 38 behind the testbench host
    python3 model/rate.py causes --jobs 2
    48 misses
    tests/unit/run_all.sh
    14 benches, 0 listed misses, 0 failed
    flow/lint.sh
    lint: clean
    JOBS=4 tests/top/run_cases.sh
    wall time 140 s, logs in build/toptb/logs
    48 passed, 4 failed
    flow/ooc/link.sh
    check_link: rx_sclk 169.46 MHz against 150.0 MHz
    check_link: tx_sclk 173.28 MHz against 150.0 MHz
    check_link: core_clk 150.06 MHz against 125.0 MHz
    check_link: PASS

Of the 48 misses behind the 1.3 us host, bank queues of 8 with the proposed
map remove 26, the core alone misses 26, and without the gate 15 would pass.
The four top-level failures are those of the window alone. They are listed
in `tests/top/known_misses.txt` with their cause, and the same run at
`c2b0dcb` gave:

    wall time 144 s, logs in build/toptb/logs
    9 listed misses, each with its reason in tests/top/known_misses.txt
    48 passed, 0 failed

Four full-length workloads that passed closest to 1.0 GB/s at 8 units were
run again behind the testbench host:

    JOBS=4 tests/fullrate/run.sh width_8_one width_16_uniform mixed_48_one mixed_96_rr2
    wall time 323 s: cases and model 2 s, build 304 s, runs 17 s
    4 passed, 0 failed

| Workload | 8 units, `613e675` (GB/s, first block ns) | 16 units, `1a65f45` |
|---|---|---|
| `width_8_one` | 1.049, 1,257 | 1.050, 1,257 |
| `width_16_uniform` | 1.048, 1,815 | 1.052, 1,781 |
| `mixed_48_one` | 1.001, 1,396 | 1.003, 1,419 |
| `mixed_96_rr2` | 1.005, 1,459 | 1.020, 1,416 |

The figures at 8 units are those of `runs/fullrate.md`, at an earlier commit.

| Check | 2cb1d9c, 8 units | 1a65f45, 16 units |
|---|---|---|
| rate model, 1.3 us host, workloads with a miss | 314 of 314 | 48 of 314 |
| rate model, testbench host, workloads with a miss | 38 | 38 |
| `tests/unit/credit` | 12 pass | 15 pass |
| top-level CI cases | 52 pass, 5 listed misses | 48 pass, 9 listed misses |
| `malformed_each`, both CI seeds (ns) | 1,982 | 1,982 |
| `bases_before_grant` (ns) | 1,975 | 1,975 |
| `tail_after_drop`, four batches (ns) | 2,002, 2,062, 2,243, 2,156 | the same |
| `wide_codes_64 +seed=29` (ns) | 1,151 | 965 |
| `rows_120 +seed=17` (ns) | 1,162 | 1,196 |
| `reg_reset_mid_batch +seed=19` (ns) | 920 | 813 |
| `credit_control` and links out of context, seed 1 (MHz, rx, tx, core) | 165.65, 177.43, 132.98 (run 32 of `runs/size-link.md`) | 169.46, 173.28, 150.06 |

Every other CI case has the same worst first block as before. The link
harness is 4,510 LUT4, 568 CCU2C and 3,378 FF against 4,533, 570 and 3,228
in run 32, which was at an earlier commit.

## Gate changes kept

The first (S, R) value after a flush or core reset now holds the grant for
three cycles. Before, only the cycle after an update was held, while the
gate's three register stages still carried the old S and R with F already
cleared. A unit could then be priced in on those mixed counts. The hazard
was found by reading, and no top-level case was seen to hit it.

An assertion in `credit_control` checks at every step that the unit leaves
at most 94 words past the end of the batch the gate saw, or at most 2 units
outstanding in all. It fired on no top-level case.

## Planted faults

Each new or changed case of `tests/unit/credit` failed once on a copy of the
RTL with one fault (`UNIT_RTL`), and passed again on the committed RTL:

| Fault | Failing check |
|---|---|
| step no longer held after the first update of a flush | "no unit in the three cycles after the first count update of a flush", first unit seen 3 cycles after the update |
| priced grant without its price | the assertion, grant 6 with 6 units outstanding and no words left |
| priced grant only while no header is read | "past the end in the last section", grant 39 against 42 |
| distance to the target in 10 bits | "the grant and the gate hold across the count wrap", grant 510 against 3 |

With `INGRESS_WINDOW_UNITS` at 8 the bench passes as well, since its
expectations follow the window. The model test of the window failed with
`WINDOW_UNITS = 8`.

## Not checked

The whole of `make fullrate`, the link harness on seeds other than 1, the whole
design through nextpnr and the CI time of `make test` were not run. The
limit's variant with no header read ran only on the eight cases named
above. The figures of the limit in the model came from `rm.evaluate(work,
next_units=2)` and `next_units=3` over the workloads of `rate.py rates`,
called from a script outside the repository.

## Not taken on main

The window change was not merged. After an rx flush the host keeps the units
granted for the dropped batch (6 to 12 units at rest in the four recovery
cases against 5 before the first batch), so the first batch after a retrain
can bring up to 12 units, 192 batch words, before its header is read. That
is twice the 94 cycles of work the gate allows a batch whose cost is
unknown, so the latency bound of "Link protocol", section "Card choices",
no longer holds there, and no case measures it. The window stays at 8 units,
and the miss behind the assumed 1.3 us host stays listed with the figures
above. The flush hold of `credit_control` and the credit bench that follows
`INGRESS_WINDOW_UNITS` were not taken either, since the hazard they close
was found by reading and no case hits it at 8 units.
