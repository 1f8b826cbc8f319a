# Open points of the verification chapter, settled and tested

The six points under "Verification", section "Open questions", were settled
in their chapters and each got a bench case (`2d3457b`). Five take the RTL's
behaviour, and one fixes the bound of the idle frame that the RTL meets, so
no case is a listed miss.

## Bench runs

At `2d3457b`, each bench by its own `run.sh`:

    == registers
    pass an unused address inside a domain's range is answered as that domain: zero, not ready in its reset (65 checks)
    pass a high counter word read alone: latched by the last low read of its counter, else as it is (27 checks)
    pass a read of COUNTER_CLEAR returns zero and clears nothing (6 checks)
    pass core events offered during a reg reset are logged in order once it ends (19 checks)
    29 passed, 0 failed
    == link_tx
    pass a new grant during a data frame goes out in the header of the next frame (231 checks)
    pass a new epoch during a data frame goes out in the header of the next frame (231 checks)
    15 passed, 0 failed
    == egress_fifo
    pass almost_full rises two cycles after more than 1,020 words are held, past the four fetched ahead (23219 checks)
    14 passed, 0 failed

| Bench | Cases before | Cases after |
|---|---|---|
| `registers` | 25 passed | 29 passed |
| `link_tx` | 13 passed | 15 passed |
| `egress_fifo` | 13 passed | 14 passed |

## Planted faults

Each fault was planted by `sed` in a copy of `rtl/` and the bench run with
`UNIT_RTL` and `UNIT_OUT` pointing at the copy, as `tests/unit/plant.sh`
does. The faults are not rows of `plant.sh`, which this work does not own.

| Bench | Fault | Result |
|---|---|---|
| `registers` | core range `address < 16'h0168` in place of `16'h0200` | 24 passed, 5 failed (the new unused-address case and four not-ready cases) |
| `registers` | `high_latch_address` reset to `16'h0108` | 28 passed, 1 failed (high word read alone) |
| `registers` | `16'h0180` read as ID | 28 passed, 1 failed (read of COUNTER_CLEAR) |
| `registers` | event synchronizer with `.rst(1'b0)` | 28 passed, 1 failed (events during a reg reset, 7 of 19 checks) |
| `link_tx` | idle and frame headers carry `grant_sent` | 11 passed, 4 failed (the new grant case among them) |
| `egress_fifo` | threshold `WORDS - 3` | 12 passed, 2 failed (the new case, and the 1,020-word case on a corrupted word) |
| `egress_fifo` | threshold `WORDS - 5` | 13 passed, 1 failed (the new case) |

The first form of the `almost_full` case passed the `WORDS - 3` fault: with
one or two words a cycle at random, none of its three fills held exactly
1,025 words written two cycles before the rise, where the two thresholds
differ. The case now makes its first fill one word a cycle, and both
thresholds fail it.

## Not run

The top-level cases were not run for these changes, which touch only unit
benches and documents. The core's event queue of 16 entries, which holds
events during a reg reset, lies in `core_status`, which only the top-level
testbench runs, and no case fills it during a reg reset.

## All unit benches

`tests/unit/run_all.sh` at `26632aa`, 3 min 30 s on the shared machine with
earlier builds of every bench in `build/unit`:

    == front
    43 passed, 0 failed
    ...
    == registers
    29 passed, 0 failed
    14 benches, 0 listed misses, 0 failed

`python3 -m pytest -q model/tests` gave `104 passed`, and `make pins`'
scripts and `scripts/pin_plan.py --check` passed at the same commit.
