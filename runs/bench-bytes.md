# Staging and secded benches on the byte-write bank

The staging bank of `57e74a7` writes data bytes under byte enables and only
reads, XORs and writes back each word's check bits. Both benches still drove
the removed `rmw_error` ports and compiled the removed syndrome and
correction modules, so neither built. They were rewritten from "Staging
memory" and the specification's "Staging bank ports" at `25fe19f`, and the
secded fault of `tests/unit/plant.sh`, which named the removed poison mark,
was replaced at `62e3210`.

## Benches

    tests/unit/staging/run.sh
    tests/unit/secded/run.sh

| Bench | Before (`57e74a7`) | After (`25fe19f`) | Build and run |
|---|---|---|---|
| `staging` | does not build | 23 passed, 0 failed | 1 min 45 s on 3 cores |
| `secded` | does not build | 12 passed, 0 failed | 48 s on 3 cores |

The staging bench gained the write latencies (bytes 2 and check bits 4
cycles after the bank write, clear 2 cycles after the read), the check bits
in the RAM after back-to-back partial writes, six kinds of flips under
single-byte partial writes at gaps 0 to 7, and a check bit carried through
forwarded writes. The secded bench lost the correction by a partial write
and the poison mark, and checks flips between two partial writes and a full
write over flips in a cleared word.

## Planted faults

Row 3 of `tests/mutants/table.csv`, planted by hand with the harness's own
`apply` in a copy of `rtl/` (`UNIT_RTL=... tests/unit/staging/run.sh`):

    140       tag0 <= '{head_valid, head_half, head_word, head_partial, match0 && match1 || match2};
    MISS back-to-back partial writes on one word, every gap, merged check bits in the RAM: gap 0: stored 9a309983d85adb100f, want check bits 95 over 309983d85adb100f
    MISS back-to-back partial writes on one word, every gap, merged check bits in the RAM: gap 1: stored a82d995edf384b7c5f, want check bits e8 over 2d995edf384b7c5f
    9 passed, 14 failed

Writes 1 and 2 cycles behind the one before (gaps 0 and 1) read stale check
bits unless both `match0` and `match1` are set. At gap 2 the fault still
forwards through `match2`, so that gap passes. The bench needed no
strengthening for this row. `scripts/mutants.py run 3` was also run on the
whole tree.

`tests/unit/plant.sh secded staging`:

| Fault | Result |
|---|---|
| check columns of data bits 62 and 63 swapped | 8 of 12 `secded` cases fail |
| old check bits of a partial write taken as zero (new) | 2 of 12 `secded` cases fail |
| bit 12 left out of `bank_of` | 3 `staging` cases fail, then the assertion "a byte of word 300 of half 1 written twice" stops the bench |

## Each new or changed check on a bad input

Copies of the benches with one expectation changed each, against the
unchanged RTL:

| Copy | Expectations changed | Result |
|---|---|---|
| staging 1 | byte, check bit and clear latencies 3, 5 and 3; check bits of back-to-back writes XOR 1; flips in byte 6 taken as kept; forwarded check bit expected one place higher | 17 passed, 6 failed, each named check missed |
| staging 2 | one event expected while writing; event word `w >> 3`; forwarded read expected uncorrected; event half inverted | 16 passed, 7 failed |
| secded 1 | stored word after a full write with data bit 0 flipped; bytes 5 to 7 taken as the only ones replaced; one event expected while writing; the first of two flips kept only in bytes 0 to 2; full write's check bits XOR 1 and one event expected | 8 passed, 4 failed, 96 misses in the single-flip case (72 events while writing, 3 for each of bits 32 to 39) |

## Later RTL

`main` moved on to `3e7c67a` during this work (check bits forced into block
RAM, per-half registers as packed arrays). Both benches, run unchanged with
`UNIT_RTL` on that commit's `rtl/`, pass 23 of 23 and 12 of 12, and the
anchor of row 3 and the secded fault of `plant.sh` still match their lines.

## Not run

The top-level cases were not rerun, since no RTL changed. `make ooc` was not
run. At `57e74a7` its staging step still read the removed
`staging_syndrome.sv` and `staging_correction.sv`, which `74af044` on `main` fixes.
