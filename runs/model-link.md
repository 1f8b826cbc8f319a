# Link protocol model

`make model` runs `formal/run_models.sh`, which generates each `formal/*.m`
with `rumur --deadlock-detection stuck`, compiles it with
`gcc -std=c11 -O2 -mcx16` and runs it for at most 300 s. The runner fails on
a missing tool, a generation or compile error, a time-out, a non-zero exit
or a log without "No error found" and a state count.

Final run of `formal/link.m`, on a shared machine with a load average near 50:

```
	* The size of each state is 310 bits (rounded up to 39 bytes).
trying to prove remaining liveness constraints...
	 2995036 constraints remaining
	No error found.
	3440393 states, 17604220 rules fired in 123s.
PASS: link: 3440393 states, 17604220 rules fired, 123 s wall
```

Wall time over six runs of the final model was 100 to 195 s, about half of it
spent proving the liveness property after the search. The 195 s came from
`make model` running `formal/cursor.m` first on the same loaded machine, so
the margin to the 300 s limit is thin when the machine is busy.

## Protocol faults found

| Order | Error reported | Fix in the protocol | Case |
|---|---|---|---|
| 1 | "notice for a batch never sent", epoch 0 frame alive after four core resets | model assumption: no frame outlives the next core reset | none |
| 2 | integer underflow in "host ends a batch" | host sends nothing more of a closed batch | `drop_while_sending` |
| 3 | "ingress FIFO overflow on a marker" | markers only when ahead of `rx_next` | `rx_reset_mid_batch` |
| 4 | the same, at four entries | FIFO room for three markers beyond the window | `rx_reset_mid_batch` |
| 5 | "tx confirms a notice never queued" | builder waits at two unconfirmed notices | `notice_confirm_stall` |
| 6 | the same overflow after an rx reset | `rx_next` loaded from `expected` | `rx_reset_mid_batch` |
| 7 | liveness violated after a tx reset and a corrupted notice | every open batch below the card's header number closes | `lost_end_notice` |
| 8 | "notice for a batch never sent" from a repeated abort notice | numbers compared within -2 to +2 | `tx_reset_unconfirmed_notice` |

## State space

The first complete model had two frames in flight on each link, epochs modulo
4, separate R and F counters and handshake copies, and no fault limit. It
passed 37 million states without finishing in 300 s. These cuts brought it
under the limit, and the link protocol chapter lists what they leave out.

| Step | States | Result |
|---|---|---|
| full model | over 37,000,000 | time-out |
| counters folded into FIFO occupancy, handshakes atomic, epoch modulo 2 | over 31,000,000 | time-out |
| one frame in flight a link | over 37,000,000 | time-out |
| counts shifted to zero after each step | over 33,000,000 | time-out |
| at most three faults a run | over 20,000,000 | time-out |
| at most two faults a run | 10,500,000, liveness not proved in time | time-out |
| batch numbers rotated to zero after each step | 3,440,393 | pass |

## Rules removed from copies

Each copy was made in `build/murphi/mutants/` with one rule taken out and run
through the same runner. Every one failed except where noted.

| Copy | Rule removed | Checker result |
|---|---|---|
| `lost_frame_credit` | credit for units sent and never received | liveness violated |
| `tx_reset_two_batches` | unconfirmed ends reported as aborts | liveness violated |
| `tx_reset_mid_drain` | sweep of an aborted half | invariant "a free half is clean" |
| `rx_marker_ahead` | markers only when ahead | ingress FIFO overflow |
| `drop_while_sending` | host abandons a closed batch | integer underflow |
| `lost_end_notice` | closing every open batch below the header number | liveness violated |
| `tx_reset_unconfirmed_notice` | batch numbers modulo 8 (4 instead) | "notice for a batch never sent" |
| `notice_confirm_stall` | two-record limit (3, numbers modulo 4) | "batch number reused while its record is kept" |
| `rx_reset_mid_batch` | `rx_next` loaded from `expected` | passes, 4,548,554 states |

The last copy passes because the five-entry FIFO absorbs the extra marker at
two faults, so the load of `rx_next` is kept to save FIFO room, not because
the model needs it. The `notice_confirm_stall` copy changes the number
modulus too, so it shows the record table outgrown only together with a
short number.

The runner also failed as it should on a copy with a syntax error (rumur
could not generate the checker), with a 5 s time limit (no verdict) and with
rumur missing from the path.

## Not checked

Liveness is a possibility property (from every state an accepted batch is
reachable once faults stop), not inevitability, because Murphi has no
fairness. Runs with three or more faults, frames of more than one unit and
two frames in flight on a link were not completed within the limit.
