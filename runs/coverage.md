# Line coverage of the top-level testbench

`make coverage` (`tests/top/coverage.sh`) was run at commit `c48f818`, where
the RTL and the top-level testbench are those of `5c928f2`. It builds the
testbench with Verilator 5.046 and `--coverage-line`, runs the 30 lines of
`tests/top/ci_cases.txt` twelve at a time, each with its own data file,
merges them with `verilator_coverage` and counts the RTL files from the
merged lcov file:

    tests/top/coverage.sh
    cases ran in 94 s
    file                                       lines     hit   cover
    rtl/link/crc32_word.sv                        25       3   12.0%
    rtl/link/crc8_header.sv                       17       3   17.6%
    rtl/link/tx_gearing.sv                        22      19   86.4%
    rtl/regs/core_status.sv                       93      87   93.5%
    rtl/lib/flush_handshake.sv                    16      15   93.8%
    rtl/link/rx_gearing.sv                        19      18   94.7%
    rtl/core/batch_parser.sv                     539     512   95.0%
    rtl/regs/register_block.sv                   181     172   95.0%
    ...
    RTL total                                   3417    3312   96.9%
    Total coverage (4038/4351) 92.00%

The last line is Verilator's own total over every file of the build, with the
testbench and the ECP5 primitive models. Verilator counts a line where it
places a coverage point, one for each statement block and branch, so the
3,417 lines are those lines and not every line of `rtl/`. 27 of the 30 runs
passed, and the three header-only cases failed their latency limit as in CI
(listed misses). Their lines count, since they ran. A first run, with the
script before its last commit, gave the same figures (cases in 129 s, 4 min
46 s with a cold build).

| Figure | Target | Measured |
|---|---|---|
| RTL line coverage of the CI cases | 90% | 96.9% (3,312 of 3,417) |

| File | Cover | Lines not reached |
|---|---|---|
| `crc32_word.sv`, `crc8_header.sv` | 12.0%, 17.6% | the functions that build the CRC matrices, which run only at elaboration |
| `tx_gearing.sv` | 86.4% | the restart of the start-up sequence on a loss of tx PLL lock, and the default state |
| `core_status.sv` | 93.5% | log entries of corrected and uncorrectable staging errors and of ingress header errors |
| `flush_handshake.sv`, `rx_gearing.sv` | 93.8%, 94.7% | default states |
| `batch_parser.sv` | 95.0% | 27 lines, among them a first pair or a last flag inside a batch header, a first offset other than zero, a length error found in the walk and the parser's own oversize drops |
| `register_block.sv` | 95.0% | reads of LOG_WORD0, LOG_WORD1, EGRESS_CREDIT, WORK_QUEUED and the lost-event counter, the latched high word, and writes of IRQ_STATUS and IRQ_ENABLE |

Apart from the CRC matrix functions, the lines not reached are fault paths
that no CI case takes: a lost tx PLL lock, staging ECC errors in a top-level
run, and malformed headers beyond those of `malformed_each`. The register
lines are covered by the `registers` unit bench, which this figure does not
count.

Toggle and branch coverage, the coverage of the unit benches and that of the
full-length rate runs were not measured. The data stays under
`build/coverage/` and is not committed.
