# Recovery at the top level

The top-level testbench now fails ingress lanes and the forwarded clock
while a sealed batch drains, loses an egress end notice and an ingress
frame, resets the tx domain at chosen notices and with two batches waiting,
and upsets two bits of a staging word late in a long block. Every case is
checked record by record against `case_outcomes` of the reference model
(`model/c2r_model/faults.py`), and none reconfigures the card. The cases are
in "Verification", section "Faults", and were run with

    JOBS=4 tests/top/run_cases.sh

on a machine shared with other place and route and simulation runs (load
25 to 41). The last run, at `c27e6a6`, ran 54 lines, of which 50 pass and 4
are listed misses.

## Detection times

The testbench takes the time from the fault to the rise of `rx_rst` in
`c2r_top`. A lost clock starts at the last forwarded edge, a lane fault at
the first faulty bit on the lane.

    detection: clock_stop, rx reset 1038 ns after the fault by lost clock, bound 1040 ns, limit 10000 ns
    detection: lane_stuck0 on lane 5, rx reset 2096 ns after the fault by three bad frames, bound 3350 ns, limit 10000 ns
    detection: lane_stuck1 on lane 15, rx reset 4081 ns after the fault by no good frame, bound 4040 ns, limit 10000 ns; last good frame checked 46 ns after the fault

| Case | Fault | Detector | Time | Specification | 10 us |
|---|---|---|---|---|---|
| `clock_stop_mid_batch` | clock stopped 3 us | lost clock | 1,038 ns | 1.04 us, met | met |
| `clock_stop_draining +ppm=-70` | clock stopped 3 us | lost clock | 1,039 ns | 1.04 us, met | met |
| `lane_stuck0_draining` | lane 5 at 0 | three bad frames | 2,096 ns | 3.35 us, met | met |
| `lane_stuck1_draining +lane=15` | lane 15 at 1 | no good frame | 4,081 ns | 4.04 us, missed | met |
| `lane_invert_draining +lane=0 +seed=31` | bit 0 of every word | no good frame | 4,071 ns | 4.04 us, missed | met |
| `lane_spoil_draining +lane=9` | as above, in the last frame | no good frame | 3,966 ns | 4.04 us, met | met |

The worst time, 4.08 us, leaves 5.9 us of the 10 us limit. The
specification's 4.04 us counts 375 cycles and three of synchronizer from the
last good frame as the receiver checks it. When the fault starts after that
frame's check word has crossed the balls, the frame is still checked 45 to
46 ns later, after the gearing, the deskew and the frame registers, so the
quiet timer starts after the fault. The two lane cases where the fault
starts between frames therefore miss the figure by 31 and 41 ns and are
listed misses. `lane_spoil_draining` starts inside a frame and meets it.
The figure should add the receive latency from the balls to the frame check.
The lost clock is found 1 to 2 ns inside its 1.04 us.

## Outcomes

Every batch sealed at a link fault (the 2,048-row batch 0 of each
`_draining` case, about 50 us of blocks) ended with its end notice before
the ingress link trained again, with 7,356 to 7,676 block words received
during the outage. The batch in progress was dropped with reason 7, logged
as kind 7 (cause 2 for a lane, 1 for the clock) and kind 1, and counted in
the link failure and reason 7 counters, with IRQ_STATUS bit 5 set.

The first run had the lane fault start as soon as the host stopped the
batch, which spoiled the batch's last frame (up to eight words were still in
the host's ring). All three lane cases were then dropped with reason 1:

    MISS lane_stuck0_draining: batch 1 drop: reason 1, expected 7

`link_rx` drops a batch at its first bad frame, before the failure is
detected, so reason 7 applies only to a batch whose frames were all good.
The specification gives reason 7 for "the partial batch" without this
exception. The lane faults now start ten words after the host stops, and
`lane_spoil_draining` keeps the first form with reason 1 in the model.

`staging_double_late` inverted data bits 7 and 44 of word 7,400 of a 7,600-word
block once the first block header had reached the host. The word left as
read, bit 0 of the end notice's bitmap was set, and the log held

    log entry 0: kind 6, detail 0, argument 00001ce8

which is half 0 and word 7,400. `tx_reset_two_notices` released the tx reset
when 7,944 of 8,196 block words of batch 0 had reached the host, and both
batch 0 and batch 1 were aborted with reason 9 as the model predicts. In
`tx_reset_two_waiting` both sealed batches ended in order after the tx
reset. `tx_reset_followed` released the tx reset when 72 of the 513 block
words of a header-only batch had reached the host, while the egress still
followed its prefix pass. The batch was aborted and the next one ended. `lost_end_notice` closed batch 1 as lost on the card's next header,
and `lost_frame_credit` left the host with the 5 units of credit at rest
that it had before the first batch.

After every tx reset the host receiver locked 473 ns after the reset ended
(bound 480 ns), and the card trained 130.1 to 130.6 us after every rx reset
(bound 150 us) except in `lane_stuck1_draining`, where it took 262.7 us, a
second eye scan. A probe of `link_rx` in a scratch copy of the testbench
showed all 16 lanes done at 340.2 us, then eight deskew attempts up to
343.5 us, each ending in `COLLECT` with `arrived = 16'hffef`, so lane 4's
marker never came within three words of the others, and then `retrain`.
Lane 4 had taken one ALIGNWD slip where it took two at power-up, with the
same DELAYF centre (tap 94). Lane 15 was still stuck at 1 for the first
microsecond of that scan, while lane 5 at 0 and lane 0 inverted, held as
long, trained in one scan. The cause was not traced further, and the case is
listed for both misses.

## Checks seen to fail

Each new check failed once on a fault planted in a scratch copy of the tree
(not committed) or on an altered case. The plants were combined in three
copies, each plant in a unit that only its own cases depend on.

| Plant or input | Failed check |
|---|---|
| `link_monitor` `CLOCK_TIMEOUT` 1000, `FRAME_TIMEOUT` 500, no bad-frame path in `link_rx` | lane faults detected at 5,413 ns against 4,040 ns |
| as above, clock stopped for 15 us | detected at 5,016 ns against 1,040 ns, link failure counter 2, STATUS cause and log entry of cause 1 |
| `CLOCK_TIMEOUT` 1000 and no lane detection, clock stopped for 15 us | detected at 10,701 ns, over 1,040 ns and over 10 us |
| no lane detection, `lane_stuck0_draining` | no rx reset within 12 us |
| `register_block` answers `8'hA5` in reset | reads of `0400` in the rx reset and `0100` in the core reset |
| no uncorrectable event from `egress_builder` | IRQ_STATUS bit 4, log entry of the upset |
| tx gearing lanes never reset | egress pins moved 3,192 times in the tx reset |
| `credit_control` steps the grant during an rx reset | ingress grant moved from 66 to 99 in the rx reset |
| trainer window 256 cycles | card trained 240.0 us after the rx reset, bound 150 us |
| `link_tx` starts with an idle frame after reset | host receiver locked 486 ns after the tx reset, bound 480 ns |
| `register_block` serves a transfer begun in reset | write in the reg reset answered with status `8'h14` |
| egress credit cleared while the ingress link is down | batch 0, sealed at the fault, not closed when the ingress retrained |
| grant target taken from the first header only | 5 units of credit at rest against 11 before the first batch |
| `staging_double 100`, a word read before the host sees the first block | staging word not found unread |
| `tx_reset_two_waiting` without its `egress_hold` | 0 batches in flight at the tx reset, expected 2 |
| `tx_reset_notices 9000`, past the batch's end | batch 0 closed before the tx reset |

The check that a core in reset sends only idle frames, the check that some
block words arrive during the outage (the stopped egress still sent the 448
words its FIFO held), the check that no block leaves while the egress is
held, and the uncorrectable and corrected error counters were not seen to
fail.

## CI time

Both lists were run with `JOBS=4 tests/top/run_cases.sh` on the loaded
machine, the old one from an export of `afe55e5`. The run phase excludes the
build (4 1/2 min unloaded, up to 10 min at load 35).

| Tree | Runs | Run phase | Load | Sum of run CPU time |
|---|---|---|---|---|
| `afe55e5` | 42 | 146 s | 5 | |
| `afe55e5` | 42 | 166 s | 40 | 340 s |
| this branch, 11 new lines | 53 | 210 s | 31 | 513 s (351 s for the old lines) |
| this branch, 12 new lines | 54 | 254 s | 25 | 512 s (362 s for the old lines, 150 s for the new) |
| `c27e6a6` | 54 | 193 s | 36 | 493 s (335 s for the old lines, 158 s for the new) |

The new lines add about 150 s of CPU, so about 40 to 90 s of CI at four
jobs on this machine. The five lane and clock cases took 32 to 36 s of wall
time each at load 25 (16 to 20 s of CPU), above the 30 s aimed at, because
each trains the ingress twice (130 us a scan) and drains a 60 KiB batch. The
other new lines took 11 to 27 s. The old fault cases grew by about 15 s of
CPU with the credit settling and the checks in reset.

## Not checked

Only the tx check measures the first
cycle after a reset at the pins. For rx the host's training runs on through
the reset, and for core the host sends as soon as the grant allows, so those
accesses are in the first cycle by construction and are checked only by the
link training in one scan and the batch ending. `tx_reset_unconfirmed_notice`
(a notice at the host whose confirmation has not reached the core) and
`notice_confirm_stall` have no top-level case, because their window is a few
core cycles. The staging upset is in a sealed half only.
