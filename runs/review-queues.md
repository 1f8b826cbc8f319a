# Review of the per-bank write queues

The plan of the per-bank write queues (section "Write queues" of the staging
memory chapter at `d571aa2`) was worked through case by case, and the
crossbar that implements it (`0d3cd2d`, one lane data ring a bank at
`0591b00`, parts merged as each bank writes its queue at `dda0fa9`, the
search for the oldest set registered at `9c73694`) was read against the
same cases. The results are rows 62 to 74 of the design review
table. Two faults were found, both of low severity and both in the
documents, none in the RTL's behaviour.

## Cases and faults

Eleven cases found no fault: the depth and LUT budget, a full queue against the room count, the set
numbers and the ring, one bank hot for a whole batch, two words of a set in
one bank with a merge, writes to one word from successive sets, `set_done`
against the write watermark, a followed batch read under the egress hold,
`crossbar_idle` with the seal and a dropped batch's sweep, a core reset with
full queues, and the first-block latency. The room bound of the plan
(18 + 6 + 8 = 32) holds, and since the bank map has exactly two pairs of
neighbouring words in one bank per half (w mod 256 = 127), a set puts at most
6 words into one bank, so 30 entries are reachable.

The latency table, the usage rule for reads of a filling half, the crossbar
section and the egress chapter keep the figures of the crossbar without
queues (row 62). The plan's completion rule for `set_done` has no term for a
set being outstanding, which the RTL has (row 63).

## Runs

Before the RTL existed, a behavioural copy of the crossbar with the planned
queues between the centre and the port registers (one push a bank a cycle,
the plan's room, outstanding-set and `set_done` rules) was run on the CI
cases outside the repository. It gave bases_before_grant at 1,995 ns
against 1,975 ns, so the latency was checked again on the branch's RTL,
which is faster on this path:

    TOPTB_TREE=/tmp/rv2-tree JOBS=4 tests/top/run_cases.sh
    pass bases_before_grant (530 checks, 1 batches measured, worst 1982 ns, 0 exempt around faults)
    pass malformed_each +seed=5 (637 checks, 2 batches measured, worst 1982 ns, 0 exempt around faults)
    pass header_only_p1 (1087 checks, 1 batches measured, worst 1883 ns, 0 exempt around faults)
    40 passed, 0 failed

First block after the last input word, in ns, main at `fc654a4` and the
queue branch at `0d3cd2d` built from `git archive`:

| Case | `fc654a4` | `0d3cd2d` |
|---|---|---|
| bases_before_grant | 1,975 | 1,982 |
| bases_before_grant +ppm=-80 | 1,978 | 1,984 |
| bases_before_grant +seed=2 | 1,908 | 1,915 |
| bases_before_grant, worst of 26 variants | 1,978 | 1,985 |
| malformed_each +seed=5 and +seed=1 | 1,982 | 1,982 |
| malformed_each +seed=2 | 1,936 | 1,956 |
| malformed_each +ppm=-80 | 1,984 | 1,984 |
| header_only_p1 | 1,850 | 1,883 |
| header_only_nulls_p3 +ppm=30 (listed miss) | 2,303 | 2,250 |
| header_only_p256 (listed miss) | 8,971 | 7,345 |
| fullrate/conflict_pair_rr2 | 2,552 (miss) | 1,278 |
| fullrate/followed_pair_rr2 | words of batch 1 lost | the same words lost |

The same 28 runs on both trees (bases_before_grant at +ppm of -95, -70,
-45, -20, 20, 45, 70 and 95 with seeds 1, 4 and 9, and with 6 ns of skew and
5 ppm of wander at -95 and 95, malformed_each +seed=5 at -95 and 95) gave a
worst first block of 1,978 ns on `fc654a4` and 1,985 ns on `0d3cd2d`, each
variant 7 to 13 ns later, with malformed_each unchanged at 1,980 and
1,981 ns. The least margin against 2 us is therefore 15 ns.

`dda0fa9` and `9c73694` give the same first blocks as `0d3cd2d` on the CI
cases and on the variants at 1,981 to 1,985 ns, and conflict_pair_rr2 again
passes at 1,278 ns. At `9c73694` the registered search for the oldest set
delays `set_done` by one more cycle, and header_only_p1 leaves at 1,890 ns.

The followed_pair_rr2 loss is the watermark fault of the full-length rate
runs and is neither caused nor fixed by the queues.

## Size

The staging memory was synthesized out of context on both trees with the
commands of `flow/ooc/staging.sh` (`synth_ecp5 -nowidelut -noflatten`, then
`flatten` and `stat`), in 0:48 on main and 5:23 on `dda0fa9`:

| Cells | main `0609bcf` | queues `dda0fa9` | queues `9c73694` |
|---|---|---|---|
| LUT4 | 14,276 | 16,944 | 16,971 |
| CCU2C | 28 | 252 | 252 |
| TRELLIS_DPR16X4 | 0 | 832 | 832 |
| TRELLIS_FF | 9,112 | 10,251 | 10,506 |
| DP16KD | 96 | 96 | 96 |
| LUT4 by unit (CCU2C as two, DPR16X4 as four) | 14,332 | 20,776 | 20,803 |
| of which the crossbar at `dda0fa9` | 6,224 | 12,668 | |

The queues add 6,444 to 6,471 LUT4 by unit against the 6,700 of the plan.
The unit's 16,971 LUT4 cells are below its estimate of 17,000, but by unit
it counts 20,803. The design's LUT4 by unit, 50,684 at `29efba6`, then
exceed the estimate of 51,000 by about 6,000.

## Tests

Four cases were added to `tests/unit/staging`, and every case now checks
`set_done`: no pulse with no set outstanding, one pulse a set, and every
write of a set at its bank's head by the cycle after its `set_done`, since
the watermark counts the set as landed 4 cycles after it. The new cases are
one word written by successive sets with 1 to 4 words of its bank each under
holds, egress reads of the filling half under the hold while two banks' writes
wait, the sweep of a dropped half once `crossbar_idle` has settled with the
last writes held, and a reset while the hold keeps writes waiting.

    UNIT_RTL=/tmp/rv2-tree/rtl bash tests/unit/staging/run.sh
    MISS latencies: chunk to bank write 4, bytes 2 and check bits 4 after it, read to data 5, clear 2: bank write 6 cycles after the take
    26 passed, 1 failed

The bench passes on main (27 cases), and on `0d3cd2d`, `dda0fa9` and
`9c73694` apart from the latency case, whose 4 cycles the queue branch changes to 6 in its
own copy of the bench (row 62). Each new check was seen to fail on a planted
fault in the behavioural copy:

| Planted fault | Caught by |
|---|---|
| a set counted as outstanding from its advance cycle | `set_done` check, 256 sets done 4 cycles before their last bank write |
| pops not stopped by the hold | followed reads, bank assertion "write and egress read on one half" |
| `crossbar_idle` blind to queued entries | dropped half, "crossbar_idle settled under the hold", then "write to a half being swept" |
| queue counts kept through a reset | bank assertion "write to a half being swept" in the existing mid-traffic reset case, which runs first |
| queues popped newest first | one word over sets, sets done before their writes |

The branch and the queue branch at `9c73694` merge without a conflict
(`git merge-tree`), and the staging bench of the merged tree passes 29 of
29 cases on the queue branch's RTL, with both branches' `set_done` checks
and the queue branch's latency of 6 cycles.

With the new cases `tests/unit/run_all.sh` passes all 14 benches (staging
27 cases, about 0.4 s more run time than the 23 before), and
`scripts/mutants.py run` catches 4 of 4 planted faults, row 3 in
`staging_bank.sv` through the staging bench as before.

## Not checked

The pop path reads two LUT RAMs in series (the entry, then the ring at its
set number) and selects the bytes before the port register. Its timing was
not placed or routed here. The rate of the branch was not measured beyond
conflict_pair_rr2. The work gate counts the words that the parser has not
read and does not see the writes waiting in the queues, up to about 30
cycles of a hot bank. No case was run that puts such a backlog behind a
batch's last word.
