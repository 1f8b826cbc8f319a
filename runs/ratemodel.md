# Rate model as built

The cycle-approximate rate model (`model/c2r_model/ratemodel.py`) had been
written from the plan, and `make rate` at `abfe708` gave 7 of its 314
workloads a rate or latency miss at the 8-unit window. The RTL differs from
the plan in the crossbar, the work gate, the ingress FIFO, the front end and
the egress, so the model was brought to the RTL as built. Its figures can now
be set beside the full-length Verilator runs of `make fullrate`.

## Changes

| Rule | Plan (model at `abfe708`) | As built | RTL |
|---|---|---|---|
| bank writes | a queue of 16 per bank, a set enters when every queue has room | one head register per bank, a set with m words in one bank holds the centre m cycles | `rtl/core/crossbar.sv` |
| tail word | `ceil(k / 4)` cycles for k chunks, free lanes filled with slices | groups of up to four rows, one step per slot touched or per empty row, `ceil(steps / 4)` cycles a group, no two groups in a cycle | `rtl/core/front_chunker.sv` |
| value words | one word staged at a time | the chunker holds 8 words, sets leave through 2 output registers and scatter queues of 4 | `rtl/core/front_chunker.sv`, `rtl/core/scatter_lane.sv` |
| batches in the front end | a batch starts once the batch two before has released every slice | the next header is read only after `batch_end` | `rtl/core/batch_parser.sv` |
| section change | none | 1 idle cycle, 2 or 3 after a section of one or two words, wide and variable sections wait for the chunker to empty | `rtl/core/batch_parser.sv` |
| row streams | none | the first chunks of a wide or variable section leave 6 cycles after it starts | `rtl/core/meta_lane.sv`, `rtl/core/front_chunker.sv` |
| prefix sum | `ceil(P / 4) + 4` cycles | `bases_valid` 79 cycles after the last row-size word, block table entries one a cycle from `rows_done` + 10 | `rtl/core/cursor_engine.sv` |
| slices | pooled over the four lanes | each metadata lane emits its own, in slice order, and waits on the ring's four slices a row | `rtl/core/meta_lane.sv` |
| ingress | words released as they arrive, 6-unit window | frames of up to 32 words released 15 cycles after their CRC word through the output slots, 8-unit window | `rtl/link/ingress_fifo.sv`, `rtl/c2r_pkg.sv` |
| work gate | last unit held at `94 + min(122, Wp)` cycles of priced work | `Q + c(O) <= 94` with the last-section wait, free units inside the batch, the fallback grant, Q two cycles old and counting slices only, one grant every 4 cycles | `rtl/link/credit_control.sv`, `rtl/core/c2r_core.sv` |
| followed batch | egress at the seal | egress from the commit, holding the crossbar 4 cycles a hold and a cycle for every two words read | `rtl/core/egress_builder.sv`, `rtl/core/write_watermark.sv` |
| latency | fixed parts 400 ns | 15 commit cycles in the model, fixed parts 100 and 290 ns from the top-level traces | |

The host sends an idle frame with its sent count 1 us after its last header
while it lacks credit for its next frame. Without it a batch whose last frame
needs two units hung the model, because the gate prices those units above 94
cycles and its fallback never saw the host short of credit.

`Core(queue_depth=1)` is the crossbar as built, and `queue_depth` above 1
keeps the plan's per-bank queues as a what-if, so `make fullrate`'s calls
with depths 16 and 1 keep their meaning. The planned work gate and the
`slices_first` option were dropped, because no test needs them. The default
window is 8 units.

## Runs

All at `d5e430a`, on 2 or 3 processes, except the bank sweep at `89d52a2`,
whose code is unchanged since.

    python3 model/rate.py rates             (make rate)
    python3 model/rate.py causes
    python3 model/rate.py causes --testbench
    python3 model/rate.py banks

    314 workloads, 314 with a miss behind the 1.3 us host, 38 behind the testbench host

    round trip 28 cycles, period of each miss with one change made
    workload                 allowed  built        queues of 8 egress at the seal       no work gate       window of 16         core alone
    int32_144_one               6339   9417          5509               9417 miss          9388 miss          9417 miss          9388 miss
    narrow_bytes_32             6924  10146         10146 miss          6321              10906 miss         10146 miss          9773 miss
    string_8_one                2702   3588          3384 miss          3588 miss          3513 miss          3591 miss          3305 miss

Behind the host of the assumed 1.3 us round trip every workload misses. A
unit is outstanding for about 200 cycles (122 to the host, 41 for its frame,
15 to the parser, 16 to 32 until it is read), and 8 units carry at most 0.64
words a cycle against 0.667 for 1.0 GB/s. With a window of 16 units and
nothing else changed 266 workloads pass. This is a miss of the design as
built that the plan's word-by-word release did not have.

Behind the testbench host 38 workloads miss, by up to 33% (`int32_144_one`
at 0.673 GB/s). Queues of 8 with the proposed map fix 25 of them, the centre
holds. The other 13 miss for tail groups (`string_8_one` and neighbours,
`mixed_16` to `mixed_32_uniform`), followed egress holds (`narrow_bytes_8`,
`narrow_shorts_8`, `narrow_bytes_32`) and slices after the last word
(`late_single_row`, the header-only batches). Their causes and figures are in
"Rate and latency budget", section "Rates".

With one head register a bank, the bank sweep gives a lone 4-byte column a
mean of 1.49 cycles a word with the specification's map and 1.50 with the
proposed map, against 1.03 and 1.02 with queues of 8. The proposed map is
worse than the specification's with head registers alone (`rows_136`, core
alone: 6,343 against 4,935 cycles a batch), so it must come with the queues.

The model's latencies of the followed header-only batches behind the
testbench host are 1,826 ns (`header_only_p1`) and 8,610 ns
(`header_only_p256`), against 1,843 and 8,965 ns measured by the top-level
testbench on the same batches (README, known issues, item 2).

## Before and after

Rate in GB/s (allowed cycles over the period). The figures before were
printed by `python3 model/rate.py rates` at `abfe708`, whose period is
between batch seals, at the 8-unit window. The period after is between batch
ends in the front end. `make rate` itself stopped at `abfe708`, because
`rate.py` required the name of a table, and it now prints the rates table
when none is named.

| Workload | Before, 8 units | 1.3 us host | Testbench host | Queues of 8, testbench host |
|---|---|---|---|---|
| int64_aligned | 1.158 | 0.848 | 1.133 | 1.133 |
| string_misaligned | 1.158 | 0.886 | 1.143 | 1.152 |
| narrow_bytes_8 | 1.028 | 0.708 | 0.855 | 0.904 |
| narrow_shorts_8 | 1.109 | 0.754 | 0.914 | 0.955 |
| narrow_mixed_8 | 1.096 | 0.778 | 0.916 | 1.038 |
| narrow_bytes_32 | 1.114 | 0.635 | 0.682 | 0.682 |
| round_robin_p2 | 1.162 | 0.889 | 1.153 | 1.153 |
| round_robin_p4 | 1.162 | 0.889 | 1.153 | 1.153 |
| round_robin_p8 | 1.162 | 0.889 | 1.153 | 1.153 |
| rows_136 | 1.164 | 0.881 | 1.150 | 1.150 |
| rows_120 | 1.162 | 0.882 | 1.151 | 1.151 |
| late_single_row | 0.971 | 0.711 | 0.908 | 0.910 |
| header_only_p1 | 1.155 | 0.582 | 0.694 | 0.694 |
| header_only_p2 | 1.155 | 0.621 | 0.750 | 0.750 |
| header_only_p256 | 1.155 | 0.613 | 0.740 | 0.802 |
| exact_64k_single | 1.162 | 0.889 | 1.153 | 1.153 |
| int32_8_one | 1.158 | 0.847 | 1.133 | 1.133 |
| int32_16_one | 1.160 | 0.872 | 1.145 | 1.145 |
| int32_24_one | 1.161 | 0.883 | 1.150 | 1.150 |
| int32_32_one | 1.162 | 0.889 | 1.153 | 1.153 |
| int32_40_one | 1.162 | 0.890 | 1.151 | 1.153 |
| int32_48_one | 1.162 | 0.881 | 1.016 | 1.152 |
| int32_56_one | 1.163 | 0.864 | 0.958 | 1.151 |
| int32_64_one | 1.162 | 0.886 | 1.153 | 1.153 |
| int32_72_one | 1.163 | 0.858 | 0.936 | 1.151 |
| int32_80_one | 1.162 | 0.881 | 1.071 | 1.151 |
| int32_88_one | 1.160 | 0.883 | 1.149 | 1.151 |
| int32_96_one | 1.161 | 0.878 | 1.038 | 1.151 |
| int32_104_one | 1.163 | 0.882 | 1.150 | 1.150 |
| int32_112_one | 1.160 | 0.692 | 0.702 | 1.154 |
| int32_120_one | 1.160 | 0.886 | 1.151 | 1.151 |
| int32_128_one | 1.162 | 0.882 | 1.152 | 1.152 |
| int32_136_one | 1.163 | 0.886 | 1.150 | 1.150 |
| int32_144_one | 1.163 | 0.662 | 0.673 | 1.151 |
| int32_152_one | 1.161 | 0.882 | 1.122 | 1.150 |
| int32_160_one | 1.162 | 0.884 | 1.152 | 1.152 |
| int32_168_one | 1.160 | 0.880 | 1.068 | 1.150 |
| int32_176_one | 1.164 | 0.876 | 1.031 | 1.150 |
| int32_184_one | 1.160 | 0.880 | 1.112 | 1.150 |
| int32_192_one | 1.160 | 0.875 | 1.027 | 1.150 |
| int32_200_one | 1.160 | 0.877 | 1.115 | 1.150 |
| int32_208_one | 1.163 | 0.883 | 1.151 | 1.151 |
| int32_216_one | 1.161 | 0.877 | 1.042 | 1.149 |
| int32_224_one | 1.161 | 0.729 | 0.743 | 1.152 |
| int32_232_one | 1.162 | 0.878 | 1.100 | 1.151 |
| int32_240_one | 1.161 | 0.878 | 1.146 | 1.149 |
| int32_248_one | 1.162 | 0.877 | 1.151 | 1.151 |
| int32_256_one | 1.162 | 0.878 | 1.152 | 1.152 |
| int32_264_one | 1.163 | 0.882 | 1.150 | 1.150 |
| int32_272_one | 1.163 | 0.881 | 1.150 | 1.150 |
| int32_280_one | 1.163 | 0.882 | 1.150 | 1.150 |
| int32_288_one | 1.161 | 0.879 | 1.077 | 1.152 |
| int32_296_one | 1.161 | 0.894 | 1.155 | 1.155 |
| int32_304_one | 1.162 | 0.889 | 1.152 | 1.152 |
| int32_312_one | 1.160 | 0.881 | 1.150 | 1.150 |
| int32_320_one | 1.161 | 0.892 | 1.153 | 1.153 |
| int32_328_one | 1.160 | 0.881 | 1.150 | 1.150 |
| int32_336_one | 1.160 | 0.891 | 1.154 | 1.154 |
| int32_344_one | 1.160 | 0.892 | 1.154 | 1.154 |
| int32_352_one | 1.163 | 0.880 | 1.150 | 1.150 |
| int32_360_one | 1.162 | 0.881 | 1.150 | 1.150 |
| int32_368_one | 1.163 | 0.880 | 1.150 | 1.150 |
| int32_376_one | 1.160 | 0.892 | 1.154 | 1.154 |
| int32_384_one | 1.163 | 0.889 | 1.151 | 1.151 |
| int32_392_one | 1.162 | 0.889 | 1.152 | 1.152 |
| int32_400_one | 1.162 | 0.880 | 1.149 | 1.149 |
| int32_408_one | 1.159 | 0.881 | 1.149 | 1.149 |
| int32_416_one | 1.160 | 0.880 | 1.150 | 1.150 |
| int32_424_one | 1.159 | 0.879 | 1.149 | 1.149 |
| int32_432_one | 1.162 | 0.879 | 1.150 | 1.150 |
| int32_440_one | 1.163 | 0.878 | 1.150 | 1.150 |
| int32_448_one | 1.163 | 0.883 | 1.092 | 1.152 |
| int32_456_one | 1.163 | 0.879 | 1.149 | 1.149 |
| int32_464_one | 1.163 | 0.888 | 1.151 | 1.151 |
| int32_472_one | 1.163 | 0.877 | 1.149 | 1.149 |
| int32_480_one | 1.161 | 0.877 | 1.148 | 1.148 |
| int32_488_one | 1.164 | 0.888 | 1.151 | 1.151 |
| int32_496_one | 1.163 | 0.888 | 1.151 | 1.151 |
| int32_504_one | 1.162 | 0.888 | 1.152 | 1.152 |
| int32_512_one | 1.162 | 0.886 | 1.152 | 1.152 |
| int64_8_uniform | 1.135 | 0.848 | 1.133 | 1.133 |
| int64_16_uniform | 1.146 | 0.873 | 1.145 | 1.145 |
| int64_24_uniform | 1.151 | 0.884 | 1.150 | 1.150 |
| int64_32_uniform | 1.154 | 0.888 | 1.151 | 1.151 |
| int64_40_uniform | 1.154 | 0.889 | 1.151 | 1.151 |
| int64_48_uniform | 1.155 | 0.884 | 1.150 | 1.150 |
| int64_56_uniform | 1.154 | 0.889 | 1.152 | 1.152 |
| int64_64_uniform | 1.151 | 0.888 | 1.152 | 1.152 |
| int64_72_uniform | 1.154 | 0.886 | 1.152 | 1.152 |
| int64_80_uniform | 1.154 | 0.883 | 1.149 | 1.149 |
| int64_88_uniform | 1.150 | 0.883 | 1.150 | 1.150 |
| int64_96_uniform | 1.154 | 0.882 | 1.150 | 1.150 |
| int64_104_uniform | 1.151 | 0.882 | 1.150 | 1.150 |
| int64_112_uniform | 1.151 | 0.888 | 1.154 | 1.154 |
| int64_120_uniform | 1.153 | 0.884 | 1.150 | 1.150 |
| int64_128_uniform | 1.154 | 0.886 | 1.151 | 1.151 |
| int64_136_uniform | 1.153 | 0.885 | 1.150 | 1.150 |
| int64_144_uniform | 1.151 | 0.887 | 1.153 | 1.153 |
| int64_152_uniform | 1.154 | 0.884 | 1.150 | 1.150 |
| int64_160_uniform | 1.154 | 0.884 | 1.150 | 1.150 |
| int64_168_uniform | 1.153 | 0.884 | 1.152 | 1.152 |
| int64_176_uniform | 1.152 | 0.883 | 1.150 | 1.150 |
| int64_184_uniform | 1.151 | 0.885 | 1.152 | 1.152 |
| int64_192_uniform | 1.154 | 0.882 | 1.149 | 1.149 |
| int64_200_uniform | 1.150 | 0.883 | 1.150 | 1.150 |
| int64_208_uniform | 1.151 | 0.883 | 1.150 | 1.150 |
| int64_216_uniform | 1.154 | 0.881 | 1.149 | 1.149 |
| int64_224_uniform | 1.152 | 0.881 | 1.150 | 1.150 |
| int64_232_uniform | 1.154 | 0.880 | 1.149 | 1.149 |
| int64_240_uniform | 1.154 | 0.878 | 1.150 | 1.150 |
| int64_248_uniform | 1.153 | 0.877 | 1.152 | 1.152 |
| int64_256_uniform | 1.153 | 0.882 | 1.151 | 1.151 |
| int64_264_uniform | 1.152 | 0.881 | 1.150 | 1.150 |
| int64_272_uniform | 1.151 | 0.884 | 1.153 | 1.153 |
| int64_280_uniform | 1.154 | 0.880 | 1.149 | 1.149 |
| int64_288_uniform | 1.152 | 0.880 | 1.150 | 1.150 |
| int64_296_uniform | 1.153 | 0.880 | 1.150 | 1.150 |
| int64_304_uniform | 1.151 | 0.891 | 1.153 | 1.153 |
| int64_312_uniform | 1.153 | 0.889 | 1.151 | 1.151 |
| int64_320_uniform | 1.154 | 0.880 | 1.150 | 1.150 |
| int64_328_uniform | 1.154 | 0.888 | 1.150 | 1.150 |
| int64_336_uniform | 1.154 | 0.889 | 1.151 | 1.151 |
| int64_344_uniform | 1.152 | 0.891 | 1.153 | 1.153 |
| int64_352_uniform | 1.151 | 0.891 | 1.154 | 1.154 |
| int64_360_uniform | 1.151 | 0.891 | 1.153 | 1.153 |
| int64_368_uniform | 1.153 | 0.889 | 1.152 | 1.152 |
| int64_376_uniform | 1.151 | 0.878 | 1.149 | 1.149 |
| int64_384_uniform | 1.155 | 0.887 | 1.150 | 1.150 |
| int64_392_uniform | 1.154 | 0.879 | 1.149 | 1.149 |
| int64_400_uniform | 1.151 | 0.878 | 1.149 | 1.149 |
| int64_408_uniform | 1.152 | 0.879 | 1.149 | 1.149 |
| int64_416_uniform | 1.150 | 0.877 | 1.148 | 1.148 |
| int64_424_uniform | 1.153 | 0.879 | 1.149 | 1.149 |
| int64_432_uniform | 1.153 | 0.877 | 1.149 | 1.149 |
| int64_440_uniform | 1.153 | 0.889 | 1.151 | 1.151 |
| int64_448_uniform | 1.153 | 0.878 | 1.149 | 1.149 |
| int64_456_uniform | 1.154 | 0.886 | 1.150 | 1.150 |
| int64_464_uniform | 1.154 | 0.877 | 1.149 | 1.149 |
| int64_472_uniform | 1.151 | 0.875 | 1.147 | 1.147 |
| int64_480_uniform | 1.154 | 0.887 | 1.150 | 1.150 |
| int64_488_uniform | 1.153 | 0.887 | 1.151 | 1.151 |
| int64_496_uniform | 1.152 | 0.885 | 1.152 | 1.152 |
| int64_504_uniform | 1.152 | 0.886 | 1.152 | 1.152 |
| int64_512_uniform | 1.152 | 0.887 | 1.151 | 1.151 |
| mixed_8_uniform | 1.096 | 0.756 | 0.886 | 1.038 |
| mixed_16_uniform | 1.004 | 0.677 | 0.740 | 0.902 |
| mixed_24_uniform | 0.993 | 0.730 | 0.784 | 0.913 |
| mixed_32_uniform | 1.039 | 0.801 | 0.849 | 0.971 |
| mixed_40_uniform | 1.057 | 0.841 | 0.894 | 1.032 |
| mixed_48_uniform | 1.078 | 0.879 | 0.940 | 1.071 |
| mixed_56_uniform | 1.089 | 0.881 | 0.971 | 1.082 |
| mixed_64_uniform | 1.094 | 0.878 | 0.998 | 1.084 |
| mixed_72_uniform | 1.103 | 0.880 | 1.011 | 1.095 |
| mixed_80_uniform | 1.107 | 0.880 | 1.036 | 1.100 |
| mixed_88_uniform | 1.115 | 0.885 | 1.055 | 1.110 |
| mixed_96_uniform | 1.116 | 0.884 | 1.048 | 1.110 |
| mixed_104_uniform | 1.122 | 0.881 | 1.067 | 1.113 |
| mixed_112_uniform | 1.122 | 0.887 | 1.077 | 1.119 |
| mixed_120_uniform | 1.124 | 0.886 | 1.086 | 1.119 |
| mixed_128_uniform | 1.126 | 0.887 | 1.082 | 1.125 |
| mixed_136_uniform | 1.128 | 0.884 | 1.081 | 1.120 |
| mixed_144_uniform | 1.132 | 0.884 | 1.086 | 1.124 |
| mixed_152_uniform | 1.132 | 0.882 | 1.116 | 1.126 |
| mixed_160_uniform | 1.136 | 0.889 | 1.125 | 1.134 |
| mixed_168_uniform | 1.135 | 0.887 | 1.122 | 1.131 |
| mixed_176_uniform | 1.145 | 0.885 | 1.126 | 1.138 |
| mixed_184_uniform | 1.154 | 0.887 | 1.145 | 1.155 |
| mixed_192_uniform | 1.154 | 0.891 | 1.153 | 1.158 |
| mixed_200_uniform | 1.153 | 0.884 | 1.152 | 1.153 |
| mixed_208_uniform | 1.157 | 0.887 | 1.153 | 1.153 |
| mixed_216_uniform | 1.155 | 0.887 | 1.153 | 1.153 |
| mixed_224_uniform | 1.157 | 0.886 | 1.153 | 1.153 |
| mixed_232_uniform | 1.157 | 0.888 | 1.159 | 1.159 |
| mixed_240_uniform | 1.158 | 0.885 | 1.153 | 1.153 |
| mixed_248_uniform | 1.157 | 0.877 | 1.157 | 1.159 |
| mixed_256_uniform | 1.157 | 0.885 | 1.153 | 1.153 |
| mixed_264_uniform | 1.156 | 0.890 | 1.159 | 1.159 |
| mixed_272_uniform | 1.156 | 0.892 | 1.159 | 1.159 |
| mixed_280_uniform | 1.158 | 0.891 | 1.158 | 1.158 |
| mixed_288_uniform | 1.160 | 0.888 | 1.156 | 1.157 |
| mixed_296_uniform | 1.156 | 0.885 | 1.152 | 1.152 |
| mixed_304_uniform | 1.160 | 0.889 | 1.157 | 1.157 |
| mixed_312_uniform | 1.159 | 0.886 | 1.151 | 1.153 |
| mixed_320_uniform | 1.158 | 0.885 | 1.152 | 1.152 |
| mixed_328_uniform | 1.158 | 0.887 | 1.153 | 1.153 |
| mixed_336_uniform | 1.157 | 0.886 | 1.150 | 1.152 |
| mixed_344_uniform | 1.159 | 0.890 | 1.157 | 1.158 |
| mixed_352_uniform | 1.161 | 0.886 | 1.153 | 1.153 |
| mixed_360_uniform | 1.161 | 0.885 | 1.152 | 1.154 |
| mixed_368_uniform | 1.161 | 0.884 | 1.148 | 1.154 |
| mixed_376_uniform | 1.159 | 0.889 | 1.158 | 1.159 |
| mixed_384_uniform | 1.158 | 0.887 | 1.148 | 1.152 |
| mixed_392_uniform | 1.158 | 0.888 | 1.153 | 1.153 |
| mixed_400_uniform | 1.158 | 0.886 | 1.152 | 1.152 |
| mixed_408_uniform | 1.161 | 0.886 | 1.154 | 1.154 |
| mixed_416_uniform | 1.160 | 0.884 | 1.151 | 1.153 |
| mixed_424_uniform | 1.158 | 0.887 | 1.148 | 1.159 |
| mixed_432_uniform | 1.158 | 0.889 | 1.158 | 1.159 |
| mixed_440_uniform | 1.158 | 0.884 | 1.147 | 1.152 |
| mixed_448_uniform | 1.161 | 0.884 | 1.150 | 1.154 |
| mixed_456_uniform | 1.156 | 0.888 | 1.157 | 1.159 |
| mixed_464_uniform | 1.159 | 0.886 | 1.154 | 1.157 |
| mixed_472_uniform | 1.158 | 0.885 | 1.150 | 1.152 |
| mixed_480_uniform | 1.157 | 0.887 | 1.152 | 1.159 |
| mixed_488_uniform | 1.160 | 0.884 | 1.153 | 1.153 |
| mixed_496_uniform | 1.158 | 0.883 | 1.143 | 1.153 |
| mixed_504_uniform | 1.159 | 0.883 | 1.143 | 1.153 |
| mixed_512_uniform | 1.159 | 0.883 | 1.155 | 1.157 |
| string_8_one | 0.925 | 0.670 | 0.753 | 0.798 |
| string_16_one | 0.956 | 0.763 | 0.826 | 0.865 |
| string_24_one | 1.001 | 0.831 | 0.889 | 0.927 |
| string_32_one | 1.073 | 0.871 | 0.969 | 1.007 |
| string_40_one | 1.122 | 0.878 | 1.008 | 1.057 |
| string_48_one | 1.153 | 0.884 | 1.048 | 1.104 |
| string_56_one | 1.156 | 0.889 | 1.081 | 1.136 |
| string_64_one | 1.154 | 0.884 | 1.116 | 1.147 |
| string_72_one | 1.156 | 0.882 | 1.142 | 1.147 |
| string_80_one | 1.158 | 0.886 | 1.145 | 1.151 |
| string_88_one | 1.156 | 0.883 | 1.142 | 1.147 |
| string_96_one | 1.157 | 0.884 | 1.147 | 1.153 |
| string_104_one | 1.157 | 0.887 | 1.145 | 1.152 |
| string_112_one | 1.158 | 0.885 | 1.146 | 1.152 |
| string_120_one | 1.159 | 0.886 | 1.146 | 1.152 |
| string_128_one | 1.158 | 0.885 | 1.144 | 1.152 |
| string_136_one | 1.158 | 0.884 | 1.144 | 1.152 |
| string_144_one | 1.157 | 0.881 | 1.140 | 1.146 |
| string_152_one | 1.157 | 0.881 | 1.138 | 1.146 |
| string_160_one | 1.157 | 0.879 | 1.141 | 1.146 |
| string_168_one | 1.159 | 0.880 | 1.141 | 1.148 |
| string_176_one | 1.161 | 0.886 | 1.144 | 1.150 |
| string_184_one | 1.160 | 0.879 | 1.144 | 1.147 |
| string_192_one | 1.160 | 0.880 | 1.142 | 1.147 |
| string_200_one | 1.158 | 0.886 | 1.148 | 1.152 |
| string_208_one | 1.161 | 0.886 | 1.147 | 1.151 |
| string_216_one | 1.160 | 0.883 | 1.143 | 1.146 |
| string_224_one | 1.162 | 0.885 | 1.145 | 1.150 |
| string_232_one | 1.160 | 0.883 | 1.143 | 1.146 |
| string_240_one | 1.161 | 0.883 | 1.145 | 1.147 |
| string_248_one | 1.161 | 0.884 | 1.145 | 1.147 |
| string_256_one | 1.160 | 0.887 | 1.150 | 1.152 |
| string_264_one | 1.161 | 0.886 | 1.149 | 1.151 |
| string_272_one | 1.162 | 0.883 | 1.144 | 1.148 |
| string_280_one | 1.160 | 0.884 | 1.148 | 1.151 |
| string_288_one | 1.158 | 0.887 | 1.151 | 1.153 |
| string_296_one | 1.158 | 0.885 | 1.150 | 1.152 |
| string_304_one | 1.158 | 0.887 | 1.150 | 1.153 |
| string_312_one | 1.162 | 0.882 | 1.144 | 1.147 |
| string_320_one | 1.160 | 0.884 | 1.151 | 1.152 |
| string_328_one | 1.162 | 0.883 | 1.147 | 1.150 |
| string_336_one | 1.158 | 0.880 | 1.143 | 1.146 |
| string_344_one | 1.161 | 0.883 | 1.148 | 1.151 |
| string_352_one | 1.160 | 0.884 | 1.149 | 1.152 |
| string_360_one | 1.158 | 0.884 | 1.150 | 1.152 |
| string_368_one | 1.161 | 0.883 | 1.148 | 1.151 |
| string_376_one | 1.161 | 0.885 | 1.150 | 1.151 |
| string_384_one | 1.160 | 0.885 | 1.151 | 1.152 |
| string_392_one | 1.162 | 0.879 | 1.146 | 1.149 |
| string_400_one | 1.162 | 0.881 | 1.145 | 1.147 |
| string_408_one | 1.161 | 0.885 | 1.151 | 1.151 |
| string_416_one | 1.162 | 0.881 | 1.150 | 1.150 |
| string_424_one | 1.160 | 0.881 | 1.145 | 1.147 |
| string_432_one | 1.162 | 0.882 | 1.146 | 1.147 |
| string_440_one | 1.160 | 0.881 | 1.146 | 1.147 |
| string_448_one | 1.160 | 0.881 | 1.149 | 1.152 |
| string_456_one | 1.160 | 0.883 | 1.151 | 1.152 |
| string_464_one | 1.160 | 0.884 | 1.152 | 1.153 |
| string_472_one | 1.158 | 0.881 | 1.145 | 1.146 |
| string_480_one | 1.162 | 0.882 | 1.147 | 1.147 |
| string_488_one | 1.163 | 0.882 | 1.149 | 1.150 |
| string_496_one | 1.161 | 0.880 | 1.146 | 1.147 |
| string_504_one | 1.162 | 0.883 | 1.148 | 1.150 |
| string_512_one | 1.162 | 0.882 | 1.145 | 1.147 |
| width_8_one | 1.100 | 0.858 | 1.042 | 1.042 |
| width_8_uniform | 1.100 | 0.771 | 0.911 | 1.042 |
| width_8_rr2 | 1.100 | 0.634 | 0.721 | 1.042 |
| width_8_rr4 | 1.100 | 0.858 | 1.042 | 1.042 |
| width_8_rr8 | 1.100 | 0.858 | 1.042 | 1.042 |
| width_8_hot | 1.100 | 0.784 | 0.929 | 1.042 |
| width_16_one | 1.160 | 0.880 | 1.155 | 1.155 |
| width_16_uniform | 1.160 | 0.880 | 1.032 | 1.155 |
| width_16_rr2 | 1.160 | 0.824 | 0.909 | 1.155 |
| width_16_rr4 | 1.160 | 0.814 | 0.902 | 1.155 |
| width_16_rr8 | 1.160 | 0.880 | 1.155 | 1.155 |
| width_16_hot | 1.160 | 0.880 | 1.075 | 1.155 |
| width_32_one | 1.161 | 0.893 | 1.156 | 1.156 |
| width_32_uniform | 1.161 | 0.892 | 1.145 | 1.156 |
| width_32_rr2 | 1.161 | 0.840 | 0.887 | 1.156 |
| width_32_rr4 | 1.161 | 0.878 | 1.019 | 1.156 |
| width_32_rr8 | 1.161 | 0.893 | 1.156 | 1.156 |
| width_32_hot | 1.161 | 0.893 | 1.145 | 1.156 |
| width_64_one | 1.088 | 0.869 | 1.074 | 1.076 |
| width_64_uniform | 1.092 | 0.861 | 0.992 | 1.083 |
| width_64_rr2 | 1.088 | 0.855 | 1.008 | 1.076 |
| width_64_rr4 | 1.088 | 0.861 | 1.040 | 1.076 |
| width_64_rr8 | 1.088 | 0.856 | 0.996 | 1.076 |
| width_64_hot | 1.087 | 0.856 | 1.028 | 1.075 |
| width_128_one | 1.085 | 0.860 | 1.030 | 1.077 |
| width_128_uniform | 1.087 | 0.874 | 0.997 | 1.079 |
| width_128_rr2 | 1.085 | 0.871 | 0.981 | 1.077 |
| width_128_rr4 | 1.085 | 0.868 | 0.972 | 1.077 |
| width_128_rr8 | 1.085 | 0.868 | 0.979 | 1.077 |
| width_128_hot | 1.084 | 0.870 | 0.983 | 1.075 |
| width_256_one | 1.155 | 0.879 | 1.138 | 1.146 |
| width_256_uniform | 1.145 | 0.879 | 1.146 | 1.152 |
| width_256_rr2 | 1.155 | 0.879 | 1.140 | 1.146 |
| width_256_rr4 | 1.155 | 0.879 | 1.134 | 1.146 |
| width_256_rr8 | 1.155 | 0.878 | 1.144 | 1.146 |
| width_256_hot | 1.157 | 0.877 | 1.140 | 1.148 |
| width_512_one | 1.153 | 0.884 | 1.140 | 1.153 |
| width_512_uniform | 1.145 | 0.874 | 1.135 | 1.146 |
| width_512_rr2 | 1.153 | 0.884 | 1.138 | 1.153 |
| width_512_rr4 | 1.153 | 0.884 | 1.136 | 1.153 |
| width_512_rr8 | 1.153 | 0.884 | 1.130 | 1.153 |
| width_512_hot | 1.154 | 0.884 | 1.137 | 1.152 |

## Tests

`python3 -m pytest -q model/tests` passes (115). Each new test of the model
failed on a planted fault in a copy of `model/`, one fault at a time, and
passed again without it.

| Test | Planted fault |
|---|---|
| `test_centre_holds_a_set_once_for_every_word_of_its_fullest_bank` | `centre_cycles` returns 1 |
| `test_head_registers_cost_more_than_bank_queues_on_conflicts` | the column sweep queues at depth 1 |
| `test_tail_groups_take_four_rows_and_four_steps_a_cycle` | one group a word, and separately an empty row with no step |
| `test_frame_reaches_the_parser_after_its_crc_word` | each word visible as it arrives |
| `test_gate_prices_the_unit_that_holds_the_last_word` | no wait for the last section |
| `test_fallback_grant_when_the_fifo_runs_empty` | no fallback grant |
| `test_gate_sees_the_backlog_two_cycles_late` | the backlog seen in its own cycle |
| `test_followed_batch_holds_the_crossbar_while_the_egress_reads` | holds do not stop the centre |
| `test_gate_bounds_queued_work_behind_the_last_word` | the gate always open |
| `test_bank_queues_absorb_a_conflicting_column` | `queue_depth` ignored |
| `test_idle_frames_open_the_fallback_grant` | no idle frames (the run does not finish) |
| `test_each_wide_section_waits_for_its_row_streams` | no row stream restart |

## Not modelled

- The chunker's wait for row records inside a section, so a wide word costs
  one chunker cycle once its section has started.
- The bitmap plane merges and their wait two null bytes back, the row-size
  queues' stall and the parser's cycles after a fault.
- The egress builder's block order beyond a simple watermark per partition,
  the egress credit (always granted) and the egress frames, which carry a
  new grant to the host only in their headers.
- Host frame shortening and lost frames, resets and drops.
- A skid between the crossbar's ready and the what-if queues.
- The pipeline latency of the emitter, scatter lanes and crossbar entry,
  which is a fixed 100 ns in the latency figures only.

## Model against the RTL

All 120 workloads of `make fullrate` were run in Verilator from a
`git archive` of commit `0ce5968`, whose RTL equals `abfe708`, in the build
folder:

    JOBS=3 CASE_SECONDS=3000 tests/fullrate/run.sh

    wall time 1009 s: cases and model 48 s, build 56 s, runs 905 s
    61 passed, 12 failed
    RATE width_8_rr2 bytes 98816 first_ps 133458808 last_ps 268797541 gbps 0.7301
    RATE bytes_32_one bytes 295424 first_ps 133458808 last_ps 563264010 gbps 0.6873
    FAIL bytes_8_uniform: [248687194] %Error: c2r_core.sv:564: Assertion failed in tb_top.dut.core.grant_check[0]: c2r_core: half 1 granted with 21 words of bank 0 written since their last sweep or clear

The 12 failures are followed batches of one-byte columns over more than one
partition (`bytes_8`, `bytes_32` and `nullbyte_1` with the skews other than
`one`), which trip the core's check of a granted half. They point to a fault
of the RTL in following a batch of several partitions, which was not traced
here, and have no RTL figure below. The other 47 misses are listed in that
commit's `tests/fullrate/known_misses.txt`.

The model's figures were taken on the same four-batch trains with the same
rate definition (first to last payload word at the pins), behind the
testbench host (`round_trip=rm.TESTBENCH_ROUND_TRIP_CYCLES`), at `d5e430a`.
The runner of `0ce5968` still gives the model of `abfe708` with queues of 16,
shown for comparison.

Of the 108 workloads with an RTL figure, the model's rate is within 1% of the
RTL's for 58 and within 3% for 99. Both put 46 workloads below 1.0 GB/s and
61 above it. `mixed_136_rr2` differs, at 0.996 GB/s in the RTL and 1.029 in
the model. The model of `abfe708` put 16 of the RTL's 47 below 1.0 GB/s.

The model is fast by 3% to 10% on three kinds of workload:

- Followed batches of narrow columns (`bytes_32_one` +9.8%, `bytes_8_one`
  +5.6%, `nullbyte_1_one` +3.1%). Their egress runs while the next batch
  arrives, and the card's egress data frames carry a new grant to the host
  only in their headers, up to 41 cycles apart. A trial that held each grant
  until the next egress header moved `bytes_8_one` by 0.4% only (0.743 to
  0.740 GB/s), so that is not the cause, and the trial was not kept. The RTL
  spends 29% of the cycles of `bytes_8_one` with the parser waiting for the
  batch end, 29% with the crossbar held by the egress and 43% with the work
  gate closed. The cause was not traced.
- Rows of 256 and 512 bytes over several partitions (`width_512_rr8` +4.2%,
  `width_256_uniform` +3.1%). The RTL spends 5.5% of the cycles of
  `width_512_rr8` in section changes. Starting each wide or variable
  section's chunks 6 cycles late for the row streams' restart took this
  workload from +5.2% to +4.2% and is kept. The rest was not traced.
- `mixed_136_rr2` (+3.3%). Not traced.

The model's first-block latencies are 100 ns shorter than the RTL's at the
median. Both put `width_8_rr2`, `width_16_rr2` and `int32_144_one` beyond
2 us, and the model also `offset_145_one` and `offset_145_rr2` (2,213 and
2,277 ns, against 1,638 and 1,650 ns in the RTL). The model's latencies of
`width_8_rr2` and `width_16_rr2` are 2,197 ns against 2,529 and 2,537 ns.

| Workload | RTL GB/s | Model GB/s | Difference | Model at `abfe708` | RTL first block ns | Model first block ns |
|---|---|---|---|---|---|---|
| width_8_one | 1.049 | 1.046 | -0.3% | 1.100 | 1257 | 1098 |
| width_8_uniform | 0.915 | 0.910 | -0.5% | 1.100 | 1771 | 1557 |
| width_8_rr2 | 0.730 | 0.727 | -0.5% | 1.100 | 2529 | 2197 |
| width_8_rr8 | 1.049 | 1.046 | -0.3% | 1.100 | 1257 | 1098 |
| width_8_hot | 0.941 | 0.935 | -0.7% | 1.100 | 1733 | 1514 |
| width_16_one | 1.159 | 1.157 | -0.2% | 1.160 | 906 | 954 |
| width_16_uniform | 1.048 | 1.044 | -0.3% | 1.160 | 1815 | 1557 |
| width_16_rr2 | 0.916 | 0.915 | -0.2% | 1.160 | 2537 | 2197 |
| width_16_rr8 | 1.159 | 1.157 | -0.2% | 1.160 | 906 | 954 |
| width_16_hot | 1.075 | 1.071 | -0.3% | 1.160 | 1670 | 1429 |
| mixed_24_one | 0.861 | 0.864 | +0.4% | 0.993 | 1484 | 1303 |
| mixed_24_uniform | 0.773 | 0.779 | +0.8% | 0.991 | 1501 | 1314 |
| mixed_24_rr2 | 0.771 | 0.772 | +0.1% | 0.989 | 1497 | 1386 |
| mixed_24_rr8 | 0.783 | 0.789 | +0.8% | 0.991 | 1596 | 1378 |
| mixed_24_hot | 0.789 | 0.794 | +0.7% | 0.991 | 1552 | 1349 |
| width_32_one | 1.161 | 1.160 | -0.1% | 1.162 | 896 | 951 |
| width_32_uniform | 1.132 | 1.131 | -0.1% | 1.161 | 1409 | 1439 |
| width_32_rr2 | 1.161 | 1.160 | -0.1% | 1.162 | 896 | 951 |
| width_32_rr8 | 1.161 | 1.160 | -0.1% | 1.162 | 896 | 951 |
| width_32_hot | 1.157 | 1.157 | -0.1% | 1.162 | 928 | 1055 |
| mixed_40_one | 0.962 | 0.964 | +0.2% | 1.062 | 1406 | 1210 |
| mixed_40_uniform | 0.894 | 0.901 | +0.7% | 1.064 | 1406 | 1199 |
| mixed_40_rr2 | 0.904 | 0.911 | +0.7% | 1.063 | 1376 | 1189 |
| mixed_40_rr8 | 0.882 | 0.894 | +1.3% | 1.062 | 1425 | 1199 |
| mixed_40_hot | 0.906 | 0.913 | +0.8% | 1.061 | 1363 | 1170 |
| mixed_48_one | 1.001 | 1.005 | +0.4% | 1.076 | 1396 | 1218 |
| mixed_48_uniform | 0.929 | 0.939 | +1.0% | 1.076 | 1475 | 1247 |
| mixed_48_rr2 | 0.947 | 0.954 | +0.8% | 1.077 | 1390 | 1237 |
| mixed_48_rr8 | 0.934 | 0.945 | +1.2% | 1.077 | 1465 | 1285 |
| mixed_48_hot | 0.945 | 0.951 | +0.6% | 1.075 | 1404 | 1181 |
| width_64_one | 1.066 | 1.076 | +1.0% | 1.091 | 1196 | 1165 |
| width_64_uniform | 0.984 | 0.990 | +0.6% | 1.089 | 1604 | 1354 |
| width_64_rr2 | 0.978 | 0.989 | +1.1% | 1.090 | 1505 | 1506 |
| width_64_rr8 | 0.888 | 0.898 | +1.1% | 1.091 | 1577 | 1349 |
| width_64_hot | 1.010 | 1.017 | +0.6% | 1.088 | 1377 | 1239 |
| mixed_96_one | 1.096 | 1.102 | +0.5% | 1.117 | 1301 | 1266 |
| mixed_96_uniform | 1.046 | 1.053 | +0.7% | 1.116 | 1503 | 1202 |
| mixed_96_rr2 | 1.005 | 1.025 | +2.0% | 1.116 | 1459 | 1245 |
| mixed_96_rr8 | 1.079 | 1.092 | +1.2% | 1.118 | 1416 | 1269 |
| mixed_96_hot | 1.065 | 1.072 | +0.6% | 1.116 | 1462 | 1343 |
| mixed_120_one | 1.027 | 1.035 | +0.7% | 1.127 | 1424 | 1258 |
| mixed_120_uniform | 1.074 | 1.081 | +0.7% | 1.126 | 1489 | 1309 |
| mixed_120_rr2 | 1.079 | 1.091 | +1.1% | 1.125 | 1508 | 1383 |
| mixed_120_rr8 | 1.090 | 1.103 | +1.2% | 1.125 | 1329 | 1221 |
| mixed_120_hot | 1.071 | 1.080 | +0.8% | 1.126 | 1415 | 1463 |
| width_128_one | 1.030 | 1.032 | +0.1% | 1.087 | 1437 | 1498 |
| width_128_uniform | 0.984 | 0.991 | +0.8% | 1.086 | 1552 | 1207 |
| width_128_rr2 | 0.941 | 0.956 | +1.6% | 1.088 | 1505 | 1250 |
| width_128_rr8 | 0.934 | 0.945 | +1.2% | 1.087 | 1414 | 1229 |
| width_128_hot | 0.990 | 0.997 | +0.7% | 1.087 | 1492 | 1271 |
| mixed_136_one | 1.037 | 1.044 | +0.6% | 1.129 | 1504 | 1215 |
| mixed_136_uniform | 1.083 | 1.095 | +1.1% | 1.129 | 1475 | 1426 |
| mixed_136_rr2 | 0.996 | 1.029 | +3.3% | 1.129 | 1390 | 1303 |
| mixed_136_rr8 | 1.068 | 1.079 | +1.0% | 1.128 | 1655 | 1255 |
| mixed_136_hot | 1.083 | 1.088 | +0.5% | 1.131 | 1261 | 1303 |
| mixed_144_one | 0.946 | 0.960 | +1.5% | 1.133 | 1405 | 1178 |
| mixed_144_uniform | 1.099 | 1.110 | +1.0% | 1.130 | 1228 | 1207 |
| mixed_144_rr2 | 1.075 | 1.099 | +2.3% | 1.131 | 1263 | 1226 |
| mixed_144_rr8 | 1.045 | 1.057 | +1.2% | 1.132 | 1396 | 1319 |
| mixed_144_hot | 1.055 | 1.065 | +1.0% | 1.131 | 1448 | 1239 |
| mixed_192_one | 1.129 | 1.148 | +1.6% | 1.155 | 1155 | 1098 |
| mixed_192_uniform | 1.132 | 1.150 | +1.6% | 1.154 | 1028 | 1034 |
| mixed_192_rr2 | 1.125 | 1.140 | +1.4% | 1.155 | 1128 | 1146 |
| mixed_192_rr8 | 1.121 | 1.143 | +1.9% | 1.153 | 1061 | 1247 |
| mixed_192_hot | 1.125 | 1.147 | +1.9% | 1.154 | 1001 | 1015 |
| width_256_one | 1.107 | 1.132 | +2.2% | 1.154 | 1108 | 1023 |
| width_256_uniform | 1.104 | 1.138 | +3.1% | 1.146 | 1128 | 1037 |
| width_256_rr2 | 1.109 | 1.138 | +2.6% | 1.155 | 1074 | 1114 |
| width_256_rr8 | 1.100 | 1.133 | +3.0% | 1.155 | 1042 | 1026 |
| width_256_hot | 1.109 | 1.136 | +2.4% | 1.154 | 1028 | 1002 |
| mixed_384_one | 1.132 | 1.153 | +1.9% | 1.159 | 953 | 975 |
| mixed_384_uniform | 1.134 | 1.153 | +1.7% | 1.160 | 947 | 933 |
| mixed_384_rr2 | 1.135 | 1.156 | +1.8% | 1.160 | 968 | 943 |
| mixed_384_rr8 | 1.137 | 1.156 | +1.7% | 1.160 | 947 | 978 |
| mixed_384_hot | 1.130 | 1.156 | +2.3% | 1.158 | 927 | 831 |
| width_512_one | 1.115 | 1.138 | +2.0% | 1.155 | 948 | 970 |
| width_512_uniform | 1.091 | 1.135 | +4.0% | 1.145 | 1168 | 1090 |
| width_512_rr2 | 1.094 | 1.138 | +4.0% | 1.154 | 1088 | 1021 |
| width_512_rr8 | 1.079 | 1.124 | +4.2% | 1.155 | 1115 | 1023 |
| width_512_hot | 1.092 | 1.130 | +3.5% | 1.155 | 1021 | 1061 |
| int32_144_one | 0.675 | 0.675 | -0.0% | 1.163 | 2359 | 2255 |
| int32_144_uniform | 1.024 | 1.038 | +1.3% | 1.151 | 1403 | 1359 |
| int32_144_rr2 | 0.943 | 0.952 | +1.0% | 1.163 | 1664 | 1615 |
| int32_144_rr8 | 1.148 | 1.152 | +0.4% | 1.163 | 934 | 994 |
| int32_144_hot | 0.913 | 0.914 | +0.1% | 1.163 | 1627 | 1551 |
| offset_145_one | 0.653 | 0.645 | -1.2% | 1.161 | 1638 | 2213 |
| offset_145_uniform | 0.896 | 0.904 | +0.9% | 1.160 | 1858 | 1562 |
| offset_145_rr2 | 0.630 | 0.626 | -0.6% | 1.161 | 1650 | 2277 |
| offset_145_rr8 | 1.014 | 1.035 | +2.2% | 1.161 | 1024 | 1135 |
| offset_145_hot | 0.808 | 0.809 | +0.1% | 1.162 | 1323 | 1735 |
| bytes_8_one | 0.704 | 0.743 | +5.6% | 1.027 | 604 | 703 |
| bytes_8_uniform | checker error | 0.841 | - | 1.027 | - | 703 |
| bytes_8_rr2 | checker error | 0.649 | - | 1.027 | - | 703 |
| bytes_8_rr8 | checker error | 0.954 | - | 1.027 | - | 703 |
| bytes_8_hot | checker error | 0.885 | - | 1.027 | - | 703 |
| bytes_32_one | 0.687 | 0.755 | +9.8% | 1.114 | 595 | 703 |
| bytes_32_uniform | checker error | 1.004 | - | 1.115 | - | 874 |
| bytes_32_rr2 | checker error | 0.880 | - | 1.114 | - | 703 |
| bytes_32_rr8 | checker error | 1.037 | - | 1.114 | - | 703 |
| bytes_32_hot | checker error | 0.946 | - | 1.114 | - | 703 |
| int64_8_one | 1.124 | 1.136 | +1.1% | 1.158 | 898 | 949 |
| int64_8_uniform | 1.134 | 1.136 | +0.2% | 1.135 | 922 | 970 |
| int64_8_rr2 | 1.124 | 1.136 | +1.1% | 1.158 | 898 | 949 |
| int64_8_rr8 | 1.124 | 1.136 | +1.1% | 1.158 | 898 | 949 |
| int64_8_hot | 1.123 | 1.136 | +1.2% | 1.158 | 926 | 981 |
| string_8_one | 0.759 | 0.760 | +0.1% | 0.924 | 1625 | 1421 |
| string_8_uniform | 0.683 | 0.681 | -0.3% | 0.904 | 1749 | 1543 |
| string_8_rr2 | 0.682 | 0.682 | -0.1% | 0.926 | 1786 | 1581 |
| string_8_rr8 | 0.721 | 0.721 | -0.1% | 0.924 | 1690 | 1517 |
| string_8_hot | 0.696 | 0.694 | -0.2% | 0.921 | 1675 | 1487 |
| string_16_one | 0.833 | 0.832 | -0.1% | 0.964 | 1408 | 1234 |
| string_16_uniform | 0.752 | 0.762 | +1.3% | 0.956 | 1502 | 1258 |
| string_16_rr2 | 0.771 | 0.770 | -0.2% | 0.965 | 1482 | 1261 |
| string_16_rr8 | 0.748 | 0.754 | +0.8% | 0.962 | 1549 | 1322 |
| string_16_hot | 0.763 | 0.771 | +1.0% | 0.966 | 1515 | 1290 |
| nullbyte_1_one | 0.591 | 0.610 | +3.1% | 0.858 | 668 | 770 |
| nullbyte_1_uniform | checker error | 0.654 | - | 0.858 | - | 2903 |
| nullbyte_1_rr2 | checker error | 0.643 | - | 0.858 | - | 770 |
| nullbyte_1_rr8 | checker error | 0.662 | - | 0.858 | - | 770 |
| nullbyte_1_hot | checker error | 0.678 | - | 0.858 | - | 2871 |

## Not checked

Of the 314 workloads of the rate table, 266 are not among those of
`make fullrate` and have no RTL figure beside them, nor do the 12 runs that
trip the grant check. The testbench host's round trip of 28 cycles is taken
from the work gate's description, and the 15 commit cycles from one trace of
a 50-word frame. No run checks the 1.3 us host, since the testbench host
answers faster. The differences listed above were not traced to their
cycles.
