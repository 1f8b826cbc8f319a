# Drop in the cycle of the last row group

## Cause

A batch whose last frame ends inside its first narrow value section is
dropped with reason 3 a few cycles after its last offsets word. The cursor
engine can take the batch's last row group in the cycle in which the
parser's restart is high. The engine then sees `row_last` and starts the
readout, but the restart clears the `rows_done` register of `front_groups`
before the pulse leaves it. The parser never sets `prefix_pending` and reads
the next header at once. The dropped batch's readout ends after the next
batch's `batch_start`, so its `bases_valid` rises when it should be low, and
the parser takes that level as the next batch's bases at the next batch's
`rows_done`. The next batch's slices and chunks then go out with the dropped
batch's base table until its own readout rewrites it. Bytes are written twice
and others are lost, and the byte-enable check-bit update leaves wrong check
bits, so blocks are also marked bad. A batch cut in its wide section behind a
narrow-cut one writes its own half twice in the same way before it is
dropped.

A probe of `relative_count`, `bases_valid`, `batch_start` and `rows_done`
in the case below showed the order. The restart came 9 offsets into each
lane's 16 rows. The remaining 6 arrived after it, with no `rows_done`. The
next header followed 9 cycles after the drop, and `bases_valid` rose 2 cycles
after the next `batch_start`.

    PROBE 134827644 batch_drop reason 3
    PROBE 134934304 batch_start
    PROBE 134955636 bases_valid 1
    PROBE 135787584 rows_done
    [136022236] %Error: staging_bank.sv:311: ... a byte of word 14 of half 0 written twice

The front bench's listed miss `table_queue_overlap` ("rows_done stays low
after the group with row_last is taken") had the same cause.

## Fix

`front_groups` holds `row_last` low in a restart cycle. The engine takes such
a group as an ordinary one and abandons the batch at the next `batch_start`,
as it does for a drop during the rows. A last group taken one cycle before
the restart still gives `rows_done`, which the parser sees before it can
leave DROPPING. `front_path` has a simulation assertion that `bases_valid`
stays low from a `batch_start` until that batch's `rows_done`.

## Runs

The cases were written by a scratch script with `model/c2r_model`. Each case
has a batch of 40 to 80 rows in 6 partitions (fixed columns of 1 byte
nullable, 2 bytes and 8 bytes nullable, two variable columns, the second
nullable, tails of 0 to 20 bytes). It is cut inside its first narrow section
and followed by a good batch of the same schema. The cut was made either by
the last frame (`nf`, 64 seeds) or by the stated length (`nb`, 24 seeds).
The `nw` set (last frame, 24 seeds) and the `lw` set (stated length, 24
seeds) each have a narrow cut, then a wide cut, then a good batch. The
top-level testbench was built from the tree before the fix, from the fixed
tree, and from the tree before the fix with the new assertion only, and
`tb_top +case=...` was run on the same folders.

| Build | Folders with a byte written twice | Folders with wrong block words | New assertion |
|---|---|---|---|
| before the fix | 5 of 136 (`nf_10`, `nf_37`, `nf_39`, `nw_3`, `nw_11`) | 3 | not built |
| before the fix, assertion only | as above | as above | fires in those 5 and in `nf_1` |
| fixed | 0 of 136 | 0 | silent |

Only the cut by the last frame shows the fault, because a cut by the stated
length discards the rest of the batch and the readout ends before the next
header. In `nf_1` the stale bases were replaced before any slice was emitted.

The top-level case `narrow_cut_then_batch` of the data path cases (`dc0142b`,
not merged) was run with that commit's testbench on the trees before and
after the fix. Before, the staging banks report 56 bytes written twice and
batch 1 has 26 wrong words (`batch 1 word 25: 5c324b0000000000, expected
5c324b0010000200`). After, it passes with 3,074 checks and no miss.

The front bench (`tests/unit/front/run.sh`) gives 62 passed, 1 failed
(`table_queue_overlap`, "rows_done 0 after a group taken with row_last 1")
before and 63 passed after.

Front end out of context (`flow/ooc/front.sh`, 125 MHz):

| Seed | Before | After |
|---|---|---|
| 1 | 112.27 MHz | 107.30 MHz |
| 2 | 106.15 MHz | 103.66 MHz |
| LUT4 (CCU2C as two) | 17,962 | 17,936 |

The worst paths start at the input pair and end in the parser's checks (8 to
9 ns), as in the README item "Front end out of context". Since `row_last` is
a port of the unit, the new gate is not timed out of context. Both seeds are
lower after the change, by 5.0 and 2.5 MHz, within the seed spread given
there (104 to 114 MHz), and no path of either report passes the new gate.

Not run: place and route of the whole design, so the path from the parser's
restart register through `row_last` into the cursor engine's phase logic is
not timed. Seeds 3 and later were not run out of context.
