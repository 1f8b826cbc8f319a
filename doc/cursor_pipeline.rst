Cursor engine pipeline
======================

The cursor engine gives every row its relative offset, which is the position of
the row inside its partition's block. Row r of a batch receives

``offset[r] = sum of size[q] over every row q < r with partition[q] = partition[r]``

and this sequential definition is what the pipeline must match for every order
of partitions, including a batch whose rows all go to one partition. The engine
takes a group of four rows in every cycle (row 4g+i on lane i) at 93.75 MHz.
After the last group it turns the partition totals into block bases, writes
the block table entries and sends the bases to the base tables that the scatter
lanes hold. It reads out only the groups of four partitions up to the highest
one that holds a live cursor, so a batch with few partitions gets its bases
after a few cycles instead of 64.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high
   * - ``batch_start``
     - in
     - 1
     - pulse, a new batch follows; the engine clears its cursors before it
       raises ``row_ready``
   * - ``row_valid``
     - in
     - 4
     - rows present on lanes, contiguous from lane 0
   * - ``row_partition``
     - in
     - 4 x 8
     - partition of each row
   * - ``row_size``
     - in
     - 4 x 17
     - size of each row in bytes, saturated at ``17'h1FFFF``
   * - ``row_ready``
     - out
     - 1
     - the group on the lanes is taken when ``row_valid[0]`` is also high
   * - ``row_last``
     - in
     - 1
     - the group on the lanes is the batch's last; taken with it, it ends the
       rows as ``rows_done`` does
   * - ``rows_done``
     - in
     - 1
     - pulse in the cycle of the last group or in any later cycle
   * - ``offset_valid``
     - out
     - 4
     - a relative offset is on the lane, six cycles after its group was taken
   * - ``offset``
     - out
     - 4 x 17
     - relative offset of the row
   * - ``block_valid``
     - out
     - 4
     - a block table entry is on the lane
   * - ``block_partition``
     - out
     - 4 x 8
     - partition of the entry, 4k+i on lane i
   * - ``block_entry``
     - out
     - 4 x ``block_entry_t``
     - start word, byte count and row count of the partition's block
   * - ``bases_valid``
     - out
     - 1
     - every base of the batch is in the base tables; low from the cycle
       after ``batch_start`` until the batch's own bases are written
   * - ``oversize``
     - out
     - 1
     - the blocks need more than 65,536 bytes, valid while ``bases_valid``
   * - ``base_write``
     - out
     - 1
     - a row of the base tables is on ``base_group`` and ``base_words``
   * - ``base_group``
     - out
     - 6
     - readout group k, the row of partitions 4k to 4k+3
   * - ``base_words``
     - out
     - 4 x 13
     - start words of the four partitions, from stage 10

Offsets leave in row order with no handshake, because the engine never waits
on its consumer. The block table is written with four entries a cycle, so all
256 entries of a batch with 256 partitions are written in the 64 cycles of its
prefix sum. A single entry a cycle would take 256 cycles (2.7 us), which alone
is longer than the latency limit of 2 us for a batch with few rows and many
partitions.

The core queues every entry of a readout, empty ones too, one queue of 64 for
each lane, and each queue writes its own bank of the egress block table, one
entry a cycle (see the specification's "Cursor engine" section). While the
batch's half fills, an entry on the lanes in cycle x is written into the
table at the end of x+3. The core holds ``row_valid`` and the front's
``row_ready`` low for the first group of a batch until every queue is empty
and no entry is on the block lanes. The entries of a readout of n groups are
on the lanes from t+10 to t+9+n, so the hold covers the last group of a
readout that is still in stage 10 when the next batch's first group is
offered at t+9+n, and the queues never hold the entries of two batches. The
queues of a filling batch are empty from t+12+n, so the hold ends three
cycles after the readout, or later when the batch still waits for its half.
A probe bound into the top-level testbench for one run over every line of
``tests/top/ci_cases.txt`` at ``8067bec``, and not kept, found the queues
already empty whenever a batch's first group was offered, apart from the
reset of ``random_start``, whose registers start at random values, and it
gave the three cycles from an entry on the lanes to its table write. The
engine itself does not see the hold.

Widths
------

A partition can hold exactly 65,536 bytes, so cursors and totals are 17 bits
wide with a sticky overflow bit, and the sum of a group's sizes is saturated to
17 bits with its own overflow flag. Every cursor also carries the partition's
row count (12 bits, at most 2,048), so one store word is 30 bits: rows in bits
29:18, the overflow in bit 17 and bytes in bits 16:0. The row count is updated
by the same select as the bytes and adds only a 3-bit increment.

Tables
------

.. list-table::
   :header-rows: 1

   * - Table
     - Size
     - Written
     - Read
   * - cursor store
     - 16 copies of 256 x 35 bits (generation, stale bit, bank code and
       word), one DP16KD each in 512 x 36 mode with the output register
       enabled
     - copy (j, i) by writer lane j from stage 6
     - copy (j, i) by lane i, address from stage 2, word in stage 4
   * - base tables
     - 4 copies of 64 x 52 bits in LUT RAM, one in each scatter lane, row k
       holding the start words of partitions 4k to 4k+3
     - row k of every copy from stage 10 by readout group k, through
       ``base_write``
     - copy r by scatter lane r (see "Batch path", section Unit boundaries)

Each of the four writer lanes has its own bank of the store, and each bank is
copied once for each of the four read lanes, so every copy has one write and
one read port. Every store word carries a stale bit. Each readout group writes
its four partitions' totals back with the bit set, and a stale word reads as
zero, so the next batch starts from zero cursors without a clear. A dropped
batch has no readout and leaves live words behind. Every word therefore also
carries the 2-bit generation of its batch, which advances at every restart,
and a word of another generation reads as zero as well. A readout covers every
group that may hold a live word, so after it no word is live (section "Readout
length").

Every store word carries a 2-bit bank code, and the exclusive or of the four
codes of an entry names the bank that was written last. A read lane gets all
four banks' words of its partition, so it finds the newest copy without a
table. Writer lane j writes the code ``j xor c_k xor c_l xor c_m``, where
``c_k``, ``c_l`` and ``c_m`` are the codes that the other three banks hold
for the entry at that moment. These codes come with the word through the
same bypasses, because a group still in flight may have written one of them.
The codes need no reset and no clear. Until the first write of an entry in a
batch the named copy is stale or of another generation, and that write sets
the exclusive or to the writer's lane whatever the codes held. This holds only
while the four copies of a bank hold the same codes, because each read lane
sees its own copies. They do, since block RAM is cleared at configuration and
every write goes to all four copies of its bank. Two consequences follow. A
simulation must start the copies equal (the behavioural store and the DP16KD
model start cleared), and an upset in one copy's code, unlike an upset in a
word, a stale bit or a generation, is not removed by the next readout. It lasts
until the lane that owns that bank writes the entry again. A table of the
newest lane in flip-flops, with four write and four read ports, cost 1,973 LUT4
more in the engine's own synthesis (run record of the LUT reduction). A table
of 256 valid bits in flip-flops, cleared in one cycle at restart and read by
all four lanes, cost 1,546 LUT4 and about 490 flip-flops more than the stale
bit (run record of the cursor engine size).

The store holds 16 x 256 x 35 = 143,360 bits in 16 of the device's 208
DP16KD. Each copy uses half of its block, because a block has one write and
one read port at 36 bits and the copies cannot share one. The EBR registers
the read address at the edge into stage 3, which takes the place of the
stage 3 address register, and its output register takes the place of the
stage 4 store register. The store in EBR therefore adds no cycle to the
pipeline. Without the output register the word would arrive 4.3 ns into
stage 4 and leave too little of the cycle for the merge. The same store in LUT
RAM took 2,304 DPR16X4 and 27,357 logic cells placed, against 9,389 with
the store in EBR and 7,056 with the bank codes and the packed base tables
below (run record of the LUT reduction).

Yosys does not enable the output register of a block it infers, so the RTL
instantiates the 16 DP16KD when ``SYNTHESIS`` is defined. Simulation uses a
behavioural store with the same two registers, which returns all ones when a
read meets a write of its entry, so a testbench sees any use of such a word.

The base tables stay in LUT RAM, one copy in each scatter lane, so that a
lane reads its base beside its adder and no base crosses the die between the
cursor engine and the scatter lanes. Only the stage 10 registers travel, to
the tables' write ports. In EBR the four copies would need eight DP16KD, and
the base would come either straight from the EBR output, 4.3 ns into the
scatter lane's cycle, or from the output register a cycle too late. A row of
four 13-bit words fills 13 DPR16X4 columns exactly, so a copy takes 52 cells.
Four banks of 13-bit words took 64 cells a copy, because each bank left three
bits of its fourth column unused.

Pipeline
--------

A group moves one stage a cycle and never waits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Holds
     - Work in the cycle the group sits here
   * - 1 input
     - valid rows, partitions, sizes
     - compare every lane pair
   * - 2 pair
     - ``same[i][j]`` for j < i, sizes masked by it
     - sum the masked sizes, present the partition as the store read address
   * - 3 sums
     - ``local[i]`` (earlier rows of the same partition in the group),
       ``incl[i]`` (the same with row i), row increment, writer flag, store
       read address inside the EBR
     - compare with the writer lanes of stages 4 to 7
   * - 4 read
     - four store words with their codes, stale bits and generations per lane
       in the EBR output registers, ``match1`` to ``match4``
     - select the word that the codes name, or a forwarded one, with its
       codes
   * - 5 merge
     - merged word and codes, ``match1``
     - the loop: select and add, and the writer's own code
   * - 6 update
     - new cursor and codes per lane, offset per lane
     - offsets out, writer lanes write their bank
   * - 7 retired
     - the words, codes, partitions and writer flags of stage 6 one cycle
       later, and the words and codes of the cycle before
     - forwarding source only

The writer of a partition in a group is the last lane that carries it, and its
new cursor is ``start + incl``, where ``start`` is the cursor before the group.
Every lane's offset is ``start + local``.

Bypasses
--------

The store read is made at the edge into stage 3 and sees every write made
before that edge. The four groups ahead of the reader have not written yet:
the one leaving stage 6 writes at that very edge, and the ones in stages 5, 4
and 3 write later. In the cycle the reader sits in stage 3 these groups are in
stages 7, 6, 5 and 4, so the lane's partition is compared with their writer
lanes and the results are registered as one-hot ``match4``, ``match3``,
``match2`` and ``match1``. Writer lanes of one group carry different
partitions, so at most one bit of each is set. ``match3`` and ``match4`` are
registered already cleared by the newer matches.

.. list-table::
   :header-rows: 1

   * - Stage
     - Priority
     - Source
   * - 4 to 5
     - 1
     - stage 6 word of the writer lane in ``match2`` (two groups ahead)
   * - 4 to 5
     - 2
     - newer stage 7 word of the writer lane in ``match3`` (three groups
       ahead)
   * - 4 to 5
     - 3
     - older stage 7 word of the writer lane in ``match4`` (four groups
       ahead)
   * - 4 to 5
     - 4
     - store copy named by the codes, zero when stale or of another
       generation
   * - 5 to 6
     - overrides all
     - stage 6 word of the writer lane in ``match1`` (the group just ahead)

The loop from the stage 6 register through the ``match1`` select and the add
back into stage 6 is the only feedback path. The matches and the merge are
decided a cycle or two earlier, so the loop holds an AND-OR select of five
words and one 17-bit add.

A store read at the same edge as a write to the same entry returns undefined
data. That write belongs to the group four ahead, so ``match4`` replaces the
word and its codes, which are undefined as well.

Batch boundary
--------------

``row_ready`` is high only while the engine is taking a batch's rows. The
rows end with ``rows_done`` or with the group taken with ``row_last``, and the
front end flags its last group, so the readout follows it with no bubble.
After that the engine injects n readout groups into stage 1, groups 0 to n-1,
with partitions 4k to 4k+3 on lanes 0 to 3 and size zero, and every lane is
the writer of its partition. They pass the same reads and bypasses as rows, so
each comes out of stage 6 with the partition's final total and row count,
whatever the last rows still had in flight. Each lane then writes the total
back to its bank with the stale bit set. The group count n is set as in the
next section, and is 64 for a batch with rows in partition 252 or above.

A ``batch_start`` pulse is held until the engine is idle and stages 1 to 6
are empty. The engine then sets a restart register and raises ``row_ready``
in the next cycle. The drain is needed because the readout groups are writers:
a row of the next batch that met one of them in the bypasses would take the
previous batch's total as its cursor. The restart comes from its own
flip-flop, which keeps the cycles of the table below.

A batch that is dropped while its rows are still arriving never sends
``rows_done``. A ``batch_start`` that arrives while the engine still takes
rows therefore abandons that batch, and the engine drains and restarts as
above before it takes the next batch's rows. The dropped batch's words stay
live in the store, but the restart advances the generation, so the next batch
reads them as zero. The generation is 2 bits wide and comes round again after
four restarts, so the fourth batch dropped in a row starts a scrub instead.
The scrub is a readout with the same length rule and cycles as the one after
``rows_done``, whose groups stage 8 does not take. It writes every entry it
reads back stale and writes no block table entry and no base, so
``bases_valid``, which the ``batch_start`` has lowered, stays low. A reset
starts a scrub of all 64 groups, with the first group in stage 1 in the first
cycle after the reset, because the store may hold live words of any
generation anywhere.

.. list-table::
   :header-rows: 1

   * - Event
     - ``row_ready`` for the next batch
   * - ``batch_start`` at t drops a batch whose rows were taken up to t
     - t+8
   * - the same for the fourth dropped batch in a row, scrub of n groups
     - t+9+n
   * - reset low from cycle r, ``batch_start`` pending
     - r+72

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - group taken
     - c
   * - its offsets on the lanes
     - c+6
   * - ``rows_done`` (or last group) taken
     - t
   * - readout groups 0 to n-1 enter stage 1
     - t+2 to t+1+n
   * - block table entries on the lanes
     - t+10 to t+9+n
   * - ``bases_valid`` high
     - t+10+n
   * - block table entries written, while the half fills
     - t+13 to t+12+n
   * - earliest restart for the next batch, ``row_ready`` high
     - t+8+n, t+9+n
   * - next batch's first group taken, with the core's hold
     - t+12+n at the earliest, later while the batch waits for its half

Readout length
--------------

Each lane keeps a 6-bit register ``live_top``, the highest group of the
partitions that it has carried in a row since the last readout ended. It is
raised from the rows in stage 1, whether their batch is later ended or
dropped. The readout counts its groups from 0 and ends with group k when k is
at least every lane's top and at least the group of every row still in stage
1, which holds the batch's last rows in the readout's first cycle. A readout
therefore has n groups, where n - 1 is the highest group that any row has
written since the last readout or scrub. Every top is cleared as the readout
ends, and a reset sets every top to 63. The end test compares the counter with
the four tops and the four rows separately rather than with their maximum, to
keep the maximum out of the cycle.

The rule is sound for three reasons.

- Every partition with rows in the batch lies in groups 0 to n-1, so every
  total, block entry and base that is used is produced. A partition in a
  higher group has no rows in the batch. The engine presents no block entry
  for it, the scatter lanes read no base of it, and its total is zero,
  so the run over the groups read equals the run over all 256 partitions and
  ``oversize`` is the same as with a full readout.
- A readout writes back every entry that may hold a live word, so no word is
  live after it. At a restart the live words are those of the batches
  dropped since the last readout or scrub. There are at most three such
  batches, because the fourth drop in a row scrubs, and their generations
  differ from each other and from the one that the restart starts. A live
  word of an earlier batch is therefore never read as the current batch's.
- Rows of the base tables above group n-1 keep an earlier batch's bases. No
  scatter lane reads them, because they belong to partitions without rows.

The length follows the highest partition that holds rows (or held them in a
dropped batch), not the header's partition count, which the engine does not
see. A batch with P partitions reads out at most ceil(P/4) groups unless a
batch dropped since the last readout wrote a higher group. For P up to 4 the bases are valid at t+11 instead
of t+74, 63 cycles (672 ns) sooner, and for P up to 8 at t+12.

Two simulation assertions check the rule in every testbench that contains
the engine.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Fails when
   * - readout leaves no live word
     - the last readout group's write leaves an entry live, by a record of
       the entries written by rows and not yet by a readout
   * - no live word of an older batch read as current
     - a live store word of the current generation, named by the codes and
       used by stage 5, was written before the last restart, by a record of
       the batch number of every bank's write

Prefix sum
----------

Stages 8 to 10 follow stage 6 for readout groups only.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 8 round
     - each total rounded up to 8-byte words, ``words = bytes[16:3] + |bytes[2:0]``
   * - 9 sum
     - exclusive prefix of the four lanes' words and their sum
   * - 10 base
     - ``start_word = run + prefix``, then ``run = run + sum``, the second loop
       of the engine

In the cycle a group sits in stage 10 its four entries are on the block lanes
and its four start words leave on ``base_write`` as one row of every base
table copy.
``run`` is 14 bits with a sticky flag for a carry out of bit 13. ``oversize``
is set when any total has its overflow bit, when the flag is set, or when the
final ``run`` exceeds 8,192 words. It is registered with ``bases_valid``, which
rises after the write of the last group read and falls in the cycle before the
next batch writes its first base. Stages 8 to 10 take the last group from a
flag that the readout sets in stage 1 and that travels with the group. A
scatter lane must have read its last base of a batch by then.

Formal model
------------

``formal/cursor.m`` is a Murphi model of stages 1 to 10 cycle by cycle, with
the store banks with their codes, stale bits and generations, the base table,
the readout with its length rule, the drops with the scrub and the restart
rule. Every cycle the environment may offer a full group, a last partial
group, a bubble, ``rows_done`` and ``batch_start`` within the protocol above,
including a ``batch_start`` that drops the batch whose rows the engine takes,
and batches follow each other without end. The model checks every offset
against the sequential definition, every readout total and row count and
every base of the groups read. It also checks that no partition with rows lies
above the last group read, that the run over the groups read equals the run
over every partition, that a readout or scrub leaves no live entry, that the
generation of a live entry never comes round, that no live word of an earlier
batch is used, that a pending ``batch_start`` is applied within 8 cycles and
that the base table holds the batch's bases while ``bases_valid`` is high.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - Engine
   * - lanes
     - 4
     - 4
   * - partitions
     - 2
     - 256
   * - row groups per batch
     - 1 to 2, and 1 after a drop
     - 1 to 512
   * - row sizes
     - 1, 2, 4 and 8 bytes on lanes 0 to 3
     - 1 to ``17'h1FFFF``
   * - readout groups
     - 1 to 2, partition k on lane k
     - 1 to 64, partitions 4k to 4k+3
   * - drops in a row
     - any number
     - any number

Four lanes and two partitions are the smallest size at which rows collide
inside a group and across groups. Each partition has a readout group of its
own, so a batch can end with a readout shorter than the store. Two row groups
and the readout, with bubbles between them, reach every pair of sources in the
bypass table, for example ``match1`` over ``match2`` (two adjacent groups, then
the readout) or ``match4`` over the store (a group, then ``rows_done`` three
cycles later). Lane i carries 2^i bytes, so every subset of a group's rows has
its own sum and a row that is counted twice, left out or taken from another
lane or group always changes an offset. The model reads all four banks and
their codes at the edge into stage 3 and selects one by the codes a cycle
later, as the engine does. It holds poison in every copy that is not the
newest, in a word and code read at the edge that writes its entry, in every
word that a readout writes back and in every word of a dropped batch, so any
use of such data fails a check.

Overflow, the 17-bit widths, runs of more than two row groups and a reset are
not modelled, so the scrub of 64 groups after a reset is checked by the unit
testbench alone. The model keeps the lanes' tops as one value, their maximum,
which is what the end test compares with. To bound the state count, a
``batch_start`` drops a batch only once its rows have left the pipeline, and a
batch that follows a drop takes one row group. Drops with rows in flight and
longer batches after a drop are checked by the unit testbench alone.

At every restart the model marks each live entry old and poisons its word,
sets every code to zero and every other copy stale, and moves the live copy
to bank 0, which the engine does not do. An old word reads as zero, as a word
of another generation does in the engine. In place of the 2-bit generation
the model counts the restarts since the last readout or scrub and requires
fewer than four at a restart that finds a live entry, because every live
entry was written after that readout. This keeps the codes and generations of
earlier batches out of the state count and changes no result, because only
the newest copy of an entry is ever read, a copy becomes the newest only by a
write, and the first write of an entry in a batch sets the exclusive or to
the writer's lane whatever the codes were before.

The model is compiled with ``rumur formal/cursor.m --output cursor.c`` and
``cc -O2 -mcx16 cursor.c -lpthread``. It explores 2,997,277 states in
128 seconds on 15 threads and finds no error (run record of the short
readout).

Cases found by the model
------------------------

Each case below is a counterexample that the model gives when the named rule
is taken out. A unit testbench replays it with 256 partitions and checks every
offset, entry and base.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule it forced
   * - One group with two rows of partition 0 on lanes 0 and 1, then
       ``rows_done``. The total of partition 0 lacks the row on lane 1.
     - The writer of a partition is the last lane that carries it in the
       group.
   * - A group with a row of partition p, two idle cycles, then a reader of p
       (a group of rows, or the readout after ``rows_done``). The reader's
       store read comes one edge before the write and misses it.
     - ``match3`` forwards the newer stage 7 word.
   * - A group with a row of partition p, then ``rows_done`` three cycles
       later. The readout group reads the store at the edge that writes p and
       takes the undefined word.
     - ``match4`` forwards the older stage 7 word, the write made at the
       read edge.
   * - Groups A and B, adjacent and both carrying partition p, one idle cycle,
       then a reader of p. The reader sees A in stage 7 and B in stage 6 and
       must take B.
     - ``match2`` takes priority over ``match3``.
   * - Groups A and B, adjacent and both carrying partition p, then
       ``rows_done`` two cycles after B. The readout group sees A as the older
       and B as the newer stage 7 word and must take B.
     - ``match3`` takes priority over ``match4``.
   * - ``rows_done``, then ``batch_start`` as soon as the engine is idle. The
       last readout groups are still in stages 2 to 6 at the restart, read
       cursors that the restart has retired and give totals of zero for
       partitions 252 to 255.
     - The restart waits until stages 1 to 6 are empty.
   * - ``batch_start`` in the cycle after ``rows_done``. The next batch's first
       group is taken at t+73, one cycle before the previous batch's
       ``bases_valid`` rises, while stage 10 still writes partitions 252 to
       255. The previous batch's bases and ``oversize`` must not change.
     - The prefix stages are not part of the drain, and ``run`` restarts on the
       readout group of partition 0.
   * - Two batches with ``bases_valid`` high in between. The base table changed
       while ``bases_valid`` was high.
     - ``bases_valid`` falls one cycle before the first base write of the next
       batch.
   * - A single group with a row of partition 1 on lane 0, taken with
       ``rows_done``. In the readout's first cycle the row is still in stage
       1 and no top holds it, so the readout ends with group 0 and leaves
       partition 1 live.
     - The end test also compares with the rows in stage 1.
   * - A batch with a row of partition 1 is dropped, and the next batch ends
       with a row of partition 0 only. A readout of group 0 leaves the
       dropped word live.
     - The tops are kept across drops and cleared only as a readout ends.
   * - A batch with rows of partitions 0 and 1 is dropped, then four more
       batches are dropped with no rows. The fifth restart would bring the
       dropped words' generation round.
     - The fourth drop in a row scrubs.
   * - A batch with a row of partition 0 is dropped, and the next batch takes
       a row of partition 0. Without the generation compare the row starts
       from the dropped batch's cursor.
     - A word of another generation reads as zero.
