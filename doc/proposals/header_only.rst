Header-only batches in block order
==================================

This chapter is a design proposal. Of its parts only the block table banks
are built (see "Egress", section Block walk). Block order is not built, and
the other chapters, the RTL and the tests describe the design without it.

A batch whose slices are all complete when its readout starts has them
written in block order. Each metadata lane links its rows into a chain for
each partition while the partition IDs arrive. After the cursor engine has
written the bases of a partition's group, each of the lane's two streams of
rows emits the rows of that partition in row order, every slice of a row in
turn, and moves on to its next partition. The write watermark then follows
the lowest address that any lane may still write, so the egress finds the
first blocks of the batch complete a few cycles after their slices are
taken, whatever the partitions of the rows. The block table queues drain
into four table banks, one a lane, so the table of a batch with 256 occupied
partitions is complete two cycles after the readout rather than 195 cycles
after it.

With these changes the first block of ``header_only_p256`` is estimated to
leave 1,469 ns after the batch's last input word, against 7,204 ns measured
and the limit of 2,000 ns. Batches that keep row order are unchanged,
apart from an earlier seal where many partitions are occupied.

Block order
-----------

The front end chooses the order of a batch's slices once, when the readout
of the batch writes its first base. ``batch_parser`` sets ``block_order``
for the batch when the conditions below hold in that cycle, and holds it
until ``batch_end`` or a drop. The four ``meta_lane`` instances and
``write_watermark`` take the flag.

.. list-table:: Conditions for block order
   :header-rows: 1

   * - Condition
     - Reason
   * - the parser is in FINISH, so every section of the batch has been read
     - every slice is then complete and the lanes may emit them in any order
   * - ``null_busy`` is low in every lane
     - the merge of the last null byte has written the ring
   * - the prefix has at most four slices
     - the ring holds four slices of a row

A batch meets the first condition when its last section fixes its row
sizes and every value buffer is empty, which is a header-only batch with or
without validity bitmaps and a prefix of at most nine bytes. A batch of a
few rows whose narrow sections are read before the readout starts also
meets it. Other batches of narrow, wide or variable columns are still
reading their value buffers when the bases arrive and keep row order, as do
all the workloads of the full-length rate runs.

A batch in block order has at most 2,048 rows of at most 16 bytes, and at
most 256 paddings of 7 bytes, so it needs at most 34,560 bytes and its bases
never report oversize. No drop of such a batch can follow its FINISH apart
from a core reset, because the link marker and every check of the parser
apply to words that are still to be read.

Partition chains
~~~~~~~~~~~~~~~~

Each lane splits its rows into two streams by the parity of the lane row
(row r is lane row r / 4), and keeps one chain for each stream and
partition. The chains are held in a block RAM of the lane,
``chain_store``, a DP16KD used as 1,024 words of 18 bits. It is
instantiated as the cursor engine's block RAM is, with ADA1 and ADA0 as the
byte enables of the 18-bit mode and port A in read-before-write mode.

.. list-table:: chain_store
   :header-rows: 1

   * - Address
     - Byte 0 (9 bits)
     - Byte 1 (9 bits)
   * - lane row q, 0 to 511
     - next lane row of the same stream and partition
     - unused
   * - 512 + 256 s + p, stream s, partition p
     - tail, the last lane row of the chain
     - head, the first lane row of the chain

Beside it, each stream has an occupancy word of 16 bits for each group of 16
partitions in LUT RAM (``chain_occupancy``, 2 x 16 words) and a flag for each
group in flip-flops (``chain_groups``, 2 x 16). The flags are cleared by the
lane's restart and reset. A word whose group flag is low is read as zero, as
in the egress builder's block table.

The chains are built as the partition-ID section is written, one row a lane
a cycle. For row q of partition p in stream s:

.. list-table:: Chain build
   :header-rows: 1

   * - Cycle
     - Port A
     - Port B
     - Occupancy
   * - c
     - writes q into the tail byte of word 512 + 256 s + p in
       read-before-write mode, which returns the old tail
     - the write of the row before, see below
     - reads the bit of (s, p) and sets it
   * - c + 1
     - the lane's next row, if any, which is in the other stream
     - writes q into the head byte of the same word if the bit was clear,
       otherwise into byte 0 of word old tail
     -

Rows of one stream arrive at least two cycles apart, so the tail written in
cycle c is read by the next row of the stream in cycle c + 2 or later
without a bypass. In any cycle port A addresses a word of one stream's
partition table and port B a row word or a head byte of the other stream, so
the two ports never address one word. The partition store itself is written
as today.

Emission
~~~~~~~~

In block order the emitter walks the chains instead of counting rows.

.. list-table:: Walk of one stream
   :header-rows: 1

   * - Unit
     - Work
   * - partition walker
     - takes the lowest group with its flag set and the lowest bit of its
       occupancy word, one partition a cycle at most, as the egress builder
       walks the block table, and reads the head and tail of the partition
       on port B. The two streams use port B in alternate cycles. Heads and
       tails wait in a queue of two for each stream.
   * - row walker
     - holds the current lane row. In the stream's cycle it reads the next
       row on port A and registers it, and a cycle later selects the next
       row or, when the current row equals the tail, the head of the next
       queued partition. The two streams use port A in alternate cycles.
       The read is made for the row last loaded even when that row has
       already been emitted, and its data then goes straight into the
       current row.
   * - emitter
     - takes rows from the two streams in strict alternation and emits all
       slices of a row in turn, slice 0 first. It waits when the stream due
       has no row ready, and takes from one stream alone only once the other
       is done. It reads the partition, relative, variable and ring stores at
       the row as it does in row order.

Each stream steps once in two cycles, so a lane still emits one row a cycle
apart from a bubble at some changes of partition, and the two streams of a
lane differ by at most one row. The lane sketch of Cost was simulated on 47
batches of 1 to 512 lane rows, in one, two, skewed and 256 uniform
partitions, of 1 to 3 slices a row, with stalls of the emitter and groups
written one a cycle. Every row was emitted once, each stream in order of
partition and row, the streams strictly in turn and no row before its
group. Planted faults of an open gate and of a turn given to the stream
that is not due failed 59 and 67 checks.

.. list-table:: Emission of one lane in the sketch
   :header-rows: 1

   * - Lane rows, partitions
     - Cycles for the rows
     - Cycles for the first 8 rows
   * - 512, 256 uniform
     - 533
     - 9
   * - 512, one
     - 513
     - 9
   * - 512, skewed
     - 537
     - 8
   * - 300, 256 uniform
     - 329
     - 9

Every slice of a batch in block order is complete, so the emitter does not
use its completion flags, and it counts the lane's rows down for
``emit_done``.

A row is emitted only once its group of four partitions has been written
into the base tables. ``front_path`` keeps ``bases_group``, the number of
groups that the readout of the current batch has written (from
``base_write`` and ``base_group``), cleared by ``batch_start``. Each row
walker registers, beside its row, whether the row's partition lies in a
written group. The readout writes groups in order from the tenth cycle after
``rows_done``, so a lane can start on partitions 0 to 3 about 63 cycles
before ``bases_valid`` in a batch with 256 partitions. In row order the
emitter still waits for ``bases_valid``.

Write watermark in block order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within a stream the rows lie in increasing address order, because the
partitions are walked in increasing order and the rows of a partition lie in
its block in row order. ``write_watermark`` keeps, for each lane, the start
of every row that has been taken and not yet landed (written at the take of
its last slice), and the ends of the two rows landed last. Every row of a
batch in block order has the prefix size, so a row's end is its start plus
``prefix_bytes``. A row has landed when its last slice has, by the set queue
and ``set_done`` as today.

For each lane it takes the two oldest rows in take order that have not
landed. Where fewer than two have been taken, it takes the rows landed last
in their place. The lane's bound is the lower of the two values, the start of
a row that has not landed or the end of one that has, or 65,536 once every
row of the lane has landed. The watermark is the lowest bound of the four
lanes, and it only rises.

The rule holds for these reasons.

- While both streams have rows, the two oldest rows of a lane that have not
  landed belong to different streams, because the emitter alternates
  strictly and rows land in take order.
- Every later row of a stream starts at or above the start of the stream's
  oldest row that has not landed, or above the end of its last landed row.
- Once a stream is done, every later row of the lane belongs to the other
  stream, and the lower of the two values is still a bound for it.

A behavioural check of the rule over 3,300 random batches, with random
stalls and landing delays, found no row byte below the watermark before it
had landed (run record of the header-only batch of 256 partitions). The
same check failed 144 of 300 batches with the lane's last landed end alone
as its bound, and 111 of 300 when a stream was taken out of turn.

So every byte below the watermark that belongs to a row has been written,
and bytes that belong to no row are padding, which the half holds as zero.
The bound is found in as many register stages as the release of row groups
(the lane values, the lane bound, a pair minimum and the minimum), so the
watermark follows a landing by the same number of cycles. The two values of
each lane are registers, loaded from the queue at the next state of its
pointers, so the lane bound is one compare of two registers. In block
order the builder's ``block_end_bytes`` is not applied, because the
watermark never passes a byte that is still to be written. The watermark
may then cover several blocks, and one hold of the builder reads them all.

The take side marks the last slice of a row with a count of the slices of
the row instead of the pass counts. A lane has at most one row in a set and
at most 32 sets are outstanding, so the queue of 32 rows a lane cannot
overflow in block order and ``lost`` is never set. ``rows_landed`` rises
once every lane's rows have landed.

Block table banks
~~~~~~~~~~~~~~~~~

The block table of each half is split into four banks by partition modulo
4, so lane i of the cursor engine writes only bank i. Each of the core's
four queues writes its head into its own bank in every cycle in which it
holds an entry of the filling batch, with no pick among the queues. The
queues keep their depth of 64, their epochs and their discard of a dropped
batch's entries.

.. list-table:: Table path
   :header-rows: 1

   * - Item
     - Single table
     - Proposed
   * - writes into the table
     - one a cycle, lowest lane first
     - four a cycle, one a bank
   * - ``table_write``, ``table_partition``, ``table_entry``
     - 1, 8, 42 bits
     - 4 x 1, 4 x 6, 4 x 42 bits
   * - table of a half
     - 512 x 42 in two EBR for both halves
     - four banks of 2 x 64 x 42, two EBR each
   * - occupancy word of a group of 16 partitions
     - one LUT RAM word of 16 bits
     - four LUT RAM nibbles, one a bank, each with its own group flags
   * - walk read
     - the table at ``{half, partition}``
     - bank ``partition[1:0]`` at ``{half, partition[7:2]}``, selected by
       the registered partition of the read
   * - last entry of a readout written
     - a cycle for each occupied partition after the first entry, up to 256
     - 2 cycles after the readout's last entry

Batch control's view of the bases (``control_bases_valid``) and the seal
keep their rules and see every queue empty sooner. The hold of the next
batch's first row group, which waits for empty queues, ends 2 cycles after
the readout when the batch fills, instead of up to 256 cycles after it, and
at most 66 cycles after the grant when the batch waited for its half.

The banks are built with two differences. The lane's entry is selected into
a register ahead of the block queue, because the block RAM output and the
select leave no time for the queue's write, so every table read reaches the
block queue a cycle later. Every entry of a readout is queued and written,
empty ones too, so that no lane keeps an occupancy nibble from an earlier
batch, and the last entry is written three cycles after it leaves the
engine.

First block of header_only_p256
-------------------------------

The measured steps are those of the run record of the header-only batch of
256 partitions (``runs/header-only-p256.md``, ``cd224e7``). Cycles are counted
from ``rows_done``, and one core cycle is 10.67 ns.

.. list-table:: First block, measured and proposed
   :header-rows: 1

   * - Step
     - Measured, cycle
     - Proposed, cycle
     - Source of the proposed figure
   * - last input word at the pins to ``rows_done``
     - 323 ns
     - 323 ns
     - unchanged
   * - bases of partitions 0 to 3 in the base tables
     - 10
     - 10
     - readout of group 0
   * - first slice taken by the crossbar
     - 87
     - 24
     - the measured 14 cycles from the bases, counted from group 0
   * - last slice of the first frame's rows taken
     - 598 (row 2,016)
     - 32
     - 8 rows on the slowest lane, in 9 cycles as in the sketch
   * - watermark over the first frame
     - 621, over block 1
     - 49
     - measured 13 cycles to landing and 4 to the watermark
   * - ``bases_valid``
     - 73
     - 73
     - unchanged, 64 groups
   * - table complete, batch control sees the bases
     - 268
     - 76
     - four banks
   * - egress takes the batch
     - 269
     - 77
     - measured 1 cycle
   * - first hold
     - 595, second 623
     - 82
     - walk, table read, block queue and hold rule after the take
   * - eighth egress FIFO word
     - 637
     - 99
     - measured 4 hold cycles, 9 to the FIFO and 4 for eight words
   * - first block header at the pins
     - 7,204 ns
     - 1,469 ns
     - measured 86 to 90 ns after the eighth word

The margin is 531 ns. The slowest lane's 8 rows come from the batch of the
case (blocks 0 to 2 hold rows 510 to 1,929, 49 to 2,016 and 11 to 1,789),
with each lane's streams walked as above. The path after the take is that
of a sealed batch (14 cycles from the take to the first FIFO write) with the
hold's 4 cycles added.

Without the start on written groups, the slices would start from
``bases_valid`` and the watermark would cover the first frame at about cycle
112. With up to one more hold for the blocks that complete after the
first, the eighth FIFO word would follow at about cycle 136 and the header
would reach the pins at about 1,864 ns, a margin of 136 ns.

Other header-only cases
~~~~~~~~~~~~~~~~~~~~~~~

In ``header_only_p1`` and ``header_only_p2`` each lane holds rows of one
partition, and the alternation of its two streams gives them in row order,
so the slices are taken in the same cycles as today. The rule of the two
oldest rows needs the same rows landed as the release of row groups (7 a
lane for ``header_only_p1``, 14 on lanes 0 and 2 for ``header_only_p2``),
and its stages are as many, so these cases are expected to keep their
latency (1,070 ns for ``header_only_p1``). In ``header_only_late_p2`` lane 3
emits the batch's last row among the rows of partition 0 of its stream,
which makes block 0 complete earlier and leaves the first frame, rows 0 to
27, as today. ``header_only_nulls_p3`` (64 rows of three slices, 3
partitions) needs 2 rows a lane, 6 slice cycles, instead of the last pass of
all three. Its watermark would cover the first frame about 31 cycles
earlier, and its first block would leave at about 1,260 ns against 1,588 ns.

Changes by unit
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``batch_parser``
     - ``block_order`` flag, set as above and passed to the lanes and to
       ``write_watermark``. In block order the emitter enable follows
       ``bases_group`` instead of ``bases_valid``.
   * - ``front_path``
     - ``bases_group`` from ``base_write`` and ``base_group``, one register
       for the four lanes
   * - ``meta_lane``
     - ``chain_store``, ``chain_occupancy`` and ``chain_groups``, the chain
       build on ``LANE_PID`` commands, two partition walkers and two row
       walkers, the emitter's block order mode
   * - ``write_watermark``
     - in block order the row queue holds the start of each row, and the
       lane values, lane bounds and their minimum follow it. The last slice
       of a row is found by a count of its slices.
   * - ``c2r_core``
     - four table writes a cycle, one from each queue, ``queues_empty`` and
       ``control_bases_valid`` over the four
   * - ``egress_builder``
     - four table banks and four occupancy nibbles, the bank select of the
       walk read

The crossbar, the staging banks, the cursor engine, batch control and the
credit path do not change. Once the change is built, "Batch path" (sections
Slice rule and Early release), "Egress" (Block walk and Following the
writes), "Cursor engine pipeline" (the block table queues) and "Rate and
latency budget" (followed batches and the misses) change with it.

Cost
----

Two parts were written as sketches in SystemVerilog outside the repository
and synthesized alone with ``synth_ecp5 -nowidelut`` (Yosys 0.69): the chain
logic of one lane (build, occupancy, two partition walkers, two row walkers,
the group gate and the emitter's alternation) and the bound logic of four
lanes with their row queues. The lane sketch was simulated in Verilator
against the order rules (47 batches, see Emission), and the bound sketch was
not, so the sketches give sizes and paths, not a checked design. The other
figures are estimates from the structures above. LUT4 are counted as
``flow/unit_sizes.py`` counts them (CCU2C as two LUT4, DPR16X4 as four).

.. list-table:: Sketches
   :header-rows: 1

   * - Sketch
     - LUT4
     - CCU2C
     - DPR16X4
     - Flip-flops
     - DP16KD
     - LUT4 by unit
   * - chain logic of one lane
     - 681
     - 38
     - 8
     - 371
     - 1
     - 789
   * - bounds of four lanes, with their queues of row starts
     - 855
     - 208
     - 120
     - 520
     - 0
     - 1,751

.. list-table:: Cost by unit
   :header-rows: 1

   * - Unit
     - LUT4 by unit
     - Flip-flops
     - EBR
     - Source
   * - ``meta_lane``, four lanes
     - 3,150
     - 1,480
     - 4
     - four times the lane sketch
   * - ``write_watermark``
     - 1,500
     - 520
     - 0
     - the bounds sketch less the queue of row ends that the unit has today
   * - ``batch_parser`` and ``front_path``
     - 30
     - 10
     - 0
     - estimate
   * - ``c2r_core`` table queues
     - 0
     - 150
     - 0
     - estimate, four write registers in place of one and no pick
   * - ``egress_builder``
     - 120
     - 100
     - 6
     - estimate, bank select and occupancy nibbles
   * - total
     - 4,800
     - 2,260
     - 10
     -

The design would grow from 58,442 to about 63,200 LUT4 by unit (8.2%) and
from 176 to 186 of 208 EBR. Run 42 placed 65,296 of 83,640 LUT cells, so
about 4,200 more cells would leave about 14,000 for the field upgrade's
tenth of the image. The front end would exceed the 18,000 LUT4 of
``check_front.py`` by about 3,100, so its region and the limit of that check
must be sized again. The lanes sit left of the staging banks, where 56 EBR
sites are left for 64 EBR today, so the four chain stores, like the cursor
store, would be placed right of the banks unless the floorplan changes. If
the six EBR of the table banks are short, the 6 bits of each entry above 36
can be kept in LUT RAM instead (4 x 128 x 6 bits, about 200 LUT4), which
leaves one EBR a bank.

The sketches were written for size, not trimmed. Two savings are known. The
row queues of the watermark are read at three addresses, so Yosys keeps
copies of them, and every row of a batch in block order has the prefix
size, so the ends need no storage of their own. The lanes' two partition
walkers each find the lowest of 16 bits twice, as the egress builder does,
which is most of their logic.

Timing at 93.75 MHz
-------------------

The new paths are short. A block RAM output feeds a register or one
select, and the longest new logic is a LUT RAM read with a 16:1 select or a
17-bit compare, as on paths that these units have today. The sketches were
placed and routed out of context with ``nextpnr-ecp5 --out-of-context
--placer static`` at 125 MHz, the target of the project's unit runs.

.. list-table:: Sketches out of context
   :header-rows: 1

   * - Sketch
     - MHz
     - Worst path
   * - lane chain logic, seeds 1 to 3
     - 143.00, 140.19, 143.99
     - the partition walker's mask of pending groups (seeds 1 and 2), the
       load of a stream's row (seed 3)
   * - lane chain logic with the group gate on the take path, seeds 1 to 3
     - 126.14, 116.70, 120.95
     - a stream's partition through the gate, the take and the row's
       advance. The design sets the gate with the row.
   * - lane chain logic with the walk's group found and read in one cycle,
       default placer
     - 109.34
     - lowest pending group, occupancy RAM, first-row flag. The design
       registers the next group.
   * - lane bounds, queue read and compare in one cycle
     - 108.81
     - landed pointer, queue LUT RAM, 17-bit compare, bound. The design
       holds the two values in registers.
   * - lane bounds with the two values in registers, starts only
     - 131.80
     - landed pointer to the values' registers

.. list-table:: New paths
   :header-rows: 1

   * - Path
     - Logic
     - Note
   * - ``chain_store`` port A output to the row walker register
     - none
     - 4.07 ns clock to output (Trellis, speed 8, no output register)
   * - row walker register to ``chain_store`` address
     - 9-bit compare with the tail, 2:1 select
     - the walk is a two-cycle loop for each stream, so no loop passes
       through the block RAM in one cycle
   * - partition ID of a ``LANE_PID`` command to port A address and the
       occupancy RAM
     - occupancy read and a 16:1 select into the first-row register
     - port B is driven from registers in the next cycle
   * - partition of a queued entry to the row's group gate
     - 6-bit compare into a register
     - set when the row is loaded, so the take does not wait on the compare
   * - queue of a lane to its two value registers
     - queue read at the next pointers, 4:1 select
     - the values are loaded as the pointers move, as the core's table
       queues keep their head and head + 1
   * - watermark lane values to the lane bound, pair minimum, minimum
     - one 17-bit compare and select each
     - as the present maximum of released ends
   * - table bank output to the block queue
     - 4:1 select by the registered partition
     - the one added level on a block RAM output. The builder's worst path
       out of context runs elsewhere, from the block queue to the issue
       decision.
   * - queue head to the table bank address
     - ``filling`` and the queue's own flag
     - one input less than today's pick among four flags

The front end out of context is at 91.95 to 112.18 MHz today, below 125 MHz,
and its worst paths are the parser's input pair and the chunker. The chain
logic lies in the lanes, away from those paths, but it adds to the region's
fill, which is the larger risk.

Interactions
------------

Drops and resets
~~~~~~~~~~~~~~~~

A batch dropped in its partition-ID section leaves a partial chain. The
lane's restart clears ``chain_groups`` and the walkers, and the next batch
reads no word of the chain store without its group flag. A core reset does
the same. The store is never cleared. A batch in block order is past every
drop except a core reset, so no slice of a dropped batch is written early.
An rx reset drops only a batch that is still being read, which is in row
order. A tx reset while a batch in block order is followed takes the path
of today: the half is aborted and released once the batch no longer fills.

Work gate
~~~~~~~~~

The lanes count the same slices as complete and emitted, so
``work_backlog`` and the carried backlog of the core do not change. In
block order the slices leave up to 63 cycles before ``bases_valid``, which
only lowers the backlog sooner.

Write queues and holds
~~~~~~~~~~~~~~~~~~~~~~

In block order the four lanes write rows of neighbouring partitions, so the
slices of a set often fall in one or two staging words and merge. The
writes of successive sets then move along consecutive words, which the bank
map spreads over the banks, and a word written by successive sets takes its
data from the write pipeline as today. The room rule of the queues is not
expected to act more often than in row order.

The egress follows the whole slice phase of a batch in block order, because
its blocks complete from the first. Every later hold costs the slices 4
cycles and one for every two words read, as in ``header_only_p1``, whose
slice phase takes 721 cycles against 512 without holds. ``header_only_p256``
would take about 860 cycles instead of 520, with the walk's bubbles, so
header-only batches of many partitions would arrive more slowly, since the
parser reads the next header only after the slices. A header-only batch of
four variable columns has rows of 8 or 9 bytes, inside the rate target's 8
to 512 bytes, and no full-length workload is a header-only batch, so the
cost is not measured. A full-length workload of such batches at 256
partitions (``header_only_8_uniform``) is to be added to ``make fullrate``.
If it misses, a batch in block order can make its later reads after
``batch_end``, as a sealed half is read, which keeps the slice phase of
today at the cost of a later end notice.

Block table queues
~~~~~~~~~~~~~~~~~~

The four banks take the entries of a lane as fast as the cursor engine
writes them, so a queue holds at most a few entries of a readout while the
batch fills. The queues still hold a readout whose batch waits for its half
(``bases_before_grant``), and drain it four entries a cycle after the
grant. The epochs are unchanged, and their planted fault is still not
caught by any case.

Alternatives
------------

.. list-table::
   :header-rows: 1

   * - Alternative
     - First block of ``header_only_p256``
     - Cost
     - Outcome
   * - four table banks alone
     - about 7.2 us
     - 6 EBR
     - the take is not on the path while blocks 0 and 1 complete with rows
       1,929 and 2,016
   * - egress takes partial blocks earlier, or closes the first frame after
       the first block
     - about 6.9 us
     - small
     - block 0 is complete only with row 1,929, whatever the frame
   * - each lane emits first a sorted list of its M lowest rows by partition
     - meets 2 us when M covers the first frame
     - about 700 LUT4 for M = 16
     - ``header_only_p2`` needs 14 rows on one lane, and rows of 1 to 3
       bytes need more, so a fixed M does not cover every batch. The
       watermark stops after the list.
   * - one chain a lane with pointers in LUT RAM
     - as proposed
     - about 3,800 LUT4 more than proposed for the lanes
     - the pointers, heads and tails take 192 DPR16X4 a lane with their
       selects, and the loop reads a 512-deep LUT RAM through a 32:1 select
       every cycle
   * - one chain a lane in block RAM, one row a cycle
     - as proposed
     - as proposed, one stream
     - the walk loop runs through the block RAM's 4.07 ns output and a
       select in one cycle, a new long path
   * - slices ordered by global rank (prefix sum of the row counts, then an
       order table)
     - no gain
     - 2 EBR
     - the order table is written from the relative offsets only after the
       bases, which takes the 512 cycles that block order is meant to save
   * - egress walks the block table while the queues drain, in partition
       order
     - as proposed
     - no EBR
     - needs a minimum of four partitions before the queue address, which
       today has only ``filling`` and the pick, and a table watermark in the
       builder's walk, its critical path region

Two streams in block RAM give the walk two cycles for each read and keep the
lanes at one row a cycle, without the 3,800 LUT4 of pointers in LUT RAM. The
four banks cost six EBR and remove logic from a path that today has a pick
among four queues.

Cases worked
------------

The cases below were worked through the design while it was written. Each
fault found is fixed in the design above. A review by a reader who had no
part in the design has not been held, and its rows will follow these. The
rows are meant for the design review chapter.

.. list-table::
   :header-rows: 1
   :widths: 40 8 35 17

   * - Case
     - Severity
     - Fix
     - Covered by
   * - ``header_only_p256``: block 1 completes with row 2,016, 349 cycles
       after the take, and the 256 table entries drain for 195 cycles after
       ``bases_valid``. First block at 7,204 ns.
     - high
     - block order with chains in the lanes, four table banks
     - ``header_only_p256`` under the latency check, to leave the listed
       misses
   * - one chain a lane walked at one row a cycle reads the next row from
       the chain store and uses it as the next address in the same cycle,
       4.07 ns of block RAM output and a select in a loop
     - medium
     - two streams by lane row parity, each walked in two cycles
     - out-of-context run of the front end, worst path not in the walk
   * - a lane bound from its last landed row alone passes bytes of the other
       stream's next row, which lies lower
     - high
     - the two oldest rows that have not landed, with strict alternation
     - behavioural check of the rule (144 of 300 random batches fail
       without it, none of 3,300 with it), watermark assertion, new cases
       with uneven streams
   * - with the end of the last two landed rows as the bound, each lane needs
       two rows more than the release of row groups, 21 ns later in
       ``header_only_p1``
     - low
     - starts of the rows taken and not landed
     - ``header_only_p1`` latency unchanged
   * - the first frame of ``header_only_p256`` spans three blocks, and a
       watermark bound to the builder's block needs a hold for each, 29
       cycles from the first to the eighth FIFO word
     - low
     - ``block_end_bytes`` not applied in block order
     - ``header_only_p256`` breakdown in the run record
   * - the followed-read assertion of the core checks reads against the
       released ends of the builder's block, which in block order are not
       released in row order
     - medium
     - in block order the assertion checks that every byte of the word
       below the block's end has been written since the half's last sweep
       or clear, from the record of ``staging_bank``
     - the assertion, seen to fail on a planted early read
   * - a short header-only batch ends its last bitmap a few cycles before
       FINISH, and its null merge can still be writing the ring when the
       readout starts
     - medium
     - ``null_busy`` low as a condition of block order, otherwise row order
     - ``header_only_tiny``
   * - a stream whose row is emitted in the other stream's cycle has not yet
       read the row's successor, and a walk that reads only for a row still
       waiting to be emitted stops (the first lane sketch stopped after two
       rows)
     - high
     - the successor is read for the row last loaded, emitted or not
     - lane sketch simulation, ``tests/unit/front`` block order cases
   * - the group gate formed from the current row in the take's cycle puts
       a compare on the take path (116.70 MHz out of context in the sketch)
     - low
     - the gate is set when the row is loaded and rises while it waits
     - out-of-context run of the front end
   * - slices emitted before ``bases_valid`` would write a half that the
       parser never lets an oversize batch write
     - none
     - a batch in block order needs at most 34,560 bytes
     - assertion that ``oversize`` is low with ``block_order``

Tests
-----

The new top-level cases are written by ``model/make_cases.py`` into
``tests/cases`` and run under the latency check with the CI cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Batch
     - Shows
   * - ``header_only_p256``
     - as today
     - first block within 2 us
   * - ``header_only_nulls_p256``
     - 2,048 rows, four variable columns, two of them nullable (9-byte
       prefix), 256 partitions uniform
     - three slices a row in block order
   * - ``header_only_lane_skew``
     - 256 partitions, rows of partitions 0 to 2 only in lane 3 and among
       the last 64 rows, lane 0 only in partition 255
     - a lane far ahead and a lane far behind the watermark
   * - ``header_only_uneven_streams``
     - partition 0 only in even lane rows of lane 1, partition 200 in its
       odd ones
     - strict alternation with streams of different partitions
   * - ``header_only_p256_twice``
     - two header-only batches of 256 partitions back to back, then
       ``basic_mixed``
     - four table banks in both halves, the queue hold of the next batch
   * - ``header_only_after_drop``
     - a batch dropped in its partition-ID section, then
       ``header_only_p256``
     - chains cleared at the restart
   * - ``header_only_tiny``
     - batches of 1 to 8 rows in up to 8 partitions, some with a bitmap,
       and one of 4 rows with a 1-byte column
     - lanes with 0 or 1 row, null merge at FINISH, narrow section read
       before the readout
   * - ``header_only_waits_for_half``
     - as ``bases_before_grant`` with a header-only batch of 256 partitions
       last
     - entries queued before the grant, drained four a cycle
   * - ``core_reset_in_block_order``, ``tx_reset_block_order``
     - a core reset and a tx reset while ``header_only_p256`` is followed
     - reset of the walkers and chains, the abort of a followed half

Unit testbenches:

- ``tests/unit/front``: block order against a model of the chains (every
  row once, each stream ascending by partition and row, slices of a row in
  turn, strict alternation), the cases above at the lane level, a drop in
  the partition-ID section and a reset during the walk.
- ``tests/unit/egress``: four writes a cycle into the four banks, the
  occupancy nibbles and group flags of each bank, the walk across banks, the
  clear at the grant, and ``write_watermark`` in block order with landings
  out of row order.

Simulation assertions:

- ``meta_lane``: in block order the rows of each stream ascend by partition
  and row, each lane row is emitted once for each slice, the walk visits
  ``rows`` rows, and ports A and B never address one word in a cycle.
- ``write_watermark``: in block order the watermark never exceeds the lowest
  start of a row taken and not landed, by a shadow list of the rows, and
  ``lost`` stays low.
- ``c2r_core``: the followed-read check of block order above, ``oversize``
  low with ``block_order``, and the table complete 2 cycles after the last
  entry of a readout whose batch fills.
- ``batch_parser``: ``block_order`` only in FINISH with ``null_busy`` low.

Each assertion is to be seen failing once on a planted fault (a stream out
of order, a lane bound from the last landed end alone, an early read, a table
write dropped).

A full-length workload ``header_only_8_uniform`` (2,048 rows of four empty
strings, 256 partitions uniform) is added to ``make fullrate`` for the rate
of batches in block order.

The watermark in block order is a rule on the order of writes and reads of
the staging memory across four lanes, the bank queues and the egress. A
Murphi model of two lanes of two streams, the set queue with landing in
order, the lane bounds and an egress that reads below the watermark is to be
checked before the RTL is written: no read of a byte that a row still has
to write, and the watermark reaching the end of the batch. It sits beside
the two models of ``make model``.

Whole-design synthesis, the out-of-context runs of the front end and the
egress builder and ``make seeds`` then give the size and timing, against
the figures of run 42 and run 43.

Open points
-----------

- The figures of the proposed path are estimates from the measured steps.
  The first slice after the group gate is assumed to take the 14 cycles that
  it takes after ``bases_valid`` today.
- The cost and timing rest on two sketches, of which only the lane's was
  simulated, and on estimates. At about 4,800 LUT4 the change is large,
  and the size of the front end against its region is the largest risk.
- Header-only batches of many partitions would arrive more slowly because of
  the holds. The rate model does not hold block order, and no full-length
  run covers these batches.
- The added CI time of the new cases is not known. The three header-only
  cases of the measurement took 18 s of wall time together on two jobs.
