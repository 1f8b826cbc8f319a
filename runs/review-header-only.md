# Review of the header-only proposal

The proposal "Header-only batches in block order" (`doc/proposals/header_only.rst`)
and its run record (`runs/header-only-p256.md`) were read at `ad176a7`, whose
RTL is that of `cd224e7`. The cases below were worked through the proposed
design against the RTL it changes (`meta_lane`, `write_watermark`,
`egress_builder`, the block table queues of `c2r_core`, `cursor_engine` and
the parser's FINISH state), with models of the walk and the builder's
holds and top-level runs of four new batches. Nine faults were found. They are rows 75 to 83 of the
design review. The verdict is to build with the fixes listed, once row 79
is settled.

## Findings

| Row | Failing case | Severity | Fix | Test or run |
|---|---|---|---|---|
| 75 | Rate of batches in block order. Every block completes from the start of the slices, so the builder follows the whole slice phase, and with blocks of 2 to 3 words a later hold starts at the block's end rather than at 32 words. The model puts the slice phase of header_only_p256 at 1,265 cycles (92 holds, 787 held cycles) against the proposal's 860. For 2,048 rows of four empty strings in 256 uniform partitions (8-byte rows), 2,572 input words at one a cycle and a slice phase of 2,600 cycles give about 5,200 cycles a batch and 0.74 GB/s, since the parser reads the next header only after the slices. | must fix before build | In block order the builder follows the batch only until the first frame is written and reads the rest after the seal. The model then gives the 8-byte batch a slice phase of 1,033 cycles with one hold, about 3,630 cycles a batch and 1.06 GB/s. | planned: header_only_8_uniform in `make fullrate` |
| 76 | First block in one stream of one lane: 2,048 rows of one empty string, partition 0 in every eighth row (lane 0, even lane rows), the rest uniform over 1 to 255. Block 0 grows by a word every 8 cycles. The first hold starts at 4 readable words and ends at the limit it started with, and a later hold waits for 32 words or the block's end (64 words), so the eighth word of the first frame waits for the second hold. Model of the proposal 4,317 ns. The RTL misses too: 3,590 ns, and 4,231 ns with partition 1 in place of 1 to 255. | must fix before build | The first hold's threshold of 4 words applies until the batch's first frame has 8 words. On a copy of the RTL the P = 2 batch passes at 1,843 ns, and the header-only CI cases keep their latencies. The model of the proposal with the fix gives 1,928 ns. | planned: top-level cases of both batches, `tests/unit/egress` (a slow first block) |
| 77 | Strict alternation with the group gate. As in row 76, with lane 0's odd lane rows in partitions 252 to 255. Lane 0's stream 1 waits for group 63, written in cycle 73, and stream 0, which holds block 0, waits for it after its first row. Model 4,893 ns, and 2,504 ns with the fix of row 76. | must fix before build | A lane may take from one stream while the other waits for its group, and `write_watermark` keeps a bound for each stream: its oldest row not landed, else the end of its last landed row, else, before its first take, the base of the first group the readout has not written. Model 1,928 ns. The rule passed a check of 30 random batches in the model, and a planted bound one group too high failed 30 of 30. | planned: the Murphi model of the proposal with streams out of turn, the `write_watermark` shadow-list assertion, a top-level case of this batch |
| 78 | `block_order` is held until `batch_end`, and `write_watermark` takes it. The last slice of a batch is taken at `batch_end` (cycle 607 of header_only_p256 today), its set lands about 13 cycles later, and the builder follows the half until a cycle after the seal. In those cycles the watermark would release the queue of row starts in walk order by the row-order rule, one landed entry a lane at a time, and keep the largest inside the builder's block. A landed row of one lane can then lift the watermark over a lower row of another lane that has not landed. | must fix before build | `write_watermark` latches block order at the first take after its restart and keeps it until its next restart. | planned: the shadow-list assertion of `write_watermark` kept until the seal, `tests/unit/egress` (landings after `batch_end`) |
| 79 | Floorplan with the upgrade. The proposal puts about 3,180 LUT4 into the front region. With the region figures of "Floorplan" (section Regions), front and cursors would hold 27,160 + 3,180 LUTs and the upgrade's tenth of about 6,060 in 38,368 sites, 95% against the pre-place limit of 90% (85% today), and the front region alone 80.4% against 80%. The regions cover all 83,640 LUT sites, and the scatter region is already at 112% of its limit. | blocking | None in the proposal. The lane logic must come down to about 1,480 LUT4 for the front region's share (the sketch has 3,150 for four lanes), or a redrawn region plan must pass the pre-place checks with block order and the upgrade's tenth. | planned: pre-place checks of `flow/floorplan/units.py` on a netlist with block order |
| 80 | Chain store sites. The front region uses 44 of its 44 EBR sites, so the four chain stores would sit right of the staging banks (x 91 to 114), 57 or more columns from the lanes (x 2 to 34). Both legs of a stream's walk pass through the store without its output register: the row walker's compare and select to the store's address, and the store's output (4.07 ns clock to output) to the row walker. The out-of-context figures (140 to 144 MHz) have the store beside the lane. | must fix before build | The front region takes four of the eight EBR sites that the ingress rectangle leaves unused, the chain stores are fixed beside their lanes, and the walk is timed in a whole-design run before the lanes' RTL is written. | planned: `make seeds` with the regions, the site check of the pre-place script |
| 81 | The 1,469 ns of header_only_p256. With the take in cycle 77 the first block is valid in cycle 82 (walk, table read, push, pop), the hold is decided in 82 and `crossbar_hold` is high from 83, and the first read follows in 87. The proposal counts the hold from 82. | minor | The first FIFO write is in cycle 96 and the eighth word in 100, 1,480 ns after the last input word, a margin of 520 ns. | header_only_p256 under the latency check once block order is built |
| 82 | Chain build, port B. In cycle c + 1 port B writes byte 0 of the word at the old tail, which port A's read-before-write gave in cycle c without an output register. The store's output then reaches its own port B address through the select of the head word or the old tail in one cycle. The timing section says that port B is driven from registers and lists no such path. | minor | The path is listed and timed in the lane's out-of-context run. It stays between one EBR and one LUT. | planned: out-of-context run of the front end |
| 83 | First occupied block in a late group: as row 76 with partitions 0 to 199 empty, partition 200 in lane 0's even lane rows and the rest uniform over 201 to 255. The readout writes group 50 in cycle 60, so block 200's stream starts in cycle 74 and gives a row every two cycles. Model of the proposal 4,765 ns, and 2,376 ns with the fixes of rows 76 and 77. The RTL gives 4,911 ns, and 2,524 ns with the fix of row 76. | must fix before build | The cursor engine reads out only the groups that a row has written since the last readout or scrub, as it already stops at the highest. A group without rows has a total of zero and leaves the running base as it is. The first occupied group's bases then come 10 cycles after `rows_done`, and the proposal's group gate compares with the highest group written instead of a count. The model gives 1,928 ns, the figure of the same batch with partitions 0 to 199 removed. | planned: a top-level case of this batch, `tests/unit/cursor` (readout with gaps), `make model` with the cursor model's readout rule changed |

## First block of header_only_p256 recomputed

The proposal's cycle counts were reproduced with its own assumptions (group
g written in cycle 10 + g, a slice taken 14 cycles after its group, a set
landed 13 cycles after its take and seen by the watermark 4 cycles later),
with the lanes' streams walked in strict alternation on the batch that
`model/make_cases.py` writes for the case. The steps after the take follow
`egress_builder.sv`.

| Step | Proposal, cycle | Review, cycle |
|---|---|---|
| first slice taken | 24 | 24 |
| last slice of the rows below byte 40 taken | 32 | 31 |
| watermark over the first frame (40 bytes) | 49 | 48 |
| egress takes the batch | 77 | 77 |
| first block valid in the builder | | 82 |
| `crossbar_hold` high | 82 | 83 |
| first read | 86 | 87 |
| first FIFO write | 95 | 96 |
| eighth FIFO word | 99 | 100 |
| first block header at the pins | 1,469 ns | 1,480 ns |

The take is on the path, and the watermark has 34 cycles to spare. The walk
needs some cycles after `block_order` is set in cycle 10 before its first row
is loaded (first group, occupancy, head read, row load), which the 14 cycles
counted from group 0 leave out. This case hides them behind the take, but
header_only_p1 and header_only_p2 have their take in cycle 14 and would pay
them.

## Runs

Four batches were written outside the repository by a script that calls
the reference model's `make_batch` (header-only, one non-nullable empty
string, 2,048 rows), and run on the top-level testbench at `ad176a7`:

    JOBS=4 tests/top/run_cases.sh build/review/cases/review_one_stream_p2 \
        build/review/cases/review_one_stream_p256 header_only_p256
    FAIL .../review_one_stream_p2: MISS review_one_stream_p2: batch 0: first block 4231 ns after its last input word
    FAIL .../review_one_stream_p256: MISS review_one_stream_p256: batch 0: first block 3590 ns after its last input word
    checks 1088, misses 1, bad egress frames 0, stray words 0, new epochs 0

Both fail on the latency alone. The fix of row 76 was tried on a copy of
`rtl/` under `build/review/tree`, where `egress_builder` counts the words
issued since the take and keeps the first hold's threshold of 4 words until
8 are issued:

    TOPTB_TREE=$PWD/build/review/tree JOBS=4 tests/top/run_cases.sh ...
    pass .../review_one_stream_p2 (1088 checks, 1 batches measured, worst 1843 ns, 0 exempt around faults)
    FAIL .../review_one_stream_p256: MISS review_one_stream_p256: batch 0: first block 3590 ns after its last input word

The batches of rows 77 and 83 were run on both trees in the same way,
first at `ad176a7`, then on the copy:

    FAIL .../review_late_first_block: MISS review_late_first_block: batch 0: first block 4911 ns after its last input word
    FAIL .../review_late_first_block: MISS review_late_first_block: batch 0: first block 2524 ns after its last input word

First block after the last input word, in ns:

| Case | RTL at `ad176a7` | copy with the first-frame threshold |
|---|---|---|
| review_one_stream_p2 | 4,231 | 1,843 |
| review_one_stream_p256 | 3,590 | 3,590 |
| review_late_sibling | 3,590 | 3,590 |
| review_late_first_block | 4,911 | 2,524 |
| header_only_p1 | 1,070 | 1,070 |
| header_only_p2 +ppm=-80 | 1,182 | 1,182 |
| header_only_late_p2 +seed=23 | 1,211 | 1,211 |
| header_only_nulls_p3 +ppm=30 | 1,590 | 1,590 |
| header_only_p256 (listed) | 7,204 | 7,204 |

review_one_stream_p256 and review_late_sibling keep their figure because
the egress takes them only after their 256 block table entries have drained
(cycle 269 in header_only_p256), when block 0 already holds more than 8
readable words.

## Models

The models are Python scripts under `build/review` (not committed). `walk.py`
gives the takes of the proposed walk and the watermark of the proposed rule.
`phase.py` adds the builder's hold rule, with the takes stopped while
`crossbar_hold` is high and a set's pop held during a hold (6 cycles from
the take to the pop at the earliest, 7 from the pop to the landing).
`free.py` is the same with the fixes of rows 76 and 77, and checks in every
cycle that no row start below the watermark belongs to a row that has not
landed. None of them models the walk's bubbles, so their figures are early.

They were held against the RTL on batches that the proposed walk takes in
the same order as the present one. `phase.py` gives header_only_p1 at
1,074 ns (1,070 ns measured) with a slice phase of 771 cycles (721 in
`runs/header-only-p256.md`), review_one_stream_p2 at 4,232 ns (4,231 ns),
and with the first-frame threshold 1,842 ns (1,843 ns). The check of
`free.py` passed 30 random batches (1 to 2,048 rows, six skews, prefixes of
2 to 16 bytes, some with a partition in one stream and its sibling in the
last group), and failed all 30 with a waiting stream's bound taken one
group too high.

| Batch, model | Proposal as written | Fixed |
|---|---|---|
| header_only_p256, first block | 1,480 ns | 1,480 ns |
| header_only_p256, slice phase | 1,265 cycles | 521 cycles |
| 8-byte rows, 256 uniform, slice phase | 2,600 cycles | 1,033 cycles |
| partition 0 in one stream, first block | 4,317 ns | 1,928 ns |
| the same, sibling stream in group 63 | 4,893 ns | 1,928 ns |
| late first block (row 83), fixes of rows 76 and 77 | | 2,376 ns |
| late first block, readout of written groups only | | 1,928 ns |

The fixed column has the fixes of rows 75 to 77, and the last line also
that of row 83, modelled as the same batch with the empty partitions 0 to
199 removed, which is what a readout of written groups only gives. A first
block in one stream of 2-byte rows is the slowest that the two-stream walk
allows, and it keeps only about 70 ns of margin with every fix.

## Cases worked without a fault

One and two partitions walk each lane in row order, as the proposal says. A
single partition of 2,048 rows of 9 bytes takes all three slices of a row in
turn, and a stream needs a new row only every six cycles. A drop in the
partition-ID section clears `chain_groups` with the lane's restart, and in
FINISH the parser drops only for oversize, which the 34,560-byte bound rules
out, since `fault_pending` comes only with a pair taken while walking. A core
reset clears the flags and walkers, and an rx flush drops only a batch that
is still being read. The next batch's chains cannot be built while a batch is walked, because the
parser leaves FINISH only with every lane's `emit_done`, and the table banks
of the two halves are apart. A full-size batch after a header-only one
waits for empty table queues as today. Full write queues stop every set,
so the emitter waits with its streams in turn and rows still land in take
order. A lane with no rows has the bound 65,536, and a lane with one row
has an empty stream that counts as done. In the four table banks the
cursor engine's lane i carries partition 4g + i, so each queue writes one
bank, and the clear at the grant and the walk read by `partition[1:0]`
work as proposed. The work gate counts the same slices as today.

The DP16KD modes exist as the proposal uses them. The Trellis database has
`WRITEMODE_A` READBEFOREWRITE (bit F101B0 of the EBR tiles) and 18-bit
widths, Yosys's `lattice/brams_16kd.txt` maps read-before-write as old data
with 9-bit bytes, and `brams_map_16kd.v` drives ADA1 and ADA0 with the byte
enables in 18-bit mode. The gate-level model `tests/gate/dp16kd.v` follows
the same rules, but the RTL testbench would run a behavioural store, as for
the cursor store, so only `make gate` exercises the primitive.

The budget of the whole device holds: 186 of 208 EBR, and about 69,500 of
83,640 LUT cells before the upgrade. The regions are the limit (row 79).

## Verdict

Build with the fixes of rows 75 to 78 and 80 to 83, once row 79 is settled.
No fault was found in the chain build, the ports of the chain store or the
four table banks, and the proposal's rule of the two oldest rows held in
every case worked with strict alternation. Row 76 is a fault of today's
builder and should be fixed whatever is decided. The batch of row 83
misses 2 us in row order too (4,911 ns, and 2,524 ns with the fix of row
76). Row 79 is settled when a trimmed lane sketch and the region plan pass
the pre-place checks with the upgrade's tenth.

If it cannot be settled, block order should not be built. The rows of a
header-only batch without a nullable column are all zero bytes (every
value is empty, so every length is zero), and a half starts every batch
all zero, so such a batch could skip its slices and be sealed at its
commit. With the four table banks alone, header_only_p1, header_only_p2
and header_only_p256 would then leave their first blocks on the path of a
sealed batch, about 1.4 to 1.5 us after the last input word for
header_only_p256 by the measured steps. That costs the 6 EBR and about 120
LUT4 that the proposal gives for the table banks, and a change to the
parser's FINISH state. Header-only batches with a nullable column and many
partitions would stay a listed miss.

## Not checked

The models are not the RTL. Walk bubbles, the walk's start after
`block_order`, and the egress FIFO's room are left out, and the pop rule
during holds is a simplification. The floorplan figures of row 79 are those
of the floorplan chapter, which predate the write queues. No netlist with
block order exists, so rows 79, 80 and 82 are arithmetic and reading only.
The fixes of rows 75, 77 and 78 were not run on RTL. The top-level runs
used the default seed of each case.
