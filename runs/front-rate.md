# Validity bitmap rate of the batch path front end

The figures come from Verilator runs of `front_path` alone on batches made by
the reference model (`c2r_model.workloads`), with an ideal cursor engine
(bases 20 cycles after `rows_done`) and a crossbar that is always ready. That
harness is not part of the repository, and every staged byte was compared with
the model's row blocks. Bitmap cycles count the walk and section-change cycles
spent in validity bitmap sections, and the batch figure runs from the first
header word to `batch_end`.

Before the change a lane merged its null bits into the ring byte by
read-modify-write, one ring word of four rows a cycle, so a bitmap word of 128
rows cost 8 cycles. The bitmaps are now written as 32-bit planes, one word a
cycle, and each finished null byte is merged into the ring in the background.

| Batch | Rows | Nullable columns | Bitmap words | Bitmap cycles a word, before | after | Batch cycles a word, before | after |
|---|---|---|---|---|---|---|---|
| narrow_mixed_8 | 2,048 | 3 | 48 | 8.06 | 1.06 | 1.504 | 1.278 |
| 20 one-byte and 4 four-byte columns, 2 variable, all nullable | 1,220 | 26 | 260 | 7.80 | 1.12 | 1.682 | 1.308 |
| 64 one-byte columns, all nullable | 882 | 64 | 448 | 8.14 | 1.21 | 1.837 | 1.078 |

The remaining cost above one cycle is the cycle between sections (one in
seven words for 882 rows) and, with more than two null bytes, waits for the
merge of the byte two places earlier, which shares the plane set. A merge
takes eight cycles for each 32 rows of a lane and about ten cycles to start,
against eight bitmap sections for the next byte, so short batches with many
null bytes wait a few cycles for each byte.
