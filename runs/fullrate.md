# Full-length rate runs on the RTL

`make fullrate` runs the whole design, `c2r_top` driven bit by bit on its 16
LVDS lanes by `tests/top/tb_top.sv`, on 120 workload trains. Each train has
at least four batches of 2,048 rows, or as many rows as fit in 64 KiB of
staging, and the host sends as fast as its credit allows (`+stall=0`) while
granting its whole egress window of 320 units. The testbench measures the
columnar input rate at the pins from the first payload word of the train to
the end of the last, and checks every block against the reference model and
the first block of every batch against the 2 us limit. The rate model is run
on the same batches with the RTL's ingress window of 8 units, and its input
rate is measured the same way, from the first to the last word reaching the
core. A probe bound into `c2r_top` for these runs (`tests/fullrate/probes.sv`)
counts the core cycles of each train by cause.

The lanes stay bit-level, so no word-level shortcut needs checking against a
bit-level run.

## Workloads

The list is `tests/cases/fullrate/workloads.csv`, and
`model/make_fullrate.py` writes the case folders and the model figures into
`build/fullrate/`. Every schema runs at five skews: one partition (`one`),
uniform over 256 (`uniform`), round-robin over 2 and 8 (`rr2`, `rr8`) and 80%
of the rows in three of 64 partitions (`hot`).

| Schema | Columns |
|---|---|
| `width_W`, W of 8, 16, 32, 64, 128, 256 and 512 | the rate model's width schemas |
| `mixed_W`, W of 24, 40, 48, 96, 120, 136, 144, 192 and 384 | the rate model's mixed schema (nullable 2 and 1-byte columns, a 4-byte column, 8-byte columns and a nullable string) |
| `int32_144` | 36 four-byte columns, the 144-byte row of the bank map table |
| `offset_145` | a 1-byte column and 36 four-byte columns, so every wide field starts at 1 mod 4 |
| `bytes_8`, `bytes_32` | 8 and 32 one-byte columns |
| `int64_8` | one 8-byte column |
| `string_8`, `string_16` | a 4-byte key and a string of 2 and 10 bytes mean length, lengths not multiples of 4 |
| `nullbyte_1` | one nullable 1-byte column, 16 batches of 720 rows |

`offset_145` is the worst whole-row schema of 4-byte columns when every bank
takes one write a cycle with no queue, as the RTL's crossbar does.
`make_fullrate.py --search` scores every row width from 8 to 512 bytes with
0 to 3 bytes ahead of the 4-byte columns by the rate model's column cost at
queue depth 1. It printed 1.97 cycles a word for 145 bytes with one byte
ahead and 1.77 for 144 bytes with none.

A batch of 2,048 rows cannot have a row form larger than its columnar form.
Every row saves its 4-byte partition ID and gives back at most 7/8 of a byte
of null bitmap, at least 6,400 bytes a batch, while block headers and padding
add at most 15 bytes for each of at most 256 blocks, 3,840 bytes. The
`nullbyte_1` batches therefore have 720 rows, and at 256 partitions their
rows take 1.100 times their columnar bytes. At the other skews the same
batches stay smaller in row form.

## Run

    make fullrate                  # JOBS=8, at 613e675

The run took 669 s of wall time (cases and model 43 s, build 12 s with a
warm compiler cache, runs 614 s) on the shared machine at a load of about 30
on 15 cores. Single trains took 18 to 83 s. Earlier runs of the same list
took 381 s at a lower load and 1,116 s at a load near 40. Every figure below
comes from the run at 613e675, and the figures of the earlier runs at
22a8f69 and c767b7e were the same.

    wall time 669 s: cases and model 43 s, build 12 s, runs 614 s
    listed miss width_8_rr2: rate 0.730 GB/s, first block 2529 ns [a set with two words in one bank ...]
    FAIL bytes_8_uniform: [248687194] %Error: c2r_core.sv:564: Assertion failed in tb_top.dut.core.grant_check[0]: ...
    47 listed misses, each with its cause in tests/fullrate/known_misses.txt
    61 passed, 12 failed

61 workloads meet both 1.0 GB/s and the 2 us first block. 47 miss and are
listed with their causes, 44 by rate alone and 3 by rate and latency. 12
prefix-only workloads with more than one partition fail their block
comparison and a design assertion, which cannot be listed, so
`make fullrate` fails until that fault is fixed.

## Figures

Input is the columnar input rate at the pins, and the model columns are the
rate model at the RTL's window with queues of 16 (its default) and with one
write a bank. Difference is the RTL against the first of them.

| Workload | Batches | Rows | Columnar bytes | Row-form bytes | Row/columnar | Input GB/s | Worst first block ns | Model GB/s | Model, no queues GB/s | Difference | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|---|
| width_8_one | 4 | 8192 | 98816 | 65568 | 0.664 | 1.049 | 1257 | 1.100 | 1.100 | -4.6% | pass |
| width_8_uniform | 4 | 8192 | 98816 | 73720 | 0.746 | 0.915 | 1771 | 1.100 | 1.060 | -16.8% | listed miss |
| width_8_rr2 | 4 | 8192 | 98816 | 65600 | 0.664 | 0.730 | 2529 | 1.100 | 1.076 | -33.6% | listed miss |
| width_8_rr8 | 4 | 8192 | 98816 | 65792 | 0.666 | 1.049 | 1257 | 1.100 | 1.100 | -4.6% | pass |
| width_8_hot | 4 | 8192 | 98816 | 67584 | 0.684 | 0.941 | 1733 | 1.100 | 1.079 | -14.4% | listed miss |
| width_16_one | 4 | 8192 | 164352 | 131104 | 0.798 | 1.159 | 906 | 1.160 | 1.160 | -0.1% | pass |
| width_16_uniform | 4 | 8192 | 164352 | 139264 | 0.847 | 1.048 | 1815 | 1.160 | 1.160 | -9.7% | pass |
| width_16_rr2 | 4 | 8192 | 164352 | 131136 | 0.798 | 0.916 | 2537 | 1.160 | 1.160 | -21.0% | listed miss |
| width_16_rr8 | 4 | 8192 | 164352 | 131328 | 0.799 | 1.159 | 906 | 1.160 | 1.160 | -0.1% | pass |
| width_16_hot | 4 | 8192 | 164352 | 133112 | 0.810 | 1.075 | 1670 | 1.160 | 1.160 | -7.4% | pass |
| mixed_24_one | 4 | 8192 | 241232 | 196624 | 0.815 | 0.861 | 1484 | 0.993 | 0.974 | -13.3% | listed miss |
| mixed_24_uniform | 4 | 8192 | 241168 | 208208 | 0.863 | 0.773 | 1501 | 0.991 | 0.931 | -22.0% | listed miss |
| mixed_24_rr2 | 4 | 8192 | 241040 | 196480 | 0.815 | 0.771 | 1497 | 0.989 | 0.932 | -22.0% | listed miss |
| mixed_24_rr8 | 4 | 8192 | 241520 | 197264 | 0.817 | 0.783 | 1596 | 0.991 | 0.939 | -21.0% | listed miss |
| mixed_24_hot | 4 | 8192 | 241088 | 199352 | 0.827 | 0.789 | 1552 | 0.991 | 0.946 | -20.4% | listed miss |
| width_32_one | 4 | 8188 | 289280 | 262048 | 0.906 | 1.161 | 896 | 1.162 | 1.162 | -0.0% | pass |
| width_32_uniform | 4 | 7936 | 280320 | 262144 | 0.935 | 1.132 | 1409 | 1.161 | 1.161 | -2.5% | pass |
| width_32_rr2 | 4 | 8188 | 289280 | 262080 | 0.906 | 1.161 | 896 | 1.162 | 1.162 | -0.0% | pass |
| width_32_rr8 | 4 | 8188 | 289280 | 262272 | 0.907 | 1.161 | 896 | 1.162 | 1.162 | -0.0% | pass |
| width_32_hot | 4 | 8188 | 289280 | 264056 | 0.913 | 1.157 | 928 | 1.162 | 1.162 | -0.4% | pass |
| mixed_40_one | 4 | 6346 | 288976 | 254224 | 0.880 | 0.962 | 1406 | 1.062 | 1.054 | -9.5% | listed miss |
| mixed_40_uniform | 4 | 6348 | 289040 | 265904 | 0.920 | 0.894 | 1406 | 1.064 | 1.026 | -15.9% | listed miss |
| mixed_40_rr2 | 4 | 6243 | 283840 | 249720 | 0.880 | 0.904 | 1376 | 1.063 | 1.037 | -15.0% | listed miss |
| mixed_40_rr8 | 4 | 6346 | 288720 | 254296 | 0.881 | 0.882 | 1425 | 1.062 | 1.027 | -16.9% | listed miss |
| mixed_40_hot | 4 | 6140 | 279136 | 248400 | 0.890 | 0.906 | 1363 | 1.061 | 1.031 | -14.6% | listed miss |
| mixed_48_one | 4 | 5288 | 283184 | 254040 | 0.897 | 1.001 | 1396 | 1.076 | 1.074 | -6.9% | pass |
| mixed_48_uniform | 4 | 5288 | 282896 | 265360 | 0.938 | 0.929 | 1475 | 1.076 | 1.052 | -13.7% | listed miss |
| mixed_48_rr2 | 4 | 5374 | 287472 | 257864 | 0.897 | 0.947 | 1390 | 1.077 | 1.062 | -12.1% | listed miss |
| mixed_48_rr8 | 4 | 5202 | 278464 | 250144 | 0.898 | 0.934 | 1465 | 1.077 | 1.057 | -13.3% | listed miss |
| mixed_48_hot | 4 | 5116 | 273616 | 248368 | 0.908 | 0.945 | 1404 | 1.075 | 1.060 | -12.1% | listed miss |
| width_64_one | 4 | 4028 | 279936 | 258048 | 0.922 | 1.066 | 1196 | 1.091 | 1.090 | -2.2% | pass |
| width_64_uniform | 4 | 3968 | 275568 | 265696 | 0.964 | 0.984 | 1604 | 1.089 | 1.078 | -9.7% | listed miss |
| width_64_rr2 | 4 | 4092 | 284080 | 261920 | 0.922 | 0.978 | 1505 | 1.090 | 1.080 | -10.3% | listed miss |
| width_64_rr8 | 4 | 4028 | 279712 | 258160 | 0.923 | 0.888 | 1577 | 1.091 | 1.055 | -18.6% | listed miss |
| width_64_hot | 4 | 3836 | 266448 | 248344 | 0.932 | 1.010 | 1377 | 1.088 | 1.078 | -7.2% | pass |
| mixed_96_one | 4 | 2642 | 268832 | 253840 | 0.944 | 1.096 | 1301 | 1.117 | 1.112 | -1.9% | pass |
| mixed_96_uniform | 4 | 2644 | 269072 | 264600 | 0.983 | 1.046 | 1503 | 1.116 | 1.107 | -6.3% | pass |
| mixed_96_rr2 | 4 | 2728 | 277424 | 262008 | 0.944 | 1.005 | 1459 | 1.116 | 1.108 | -10.0% | pass |
| mixed_96_rr8 | 4 | 2685 | 272896 | 257992 | 0.945 | 1.079 | 1416 | 1.118 | 1.110 | -3.4% | pass |
| mixed_96_hot | 4 | 2556 | 260384 | 248360 | 0.954 | 1.065 | 1462 | 1.116 | 1.107 | -4.6% | pass |
| mixed_120_one | 4 | 2149 | 270384 | 257992 | 0.954 | 1.027 | 1424 | 1.127 | 1.112 | -8.8% | pass |
| mixed_120_uniform | 4 | 2116 | 266496 | 264400 | 0.992 | 1.074 | 1489 | 1.126 | 1.117 | -4.6% | pass |
| mixed_120_rr2 | 4 | 2114 | 266048 | 253872 | 0.954 | 1.079 | 1508 | 1.125 | 1.117 | -4.1% | pass |
| mixed_120_rr8 | 4 | 2114 | 265952 | 254040 | 0.955 | 1.090 | 1329 | 1.125 | 1.119 | -3.1% | pass |
| mixed_120_hot | 4 | 2044 | 257504 | 248112 | 0.964 | 1.071 | 1415 | 1.126 | 1.116 | -4.9% | pass |
| width_128_one | 4 | 2044 | 277408 | 261424 | 0.942 | 1.030 | 1437 | 1.087 | 1.063 | -5.2% | pass |
| width_128_uniform | 4 | 1984 | 269216 | 263832 | 0.980 | 0.984 | 1552 | 1.086 | 1.074 | -9.5% | listed miss |
| width_128_rr2 | 4 | 2044 | 277568 | 261640 | 0.943 | 0.941 | 1505 | 1.088 | 1.070 | -13.5% | listed miss |
| width_128_rr8 | 4 | 2044 | 277680 | 261992 | 0.944 | 0.934 | 1414 | 1.087 | 1.064 | -14.1% | listed miss |
| width_128_hot | 4 | 1980 | 268752 | 255560 | 0.951 | 0.990 | 1492 | 1.087 | 1.072 | -8.9% | listed miss |
| mixed_136_one | 4 | 1924 | 273216 | 261648 | 0.958 | 1.037 | 1504 | 1.129 | 1.126 | -8.2% | pass |
| mixed_136_uniform | 4 | 1864 | 264016 | 263040 | 0.996 | 1.083 | 1475 | 1.129 | 1.123 | -4.1% | pass |
| mixed_136_rr2 | 4 | 1924 | 273168 | 261640 | 0.958 | 0.996 | 1390 | 1.129 | 1.122 | -11.8% | listed miss |
| mixed_136_rr8 | 4 | 1862 | 264368 | 253672 | 0.960 | 1.068 | 1655 | 1.128 | 1.123 | -5.4% | pass |
| mixed_136_hot | 4 | 1800 | 255248 | 246904 | 0.967 | 1.083 | 1261 | 1.131 | 1.126 | -4.3% | pass |
| mixed_144_one | 4 | 1762 | 264064 | 253624 | 0.960 | 0.946 | 1405 | 1.133 | 1.117 | -16.4% | listed miss |
| mixed_144_uniform | 4 | 1760 | 263696 | 263208 | 0.998 | 1.099 | 1228 | 1.130 | 1.124 | -2.8% | pass |
| mixed_144_rr2 | 4 | 1791 | 268512 | 257904 | 0.960 | 1.075 | 1263 | 1.131 | 1.125 | -5.0% | pass |
| mixed_144_rr8 | 4 | 1762 | 264032 | 253912 | 0.962 | 1.045 | 1396 | 1.132 | 1.123 | -7.7% | pass |
| mixed_144_hot | 4 | 1704 | 255296 | 247368 | 0.969 | 1.055 | 1448 | 1.131 | 1.126 | -6.8% | pass |
| mixed_192_one | 4 | 1342 | 266240 | 257744 | 0.968 | 1.129 | 1155 | 1.155 | 1.155 | -2.2% | pass |
| mixed_192_uniform | 4 | 1320 | 261440 | 262024 | 1.002 | 1.132 | 1028 | 1.154 | 1.154 | -1.9% | pass |
| mixed_192_rr2 | 4 | 1364 | 270448 | 261856 | 0.968 | 1.125 | 1128 | 1.155 | 1.155 | -2.7% | pass |
| mixed_192_rr8 | 4 | 1298 | 257760 | 249888 | 0.969 | 1.121 | 1061 | 1.153 | 1.153 | -2.8% | pass |
| mixed_192_hot | 4 | 1298 | 257456 | 251056 | 0.975 | 1.125 | 1001 | 1.154 | 1.153 | -2.4% | pass |
| width_256_one | 4 | 1020 | 269936 | 261336 | 0.968 | 1.107 | 1108 | 1.154 | 1.149 | -4.1% | pass |
| width_256_uniform | 4 | 992 | 262080 | 261272 | 0.997 | 1.104 | 1128 | 1.146 | 1.145 | -3.7% | pass |
| width_256_rr2 | 4 | 1004 | 265904 | 257432 | 0.968 | 1.109 | 1074 | 1.155 | 1.153 | -4.0% | pass |
| width_256_rr8 | 4 | 1020 | 269632 | 261360 | 0.969 | 1.100 | 1042 | 1.155 | 1.152 | -4.7% | pass |
| width_256_hot | 4 | 1004 | 265520 | 258824 | 0.975 | 1.109 | 1028 | 1.154 | 1.153 | -3.9% | pass |
| mixed_384_one | 4 | 647 | 253520 | 248928 | 0.982 | 1.132 | 953 | 1.159 | 1.159 | -2.4% | pass |
| mixed_384_uniform | 4 | 660 | 259488 | 260128 | 1.002 | 1.134 | 947 | 1.160 | 1.158 | -2.3% | pass |
| mixed_384_rr2 | 4 | 669 | 261088 | 256640 | 0.983 | 1.135 | 968 | 1.160 | 1.160 | -2.1% | pass |
| mixed_384_rr8 | 4 | 669 | 261648 | 257448 | 0.984 | 1.137 | 947 | 1.160 | 1.160 | -2.0% | pass |
| mixed_384_hot | 4 | 669 | 260320 | 257088 | 0.988 | 1.130 | 927 | 1.158 | 1.157 | -2.4% | pass |
| width_512_one | 4 | 508 | 267392 | 260096 | 0.973 | 1.115 | 948 | 1.155 | 1.155 | -3.5% | pass |
| width_512_uniform | 4 | 496 | 260352 | 258248 | 0.992 | 1.091 | 1168 | 1.145 | 1.143 | -4.7% | pass |
| width_512_rr2 | 4 | 508 | 267168 | 259952 | 0.973 | 1.094 | 1088 | 1.154 | 1.154 | -5.2% | pass |
| width_512_rr8 | 4 | 508 | 267504 | 260544 | 0.974 | 1.079 | 1115 | 1.155 | 1.153 | -6.6% | pass |
| width_512_hot | 4 | 508 | 267664 | 261496 | 0.977 | 1.092 | 1021 | 1.155 | 1.153 | -5.5% | pass |
| int32_144_one | 4 | 1820 | 270464 | 262112 | 0.969 | 0.675 | 2359 | 1.163 | 0.866 | -41.9% | listed miss |
| int32_144_uniform | 4 | 1760 | 260992 | 260240 | 0.997 | 1.024 | 1403 | 1.151 | 1.151 | -11.0% | pass |
| int32_144_rr2 | 4 | 1820 | 270464 | 262144 | 0.969 | 0.943 | 1664 | 1.163 | 1.163 | -18.9% | listed miss |
| int32_144_rr8 | 4 | 1820 | 270464 | 262336 | 0.970 | 1.148 | 934 | 1.163 | 1.163 | -1.3% | pass |
| int32_144_hot | 4 | 1820 | 270464 | 263712 | 0.975 | 0.913 | 1627 | 1.163 | 1.129 | -21.5% | listed miss |
| offset_145_one | 4 | 1804 | 269952 | 261632 | 0.969 | 0.653 | 1638 | 1.161 | 0.780 | -43.8% | listed miss |
| offset_145_uniform | 4 | 1748 | 262784 | 265008 | 1.008 | 0.896 | 1858 | 1.160 | 1.147 | -22.7% | listed miss |
| offset_145_rr2 | 4 | 1804 | 269952 | 261696 | 0.969 | 0.630 | 1650 | 1.161 | 0.736 | -45.8% | listed miss |
| offset_145_rr8 | 4 | 1804 | 269952 | 261920 | 0.970 | 1.014 | 1024 | 1.161 | 1.161 | -12.7% | pass |
| offset_145_hot | 4 | 1688 | 253248 | 247504 | 0.977 | 0.808 | 1323 | 1.162 | 1.007 | -30.5% | listed miss |
| bytes_8_one | 4 | 8192 | 98816 | 65568 | 0.664 | 0.704 | 604 | 1.027 | 1.027 | -31.5% | listed miss |
| bytes_8_uniform | 4 | 8192 | 98816 | 73728 | 0.746 | 0.703 | 1771 | 1.027 | 1.015 | -31.6% | FAIL |
| bytes_8_rr2 | 4 | 8192 | 98816 | 65600 | 0.664 | 0.584 | 605 | 1.027 | 1.024 | -43.2% | FAIL |
| bytes_8_rr8 | 4 | 8192 | 98816 | 65792 | 0.666 | 0.770 | 604 | 1.027 | 1.027 | -25.1% | FAIL |
| bytes_8_hot | 4 | 8192 | 98816 | 67584 | 0.684 | 0.740 | 1971 | 1.027 | 1.021 | -28.0% | FAIL |
| bytes_32_one | 4 | 8188 | 295424 | 262048 | 0.887 | 0.687 | 595 | 1.114 | 1.114 | -38.3% | listed miss |
| bytes_32_uniform | 4 | 7936 | 286208 | 262144 | 0.916 | 0.744 | 802 | 1.115 | 1.111 | -33.2% | FAIL |
| bytes_32_rr2 | 4 | 8188 | 295424 | 262080 | 0.887 | 0.730 | 595 | 1.114 | 1.114 | -34.5% | FAIL |
| bytes_32_rr8 | 4 | 8188 | 295424 | 262272 | 0.888 | 0.762 | 615 | 1.114 | 1.114 | -31.6% | FAIL |
| bytes_32_hot | 4 | 8188 | 295424 | 264056 | 0.894 | 0.765 | 669 | 1.114 | 1.112 | -31.4% | FAIL |
| int64_8_one | 4 | 8192 | 98816 | 65568 | 0.664 | 1.124 | 898 | 1.158 | 1.158 | -3.0% | pass |
| int64_8_uniform | 4 | 8192 | 98816 | 73728 | 0.746 | 1.134 | 922 | 1.135 | 1.135 | -0.1% | pass |
| int64_8_rr2 | 4 | 8192 | 98816 | 65600 | 0.664 | 1.124 | 898 | 1.158 | 1.158 | -3.0% | pass |
| int64_8_rr8 | 4 | 8192 | 98816 | 65792 | 0.666 | 1.124 | 898 | 1.158 | 1.158 | -3.0% | pass |
| int64_8_hot | 4 | 8192 | 98816 | 67576 | 0.684 | 1.123 | 926 | 1.158 | 1.158 | -3.0% | pass |
| string_8_one | 4 | 8192 | 115296 | 65592 | 0.569 | 0.759 | 1625 | 0.924 | 0.918 | -17.9% | listed miss |
| string_8_uniform | 4 | 8192 | 115376 | 77128 | 0.668 | 0.683 | 1749 | 0.904 | 0.849 | -24.4% | listed miss |
| string_8_rr2 | 4 | 8192 | 115168 | 65496 | 0.569 | 0.682 | 1786 | 0.926 | 0.865 | -26.3% | listed miss |
| string_8_rr8 | 4 | 8192 | 115328 | 65968 | 0.572 | 0.721 | 1690 | 0.924 | 0.890 | -22.0% | listed miss |
| string_8_hot | 4 | 8192 | 115200 | 68232 | 0.592 | 0.696 | 1675 | 0.921 | 0.868 | -24.4% | listed miss |
| string_16_one | 4 | 8192 | 187136 | 137432 | 0.734 | 0.833 | 1408 | 0.964 | 0.944 | -13.6% | listed miss |
| string_16_uniform | 4 | 8192 | 187200 | 149168 | 0.797 | 0.752 | 1502 | 0.956 | 0.903 | -21.3% | listed miss |
| string_16_rr2 | 4 | 8192 | 187104 | 137424 | 0.734 | 0.771 | 1482 | 0.965 | 0.917 | -20.1% | listed miss |
| string_16_rr8 | 4 | 8192 | 187504 | 138112 | 0.737 | 0.748 | 1549 | 0.962 | 0.907 | -22.3% | listed miss |
| string_16_hot | 4 | 8192 | 187312 | 140528 | 0.750 | 0.763 | 1515 | 0.966 | 0.916 | -20.9% | listed miss |
| nullbyte_1_one | 16 | 11520 | 61184 | 23168 | 0.379 | 0.591 | 668 | 0.858 | 0.858 | -31.1% | listed miss |
| nullbyte_1_uniform | 16 | 11520 | 61184 | 67272 | 1.100 | 0.423 | 2942 | 0.858 | 0.858 | -50.7% | FAIL |
| nullbyte_1_rr2 | 16 | 11520 | 61184 | 23296 | 0.381 | 0.588 | 668 | 0.858 | 0.858 | -31.4% | FAIL |
| nullbyte_1_rr8 | 16 | 11520 | 61184 | 24576 | 0.402 | 0.575 | 2816 | 0.858 | 0.858 | -33.0% | FAIL |
| nullbyte_1_hot | 16 | 11520 | 61184 | 33952 | 0.555 | 0.541 | 2642 | 0.858 | 0.858 | -36.9% | FAIL |

## Comparison with the rate model

The RTL is below the rate model on every workload, by 0.0% to 0.5% where the
link limits both (`width_32`, `width_16_one`, `int64_8_uniform`) and by up to
51% elsewhere. Four differences account for the gaps over a few percent. The
probe figures below are percent of the core cycles from the first pair the
parser takes to the last.

| Workload | RTL GB/s | Model | Model, no queues | Chunker full | Crossbar held | Section change | Batch end | Egress hold | Gate closed | FIFO empty | Cycles a chunked word |
|---|---|---|---|---|---|---|---|---|---|---|---|
| width_8_one | 1.049 | 1.100 | 1.100 | 0 | 0 | 0 | 0 | 0 | 15 | 30 | 1.00 |
| width_8_rr2 | 0.730 | 1.100 | 1.076 | 15 | 32 | 0 | 2 | 0 | 32 | 34 | 1.96 |
| width_16_rr2 | 0.916 | 1.160 | 1.160 | 12 | 24 | 0 | 1 | 0 | 17 | 25 | 1.33 |
| int32_144_one | 0.675 | 1.163 | 0.866 | 44 | 53 | 9 | 0 | 0 | 3 | 0 | 2.04 |
| offset_145_rr2 | 0.630 | 1.161 | 0.736 | 48 | 56 | 9 | 0 | 0 | 3 | 0 | 2.20 |
| width_64_rr8 | 0.888 | 1.091 | 1.055 | 31 | 27 | 2 | 0 | 0 | 5 | 8 | 1.61 |
| mixed_24_uniform | 0.773 | 0.991 | 0.931 | 32 | 15 | 0 | 0 | 0 | 13 | 16 | 2.01 |
| string_8_uniform | 0.683 | 0.904 | 0.849 | 29 | 16 | 0 | 0 | 0 | 28 | 23 | 2.58 |
| bytes_8_one | 0.704 | 1.027 | 1.027 | 0 | 29 | 0 | 29 | 29 | 43 | 24 | - |
| bytes_32_one | 0.687 | 1.114 | 1.114 | 0 | 37 | 0 | 37 | 38 | 42 | 17 | - |
| nullbyte_1_one | 0.591 | 0.858 | 0.858 | 0 | 17 | 0 | 37 | 18 | 69 | 23 | - |

**Bank conflicts without write queues.** The model lets every bank queue up
to 16 writes, while the RTL's crossbar keeps one head register a bank and
holds a set with two words in one bank a second cycle at its centre (README
item 7). The lanes then stall, the chunker fills and the parser waits. The
`Model, no queues` column is the model with one write a bank, and it comes
closer for the conflicting schemas (`int32_144_one` 0.866, `offset_145_rr2`
0.736 GB/s) but stays above the RTL, which spends 2.04 and 2.20 cycles on each
wide word there. Round-robin over 2 is the worst skew for narrow rows,
because partition 1 starts 8 KiB above partition 0 and the map sends word
1,024 + w to bank(w) xor 1, so every set of `width_8_rr2` has two banks with
two words (1.96 cycles a word against 1.00 for `width_8_one`). The
parser also changes section only once the chunker is idle, so the 36 wide
columns of a `int32_144` or `offset_145` batch cost 9% of the cycles in
section changes, about 23 cycles each behind the held crossbar. The
`Crossbar held` column includes the egress hold.

**Short tails.** A tail word of `string_8` holds up to 16 row boundaries, and
the chunker spends 2.1 to 2.6 cycles on it (1.7 to 2.0 for `mixed_24` and 1.4
to 1.6 for `mixed_40`), against the model's `ceil(k / 4)` with k chunks. The
model misses these schemas as well (0.90 to 0.99 GB/s), and the RTL adds
bank conflicts in the wide columns and its batch-boundary costs below.

**Batch end of prefix-only batches.** The parser leaves a batch (state
FINISH) only once every slice of it is written, so the next batch's header
waits for the slice pass of the last narrow columns. The model overlaps a
batch's words with the slices of the batch two places before, as the
metadata lanes are ping-pong. In `bytes_8_one`, `bytes_32_one` and
`nullbyte_1_one` the parser waits at the batch end for 29%, 37% and 37% of
the cycles, and the followed egress holds the crossbar for another 18% to
38%, which the model does not have.

**Work gate as built.** The RTL's gate holds the unit with a batch's last
word until the queued work is at most 94 cycles, without the model's
`min(122, Wp)` term (README item 6). The gate holds a unit that the window has
room for in 15% of the cycles of `width_8_one` and 43% of `bytes_8_one`, and
the ingress FIFO is empty for 30% and 24%. Since the testbench's host returns
data about 28 cycles after a grant, against the model's 122, a slower host
would lose more. The gate's registered backlog (README item 27) was not
measured apart from this total.

## Causes of the misses

Every miss and failure is in `tests/fullrate/known_misses.txt` with its
cause, apart from the 12 design errors below, which are never listed.

| Misses | Workloads | Cause |
|---|---|---|
| rate | `width_8` uniform and hot, `int32_144` rr2 and hot, `offset_145` one, uniform, rr2 and hot | bank conflicts hold the crossbar without a write queue |
| rate and latency | `width_8_rr2` (2,529 ns), `width_16_rr2` (2,537 ns), `int32_144_one` (2,359 ns) | bank conflicts, and the work gate prices a wide word at one cycle while it costs about two, so up to twice the 94 cycles queue behind the last word |
| rate | `width_64` uniform, rr2 and rr8, `width_128` uniform, rr2, rr8 and hot, `mixed_136_rr2`, `mixed_144_one` | bank conflicts in the wide columns and short tails |
| rate | every `mixed_24`, `mixed_40`, `string_8` and `string_16` workload, `mixed_48` uniform, rr2, rr8 and hot | short tails cost the chunker two to three cycles a word |
| rate | `bytes_8_one`, `bytes_32_one`, `nullbyte_1_one` | batch end waits for the slices of prefix-only batches, egress hold |
| checks, design error | `bytes_8`, `bytes_32` and `nullbyte_1` at uniform, rr2, rr8 and hot | followed batch read before its slices land (below) |

### Followed batches read early

Every prefix-only train with more than one partition loses bytes from the
second batch on. The first wrong words of `bytes_8_uniform` are

    MISS bytes_8_uniform: batch 1 word 8: 00000000a19bf16f, expected eefb1d87a19bf16f

and from the third batch on the grant assertion of `c2r_core` fires, because
the slices that landed after the egress read and cleared their word are
left in the free half:

    %Error: c2r_core.sv:564: Assertion failed in tb_top.dut.core.grant_check[0]: c2r_core: half 1 granted with 21 words of bank 0 written since their last sweep or clear

A probe on bank 12, word 50 (staging word 804, row 1,608) of two batches of
2,048 rows of `bytes_8` round-robin over 2 showed the cause:

    write bank12 half 1 word 50 mask 0f  at 196.17 us   (batch 1, first slice)
    read  bank12 half 1 word 50          at 212.48 us   watermark 14544, block_end 8192
    write bank12 half 1 word 50 mask f0  at 219.26 us   (batch 1, second slice)

`write_watermark` takes the largest released row end at or below
`block_end_bytes`, and the egress builder drives `block_end_bytes` from its
current block whatever batch that block belongs to. While the builder was
still draining batch 0's second block (ending at byte 16,384), batch 1's
released rows of partition 1 raised batch 1's watermark to 14,544. When the
builder moved on to batch 1's block 0 (ending at 8,192), the watermark was
already past it, so words were read before their second slice landed. A
single batch, a single partition and batches of 256 rows pass, and no CI
case has two large followed batches in a row.

The fix is small but touches `c2r_core`: `write_watermark` should take a
released end only while the egress builder follows the half that the
watermark's own batch fills, and hold `watermark`, `pair_most` and `most` at
zero otherwise (`rtl/core/write_watermark.sv`, the `low` and `high`
selection and the `watermark` register, with the builder's `following` and
job half and the batch's fill half brought in from `c2r_core.sv`). Rows
released before the builder reaches the batch then count through a later
row of the same block or through `rows_landed`, which is safe because rows
are released in row order. Driving `block_end_bytes` to zero while
`following` is low (`rtl/core/egress_builder.sv`, the `block_end_bytes`
assignment) would cover the drain after the previous batch's seal but not
the cycles between the next batch's grant and that seal, so it is not
enough alone.

The short case `tests/cases/fullrate/followed_pair_rr2`, two batches of 512
rows of `bytes_8` round-robin over 2, reproduces the lost slices with host
stalls in about 8 to 12 s of wall time (seeds 1 and 7), without the
assertion.

## Checks of the runner

The verdicts were seen to fail on bad input. The first run, with an empty
known-misses file, failed 59 workloads. Copies of six logs of the final run
were then changed and judged against a test list:

    FAIL width_8_one: meets every target but is listed, take it off misses.txt
    FAIL width_8_uniform: misses rate (rate 0.915 GB/s), listed for latency
    listed miss width_8_rr2: rate 0.730 GB/s, first block 2529 ns [listed right]
    FAIL width_8_rr8: no RATE line
    FAIL width_8_hot: RATE line counts 12345 bytes, the case holds 98816
    FAIL width_16_one: no result line (exit 0)

The probe reads the same figures as the testbench without it (0.7301 GB/s
and 2,529 ns for `width_8_rr2` in both builds). The fastest trains run at
1.161 GB/s, 99.8% of the link's payload rate, which bounds the measurement.

## Not checked

- One host seed a workload, with the default clock offset of 90 ppm and no
  lane faults. The testbench's host returns data about 28 core cycles after
  a grant, much faster than the 122 cycles assumed by the rate budget, so a
  slower host would lose more rate at the work gate.
- The host grants an egress window of 320 units, above the protocol's limit
  of 255, because the builder needs a whole batch's output plus the egress
  FIFO's 32 units and a margin of 5 (README item 9). No run was limited by egress credit (0% of cycles in
  every workload), so the egress side of the 10% larger row form is shown
  only by `nullbyte_1_uniform`, which fails for the fault above and reaches
  0.42 GB/s.
- The gate's registered backlog (README item 27) and the slices the gate
  has not yet seen are not measured apart from the gate's total.
- The probe's causes are exclusive in the order listed in the summary, and
  the split of a crossbar hold between its centre and its ready register was
  read from the RTL, not measured.

## Short cases for CI

No full train fits in CI. The shortest took 18 s of wall time at this load.
Two short cases written by `make_fullrate.py --short` into
`tests/cases/fullrate/` reproduce two of the findings in about 10 s each with
the CI host's stalls, and could run from `tests/top/run_cases.sh` as listed
misses:

| Case | Batches | Result with stalls, seeds 1 and 7 | Wall s |
|---|---|---|---|
| `followed_pair_rr2` | 2 of 512 rows, `bytes_8`, round-robin over 2 | 86 and 186 words of batch 1 differ, no assertion | 8 to 12 |
| `conflict_pair_rr2` | 2 of 2,048 rows, `width_8`, round-robin over 2 | 0.72 and 0.73 GB/s, first block 2,552 and 2,543 ns | 10 to 11 |

## Text for the rate budget chapter

The following can replace the last sentence of the header-only paragraphs
("No full-length rate run covers the cost.") and open a section of its own.

    Full-length runs
    ----------------

    ``make fullrate`` runs the whole design in Verilator, driven bit by bit
    on its lanes by the top-level testbench, on 120 trains of four or more
    full batches with the host sending whenever it holds credit. It measures
    the columnar input rate at the pins and the first block of every batch,
    and sets the rate model's figure for the same batches beside them (run
    record of the full-length rate runs, commit 613e675). 61 workloads meet
    1.0 GB/s and 2 us, 47 miss, and 12 fail their block comparison. The RTL is below the model on every
    workload, by up to 46% where it completes, for four reasons: bank
    conflicts cost the crossbar a second cycle for want of write queues,
    tails of a few bytes cost the chunker two to three cycles a word, the
    parser ends a prefix-only batch only after its slices are written and
    the followed egress holds the crossbar, and the work gate lacks the
    ``min(122, Wp)`` term. Bank conflicts also make a wide word cost about
    two cycles against the one the gate prices, which puts up to 2.54 us
    between a batch's last word and its first block. Prefix-only batches
    with more than one partition lose slices to the followed egress from the
    second batch of a train on.

## Run at `a173cf5`, after the write queues and the shorter readout

    JOBS=6 make fullrate        (wall time 661 s: build 333 s, runs 309 s)
    92 passed, 3 failed         (against the list of d7962e9)
    28 listed misses ... 92 passed, 0 failed   (list updated as below)

| Figure | `d7962e9` | `a173cf5` |
|---|---|---|
| workloads passing every check | 64 | 92 |
| listed misses | 56 | 28 |
| workloads at or above 1.0 GB/s | not counted | 93 of 120 |
| slowest workload | `offset_145_rr2`, 0.630 GB/s | `bytes_32_one`, 0.696 GB/s |
| worst first block | `width_16_rr2`, 2,537 ns | `nullbyte_1_uniform`, 2,335 ns |

The bank-conflict misses are gone with the write queues
(`runs/write-queues.md`). `nullbyte_1_rr8` and `nullbyte_1_hot` now meet
2 us with the readout that ends at the highest written group and are listed
for their rate alone. `bytes_32_uniform`, which passed at `d7962e9`, now
leaves its first block at 2,023 ns and is listed; the write queues bring
`set_done` and with it the watermark three cycles later, and the step was not
traced further. The misses left are the short tails (`mixed_24`,
`string_8`, `string_16`) and the prefix-only batches (`bytes_8`, `bytes_32`,
`nullbyte_1`). The rate model column of this run was made with the
8-unit window and no queues.
