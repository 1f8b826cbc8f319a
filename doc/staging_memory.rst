Staging memory
==============

The staging memory holds two halves of 8,192 words of 64 bits. One half
fills with the current batch while the egress drains the other. It is built
from 16 banks and a byte-rotating crossbar. Every bank holds 512 words of
each half, protected by a (72,64) Hsiao SECDED code, and the crossbar turns
the four chunks that the scatter lanes present each cycle into masked word
writes for the banks.

Word map
--------

Byte address a of a half is byte ``a mod 8`` of word ``w = a / 8``. Word w
is placed in bank ``c2r_pkg::bank_of(w)`` at bank word ``w[12:4]``, as the
specification's staging memory section defines. The crossbar calls
``bank_of`` and nothing else depends on the map, so a new map changes only
that function.

Four banks are placed in each of the four EBR rows, banks 0 to 3 in row 22,
4 to 7 in row 46, 8 to 11 in row 70 and 12 to 15 in row 82, in bank order
from left to right. The six blocks of a bank take adjacent sites, and the
four banks of a row stand side by side in its middle (sites 14 to 37 of
the 52, columns 35 to 89).
Spread over the whole width of the rows, the banks drew the crossbar's row
copies and the read words along the rows on long horizontal wires, and
the placed design had a third more wire. Within a bank the six sites hold
half 0 data bits 35:0 and 63:36, half 0 check bits, half 1 check bits, and
half 1 data bits 35:0 and 63:36, from left to right. The crossbar sits
between rows 46 and 70. The other block RAMs take the free sites at both
ends of the four rows. The sites are fixed by the pre-pack script
``flow/floorplan/staging_banks.py``.

Bank word
---------

A bank word is 72 bits. Bits 63:0 hold the data, byte b in bits
``8*b+7:8*b``, and bits 71:64 hold the check bits. Each half of a bank keeps
its data and its check bits in block RAMs of their own, so that data bytes
can be written under byte enables while the check bits are read and written
back. The data of a half is two PDPW16KD blocks of 512 x 36 with four 9-bit
byte lanes each, data bytes 0 to 3 in the first and 4 to 7 in the second,
the ninth bit of each lane unused. The check bits of a half are one DP16KD
holding 512 words of 9 bits, 8 of them used. A bank uses six EBR and the memory 96.

A word of 72 zero bits is a valid code word, so cleared and swept words
read back as zero with no error.

Hsiao code
----------

Check bit j is the even parity of the data bits whose matrix column has bit
j set, and the stored check bits are written as they are computed. Data bits
0 to 55 take the 56 columns of weight 3 in increasing numeric order, data
bits 56 to 63 the columns ``8'h1F``, ``8'h3E``, ``8'h7C``, ``8'hF8``,
``8'hF1``, ``8'hE3``, ``8'hC7`` and ``8'h8F``, and check bit j the column
``1 << j``. Every check bit covers 26 data bits. The table lists the data
bits of each equation.

.. list-table:: Check bit equations
   :header-rows: 1

   * - Check bit
     - Data bits
   * - 0
     - 0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 23, 26, 30, 35, 36, 38, 41, 45, 50, 56, 60, 61, 62, 63
   * - 1
     - 0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 22, 24, 27, 31, 35, 37, 39, 42, 46, 51, 56, 57, 61, 62, 63
   * - 2
     - 0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 21, 22, 25, 28, 32, 36, 37, 40, 43, 47, 52, 56, 57, 58, 62, 63
   * - 3
     - 1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 23, 24, 25, 29, 33, 38, 39, 40, 44, 48, 53, 56, 57, 58, 59, 63
   * - 4
     - 4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 26, 27, 28, 29, 34, 41, 42, 43, 44, 49, 54, 56, 57, 58, 59, 60
   * - 5
     - 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 30, 31, 32, 33, 34, 45, 46, 47, 48, 49, 55, 57, 58, 59, 60, 61
   * - 6
     - 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 33, 34, 50, 51, 52, 53, 54, 55, 58, 59, 60, 61, 62
   * - 7
     - 35, 36, 37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55, 59, 60, 61, 62, 63

The syndrome is the stored check bits XOR the check bits recomputed from the
stored data.

.. list-table:: Syndrome decoding
   :header-rows: 1

   * - Syndrome
     - Outcome
   * - zero
     - no error
   * - equal to the column of a data bit
     - that data bit is flipped, corrected
   * - weight 1
     - a check bit is wrong, corrected (the data is returned unchanged)
   * - any other value
     - uncorrectable, the data is returned uncorrected

The uncorrectable syndromes are built as the union of six products of a set
of low nibbles and a set of high nibbles, which ``scripts/hsiao_matrix.py``
derives from the matrix. Each set is one LUT on its nibble, so the test takes
three LUT levels and no carry chain.

Crossbar
--------

The crossbar is pipelined in six register stages: the lane register, the
centre, the select registers, the push registers, the write queues with the
port register of each bank, and the head register beside each bank. Routing between the RAM rows
sets its delay, so the long nets run from the port registers to the heads,
with no logic in between.

Each chunk is split into a low part (word ``address / 8``) and a high part
(the next word) before it is registered, each with its bank and byte mask.
The high part exists only when the chunk crosses a word boundary. The
word and the bank of every pair of parts are compared at the same point, and
the lane register and the skid hold the split form with the comparison bits.
Words are compared from the chunk addresses: two low or two high parts by
their addresses, and a high part with a low part by testing x = y + 1 as
x + ~y = 0, where every sum bit must equal the carry into it. That test has
no carry chain. A Yosys SAT proof (``formal/equiv/word_after.ys``) shows it
equal to the compare with the increment, and a simulation assertion checks
every word relation against the incremented words. The banks of high parts
still need the 13-bit increment, so the chunk inputs see it and three LUT
levels before the skid select, which the path from the scatter lanes must
allow for.

In the lane stage each chunk is rotated within a 32-bit lane word by its
byte offset modulo 4. A chunk's bytes take four consecutive positions of
its word or words, so byte l of a bank word comes from byte ``l mod 4`` of
the lane word that supplies it. The same lane word serves both parts, and
the lane data needs only 32 bits a lane on its way to the banks. Every part
follows the lowest valid part of the set with the same word, its owner, so
writes of one set to one word are merged. Their masks never overlap because
no byte of a half is written twice in a batch. The lane stage also marks,
for each part, the owners of its bank that are lower than its own owner, and
whether the set has three owners in one bank.

The centre holds one set and issues, in every cycle, the two lowest pending
owners of each bank together with their followers. A part is issued when
fewer than two pending owners of its bank are marked ahead of it, which is
the rule for its owner too, and it takes the first push of its bank when
none is marked ahead and the second when one is. A bank therefore takes at
most two merged writes a cycle and a part always leaves with its owner in
the owner's push. Simulation assertions check both. The set leaves the
centre in the cycle that issues its last pending owners, and the next set
enters in the same cycle. Otherwise the issued owners are cleared and the
next set waits in the lane register. ``crossbar_ready`` is registered and
drops while a set waits behind a held one, and a one-set skid buffer takes
the set that arrives in the cycle the hold begins. ``fill_half`` is sampled
with the set, also in the skid.

The hold decision enables about 900 flip-flops, so it is made one LUT from
registers, the lane register's valid flag and ``blocked``. The centre keeps
two flags one cycle ahead: empty, and conflict (three pending owners in one
bank). When a set enters, conflict is taken from the lane stage. When a set
is held, it is formed from the owners that remain after the cycle's issue.
``blocked`` is the OR of three registers, formed a cycle ahead from the
next conflict flag, the queues' room and the outstanding sets (see "Write
queues"), so the queue counts from the banks do not pass through the
conflict logic.

The centre registers, for each part, the bank word, the byte mask and the
bank, and for the set its half and its set number. The four rotated lane
words are registered once more and written into every bank's lane data ring
at the set's number in the following cycle. The select registers keep the
parts issued in a cycle with their words, masks and target banks, so the
issue logic ends at registers beside the centre. In the next cycle the push
registers take the parts, and every bank keeps its own copy of which of
them it takes and in which push. In the cycle after that
each bank merges its first and its second write from them, with a 2-bit
lane number for each byte, and writes them into its queue. Merging before
the push registers would put the issue and a merge that fans out to all 16
banks into one cycle. When a queue pops, the port register takes the entry and selects each data
byte from the ring entry of its set by its lane number, byte l from byte
``l mod 4`` of that lane's word. The port register moves into the head
register with a flag for a partial mask. Bytes outside the mask carry no
meaning. The partial flag, half and word of the head drive the bank's RAM
address and nothing else.

The port register of each bank also goes to the bank as ``write_next``,
the write that is its head in the next cycle. The bank registers its own
copy of the head's valid flag, partial flag, half and word from it, and
compares ``write_next`` with that copy and with its stages 0 and 1 a cycle
ahead (see "Write pipeline"). These are the port register's own nets, so no
bus is added between the centre and the banks. The head register of each
bank is written by a process of its own with the ``keep`` attribute, because
a flattened synthesis would otherwise merge it with the bank's copy. A
``keep`` on the signal alone does not stop the merge.

The egress builder's ``crossbar_hold`` is registered into a stall, so no
queue pops in the cycle after it. The builder uses this to read a half that
is still filling (see "Egress"). ``set_done`` is registered high two
cycles after one in which no owner, push or queue head carries the number of
the oldest outstanding set. Sets are done in the order they were taken, and
the writes of a set are in the block RAM from the sixth cycle after its last
pop (port register, head register, stages 0 to 2), which is at the earliest
the third cycle after its ``set_done``.

``crossbar_idle`` is registered. It is high in the cycle after one in which
no chunk was taken, no set was outstanding, no write was held in any stage
and every bank reported its write pipeline empty. The banks register their
``idle`` from the writes that enter their pipeline, so it matches the
pipeline in the same cycle.

Write queues
------------

Every bank has a write queue of 32 entries at the centre, between the
centre's issue and the bank's port register. The centre pushes the merged
writes of a set into the queues of their banks, and every queue that is not
empty pops its oldest entry into the port register in every cycle without a
stall. From the port register on, a bank sees one write a cycle in the order
its queue took them, exactly as it saw the centre's issues before, so the
port register, the head register and the write pipeline are unchanged.

Depth
~~~~~

The rate model as built (commit ``9ef4210``) was run on every workload of
the full-length rate runs that misses through bank conflicts, with the
testbench host and the RTL's ingress window of 8 units, at queue depths of
1, 2, 4 and 8 writes a bank. Depth 1 is the crossbar without queues. The
figures are the columnar input rate in GB/s, and the RTL column is the
full-length run at ``613e675``. The commands are in the run record of the
write queues.

.. list-table:: Input rate against queue depth, specification's bank map
   :header-rows: 1

   * - Workload
     - RTL
     - 1
     - 2
     - 4
     - 8
     - First block at 8, ns
     - Proposed map at 8
   * - ``width_8_rr2``
     - 0
     - 0.727
     - 1.034
     - 1.046
     - 1.046
     - 1,109
     - 1.046
   * - ``width_8_uniform``
     - 0.915
     - 0.910
     - 1.040
     - 1.046
     - 1.046
     - 1,109
     - 1.046
   * - ``width_8_hot``
     - 0.941
     - 0.935
     - 1.046
     - 1.046
     - 1.046
     - 1,119
     - 1.046
   * - ``width_16_rr2``
     - 0
     - 0.915
     - 1.157
     - 1.157
     - 1.157
     - 965
     - 1.157
   * - ``int32_144_one``
     - 9
     - 0.676
     - 0.980
     - 1.152
     - 1.152
     - 1,026
     - 1.152
   * - ``int32_144_rr2``
     - 0.943
     - 0.965
     - 1.152
     - 1.152
     - 1.152
     - 973
     - 1.152
   * - ``int32_144_hot``
     - 0.913
     - 0.925
     - 1.152
     - 1.152
     - 1.152
     - 994
     - 1.152
   * - ``offset_145_one``
     - 0.653
     - 0.645
     - 0.875
     - 1.122
     - 1.157
     - 975
     - 1.157
   * - ``offset_145_uniform``
     - 0.896
     - 0.903
     - 1.160
     - 1.160
     - 1.160
     - 949
     - 1.160
   * - ``offset_145_rr2``
     - 9
     - 0.626
     - 0.790
     - 1.023
     - 1.157
     - 975
     - 1.157
   * - ``offset_145_rr8``
     - 1.014
     - 1.037
     - 1.157
     - 1.157
     - 1.157
     - 922
     - 1.157
   * - ``offset_145_hot``
     - 0.808
     - 0.809
     - 1.143
     - 1.157
     - 1.157
     - 893
     - 1.157
   * - ``width_64_uniform``
     - 0.984
     - 0.991
     - 1.078
     - 1.078
     - 1.078
     - 1,055
     - 1.078
   * - ``width_64_rr2``
     - 0.978
     - 0.991
     - 1.079
     - 1.079
     - 1.079
     - 1,119
     - 1.079
   * - ``width_64_rr8``
     - 2
     - 0.899
     - 1.075
     - 1.080
     - 1.080
     - 1,146
     - 1.080
   * - ``width_128_uniform``
     - 0.984
     - 0.991
     - 1.081
     - 1.081
     - 1.081
     - 1,245
     - 1.081
   * - ``width_128_rr2``
     - 0.941
     - 0.956
     - 1.083
     - 1.084
     - 1.084
     - 1,178
     - 1.084
   * - ``width_128_rr8``
     - 0.934
     - 0.947
     - 1.080
     - 1.081
     - 1.081
     - 1,031
     - 1.081
   * - ``width_128_hot``
     - 0.990
     - 0.996
     - 1.082
     - 1.082
     - 1.082
     - 1,205
     - 1.082
   * - ``mixed_136_rr2``
     - 0.996
     - 1.029
     - 1.127
     - 1.127
     - 1.127
     - 1,165
     - 1.127
   * - ``mixed_144_one``
     - 0.946
     - 0.962
     - 1.126
     - 1.126
     - 1.126
     - 1,202
     - 1.126

At depth 8 every workload runs at the rate that the link or the chunker
allows, and the first block leaves within 1,250 ns. Depths 2 and 4 leave
``offset_145_one`` (0.875 and 1.122 GB/s) and ``offset_145_rr2`` (0.790 and
1.023 GB/s) short or close to the limit. The proposed bank map gives the
same figures as the specification's map at depth 8, so the specification's
map is kept. With queues of 16 the model fills one queue to 13 to 16 entries
in ``offset_145_one``, ``offset_145_rr2``, ``offset_145_hot`` and
``mixed_144_one`` at the same rates, so a queue of 8 is full at times in
those workloads without a cost.

Each queue is built from two LUT RAMs of 16 words (below), so it holds 32
entries at no extra cost. The centre stops taking sets while any queue holds
more than 16, which leaves 16 entries of margin for the writes already on
their way (see "Room"). A queue therefore absorbs at least 16 writes, more
than the depth of 8 that the figures call for.

Write ports
~~~~~~~~~~~

The centre pushes at most two writes into a queue a cycle, the two lowest
pending owners of the bank. A set with m words in one bank stays
``ceil(m / 2)`` cycles at the centre, and one with at most two words in
every bank leaves in one cycle. The rate model lets a set push any number of
writes into a queue in one cycle, so it does not show this cost. The table
lists the workloads in which at least 1% of the chunked sets of the first
batch put three or more words into one bank, counted with the model's own
split of the batch into sets, and the extra centre cycles a set that two
write ports cost.

.. list-table:: Sets with three or more words in one bank
   :header-rows: 1

   * - Workload
     - Sets
     - Three or more, %
     - Extra cycles a set
   * - ``width_8_uniform``
     - 512
     - 1.4
     - 0.01
   * - ``int32_144_one``
     - 4,104
     - 21.4
     - 0.21
   * - ``int32_144_hot``
     - 4,104
     - 8.9
     - 0.09
   * - ``offset_145_one``
     - 4,068
     - 26.5
     - 0.27
   * - ``offset_145_uniform``
     - 3,960
     - 7.4
     - 0.07
   * - ``offset_145_rr2``
     - 4,068
     - 24.5
     - 0.25
   * - ``offset_145_hot``
     - 3,816
     - 12.4
     - 0.12
   * - ``width_64_rr8``
     - 4,468
     - 4.2
     - 0.04

A wide word of ``offset_145_one`` then costs about 1.27 centre cycles
against the 1.29 that the link's payload rate allows, so the write ports can
cost rate there and in ``offset_145_rr2`` and ``int32_144_one``. Each
further write port would add a LUT RAM and a byte select to every bank, so
two are built and the full-length runs measure the cost. The proposed bank
map puts three words into one bank in fewer than 2% of the sets of every
workload above except ``offset_145_uniform`` (6.8%), and it is the change to
make if these three workloads miss.

Entries and storage
~~~~~~~~~~~~~~~~~~~

A queue entry holds the write's tag and the place of its bytes, not the
bytes themselves.

.. list-table:: Queue entry
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``half``
     - 1
     - half written, sampled with the set
   * - ``word``
     - 9
     - bank word
   * - ``mask``
     - 8
     - byte enables of the merged write
   * - ``source``
     - 16
     - lane that supplies each byte, 2 bits a byte
   * - ``set``
     - 4
     - number of the set that the write belongs to

The lane data of a set, its four rotated 32-bit lane words, is written
into a ring of 16 entries of 128 bits, at the set's number, in the cycle
after the set enters the centre. Its first write pops three cycles later at
the earliest. When a queue pops, its bank reads the ring at the
entry's set number, selects byte l from byte ``l mod 4`` of the lane that
``source`` names, and registers the word into the port register with the
tag. The port register therefore carries the data, and the head register
beside the bank takes it without a select. The row copies of the lane data
are replaced by the ring.

The two writes that one cycle pushes into a queue take slots t and t+1, one
even and one odd. Each queue therefore keeps its even and its odd slots in
two LUT RAMs of 16 words by 38 bits, each with one write port, and a push
writes the first owner into the RAM of the tail's parity and the second into
the other one. The head is read from the RAM of the head pointer's parity.
Flip-flops would need a 32-to-1 select of 38 bits in every bank.

The ring has one write port and one read port for each bank, so each bank
keeps a LUT RAM copy of its own, with a write enable register of its own.
One ring with 16 read ports was synthesized as flip-flops and multiplexers,
46,313 LUT4 for the crossbar with the banks.

.. list-table:: Estimated cost in LUT4 (DPR16X4 as four)
   :header-rows: 1

   * - Part
     - Cells
     - LUT4
   * - entry RAMs, 2 a bank of 10 DPR16X4
     - 320 DPR16X4
     - 1,280
   * - lane data ring, 32 DPR16X4 for each bank
     - 512 DPR16X4
     - 2,048
   * - second write of each bank at the centre
     -
     - about 1,100
   * - slot and head selects of both RAMs
     -
     - about 1,800
   * - counts, pointers, room, set numbers, ``set_done``
     -
     - about 500
   * - total added
     -
     - about 6,700

The byte select moves from the head register to the port register and costs
the same. The two row copies of 128 flip-flops each and the 16-bit sources
of the port and head registers are removed. Synthesis of the whole design
gives 20,607 LUT4 by unit for the crossbar with the banks at ``9c73694``,
against 13,917 at ``fc654a4`` (run record of the write queues).

Room
~~~~

The centre takes a set from the lane register when it is empty or issues the
last owners of its set in the same cycle, the queues have room and at most
13 sets were outstanding in the previous cycle. The decision stays one LUT
from registers, because each of the three conditions is held in a register
of its own (``conflict``, ``blocked_room`` and ``blocked_sets``)
formed in the cycle before. Each queue registers its own room flag for the
count it will hold (``count_next`` at most 16). The count is decoded as at
most 14, 15, 16 or 17, and the cycle's pushes and pop only select among
those, so no sum of them meets a compare. A pop needs a count above zero
and no count passes 32, so the decode equals the compare of ``count_next``
with 16. ``room`` is the AND of the 16 flags and equals, cycle for cycle,
the compare of the 16 counts that it stands for. Simulation assertions check the flags against the counts,
and the OR of the three registers against the same terms registered
together.

A queue's count covers the entries written into its RAMs. A write issued by
the centre in cycle t is held in the centre's select register at the end of
t and in the push register at the end of t+1, written into the RAM at the
end of t+2 and counted from t+3. ``blocked_room`` is registered low when
every count is at most 16, so a set taken in cycle t was judged on the
counts of cycle t-1. Those counts miss the writes issued in cycles t-3 to t,
at most two a bank in each, and the set taken adds at most eight writes to
one bank, one for each of its eight parts. A queue therefore never holds
more than 16 + 8 + 8 = 32 entries. Pops are not counted, so the bound holds
under a stall. A simulation assertion checks every count against 32.

``room`` is global. A set that writes no full bank also waits while any
queue holds more than 16 entries, which the model does not show.

A set is outstanding from the cycle it enters the centre until its
``set_done``. At most 15 sets are outstanding, because a set is taken only
when at most 13 were outstanding in the previous cycle, and a 4-bit set
number then names one set in the queues and in the ring. The write
watermark holds every set from its take to its ``set_done``, so its set
queue grows from 8 to 32 entries and its queues of slice ends from 16 to 32
rows a lane. Both are parameters of the unit, set where the core places it.

Ordering
~~~~~~~~

Parts of one set that fall in one word are merged into their owner before
the queue, so a set pushes one entry a word. Sets enter the centre in the
order they were taken, and a set pushes all of its writes before the next
set pushes any. Two writes that one cycle pushes into one queue belong to
one set and to different words. Every write of a word goes to the word's
bank and leaves that bank's queue in the order it was pushed, so the writes
of one word reach the bank in the order of their sets. The staging bank's
forwarding compares the port register with its head and stages 0 and 1 a
cycle ahead, and the port register is loaded only from the queue, so every
write reaches those compares in order, one a cycle, as before.

Simulation assertions check that every pop takes the entry that its queue
took first (against a model queue of each bank), that a bank never takes
writes of a set older than the last it took, and that no part leaves the
centre apart from its owner.

``set_done``
~~~~~~~~~~~~

``set_done`` still marks the end of one set at a time, in the order the sets
were taken. The crossbar keeps the number of the oldest outstanding set. It
is complete when the centre holds no owner of it, the select and push
registers hold no part of it, and no queue's head carries its number. A queue that holds a
write of the oldest set holds it at its head, because sets are pushed in
order and older sets are complete. The four searches and the 16-bank
reduction do not fit one cycle behind the queue's LUT RAM, so each is
registered for the oldest set and for the one after it. In the next cycle
the crossbar decides with the pair that names the oldest set by then, which
is the second one when the oldest set moved on in the cycle before. No write
of a set appears after the set has left the centre and the select and push
registers, so a search that is a cycle old is still true. ``set_done`` is registered
high when the oldest set is found complete, and the oldest number then moves
on, so it rises at the earliest three cycles after the pop of the set's
last write, and one set a cycle at most. That is two cycles later than after
the centre's last issue before, so the watermark counts rows as landed two
cycles after they land, which is safe.

``crossbar_idle`` and batch end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``crossbar_idle`` is also low while any queue, select or push register
holds a write, since the set of that write is still outstanding. Batch control seals a half and releases a dropped one only after
``crossbar_idle`` has settled, so the queues drain before the seal, before
the end notice and before a sweep.

Egress hold
~~~~~~~~~~~

The registered stall from ``crossbar_hold`` now stops the pops and no longer
the centre. A pop in cycle t reaches the port register at the end of t,
where an issue reached it before, so the rule for a read of a filling half
is unchanged with pop in place of issue: a read in cycle t meets no write
when no queue popped in cycles t-2 and t-4. The centre keeps pushing under
the hold until ``room`` falls, and ``crossbar_ready`` then falls as before.
Rows of a followed batch count as landed only through ``set_done``, which
waits for the pops, so the builder never reads a word whose write is still
queued.

Resets and drops
~~~~~~~~~~~~~~~~

A core reset clears every count, pointer, set number, push register and port
register, so queued writes are dropped with the rest of the crossbar's
state. The contents of the LUT RAMs are not cleared and are never read
before a new push. A dropped batch's writes are not flushed. They drain to
their half like any other writes, and the half is swept only after
``crossbar_idle`` has settled, as before.

Latency
~~~~~~~

A write issued by the centre in cycle t can pop in cycle t+3 at the
earliest, so a chunk taken with empty queues is a bank write 7 cycles after
its take. ``set_done`` follows the last pop by at least three cycles. Each
cycle is 10.7 ns on the first block of a batch whose last write decides its
seal, and every entry ahead of a write in its queue adds a cycle more.

Cases worked
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Four words of bank 5 in every set for 64 sets
     - Each set takes two cycles to push and its queue grows by two
       entries in those two cycles. Sets stop entering once the count
       exceeds 16 and enter again when it is back at 16, so the queue never
       passes 32 and a set enters about every four cycles, the rate of the
       bank.
   * - One bank hot for a whole batch
     - That bank takes one write a cycle and every other bank waits on the
       global ``room``. Pops never wait for pushes, so the queue drains
       and the batch ends at the rate of the hot bank.
   * - Egress hold on a followed batch
     - No queue pops from the cycle after ``crossbar_hold``, and the centre
       fills the queues past 16 entries and then holds. The builder's reads
       start four cycles after the hold, as before, and its watermark
       counts only sets whose writes have popped.
   * - Batch dropped with writes queued
     - The queued writes land in the dropped half. The sweep starts after
       ``crossbar_idle`` has settled, so no write lands in a swept word.
   * - Core reset with full queues
     - Counts and pointers return to zero, no write reaches a bank after
       the reset, and both halves are swept.
   * - A set with two words in one bank, two of its parts in one word
     - The two parts merge into one owner. The bank's two owners are
       pushed in one cycle into slots t and t+1, and the set leaves the
       centre in one cycle.

Write pipeline
--------------

Every byte of a half is zero when its batch starts and is written once in
the batch, and the check bits are a linear function of the data. The check
bits of a word are therefore the XOR of the check bits of the bytes of each
of its writes, and a write needs no old data. The new bytes are written
under their byte enables, and only the check bits of the word are read,
XORed with those of the new bytes and written back. A write that covers all
eight bytes reads nothing and writes the check bits of its bytes.

Every write runs through the same three stages, so a bank sustains one write
a cycle whatever its mask. The bank sees the crossbar's head register one
cycle ahead, so a partial write reads its old check bits on the edge that
moves it into stage 0. The bank sees the port register two cycles ahead,
and compares it with the writes that will be in stages 0, 1 and 2 when it
is the head, so the three match flags of the head come from flip-flops.

.. list-table:: Write pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - port
     - comparison with the head and the writes in stages 0 and 1, registered
       as the head's match flags
   * - head
     - read of the old check bits (partial writes only), new bytes
       registered once for each half, zero outside the mask
   * - 0
     - new bytes written under their byte enables, check bits of the new
       bytes, old check bits registered from the block RAM
   * - 1
     - old check bits, or those of the nearest older write of the word,
       XOR the check bits of the new bytes
   * - 2
     - check bits written on the half's check port

A partial write that follows another write to the same word by one, two or
three cycles reads the check bits before that write has written them (at
three cycles on the very edge that writes them, where the block RAM gives no
defined read data). It takes the new check bits of the nearest such write
instead of the RAM's, from the stage 2 register or one of the two registers
behind it. Those already include every write before it, so back-to-back
partial writes to one word are merged correctly at one a cycle. The data
bytes need no forwarding, because they go straight to the RAM under their
own byte enables. All three blocks of a half carry the ``no_rw_check``
attribute, since no read result is used on the edge that writes its word.

The XOR is exact only if no byte of a word is written twice between clears,
which a simulation assertion in ``staging_bank`` checks against a record of
the bytes written since each word's last clear or sweep. The core checks the
same record at every grant, where it must be empty for every word of the
granted half.

The new bytes are registered once for each half, cleared when the write
goes to the other half, so a clear or sweep on the other half in the same
cycle writes zero without a gate on the data bits.

A write does not check the word it adds to. A bit flipped in a stored byte
that a later write replaces is gone. A flipped check bit is overwritten,
and so never reported, when the next write of its word is a full write or
takes its old check bits from the pipeline, and the word is a valid code
word again. Any other flipped bit stays in the word and is found by the
egress read.

Egress reads and clear on read
------------------------------

A bank takes one ``bank_read_t`` a cycle for the half that is draining. The
read goes straight to the address of the half's data and check blocks. One
cycle later the bank registers the raw code word, zero unless it was read,
and writes the word back as 72 zero bits on the same half's write ports, so
the half starts its next batch all zero with valid check bits. The read
port of the data blocks serves the egress alone. The read and the clear never meet on one clock
edge. A word must not be read again before the next batch writes it.

The egress reads one bank pair (banks 2k and 2k+1) a cycle, so
``staging_memory`` holds one decoder for the even banks and one for the odd
banks. Each ORs the raw words of its eight banks, registers them, forms the
syndrome and returns the corrected word. The half, word and bank of each
parity's read are picked from the banks' registered reads (``read_taken``)
and travel with the code word. Every ``bank_data`` of a parity
carries that decoder's data and flags, and ``valid`` is set only for the
bank that was read. Two banks of one parity must not be read in one cycle,
and a simulation assertion reports it.

Sweep
-----

After reset every bank writes zero into both halves at one word a cycle,
which takes 512 cycles. ``sweep_start`` clears the half ``sweep_half`` of a
dropped or aborted batch whose writes reached it. Every bank writes zero
into bank words ``sweep_top`` down to 0 of that half, one word a cycle, so
the sweep takes ``sweep_top`` + 1 cycles. A batch writes its half only below
its total size, because its blocks start at byte 0 and follow each other.
Batch control therefore gives as ``sweep_top`` the highest bank word that
the batch's chunks reached, byte address bits 15:7 of their last bytes, and
every word above it is still zero (see "Egress", section "Staging halves").
A batch of b bytes is swept in ceil(b / 128) cycles, and a batch of 64 KiB
in 512 cycles (5,461 ns). A half that no write reached is freed without a
sweep.

The sweep command reaches the banks through a register copy for each of the
four RAM rows, placed with its row, so batch control's single register
drives four loads instead of sixteen banks across the die. The copies are
kept apart by a keep on a process of their own, and ``flow/ooc/row_copies.sh``
checks that synthesis keeps four of them. A bank therefore starts a sweep one
cycle after ``sweep_start``.

The sweep address counts down in LUTs with no carry chain, so that the end
of a sweep is the compare of the address with 1, registered a cycle ahead.
``sweep_busy`` is high during a sweep. A ``sweep_start`` during a sweep is
ignored. No write may reach a half while it is being swept, so no batch may
fill a half before its sweep has ended. Every bank sweeps one word a cycle
and nothing else writes the swept half, so batch control counts the sweep
itself and ``sweep_busy`` is read only by a simulation assertion in the core,
which checks that every bank is in its last sweep cycle when the count ends.

Latencies
---------

.. list-table:: Latencies in core_clk cycles
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - ``bank_read`` valid
     - ``bank_data`` valid
     - 5
   * - ``bank_read`` valid
     - word cleared in the RAM
     - 2
   * - ``bank_write`` valid at the bank
     - new bytes written in the RAM
     - 2
   * - ``bank_write`` valid at the bank
     - check bits written in the RAM
     - 4
   * - chunk taken, no queue wait
     - ``bank_write`` valid at the bank
     - 6
   * - ``rst`` low
     - sweep done, ``sweep_busy`` low
     - 512
   * - ``sweep_start``
     - sweep done, ``sweep_busy`` low
     - ``sweep_top`` + 3

Ports
-----

.. list-table:: Ports of ``staging_memory``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``fill_half``
     - in
     - half written by the chunks taken in this cycle
   * - ``crossbar_hold``, ``set_done``
     - in, out
     - stall of the crossbar's write queues for the egress, and the end of a
       set, once its last write has left its queue
   * - ``chunk[4]``, ``crossbar_ready``, ``crossbar_idle``
     - in, out, out
     - chunks of the scatter lanes, as the specification defines
   * - ``bank_read[16]``
     - in
     - egress read of one bank word, at most one bank of each parity a cycle
   * - ``bank_data[16]``
     - out
     - decoded word and flags, 5 cycles after the read
   * - ``sweep_start``, ``sweep_half``, ``sweep_top``, ``sweep_busy[16]``
     - in, in, in, out
     - sweep of one half from bank word ``sweep_top`` down to 0, through a
       register copy for each RAM row. ``sweep_busy`` is for simulation
       checks only.
   * - ``read_error*[16]``
     - out
     - errors found by the egress decoders, on the bank that was read

.. list-table:: Ports of ``staging_bank``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``write``
     - in
     - the crossbar's head register for the bank, taken every cycle
   * - ``write_partial``
     - in
     - the head write has a partial mask and reads its old word
   * - ``write_next``
     - in
     - valid flag, half, word and mask of the crossbar's port register, the
       head of the next cycle
   * - ``idle``
     - out
     - no write in the pipeline
   * - ``read``
     - in
     - egress read of the draining half
   * - ``read_taken``
     - out
     - the read of the previous cycle, as registered by the bank
   * - ``read_word``
     - out
     - raw code word of the half that was read, zero unless read, one
       cycle after ``read_taken``
   * - ``sweep_start``, ``sweep_half``, ``sweep_top``, ``sweep_busy``
     - in, in, in, out
     - sweep of one half from bank word ``sweep_top`` down to 0

Errors
------

The egress decoders report every error they return, with the half and bank
word. Writes check nothing, so a flipped bit is reported once, when the
egress reads its word.

.. list-table:: Error event outputs
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``read_error``
     - an egress read had a nonzero syndrome
   * - ``read_error_uncorrectable``
     - the syndrome was uncorrectable, otherwise the error was corrected
   * - ``read_error_half``, ``read_error_word``
     - half and bank word of the event

Bit flips for the unit tests are injected with the task
``flip_bit(half, word, position)`` of ``staging_bank``, where positions 0
to 63 are data bits and 64 to 71 check bits, and a stored word is read
with the function ``stored_word(half, word)``. Both are compiled only when
``C2R_FAULT_INJECT`` is defined. The memory arrays ``half0_data``,
``half0_check``, ``half1_data`` and ``half1_check`` may also be written
directly. The synthesized design has no such port.

Usage rules
-----------

A half serves either the write pipeline or the egress reads and sweep in any
cycle. A half that is still filling may be read by the egress only in a
cycle t for which no write queue popped in cycles t-2 and t-4. A pop of
cycle t-2 reads its check bits in cycle t and writes its bytes in cycle
t+1, and one of cycle t-4 writes its check bits in cycle t+1, which would
meet the egress read and its clear on the half's ports. The write
pipeline has priority on a half's write ports if the rule is broken, and
simulation assertions in ``staging_bank`` report it. The filling
half is given to the crossbar by ``fill_half`` and travels with every write,
so writes of the previous batch still in the crossbar finish on their own
half.
