# Design review of the registered unit boundaries

The registered boundaries between the core's units were read against their plans and RTL while they were being built. The front end was read at `2498cd8`, `c09f465`, `f04e41d`, `2f40570` and `8ddb2e0`, and the back half at `c9dd7bd`, `6097f8a`, `8c5acb0`, `f3606c7` and `14c3a95`. Each boundary was worked through a full queue, a stall on one lane, drops, each domain reset, back-to-back batches and header-only batches, and the first-block latency was measured at the top level. The results are rows 55 to 61 of the design review. Two faults were found, both on the latency path of a short batch that reaches an idle card.

Every branch was run from an archive of its head (`git archive` into `/tmp`, `TOPTB_TREE=...`), with the testbench and cases of this tree. A bind module added with `TOPTB_EXTRA` (not committed) printed the core's events (`batch_start`, `rows_done`, the rise of `bases_valid`, grant, `batch_end`, seal, job take and the first egress write) so that runs could be compared cycle by cycle.

## Short batches after a drop

A short batch with a variable column spends most of its first-block time after its last input word. The work gate prices the words of a batch whose header is still unread at one cycle each. After a batch dropped in its header, the host therefore holds credit for the whole of the next one and sends it in two frames back to back. The last word arrives soon after the card has started on the batch, so the readout of all 64 groups, the tails (which wait for the bases), the settle before the seal and the egress all follow it. `tail_after_drop` puts four such batches (12, 24 and 48 rows with P = 5, and 48 rows with P = 1) each behind a batch with a bad format byte:

    JOBS=4 tests/top/run_cases.sh tail_after_drop
    MISS tail_after_drop: batch 1: first block 2002 ns after its last input word
    latency of batch 1: 2002 ns
    latency of batch 3: 2075 ns
    latency of batch 5: 2236 ns
    latency of batch 7: 2163 ns

For the 48-row batch of P = 5 at `afe55e5`, the parts are:

| Part | ns |
|---|---|
| `batch_start` to `rows_done` | 405 |
| readout of 64 groups, to `bases_valid` | 789 |
| tail words after the bases, to the parser's take of the last word | 512 |
| to `batch_end` | 341 |
| settle, to the seal | 117 |
| job and reads, to the first egress write | 160 |

With `+trace`, the host sends the batch's two frames at 139.36 and 139.80 us and the card starts on it at 140.06 us. Its last input word reaches the pins about 0.3 us after `batch_start`, so everything from the readout on falls inside the 2 us. A readout of the occupied groups only (ceil(P/4) of them) would take about 62 cycles (660 ns) off the 48-row case, but it is not built. The case is listed in `tests/top/known_misses.txt`. malformed_each (1,982 ns) and bases_before_grant (1,975 ns) are the 12-row form of the same path.

## Front end boundary cycles

The front end's plan adds a cycle at the input slots, a cycle at the row group output stage and a cycle at the chunked word register, and allows 32 ns for them against a margin of 18 ns. At `f04e41d` the monitor shows `rows_done`, `bases_valid`, `batch_end`, the seal and the first egress write of malformed_each each 21.3 ns later than at `afe55e5` for the same input. The chunked word's cycle is hidden behind the wait for the bases. At `2f40570` two cycles are taken out on the same path: the cursor readout starts on the last group and no longer waits for `rows_done`, and the ingress FIFO's fetch compares Gray codes and no longer decodes the write pointer. With those, the cases are back at their old figures.

| Case | `afe55e5` | `c09f465` | `f04e41d` | `2f40570` | `6097f8a`, `8c5acb0` |
|---|---|---|---|---|---|
| malformed_each +seed=5 | 1,982 | 2,015 fail | 2,008 fail | 1,982 | 1,982 |
| malformed_each +seed=1 | 1,982 | 2,022 fail | 2,008 fail | 1,982 | 1,982 |
| bases_before_grant | 1,975 | 2,008 fail | 1,995 | 1,975 | 1,975 |
| tail_after_drop, worst | 2,236 fail | not run | 2,263 fail | 2,243 fail | 2,236 fail |
| header_only_p1 | 1,850 | 1,883 | 1,870 | 1,703 | 1,850 |

The 42 CI lines of `afe55e5` were run on each branch head. At `2f40570` and at `6097f8a`, 40 pass and the 2 listed misses remain. `c09f465` fails the three cases above, and `f04e41d` fails both malformed_each lines. At `6097f8a` every latency equals that of `afe55e5`. At `c09f465` and `f04e41d`, `width_sweep` rose from 1,682 to 1,887 ns. The monitor showed that the rise came from the host, which sent the rest of batch 2 about 600 ns later while it waited for credit carried on the card's frames. Inside the card, from the take of the batch's last word to its job, that batch took 2 cycles more.

## Cases without a fault

Rows 57 to 61 list the cases worked with no fault found. Three new cases go with them:

| Test | RTL of `afe55e5` | front `8ddb2e0` | back `14c3a95` |
|---|---|---|---|
| rx_reset_in_tails | pass, 1,868 ns | pass, 1,868 ns | pass, 1,868 ns |
| core_reset_in_tails | pass, 1,868 ns | pass, 1,868 ns | pass, 1,868 ns |
| `tests/unit/link`, read pointer Gray steps | pass, 12 of 12 | pass, 12 of 12 at `2f40570` | not run |

Both reset cases cut a 48-row batch at word 53 of its tail section. The testbench applies a reset through an SPI write about 10 us after the cut, and by then the parser has taken every pair. A monitor at the flush showed both input slots empty, so the flush that finds pairs in the slots was worked on paper only.

The link bench case records every step of the read pointer's Gray code. It checks that every mix of the step's old and new bits decodes to a value between the two. Pointed at the committed pointer instead, the same check fails on 679 of 956 steps (first, pair 1 to 3 changes bits 0 and 1 and a mix decodes to 0). A commit moves that pointer by a whole frame, but the read side only compares it for equality, and commits only move forward, so no fault follows (row 59).

With the three new lines, `ci_cases.txt` has 45 lines. On the RTL of `afe55e5`, on front `8ddb2e0` and on back `14c3a95`, each run gives 42 passes and 3 listed misses. Back's latencies equal those of `afe55e5` in every line. Front differs in `header_only_p1` (1,703 ns) and in the listed `header_only_p256` (8,825 ns). The new cases take 15.0, 23.6 and 17.1 s of simulation, about 14 s of wall time at `JOBS=4`.

    JOBS=4 tests/top/run_cases.sh
    3 listed misses, each with its reason in tests/top/known_misses.txt
    42 passed, 0 failed

At `8ddb2e0`, `wide_codes_64` leaves its first block at 1,151 ns (831 ns on the RTL of `afe55e5`), well inside the limit. A monitor of the work gate traced the difference to the gate's fallback for an empty FIFO (`starved`). That fallback granted the unit with the batch's last word while 28 of its words were still untaken, against 10 on `afe55e5`. The host then sent a last frame of 56 words where it had sent one of 2, and the card took the last word 1.0 us after that frame started, against 0.34 us. The host's frame cuts are random and differ between the two runs, so the fallback met the batch at another point. No boundary fault follows from it.

In `malformed_each +seed=1` at `f04e41d`, a monitor of the work gate found one cycle in which words held in the input slots passed the last-section test while a later section was still unread. No unit was granted in that cycle.

`make -j4 test` at `d722679` on a machine shared with other runs exits 0 after 401 s. The top level gives 42 passes and 3 listed misses, the 14 unit benches pass and all 4 planted bugs are caught.

## Not checked

No unit bench except the link bench, and no lint, synthesis or out-of-context run of the branches, was made here. The proposed readout of the occupied groups was neither built nor modelled. At the last reading the copies of the chunker's word-closed signal were not built. A flush with pairs held in the input slots has no case, because the testbench's resets come through SPI too late to find them.
