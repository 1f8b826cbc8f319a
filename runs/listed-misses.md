# Listed misses judged by their figure

A listed top-level case counted as its listed miss whenever its log had a
result line and no design error, whatever its MISS lines said, and a listed
unit case passed on any failure. A wrong block word, notice, register value
or credit fault in one of the six listed top-level cases, or any failing
check of the front bench's `table_queue_overlap`, would have passed CI and
`make release`.

Each row of `tests/top/known_misses.txt` and `tests/unit/known_misses.txt`
now names its figure as an extended regular expression and the ceiling of the
figure's value (its first group). A listed case is a listed miss only when it
shows every miss it counted (the `checks N, misses M` line, or the unit
bench's `FAIL name (M of N checks missed)`), every MISS line matches the
figure, and each value is at most the ceiling. Any other miss fails the run
with the first MISS line that does not match.

## Runs

Planted inputs, each run once and restored:

| input | before | after |
|---|---|---|
| `header_only_p256` with expect word 1 of batch 0 changed to `1122334455667788` | listed miss | `FAIL header_only_p256: a miss other than its listed figure, or worse: MISS header_only_p256: batch 0 word 1: 0000000000000000, expected 1122334455667788` |
| `lane_invert_draining` with the row's ceiling lowered to 4000 ns | listed miss | `FAIL ...: lane_invert detected 4080 ns after the fault by no good frame, bound 4040 ns (listed up to 4000)` |
| front bench output with the `table_queue_overlap` MISS line replaced by a data miss | listed | `fails_only_listed` false |
| front bench output with its FAIL line counting 2 misses where 1 is shown | listed | `fails_only_listed` false |

Unchanged inputs: `lane_invert_draining` alone gives its listed miss at
4,080 ns, and the front bench's output of `make test` at `e4d118a` is
accepted with `table_queue_overlap` at its figure. The lane fault rows had
their two detection figures crossed in their causes (4,071 ns belongs to
`lane_stuck1_draining`, 4,080 ns to `lane_invert_draining`), which the
ceilings now fix.
