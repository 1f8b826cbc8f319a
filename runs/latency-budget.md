# First-block latency budget from the RTL's own events

## Cause

The latency budget of "Rate and latency budget" added the rate model's
queued work to three assumed figures (100 ns for the ingress, 150 ns for the
crossbar and RMW pipeline, 150 ns from the seal to the balls), and the
cycles of the registered unit boundaries stood in lists of their own.
Earlier splits of the path came from probes kept out of the repository, each
for one case (`runs/header-latency.md`, `runs/latency-trace.md`).

## Probe

`tests/top/latency_probe.sv` is bound into `tb_top` and reads the design by
hierarchical names, with no change to the RTL or to the testbench. It stamps
the events of the path by batch number (the receiver's `open_sequence` for
the link, the FIFO take for the header and last pairs, the parser's
`batch_begin_sequence` for its own events, the filling and job sequences of
batch control and the sequence field of the egress words) and
prints them when the testbench closes the batch, together with the
testbench's own end points and its exemption around faults.
`tests/top/latency_parts.py` sorts each batch's events in time and takes
each part as the time from the event before. A batch fails if an event of
the chain (last word, FIFO write, commit, crossing, last pair, take, first
read, FIFO write of the header, frame ready, frame take, gearing, balls) is
missing or out of order, if its record does not pair in order with a figure
of the latency monitor, or if its parts do not add up to that figure within
1 ns. A log whose monitor measured no batch fails.

`make latency` runs `tests/top/latency.sh` on the nine lines of
`tests/top/latency_cases.txt`, through `tests/top/run_cases.sh` with
`TOPTB_EXTRA` set to the probe.

## Runs

All at the RTL of `cd224e7` (main at the branch point), on the shared
machine at a load of 16 to 60.

| Run | Command | Result |
|---|---|---|
| every CI line with the probe | `tests/top/latency.sh $(every line of tests/top/ci_cases.txt)` at `fc9cd12` | 55 passed, 3 listed misses, 0 failed. Parts: 131 passed, 5 failed (the five cases that measure no batch), 5 batches exempt |
| the same at `546d486` | | the same parts, but the commit of the first batch of `malformed_each` was stamped under the next batch's number (fixed in `fc9cd12`) |
| the same at `0fa8ef9` | | the same latencies, 132 batches paired by number, before the exemption marker |
| `make latency` | at `1a37500` | 20 passed, 0 failed, 43 s with the build from ccache |
| `CCACHE_DISABLE=1 make latency` | at `fc9cd12` | 20 passed, 0 failed, 5 min 36 s, nearly all of it the Verilator build |
| `JOBS=4 make top`, without the probe | at `dde7d98` | 55 passed, 3 listed misses, 0 failed, 2 min 37 s, so the CI lines run as before |
| planted probe faults | see below | one caught, one equivalent |

Report lines of the run at `fc9cd12`:

    pass header_only_nulls_p3 +ppm=30 (571 checks, 1 batches measured, worst 1590 ns, 0 exempt around faults)
    listed miss header_only_p256: MISS header_only_p256: batch 0: first block 7204 ns after its last input word [...]
    55 passed, 0 failed
    28_header_only_p1 batch 0: 1070 ns from pins_in, margin 930 ns
      bases_valid          10.0 cycles    106.7 ns   core.bases_valid rise
      hold                  8.0 cycles     85.3 ns   core.crossbar_hold, first
    39_rx_reset_mid_batch batch 0: exempt, not measured by the monitor
    FAIL 35_oversize_65537: the monitor measured no batch
    131 passed, 5 failed

## Breakdown

Worst batch of each case, ns by part (`latency_parts.py`, at `fc9cd12`).
`malformed_each` is the `+seed=5` line (1,322 ns with `+seed=1`).

| Part | basic_mixed | width_sweep | exact_64k_single | malformed_each | bases_before_grant | header_only_p1 | header_only_nulls_p3 | header_only_p256 |
|---|---|---|---|---|---|---|---|---|
| ingress gearing and deframing | 44 | 44 | 44 | 44 | 44 | 44 | 44 | 44 |
| frame check | 7 | 7 | 7 | 7 | 7 | 7 | 7 | 7 |
| ingress FIFO crossing | 37 | 33 | 37 | 30 | 34 | 28 | 31 | 28 |
| header and grant | 0 | 0 | 0 | 128 | 128 | 0 | 0 | 0 |
| words ahead of the last word | 341 | 395 | 309 | 53 | 53 | 171 | 341 | 171 |
| row sizes | 0 | 0 | 0 | 224 | 224 | 75 | 75 | 75 |
| prefix sum and block table | 0 | 0 | 0 | 181 | 181 | 128 | 139 | 2,571 |
| chunker, scatter and staging writes | 224 | 203 | 96 | 224 | 224 | 256 | 629 | 363 |
| seal and take | 149 | 149 | 149 | 160 | 149 | 11 | 53 | 181 |
| egress read | 149 | 149 | 149 | 149 | 149 | 224 | 139 | 3,541 |
| first frame | 91 | 90 | 91 | 88 | 88 | 87 | 92 | 185 |
| transmitter and gearing | 40 | 40 | 40 | 40 | 40 | 40 | 40 | 40 |
| total | 1,082 | 1,110 | 922 | 1,328 | 1,322 | 1,070 | 1,590 | 7,204 |
| margin to 2 us | 918 | 890 | 1,078 | 672 | 678 | 930 | 410 | -5,204 |

The same in core_clk cycles (10.67 ns). The ingress link and the transmitter
run in rx_sclk and tx_sclk, so their parts are fractions here.

| Part | basic_mixed | width_sweep | exact_64k_single | malformed_each | bases_before_grant | header_only_p1 | header_only_nulls_p3 | header_only_p256 |
|---|---|---|---|---|---|---|---|---|
| ingress gearing and deframing | 4.1 | 4.1 | 4.1 | 4.1 | 4.1 | 4.1 | 4.1 | 4.1 |
| frame check | 0.6 | 0.6 | 0.6 | 0.6 | 0.6 | 0.6 | 0.6 | 0.6 |
| ingress FIFO crossing | 3.4 | 3.1 | 3.4 | 2.8 | 3.2 | 2.6 | 2.9 | 2.6 |
| header and grant | 0 | 0 | 0 | 12 | 12 | 0 | 0 | 0 |
| words ahead of the last word | 32 | 37 | 29 | 5 | 5 | 16 | 32 | 16 |
| row sizes | 0 | 0 | 0 | 21 | 21 | 7 | 7 | 7 |
| prefix sum and block table | 0 | 0 | 0 | 17 | 17 | 12 | 13 | 241 |
| chunker, scatter and staging writes | 21 | 19 | 9 | 21 | 21 | 24 | 59 | 34 |
| seal and take | 14 | 14 | 14 | 15 | 14 | 1 | 5 | 17 |
| egress read | 14 | 14 | 14 | 14 | 14 | 21 | 13 | 332 |
| first frame | 8.5 | 8.4 | 8.5 | 8.2 | 8.2 | 8.2 | 8.6 | 17.3 |
| transmitter and gearing | 3.8 | 3.8 | 3.8 | 3.8 | 3.8 | 3.8 | 3.8 | 3.8 |
| total | 101.4 | 104.1 | 86.4 | 124.5 | 123.9 | 100.3 | 149.1 | 675.4 |

Event by event for a sealed batch read whole after its last word
(`malformed_each`, batch 0) and for a followed one (`header_only_p1`), in
core_clk cycles unless marked. Signals inside the core are named without
their `core.` prefix.

| Event | Signal | malformed_each | header_only_p1 |
|---|---|---|---|
| last word written into the FIFO | `receiver.fifo_write`, `fifo_tags[2]` | 6.6 rx_sclk | 6.6 rx_sclk |
| frame committed | `receiver.fifo_commit` | 1.0 rx_sclk | 1.0 rx_sclk |
| commit seen in core_clk | `ingress.write_gray_sync` | 2.8 | 2.6 |
| header pair taken | `pair.first` | 2 | before the last word |
| half requested and granted | `batch_begin`, `batch_grant` | 10, 0 | before the last word |
| last pair taken | `pair.last` | after the first chunk, 5 | 16 |
| `rows_done` | | 21 after the grant | 7 |
| `bases_valid` | | 11 | 10 |
| `control_bases_valid` | | 6 | 2 after the commit |
| first chunk, bank write, `set_done`, release | | 3, 1, 1, 6 | 10 after the take, 6, 1, 6 |
| `batch_committed`, last chunk, `batch_end` | | 8, 0, 2 | commit 1 after `bases_valid`, the rest after the first block |
| seal, take | `control.seal`, `control.job_take` | 14, 1 | take 1 after `control_bases_valid` |
| first hold | `crossbar_hold` | none | 8 after the release |
| first read, header into the FIFO | `bank_read`, `egress_write` | 6, 8 | 5, 8 |
| frame closed, ready, taken | `descriptor_write`, `frame_valid`, `frame_take` | 4, 5.8 tx_sclk, 1 tx_sclk | 5, 5.1 tx_sclk, 0 |
| block header into the gearing, at the balls | `tx_word` | 5 tx_sclk, 1 tx_sclk | 5 tx_sclk, 1 tx_sclk |

`malformed_each` and `bases_before_grant` end with a short batch sent as a
single frame, so nothing of it crosses the FIFO before its check word and
the header, the offsets, the readout and the chunks all follow the last
input word. This is the step traced in `runs/latency-trace.md`, where
the host's framing alone moved `bases_before_grant` by 132 ns. In
`bases_before_grant` the grant came in the cycle of the
request in this run, so the case did not exercise bases ahead of the grant.
Batch 4 of `table_queue_overlap` (grant 257 cycles after its bases) and
batch 2 of `tx_reset_two_waiting` (53 cycles) do, but both are measured from
the previous batch's last block, so the wait is not on their path.

## header_only_p256

7,204 ns, 5,204 ns over. The first 324 ns, to `rows_done`, are as in
`header_only_p1`.

| Part | Cycles | ns |
|---|---|---|
| readout of 64 groups, to `bases_valid` | 73 | 779 |
| 256 block table entries through the queues, to `control_bases_valid` | 195 | 2,080 |
| take | 1 | 11 |
| slices until 4 words of the first block are released, to the first hold | 326 | 3,477 |
| first read, last slices, `batch_end`, header into the egress FIFO | 13 | 139 |
| seal (16 after `batch_end`), then the first frame closed 14 cycles later | 30 and 5.4 tx_sclk | 356 |
| transmitter and gearing | 6 tx_sclk | 40 |

The first frame closes 14 cycles after the seal. Its 8 words span the first
three blocks, and each of them is complete only with its last row, near the
end of the slice phase. The readout and the table
drain alone take 2.86 us, so a slice release in block order would not bring
the batch inside the limit without a shorter drain as well.

## Budget before and after

| Part | Before (assumed or model) | After (measured or bound) |
|---|---|---|
| ingress deframing, CRC and FIFO crossing | 100 ns, assumed | 90 ns worst, measured |
| queued work behind the last word | 1,003 ns, gate 94 cycles | 1,088 ns, gate 94 + 8 cycles, unchanged rule |
| slices the gate has not seen | 85 ns, 8 cycles | inside the line above |
| crossbar, queues and RMW | 150 ns, assumed | 224 ns worst from the last pair to `batch_end` |
| seal, read, FIFO, framing, gearing | 150 ns, assumed | 442 ns worst from `batch_end` to the balls |
| total, sealed batch under the gate | 1,488 ns | 1,844 ns, 156 ns margin |
| chunker words in bank conflicts | not counted | up to 341 ns more, not gated, about 2,185 ns |

The rate model adds 390 ns of fixed parts outside its cycle count (100 and
290 ns, `FIXED_NS` in `model/c2r_model/ratemodel.py`). The measured time
from the seal to the balls is 280 to 300 ns, in line with its 290 ns.

## Checks that failed on purpose

| Bad input | Result |
|---|---|
| log of `basic_mixed` with the monitor's line for batch 1 changed from 655 to 700 ns | `FAIL 00_basic_mixed batch 1: parts add up to 655.4 ns, the monitor reports 700 ns` |
| log of `header_only_p1` with its `gearing` line removed | `FAIL 28_header_only_p1 batch 0: no gearing event` |
| probe copy that stamps the first staging read under `job_sequence` instead of the job taken, on `basic_mixed`, `width_sweep` and `malformed_each` | not caught: 13 passed. The issue pointer stays on the taken job until it is done, so the fault is equivalent on these cases |
| probe copy that keys the link events by the core's `reading_sequence` instead of the receiver's `open_sequence`, on `basic_mixed` and `malformed_each +seed=5` | `FAIL 01_malformed_each batch 9: no rx_write event; no rx_commit event; no fifo_sync event`. `basic_mixed` passed, because its batches span several frames and the core already reads the batch when its last frame arrives |

## CI

The probe needs a Verilator build of its own, because it is bound into the
testbench and `run_cases.sh` builds one tree at a time. Without ccache,
`make latency` took 5 min 36 s at a load of about 16, and the first probe
build 6 min 45 s at a load of 30 to 60 (6 min 3 s for the plain testbench
at the same load). The nine cases take about 20 s of it. The probe would
therefore add 5 to 7 minutes to the 7 minutes of `.ci/run`, so it stays out
of CI as `make latency`. `make latency` rebuilds `build/toptb`, so it must
not run beside `make top`.

## Not checked

- No measured batch has a grant wait on its path, so that part is measured
  only at zero.
- The probe was not run on the full-length workloads of `make fullrate`,
  where `nullbyte_1_uniform` (2,335 ns) and `bytes_32_uniform` (2,023 ns)
  miss. Their parts are not known.
- The bound of 102 cycles for the words ahead of the last word comes from
  the gate's rule. The CI cases reach 61 cycles behind a host that answers
  in 28 cycles, and no run measured the assumed 1.3 us host.
- The words held in the chunker are counted by no gate and are outside the
  bound ("Work gate as built" in the README).
- The sum check uses the testbench's own end points, so it tests the
  attribution and order of the events, not the testbench's pin timing.
- `first_set_done` takes the first `set_done` after the batch's first bank
  write and may belong to a set of the batch before.
- The cases with faults pair their records in order. Five batches of them
  are exempt and not split.
