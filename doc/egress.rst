Egress
======

Batch control and the egress builder run in core_clk between the staging
banks and the egress FIFO. Batch control owns the two staging halves and keeps
a record of every batch until the transmitter confirms that the batch's last
notice was sent. The egress builder holds the block tables, walks a half
partition by partition, reads its words two at a time and writes block
headers, block words and notices into the egress FIFO. A half is normally
walked once it is sealed. A batch whose every write is a prefix slice is
walked while it still fills, behind a watermark (see Following the writes).
Formats are those of the specification's "Egress stream" section.

Staging halves
--------------

Each half moves through these states. A half is granted only when it is free,
which means it is all zero with valid check bits.

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Left when
   * - free
     - a sweep ends, the end notice of its batch is confirmed sent, or a
       dropped or aborted half that no write reached is released
     - the parser's ``batch_begin`` is granted
   * - filling
     - granted
     - the batch is sealed, dropped, or its bases report oversize
   * - sealed
     - ``batch_end`` has been seen, ``bases_valid`` (the batch's own bases,
       with every block table entry of the batch in its table) has been high
       in a cycle after the grant, and ``crossbar_idle`` has been high for 4
       cycles after the last of these
     - the egress takes it
   * - followed
     - the egress takes a followed batch before its seal
     - the seal (draining), or a FIFO flush (aborted)
   * - draining
     - the egress takes a sealed half, or a followed half is sealed
     - the egress has issued the end notice
   * - held
     - end notice issued
     - the notice is confirmed sent (free), or a FIFO flush (aborted)
   * - dropped
     - the filling batch is dropped
     - ``crossbar_idle`` has been high for 4 cycles, and no sweep is running
       if the half must be swept
   * - aborted
     - a FIFO flush finds the half followed, draining or held
     - the builder has no read in flight and the half is no longer filling,
       and no sweep is running if the half must be swept
   * - sweeping
     - reset, or ``sweep_start`` for a dropped or aborted half
     - batch control's count of the sweep ends (see Unit boundaries)

After reset both halves wait for the banks' own sweep of both halves, so no
``sweep_start`` is sent for it. A drained half is all zero because every word
the egress reads is cleared, so it needs no sweep. Sweeps run one at a time.

A dropped or aborted half is swept only if a write has reached it since its
last sweep or complete drain. Batch control keeps a written flag for each
half. It is set by ``chunk_taken``, which the core registers a cycle after
the crossbar takes a chunk, together with the ``filling_half`` of the take
(``chunk_taken_half``). The crossbar samples ``fill_half`` with every chunk
it takes, so the writes still in the crossbar and bank pipelines are
counted. The flag is cleared when the half's sweep starts, when the egress
issues the end notice of a drained batch, and by reset, which sweeps both
halves. The egress clears every word it reads to zero, including the reads
of a followed half, so a clear never needs a sweep.

A half is released, by a sweep or without one, only once its writes are
over. A dropped half waits for ``crossbar_idle`` to settle, because the
parser offers no chunk after its drop while earlier chunks may still be in
the crossbar. An aborted half waits until it no longer fills, because a
followed batch still writes until its seal. The flag is therefore final when
it is read. The half of a batch dropped before any chunk was taken, the
half of an oversize batch, which the parser never lets write, and a held
half that the egress had read whole are freed in the cycle after their
release condition, without a sweep.

A sweep clears only bank words 0 to the half's top, in every bank (see
"Staging memory", section Sweep). The top is the highest bank word that a
chunk taken for the half has reached since the flag was last cleared, and it
is cleared with the flag. The core forms the bank word of each chunk's last
byte (byte address bits 15:7) at every take and hands the largest of the
take to batch control 4 cycles later as ``chunk_reach_word``, with the half
it sampled at the take (``chunk_reach_half``). The top of a half is
therefore complete 5 cycles after its last take. The settle of
``crossbar_idle`` that a dropped half waits for, or that the seal of an
aborted half waited for, starts the sweep at least 6 cycles after the last
take. Simulation assertions in the core check at every ``sweep_start`` that
no take for the swept half is still on its way and that no bank holds a
byte written above ``sweep_top``.

A simulation assertion in the core checks at every grant that no word of
the granted half holds a byte written since the word's last sweep or clear,
from the record kept by ``staging_bank``.

The seal waits for four idle cycles after ``batch_end`` because a chunk taken
in the same cycle as ``batch_end`` does not yet show in ``crossbar_idle``.
Note that ``crossbar_idle`` covers both halves, so writes of the next batch
can delay a seal. The next batch writes nothing to staging before both its
grant and its bases.

A batch that waits for a half, for example while both halves are swept after
two drops, can have its bases before its grant. Batch control therefore reads
``bases_valid`` and ``oversize`` as levels while the half fills. They do not
come from the cursor engine directly. The engine's ``bases_valid`` is cleared
by the next batch's ``batch_start``, which does not wait for the filling
batch's block table entries to leave the queues, for example when they waited
there for the batch's grant. The core therefore numbers the batches by their
``batch_start`` pulses and gives batch control a flag of the filling batch's
own bases, raised at the rise of the engine's ``bases_valid`` for the batch's
readout and kept for the filling batch until the next grant, together with the
``oversize`` bit of those bases. Batch control sees the flag high only once no
entry of the batch is left in the queues and the last one has been written
into the table, so the half is sealed, or dropped for oversize, only with the
whole table of its own batch. The flag is low in the cycle after a grant,
because the granted batch's entries are written into its table only while its
half fills, which starts in that cycle.

The core keeps a batch's block table entries queued until its half fills,
writes them only into that half's table and discards them at once when the
batch is dropped and the parser has begun the next one. The next batch's first row group waits until the queues are empty,
so its entries never meet those of the batch before it (see the
specification's "Cursor engine" section).

Batch records
-------------

Batch control keeps eight records in a ring, in the order the batches were
granted or dropped. A batch that the parser drops before asking for a half
still gets a record. A drop is applied to the filling batch only until that
batch's ``batch_end``. The half may still wait for its seal after that, while
the parser already reads the next batch, so a later drop belongs to that
batch and gets its own record behind the filling one. The grant and a lone
drop both wait while the ring is full.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - state
     - 3
     - filling, sealed, draining, ended, dropped, aborted, dropped for
       oversize
   * - sequence
     - 16
     - batch sequence number, from the grant or the drop
   * - half
     - 1
     - staging half of a granted batch
   * - reason
     - 8
     - drop reason, taken from the parser's drop
   * - rows
     - 12
     - rows sent, for the ended-batch counter

The sequence and reason fields are held in LUT RAM with one write a cycle.
The grant and a lone drop write at the tail and a drop of the filling batch
at its record, and no two of them fall in one cycle. An aborted record reads
reason 9 and a record dropped for oversize reason 6 from its state, so the
flush and the oversize drop change the state alone.

Three pointers divide the ring. Records behind the head are confirmed and
free. Records from the head to the issue pointer have their last notice in
the FIFO and wait for the transmitter's ``notice_sent``. The record at the
issue pointer is the next job of the egress builder, and the tail is where the
next record goes. The egress takes jobs strictly in ring order, so a drop
notice never overtakes the blocks or end notice of an earlier batch.

A confirmation pops the head only when its sequence equals the head's. Any
other confirmation is ignored and raises ``confirm_mismatch`` for a cycle.
The head's sequence is compared from flip-flops: the LUT RAM read at the
next head, the value written in the same cycle and a bypass flag are
registered apart, and the bypass selects between them. Each half keeps the
index of the record granted into it. A held half's record is the only ended
record of that half, so the half is freed by a confirmation when its index
equals the head's, without reading the head record's state. A simulation
assertion checks that compare against the head record's state and half.
Each pop emits one event (end, drop or abort, with reason, sequence and rows)
for the counters and the error log, so every batch is counted once even when
its notice is sent twice.

A batch whose bases report oversize is dropped here with reason 6. A later
``batch_drop`` from the parser with reason 6 and the same sequence is taken
and ignored, so the batch gets one notice.

Block walk
----------

The cursor engine writes one ``block_entry_t`` per partition into the block
table of the filling half. The table has a bank for each cursor lane, holding
the partitions whose low two bits are the lane, each of 128 entries of 42 bits
(64 partitions in each half) in two DP16KD, 8 in all. Each lane's table queue
in the core writes its own bank, so four entries a cycle leave the queues, in
step with the readout, and every entry of a readout is written, empty ones
too.

Each write also sets or clears the partition's bit in its lane's 4-bit
occupancy word for the partition's group of 16, held in LUT RAM. The write is
a read-modify-write, and a live flag for each lane, half and group makes the
first write of a group in a batch start from zero. The walk reads the four
lanes' words of a group together as its 16 bits, bit ``p[3:0]`` for partition
p, without the live flags. Because every partition of a read-out group has an
entry, a group that any lane writes is written by every lane, so no lane's
word of it is left from an earlier batch. A flag for each lane and group
records whether the lane's word has a partition with rows, and a group is
occupied when any of its four flags is set. The grant clears the live and
occupancy flags of the granted half, so stale entries from an earlier batch
are never read.

The walk loads the 16 group flags, then takes the lowest group that remains
and walks its occupancy word lowest bit first, one partition a cycle. The
group taken is cleared from the pending flags as ``pending & (pending - 1)``,
which a Yosys SAT proof (``formal/equiv/pending_rest.ys``) shows equal to
clearing the bit that the priority encoder selects. The
next group is loaded in the cycle that the current group's last partition is
taken, so the walk runs at one block a cycle for any spread of partitions.
Each partition found reads its table entry from its lane's bank, and up to
four entries wait in a block queue ahead of the read stage. The lane's entry
is selected into a register after the block RAM output, because the output
and the select leave no time for the block queue's write, so a table read
reaches the block queue two cycles after it is issued. The walk counts the
reads in both stages against the four block slots. The last partition found
is marked, so the batch's last block word carries ``last``.

Read pipeline
-------------

Each cycle the issue stage emits up to two slots. A slot is a block header, a
staging read or a notice word. Two reads in one cycle are always words w and
w+1 of one block with w even, which lie in banks 2k and 2k+1 at one bank word.
A header shares its cycle with the block's first word, and a block's last word
shares its cycle with the next block's header.

The issue stage keeps the number of words left in the current block, so the
block's end is found by comparing that count with 1 and 2, and the contents of
both slots follow from registers alone. The decision of the cycle sets only
the slots' valid bits, the block pop and the block registers. A block's length
in words is formed when the block leaves the block queue.

.. list-table::
   :header-rows: 1

   * - Cycle after issue
     - Step
   * - 1
     - ``bank_read`` registered at the banks
   * - 6
     - ``bank_data`` from the bank pair selected, registered
   * - 7
     - word formed, uncorrectable flag recorded, pushed into the output queue
   * - 8
     - output register, written into the egress FIFO when ``fifo_almost_full``
       is low

The bank latency is the parameter ``READ_LATENCY`` (5, from the staging
memory's latency table). Slots are issued only while the words in flight, in
the output queue (16 words) and in the output register leave room for two
more, so the FIFO never overflows whatever the pipeline holds. The output
queue is held in two LUT RAMs of 8 words, one for the even and one for the odd
positions, and each takes at most one of the cycle's two words.

An uncorrectable word marks its partition in a 256-bit bad-block bitmap, and a
word returned without ``valid`` is treated the same way and raises
``read_fault``. The bitmap is cleared after the end notice's last word has
passed the output stage. No notice slot shares a cycle with a read, so an
error found in the batch's last read is already in the bitmap when the notice
words are formed.

Rate
~~~~

The egress must carry 1.1 GB/s, 1.47 words per core cycle, and the FIFO is
drained at most at the payload rate of 1.164 GB/s, 1.55 words per core
cycle. The builder issues two words a cycle within a block. A block loses at
most one cycle, when it starts on an even word and has three or more words,
because its second word is odd and has no partner. A batch of 8-word blocks at
even starts therefore runs at 9 words in 6 cycles, 1.5 words a cycle, above
the required 1.47. Each batch also spends 15 cycles between its take and its
first header and 3 cycles on its end notice.

Latency
~~~~~~~

A sealed half is taken in the cycle after its seal when the egress is idle.
The seal itself follows ``batch_end`` by 14 cycles in nearly every top-level
case, the time the crossbar, its write queues and the bank pipelines take to
drain plus the four settling cycles. The first header reaches the FIFO 15
cycles (0.16 us) after the take. The egress FIFO closes the first data frame
of a batch at its second word (see "Link"), so the header word reaches the
egress pins about 0.26 us after the seal. The figures below are from the
latency probe at ``8067bec`` (see "Rate and latency budget", section Latency
budget).

.. list-table:: First block, from the seal (clock_stop_mid_batch, batch 0)
   :header-rows: 1

   * - Step
     - Time after the seal
   * - take
     - 11 ns
   * - first FIFO write
     - 171 ns
   * - first frame closed
     - 181 ns
   * - first frame header at the pins
     - about 255 ns
   * - first block header at the pins
     - 262 ns

A first frame of 64 words would hold the header for the 32 cycles that its
words take to write.

A followed batch is taken in the cycle after it is committed, with no seal in
its path. Its first header then waits for the first word of its first block
to become readable, for one hold of the crossbar and for the short first
frame, so its latency depends on where the rows of its first partition lie
in the batch.

Following the writes
--------------------

A batch is followed when each of its rows is its prefix alone: at least one
slice, no wide field and no variable-length byte. The core compares every row
size with the prefix size as the cursor engine takes the row. Such a batch (a
header-only batch, or one of narrow columns only) writes nothing but prefix
slices. Each metadata lane emits slice k of all its rows before slice k+1, so
a row is complete once its last slice is in staging, and the rows of one lane
complete in order.

Batch control offers a followed batch to the egress as soon as it is
committed, which means that the parser has taken its last word without a
fault, its bases are valid without oversize and none of its block table
entries is left in the queues. The parser can no longer drop it, so the batch ends with its end
notice unless a tx reset aborts it or a core reset clears it. Every other
batch is offered at its seal, as before.

Watermark
~~~~~~~~~

``write_watermark`` tracks the filling batch from the cycle after its grant.

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
   * - take
     - For each chunk that the crossbar takes, its lane's count of the rows
       left in the pass and a flag of the last pass tell whether it is the
       row's last slice. The end address
       (address plus length) of a last slice goes into a queue of 16 for its
       lane, and each taken set records its marked lanes in a set queue.
   * - landing
     - The crossbar reports every set whose writes have all left its bank
       queues (``set_done``), at the earliest three cycles after the pop of
       the set's last write ("Staging memory", section "Write queues"). The
       marked lanes advance their landed pointers four cycles after
       ``set_done``, when every write of the set is in the block RAM.
   * - release
     - Rows are released in row order, four at a time. Group g is released
       once every lane with a row in group g has that row landed, so every
       row of a released group, and every row before it, is in staging.
   * - watermark
     - The largest end of a released row that does not exceed the builder's
       bound (``block_end_bytes``), where an end equal to the bound counts
       rounded up to the word. It only rises during a batch.

The bound is the end of the bytes of the builder's current block, before
padding (its start word times 8 plus its byte count), while the builder holds
a block of a followed half, and zero whenever it holds none, for example while
it drains the batch before, from its take of the followed batch to its first
block, and after the seal. A release therefore counts only against a block of
the batch that the watermark tracks. This matters at a change of batch,
because the last block of the batch before can end above the first block of
the next one, and rows of the next batch's later blocks would then lift the
watermark past its first block. The builder registers the bound, so a release
is compared with the bound of the cycle before.

A partition's rows lie in its block in batch order, and rows are released in
row order, so every byte of the current block below the watermark has been
written, and word w can be read once ``8 (w + 1) <= watermark``. The release
whose end equals the bound is the block's last row, so the block is then
whole, and its end is rounded up to the word, which makes the block's partly
filled last word readable at once instead of at ``rows_landed`` or the seal. A
word shared by two rows is read only after the later row is released, and no
word is read before its last write has landed, so the clear on read never
removes a byte that is still to be merged. A row released while the bound is
zero, or while the builder is on an earlier block, does not count when the
builder reaches its block, so that block waits for its next released row or
for the last release. Once every group is released (``rows_landed``) every
word of the batch can be read, padding included. Within a followed batch the
bound only grows, apart from the zero between blocks, and a released end is
compared a cycle before it counts, so a bound up to two cycles old only leaves
rows out. A simulation assertion in the core checks every read of a followed
half against the ends of the released rows of the builder's block. A read must
lie below such an end, or in the block's last word once the block's last row
is released, or come after ``rows_landed``.

The queues hold 16 rows for each lane. If a lane's last slices run more than
16 rows ahead of the slowest lane, the watermark stops rising for the batch
and the builder reads the rest after the seal. No case is known to reach
this path.

Reads of a filling half
~~~~~~~~~~~~~~~~~~~~~~~

A half's check bits have one read port, used by partial writes, and each
half has write ports for its bytes and its check bits, used by writes and by
the clear one cycle after each egress read. A bank read in cycle t meets no
partial write's check read if no write queue popped in cycle t-2, and its
clear meets no byte write in stage 0 and no check write in stage 2 if no
write queue popped in cycles t-2 and t-4. The builder therefore raises the registered
``crossbar_hold``, the crossbar ORs it into its registered stall, and the
builder reads a filling half only when ``crossbar_hold`` was high 2 and 4
cycles before the cycle in which it issues the read. The assertions of
``staging_bank`` on both ports check the rule in every simulation.

No write reaches the banks during a hold, so each read cycle costs the slices
one crossbar cycle and each hold another 4 cycles before its first read. Holds
are therefore few and long. The batch's first hold starts as soon as one word
of its first block can be read, because the short first frame needs only the
block's header and that word. This rule applies until the batch's first two
words are issued. Every later hold starts when 32 words can be read, or every
word left in the block. A hold ends when the builder reaches the limit it
started with or the egress FIFO is almost full. A sealed half is read without
a hold.

``following`` is a register, set when the builder takes a drain job whose
half is still filling and cleared in the cycle after the seal.

The read limit is the watermark in words (``watermark[16:3]``), registered,
or the whole half once ``rows_landed`` is high. Its two compares are
registered too. Each cycle the builder compares the next limit with the word
it will be at in the next cycle (the next block's first word, or the current
word plus 0, 1 or 2), and keeps whether that word is below the limit and
whether the word after it is also below. The second flag serves a pair, which
starts on an even word. The compares therefore give exactly the reads of an
unregistered compare with the registered limit.

The header of a block is issued with its first word, so it waits for the
watermark too. The end notice waits for the seal, so that every write of the
batch has landed before the half can be held for its confirmation.

Notices
-------

.. list-table::
   :header-rows: 1

   * - Notice
     - Words
     - Written when
   * - end
     - 5
     - after the batch's last block word and its seal, with the blocks sent
       and the bad-block bitmap
   * - drop
     - 1
     - at the drop record's turn in the ring
   * - abort
     - 1
     - at the aborted record's turn after a FIFO flush

Every notice's first word has ``first`` set and its last word ``last``. All
jobs wait while ``egress_enable`` is low, so the egress stops after the
current notice.

FIFO flush
----------

A tx reset flushes the egress FIFO. While ``tx_flush`` is high the builder
drops its job, its walk, its queues and its bitmap at once and writes nothing
more. Batch control raises ``egress_hold`` and waits until no read is in
flight, then in one cycle:

#. turns every draining or ended record into an aborted one with reason 9,
#. marks the halves of those records aborted, for a release that waits until
   a followed half has stopped filling, because the parser still hands the
   rest of its chunks to the crossbar until its seal,
#. moves the issue pointer back to the head, and
#. raises ``tx_flush_ack`` until ``tx_flush`` falls.

Dropped and aborted records keep their state, so their notices are written
again. Sealed and filling records are not touched and follow in order.
``egress_hold`` falls once ``tx_trained`` has been seen low after the flush
began and is high again, so nothing reaches the FIFO until the link has
trained. The host's flag reaches the core only in good ingress frames, so
while the ingress retrains its fall is never seen. The hold therefore also
falls with ``tx_trained`` high once 938 core_clk cycles (10 us) have passed
since the flush ended, which is never before the transmitter has ended its
own training under the same limit. The host ignores an abort, or a repeated
drop, for a sequence whose end or drop notice it has already received, which
covers a notice that was sent but whose confirmation was lost in the reset.

A core reset clears every record, as the specification's reset table states.
The egress FIFO's flush handshake is still running when the reset ends, so
batch control sees one more flush with no record to convert. A core reset
retrains neither link, so the hold of that flush falls as soon as
``tx_trained`` is high, without waiting for it to go low first.

Unit boundaries
---------------

Batch control, the write watermark, the block table queues, the egress
builder and the status unit sit in different parts of the die, and in the
routed whole design most of a late core_clk path was routing between them.
Every signal listed below therefore leaves its unit from a flip-flop, and
the receiving unit takes it through as few LUT levels as it can before a
flip-flop of its own (see Resources for the levels). Where a handshake used
to run through several units, the ready side is a flip-flop set from the
next state of its unit, so the handshake completes in the same cycle as
before.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 22 20 22 8

   * - Signal
     - From
     - To
     - Register
     - Flow control
     - Margin
     - Added cycles
   * - ``sweep_start``, ``sweep_half``, ``sweep_top``
     - batch control
     - 16 staging banks
     - one copy of the 11 bits for each of the four RAM rows, in
       ``staging_memory``, each on a kept process of its own
     - one-cycle command. Batch control starts a sweep only once its own
       count of the previous one has ended (next row).
     - The banks see the command one cycle later than before. The count
       includes that cycle.
     - 1 at the start, taken back in the next row
   * - end of a sweep (was the OR of the 16 ``sweep_busy``)
     - staging banks
     - batch control
     - none crosses. Batch control counts the sweep itself: the count is
       loaded with ``sweep_top`` + 2 at ``sweep_start`` and with 511 by
       reset, and the half is freed on the edge on which the count is 0.
     - every bank sweeps one word a cycle and nothing else writes a half
       that is swept, so the length is known
     - None. A sweep started at the end of cycle c writes its last word in
       cycle c + 3 + ``sweep_top``, and the half is free from c + 4 +
       ``sweep_top``. A simulation assertion in the core checks that every
       bank is busy in the count's last cycle and idle in the next.
     - 0 for a top of 1 or more, one cycle less for a top of 0 and after
       reset (free at cycle 512 of the reset sweep instead of 513)
   * - ``batch_grant``
     - batch control
     - parser, core (epochs, table clear), write watermark
     - a flip-flop that is high when a ``batch_begin`` in that cycle would be
       granted, and ``batch_half`` beside it. Both are set from the next
       state of ``filling``, the ring's record count and both half states,
       and the grant is cleared in the cycle after a grant.
     - the grant is taken in a cycle with both ``batch_begin`` and
       ``batch_grant`` high, as a valid with a registered ready
     - None, it equals the former combinational grant in every cycle. A
       simulation assertion compares the two.
     - 0
   * - ``batch_drop_ready``
     - batch control
     - parser
     - a flip-flop set from the next state, like the grant. The 16-bit
       compare of ``batch_drop_sequence`` with the filling batch's sequence
       and the reason compare are registered together.
     - drop held by the parser until ready, and low for at least a cycle
       after it is taken, so the readiness is cleared in that cycle
     - The parser holds a drop and its fields until it is taken, so the
       registered compare made in the drop's first cycle belongs to it in
       the second, and the readiness formed then holds in the third. While
       an oversize drop of batch control is outstanding, a new drop is
       taken no sooner than its third cycle, because only the compare tells
       a repeat of it from a lone drop.
     - 2 for the parser's drop that follows an oversize batch, 0 otherwise
   * - ``table_clear``, ``table_clear_half``
     - core (grant)
     - egress builder, group tables
     - registered in the core
     - none needed
     - The clear lands on the edge ending cycle g + 1 of a grant in cycle g.
       ``filling`` rises at the end of g, an entry leaves its queue in g + 1
       at the earliest and is written at the end of g + 2, so 1 cycle is
       left.
     - 1, on no latency path
   * - ``start`` (grant of a half)
     - core
     - write watermark
     - registered inside ``write_watermark``
     - none needed
     - The scatter lanes can hand over a chunk in cycle g + 1, since their
       ``granted`` rises at the end of g. The watermark counts a chunk taken
       in the cycle of the registered start from the cleared state, with the
       rows and slices of ``lane_rows`` and ``slices``, which stay fixed from
       the header until ``batch_end``. The take counters reload from copies
       of these sizes made every cycle. The builder can follow the half at
       g + 3 at the earliest, when ``watermark`` and ``rows_landed`` are
       already cleared. Simulation assertions check the last-slice marks
       against a plain row counter and that no followed half is taken in
       the cycle of the registered start.
     - 0 on the watermark, its clear 1 later
   * - block table queue read address
     - core, queue pointers
     - the queues' block RAMs
     - each queue keeps its head and head + 1 and a not-empty flag in
       flip-flops, and the match of the readout epoch with the filling
       batch's epoch is a flip-flop. Only ``filling`` (a flip-flop of batch
       control) and the queue's own flag remain before the address.
     - one entry a cycle from each queue into its own bank
     - None. The flags are formed from the next state of the pointers and
       epochs.
     - 0
   * - ``notice_sent``, ``notice_sent_sequence``
     - transmit side crossing
     - batch control (confirmation)
     - The sequence of the head record is held in a flip-flop, updated when
       the head moves or its record is written, so the notice is compared
       with a register and not with a LUT RAM read.
     - unchanged
     - None. A simulation assertion holds the register equal to the record.
     - 0
   * - ``chunk_taken`` and the half it was taken for
     - scatter lanes and crossbar
     - batch control (written flag)
     - registered in the core, with ``filling_half``
     - none needed
     - The written flag is read only after ``crossbar_idle`` has settled for
       4 cycles after a drop, or after a seal, which waits as long. The flag
       is set 1 cycle after the take, so 3 cycles are left.
     - 1, on no latency path
   * - ``egress_read_idle``
     - egress builder
     - batch control (flush, release of an aborted half)
     - registered in the builder
     - none needed
     - It is read only while ``egress_hold`` is high or for a half that the
       builder no longer reads. Under the hold the builder issues nothing, so
       idle never falls back. Its own read issue is part of the idle term of
       the cycle in which it is issued.
     - 1 on the flush acknowledge and the abort release, tx reset only
   * - event log sources (batch events, frame count differences, link
       failures, staging and egress errors)
     - batch control, frame count crossing, links, banks, egress builder
     - ``core_status`` event queue
     - one input stage of flip-flops, from which the priority select writes
       the queue
     - queue of 16 entries as before, one push a cycle
     - The stage keeps the events of one cycle together, so the order and
       the lost-event count do not change. The counters keep their own stage.
     - 1 on the log, 0 on the counters
   * - ``next_batch``
     - core
     - receiver crossing (rx_sclk)
     - registered in ``c2r_top`` ahead of the crossing
     - request and acknowledge, as before
     - The crossing already samples the value several core cycles before
       link_rx loads it, so a value one cycle older is of the same kind.
     - 1, on no latency path

The following interfaces keep their former form. The job ports of batch
control (``job_valid`` and the fields of the record at the issue pointer) are
selects of the records. Making them flip-flops adds a cycle to the first
block of every batch unless they are formed from the next state of the
records, which is not done. ``bases_valid`` and ``oversize`` from the core
to batch control lie on the seal path of a batch whose bases come before its
grant (``bases_before_grant``), which cannot take a cycle. ``link_marker``
samples the parser's ready and belongs to the ingress side.

Ports
-----

The ports are in core_clk, and ``rst`` is the core domain's synchronous reset.
No handshake completes while ``rst`` is high.

.. list-table:: batch_control
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``batch_begin``, ``batch_begin_sequence``
     - in
     - 1, 16
     - request for a half, held until granted
   * - ``batch_grant``, ``batch_half``
     - out
     - 1, 1
     - flip-flops. A request is granted in a cycle in which ``batch_begin``
       and ``batch_grant`` are both high, into ``batch_half``.
   * - ``batch_end``
     - in
     - 1
     - pulse, every chunk of the filling batch is issued
   * - ``batch_drop``, ``batch_drop_sequence``, ``batch_drop_reason``
     - in
     - 1, 16, 8
     - drop the filling batch before its ``batch_end``, or record a batch
       that has no half. Never high together with ``batch_begin``.
   * - ``batch_drop_ready``
     - out
     - 1
     - flip-flop, a drop is taken in a cycle where both are high
   * - ``bases_valid``, ``oversize``
     - in
     - 1, 1
     - the filling batch's own bases and their oversize bit, from the core,
       ``bases_valid`` high while the batch fills once its bases are formed
       and none of its block table entries is left in the queues
   * - ``batch_followable``
     - in
     - 1
     - the filling batch is committed and made of prefix slices only
   * - ``crossbar_idle``
     - in
     - 1
     - no staging write pending
   * - ``chunk_taken``, ``chunk_taken_half``
     - in
     - 1, 1
     - the crossbar took a chunk in the previous cycle, for this half
   * - ``chunk_reach``, ``chunk_reach_half``, ``chunk_reach_word``
     - in
     - 1, 1, 9
     - 4 cycles after a take, its half and the highest bank word that its
       chunks reached
   * - ``sweep_start``, ``sweep_half``, ``sweep_top``
     - out
     - 1, 1, 9
     - one-cycle sweep request to every bank, up to bank word ``sweep_top``
   * - ``filling``, ``filling_half``
     - out
     - 1, 1
     - enables the block table writes
   * - ``job_valid``, ``job_drain``, ``job_half``, ``job_sequence``,
       ``job_kind``, ``job_reason``
     - out
     - 1, 1, 1, 16, 8, 8
     - the record at the issue pointer, as a drain or a notice
   * - ``job_ready``, ``job_done``, ``job_rows``
     - in
     - 1, 1, 12
     - from the builder, which takes the job in a cycle with both
       ``job_valid`` and ``job_ready``
   * - ``egress_read_idle``
     - in
     - 1
     - registered, no staging read was in flight or issued in the previous
       cycle
   * - ``egress_hold``
     - out
     - 1
     - stops the builder during a flush and until the link has trained
   * - ``notice_sent``, ``notice_sent_sequence``
     - in
     - 1, 16
     - pulse, a notice frame left the transmitter
   * - ``tx_flush``, ``tx_flush_ack``
     - in, out
     - 1, 1
     - the egress FIFO's write side is flushing, and its acknowledge
   * - ``tx_trained``
     - in
     - 1
     - the host reports its receiver trained
   * - ``egress_enable``
     - in
     - 1
     - CONTROL bit 9
   * - ``event_valid``, ``event_kind``, ``event_reason``,
       ``event_sequence``, ``event_rows``
     - out
     - 1, 8, 8, 16, 12
     - one event per batch, at its confirmation
   * - ``confirm_mismatch``, ``halves_free``
     - out
     - 1, 2
     - status

.. list-table:: egress_builder
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``table_write``, ``table_partition``, ``table_entry``
     - in
     - 4, 4 x 8, 4 x 42
     - block table writes from the core's four queues, lane i into bank i
   * - ``table_enable``, ``table_half``
     - in
     - 1, 1
     - ``filling`` and ``filling_half`` from batch control
   * - ``table_clear``, ``table_clear_half``
     - in
     - 1, 1
     - the grant and its half, registered in the core
   * - job ports, ``hold``, ``tx_flush``, ``read_idle``
     - 
     - 
     - as for batch control
   * - ``watermark``, ``rows_landed``
     - in
     - 17, 1
     - from ``write_watermark``
   * - ``block_end_bytes``
     - out
     - 17
     - registered end of the bytes of the current block of a followed half,
       before padding (start word times 8 plus its bytes), zero while no such
       block is held
   * - ``crossbar_hold``
     - out
     - 1
     - registered, the centre of the crossbar issues nothing in the next
       cycle
   * - ``bank_read``
     - out
     - 16 x ``bank_read_t``
     - at most two valid, in banks 2k and 2k+1, at one bank word
   * - ``bank_data``
     - in
     - 16 x ``bank_data_t``
     - ``READ_LATENCY`` cycles after the read
   * - ``fifo_write``, ``fifo_word``
     - out
     - 2, 2 x ``egress_word_t``
     - ``2'b01`` or ``2'b11``, word 0 first
   * - ``fifo_almost_full``
     - in
     - 1
     - more than 1,020 words or 28 descriptors held, two cycles late
   * - ``data_words_written``
     - out
     - 2
     - block headers and block words written this cycle
   * - ``uncorrectable``, ``uncorrectable_partition``,
       ``uncorrectable_word``, ``uncorrectable_half``
     - out
     - 2, 2 x 8, 2 x 13, 1
     - log event 6 with its partition and word address
   * - ``read_fault``
     - out
     - 1
     - a read came back without ``valid``

.. list-table:: write_watermark
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``start``
     - in
     - 1
     - the grant of a half, which starts a batch a cycle later
   * - ``slices``, ``lane_rows``
     - in
     - 6, 4 x 10
     - slices of a prefix and rows of each lane, taken a cycle after
       ``start`` and held by the parser until ``batch_end``
   * - ``chunk``, ``crossbar_ready``
     - in
     - 4 x ``chunk_t``, 1
     - the crossbar's inputs, a set is taken when a chunk is valid and
       ``crossbar_ready`` is high
   * - ``set_done``
     - in
     - 1
     - from the crossbar, at the earliest three cycles after the pop of a set's last write
   * - ``block_end_bytes``
     - in
     - 17
     - from the builder
   * - ``watermark``, ``rows_landed``
     - out
     - 17, 1
     - see Watermark

Resources
---------

``egress_builder``, ``write_watermark``, ``batch_control`` and
``core_status`` are synthesized alone with ``synth_ecp5 -nowidelut``
(Yosys 0.69) and placed and routed out of context with a 125 MHz clock by
``flow/ooc/egress.sh`` (nextpnr-ecp5 0.11.1, seeds 1 to 3), ``core_status``
with its rx side at 150 MHz. The figures of ``egress_builder`` and
``write_watermark`` are from that script at ``8067bec``, those of
``batch_control`` and ``core_status`` from the run record of the back half's
unit boundaries at ``14c3a95``.

.. list-table::
   :header-rows: 1

   * - Module
     - LUT4
     - LUT RAM (DPR16X4)
     - Flip-flops
     - Carry cells
     - EBR
     - Out of context, seeds 1 to 3 (MHz)
   * - ``egress_builder``
     - 3,560
     - 71
     - 2,446
     - 134
     - 8
     - 139.98, 132.29, 137.97
   * - ``write_watermark``
     - 651
     - 22
     - 557
     - 231
     - 0
     - 155.30, 165.70, 163.51
   * - ``batch_control``
     - 580
     - 15
     - 188
     - 14
     - 0
     - 144.26, 146.13, 148.74
   * - ``core_status``
     - 361
     - 11
     - 1,138
     - 454
     - 0
     - 170.94, 171.12, 172.38

The builder's critical path depends on the seed: from a bank's block RAM
output through the lane select into the table data register (seed 1), from the
captured occupancy into the walk's group bits (seed 2), and from the block
queue through the issue decision into the registered read-limit compares (seed
3), mostly routing in each. The words left in a block, the slot contents that
depend on registers only and the registered compares with the read limit keep
every adder and compare off that path. ``flow/ooc/port_depth.py`` gives the
LUT levels between each port of a synthesized unit and its registers. The
inputs of batch control other than its reset reach at most 7 levels through
its next-state logic. Every signal of the table in Unit boundaries leaves a
flip-flop, the grant and the drop readiness through one gate with the reset.
