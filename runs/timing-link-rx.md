# rx_sclk paths inside link_rx, first step

The whole-device run 50 missed rx_sclk on two paths inside `link_rx`. On
seed 2 the check word's `crc_good` reached the clock enable of `batch_open`
through `renumbered`, `lost_seen` and three more LUTs (6.95 ns). On seed 4
the marker reason followed `close_marker`, `continuing` and the format
compare through seven LUT levels into `fifo_marker_data` (6.79 ns).

## Change

The batch close at a check word is split in two. A new register
`check_close` holds the close for a good check word. It is loaded in the
last payload cycle from `keep`, the last-frame bit and the renumbered compare,
and for a zero-length idle frame at its header, where `batch_open` cannot
change for an accepted idle header. At the check word `crc_good` then only
selects between `check_close` and `keep`.

The marker reason is an OR of one-hot terms instead of a priority chain. A
header marker never falls in the same cycle as a marker of the check word
before it, because every such marker follows a check word that closed the
batch or found none open. The reason terms of renumbered and stray frames
of another format are registered at the check word (`later_format`,
`later_stray_format`).

No port changes timing. Two simulation assertions in `link_rx` hold the
argument: `check_close` must equal the old close expression in every check
state, and a header marker must never meet a check-word marker.

## Results

`LINK_SEEDS="1 2 3" flow/ooc/link.sh`, before at `9649a1b` and after with
the change. Figures are MHz after routing.

| Seed | rx_sclk before | rx_sclk after | tx_sclk after | core_clk after | rx_sclk worst path after |
|---|---|---|---|---|---|
| 1 | 171.14 | 168.49 | 170.04 | 139.33 | `word` -> 7 LUTs -> `check_close` |
| 2 | 170.53 | 163.85 | 167.08 | 139.84 | `checked_good` -> 6 LUTs -> `rx_next` |
| 3 | 177.09 | 173.79 | 177.30 | 141.48 | `word` -> 7 LUTs -> `check_close` |

Before the change the worst rx_sclk paths were the data CRC term (seed 1,
six LUTs into `data_term`), the ingress FIFO write data (seed 2) and
`checked_good` into `rx_next` (seed 3, six LUTs).

    seed 1 after: setup 0.00 5.93 Source receiver.check_close_TRELLIS_FF_Q.DI
    seed 2 after: setup 0.00 6.10 Source receiver.rx_next_TRELLIS_FF_Q_2.DI

The aim of 200 MHz out of context is not met, and seeds 1 and 2 are slower
than before. The new `check_close` input carries the 16-bit renumbered
compare and the idle-close terms in one cone of seven levels. The next step
is to register the renumbered compare a word ahead (the batch header word
is the first payload word, so its sequence can be compared at the header
stage) and to give `rx_next` a registered select as `batch_open` now has.
The data CRC term and the fifo write side were not changed.

## Checks

`make lint` is clean and `tests/unit/link_rx/run.sh` passes 15 of 15.
The header-marker assertion fired on a planted fault (`close_marker` also
set by a bad kept frame) at 198,065 ns and the plant was removed. The
`check_close` assertion did not fire on its planted fault (the lost term
of the idle close left out), because no case of the bench sends an idle
frame after a lost frame while a batch is open, so that assertion is not
yet seen to fail.

That reason does not hold. The bench already had an idle frame after a lost
frame inside a batch, and there the loss term is true, so leaving it out
changes nothing. The fault shows only at an idle frame without a loss inside
a batch. With that case and an idle loss outside a batch added to the bench
(`108828d`), the bench stops at the assertion under
`tests/unit/plant.sh link_rx` with either the loss term or the `batch_open`
term left out:

    [403505] %Error: link_rx.sv:646: Assertion failed in tb_link_rx.dut: link_rx: check_close differs from the frame it closes

With the crossing mend, at `e5934f1`, the link, lane_trainer and credit
benches pass, and `make test` in the sign-off run passes every unit bench
and 78 top-level cases with 6 listed misses. The whole-device figures are in
the record of that run. The other rx_sclk units (lane_trainer,
rx_gearing, the ingress FIFO write side, link_monitor and credit_control)
were not searched for deep paths.
