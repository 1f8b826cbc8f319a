# Card epoch across core resets

## Check

The top-level testbench decodes every transfer at the SPI pins. A write of
CONTROL answered ready (status `8'hA5`, 64 SCK cycles) that sets the core
reset bit while it was clear opens a window, which closes at the next such
write or at the end of the case. The window starts with the epoch of the last
good card header (E) and records every change of the epoch field
(`header[46:43]`) in the good card headers that follow. It must read exactly
E, then (E + 1) mod 16. Otherwise the case reports a miss of the form
"card epoch went 13, 0, 13, 14 across core reset 3", numbering the resets of
the case from 1. Headers sent before the reset reached the transmitter carry E
and pass. The check runs in every case, and every window is printed
("card epoch went E, E+1 across core reset N") whether it passes or not.

## Case

`core_reset_epochs` is written by `tests/top/make_epoch_cases.py`. It makes 17
core resets, so the epoch wraps once from power-up.

| Reset | Link state | Time between the CONTROL transfers |
| --- | --- | --- |
| 1 | batch 1 in flight, cut at word 9 | 1.0 us |
| 2 | batch 2 (60 KiB) draining, about 11 us after its last input word | 1.3 us |
| 3 to 8 | idle, ingress retraining | 3.3, 6.3, 9.3, 11.3, 2.3, 8.3 us |
| 9 | batch 4 in flight, cut at word 9 | 12.0 us |
| 10 | batch 5 (60 KiB) draining | 10.3 us |
| 11 to 17 | idle, ingress retraining | 4.3, 1.3, 7.3, 11.3, 5.3, 2.3, 9.3 us |

A core reset lasts the time between the transfers plus the 10.72 us of the
releasing transfer, since a write takes effect when spi_cs_n rises. Holds
shorter than 10.72 us cannot be made through the port at 6.25 MHz, so the
range of 1 to 12 us is applied to the time between the two transfers. The
in-flight resets use the new `core_reset_gap` fault (ns between the
transfers, in place of the not-ready read), the others `core_reset_idle`.
The draining batches are expected as drops of reason 8. The testbench's
notice time-out skips batches that are expected to be dropped by a core
reset, because a draining batch has no notice to wait for.

The case simulates 1.44 ms in 55 s on one core (26 us/s), against about
16 s for each of the other core reset cases.

## Present design

`tests/top/run_cases.sh core_reset_epochs` fails. Of the 17 resets, 11 show
the defect and 6 step once:

```
MISS core_reset_epochs: card epoch went 1, 0, 1, 2 across core reset 1
392027740: card epoch went 2, 3 across core reset 2
MISS core_reset_epochs: card epoch went 3, 0, 3, 4 across core reset 3
MISS core_reset_epochs: card epoch went 9, 0, 9, 10 across core reset 9
MISS core_reset_epochs: card epoch went 13, 0, 13, 14 across core reset 13
MISS core_reset_epochs: card epoch went 15, 0, 15, 0 across core reset 15
1153976195: card epoch went 0, 1 across core reset 16
checks 3444, misses 14, bad egress frames 2, stray words 0, new epochs 39
```

The misses are resets 1, 3 to 7, 9 to 11, 13 and 15. The other three misses
of the case are the grant check of `core_reset_in_tails` ("ingress grant moved
from 292 to 0 while the rx domain was in reset", after reset 1). The host saw
39 new epochs for 17 core resets. The existing cases `core_reset_mid_batch`,
`core_reset_held_idle` and `tx_reset_ingress_retrain` now fail on the same
check ("card epoch went 1, 0, 1, 2 across core reset 1"). `core_reset_in_tails`
happened to keep E through its reset and stays a listed miss for its grant
figure.

## Temporary correct design

The source side of `cdc_value` was made to ignore its reset, in a copy of
`rtl/` and `sim/` outside the work tree, and the cases were run with
`TOPTB_TREE` set to that copy. Nothing of it is committed. Every window of
every case then read E, E + 1, including "15, 0 across core reset 15".

| Case | Present design | Temporary edit |
| --- | --- | --- |
| core_reset_epochs | 11 of 17 epoch misses, 3 grant misses | no epoch miss, 4 grant misses, 1 record miss |
| core_reset_mid_batch | epoch miss | no epoch miss, grant and record misses |
| core_reset_held_idle | epoch miss | pass |
| core_reset_in_tails | listed grant miss | no epoch miss, grant and record misses |
| tx_reset_ingress_retrain | epoch miss | pass |

The edit is not a mend. With the source side unreset the headers keep the
last grant through the reset instead of grant 0, which the grant check
reports, and in three cases the host then takes a batch as lost
("record 2: batch 0 lost, expected batch 0 (case 2) end"). This was not
traced further.

## Full suite

`tests/top/run_cases.sh` over the 84 cases of `ci_cases.txt` gave 73 passed,
4 failed and 7 listed misses, in 176 s of run time (3 min 8 s with the
build). The four failures are the epoch check:

```
FAIL core_reset_mid_batch: MISS core_reset_mid_batch: card epoch went 1, 0, 1, 2 across core reset 1
FAIL tx_reset_ingress_retrain: MISS tx_reset_ingress_retrain: card epoch went 1, 0, 1, 2 across core reset 1
FAIL core_reset_held_idle: MISS core_reset_held_idle: card epoch went 1, 0, 1, 2 across core reset 1
FAIL core_reset_epochs: MISS core_reset_epochs: card epoch went 1, 0, 1, 2 across core reset 1
```

None of them is listed in `tests/top/known_misses.txt`, because they pass
once the crossing keeps the epoch through a core reset. The suite was not
timed without the new case in the same session.

## With the mend

The mend (`df3ea33`) takes the reset off the source side of every
`cdc_value`, so the source side samples its value through its own domain's
reset. The grant crossing then carries the old epoch with grant 0, the core's
reset value of the grant, for the whole core reset and the new epoch after
it. Run at `e5934f1`:

| Case | Result |
| --- | --- |
| core_reset_epochs | pass, 3,405 checks, every window E, E + 1 |
| core_reset_in_tails | pass, no longer listed |
| core_reset_mid_batch, core_reset_held_idle, tx_reset_ingress_retrain | pass |
| whole suite, mend alone (at `df3ea33`) | 76 passed, 1 failed: `core_reset_in_tails` passes while still listed, so it was taken off the list |
| whole suite (before `core_reset_epochs` was added) | 77 passed, 6 listed misses |
| whole suite in `make test` of the sign-off run | 78 passed, 6 listed misses |

Why the temporary edit above left the last grant in the headers was not
traced, because its copy was not kept.

## Not checked

- A glitch to epoch 0 cannot be seen when E is 0 (reset 16 above).
- Core resets made by a board reset or a PLL losing lock open no window.
- Holds below 10.72 us were not made, as given above.
- No gate-level run was made. The check uses only pins and headers.
