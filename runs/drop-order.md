# Drop reason of a batch with several faults

The specification and the reference model gave the lowest reason code, while
`batch_parser` drops a batch at the first fault it finds. The model's
`check_batch` now walks the sections word by word and returns the first
fault, with the tie rules of "Specification", section "Malformed input"
(`ccd0f82`). The RTL was not changed.

## Model

`python3 -m pytest -q model/tests` gives `104 passed`. The new file
`model/tests/test_drop_order.py` holds twelve cases. Run against the model
before the change, five of them fail (partition or offsets ahead of a long
length, the length and a partition ID in one word, a cut stream against a
bad offset, oversize ahead of a long length). The first version of the new
size check counted the narrow fields twice. The front bench caught it on
`tx_reset_mid_drain` (`expected end 0 sequence 0 reason 6`), and the case
`test_exact_half_with_narrow_columns`, added for it, fails on that version.

`model/make_cases.py` writes the same 34 case folders byte for byte
(`diff -r` against a copy written before the change), so the top-level cases
were not run again.

## Against the RTL

The `front` bench (`tests/unit/front/run.sh`, 43 passed, 0 failed) was then
driven with a case file of the two-fault batches of the pytest file, written
by a scratch script from `expect.py`'s `pairs` and `outcome`:

    python3 drop_order_front.py build/unit/front/drop_order_cases.txt
    build/unit/front/obj/tb +verilator+quiet +cases=build/unit/front/drop_order_cases.txt

| Batch | Model | RTL |
|---|---|---|
| partition ID, then a broken offset | 4 | 4 |
| partition ID, stated length one word long | 4 | 4 |
| broken offset, stated length one word long | 5 | 5 |
| stated length ends before a bad partition ID | 3 | 3 |
| stated length ends inside the word of a bad partition ID | 3 | 3 |
| stated length ends at the last ID word, which holds a bad ID | 4 | 4 |
| stream cut 2, 3 and 4 words into the offsets, bad offset in word 3 | 3, 3, 5 | 3, 3, 5 |
| bad format, header field and partition ID | 2 | 2 |
| bad header field and partition ID | 3 | 3 |
| oversize, stated length one word long | 6 | 6 |
| oversize, one word more than stated | 6 | 6 |
| stated length ends inside the offsets of an oversize batch | 3 | 3 |
| oversize with a bad partition ID | 4 | 4 |

All 17 batches passed. The bench's closing check of two resets failed, as
expected, because the file holds no reset case.

A second file cut the stated length 1 to 96 words into the 1-byte column
that follows the offsets of an oversize batch (P = 2 and P = 256). The RTL
reported reason 3 for all 18, while the model reports 6. The bench's
behavioural cursor engine takes groups in 75% of the cycles and gives the
bases 40 cycles after `rows_done`, so the parser runs far ahead of the
bases. This is the window that the specification leaves free.

Not run: the top-level cases (no case file changed), and the window above
with the real `cursor_engine`.
