Batch path
==========

The batch path front end reads batch words from the ingress FIFO, checks each
batch, keeps the metadata of every row and turns prefixes, wide fields and
variable-length tails into chunks for the crossbar. It runs in core_clk and is
built from these modules:

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``front_path``
     - the front end, wiring of the modules below
   * - ``batch_parser``
     - header checks, section walk, lane commands, drops, work estimate
   * - ``meta_lane`` (4)
     - row stores, row sizes, slice emitter, row stream
   * - ``front_groups``
     - groups of four rows for the cursor engine
   * - ``front_chunker``
     - chunks of wide fields and tails
   * - ``scatter_lane`` (4)
     - base table copy and lookup, chunk queue
   * - ``front_ram``
     - one-write, one-read RAM with write enables, mapped to EBR without
       read-during-write logic
   * - ``front_pkg``
     - lane commands, row records and scatter requests

The front end works on one batch at a time. The header of the next batch is
read once the previous batch has ended or has been dropped, and once its
prefix sum, if started, has finished.

Section walk
------------

The parser takes the word at the head of the ingress FIFO when ``in_valid``
and ``in_ready`` are both high. The eight header words are checked as they
arrive. Each word's checks are registered from the head word in every cycle
and set ``header_error`` in the cycle after the take, because the error is
read only in DECODE. Word 7 is taken in the cycle before DECODE, so DECODE
reads the registered check of word 7 beside ``header_error``. The fixed
column descriptors of a header word are classified as the word is read,
against a register of the columns in use. That register is set from the
column count of the head word in every IDLE cycle, so the take's enable does
not reach it, and is shifted on by 16 columns with each descriptor word. The
classes are registered and summed as a tree in the next cycle, and the byte
sums and the nullable count are added to the narrow and wide widths and the
nullable count in the cycle after that, so the widths, the nullable count and
the column masks are ready before the last header word has been read. The
nullable total takes a word's registered count in the cycle before it is
added, and the nullable variable columns are counted as header word 5 is
read. A narrow column keeps a flag for a width of 2 bytes, and a wide
column keeps the 4-bit code width / 4 - 1 in distributed RAM, in one memory
for each of the 16 descriptor places of a header word. A column leaves the
narrow or wide mask when its section starts, so the next column is the first
one left. The
null bytes and the prefix size are registered from these in the two cycles
before DECODE. One decode cycle follows, which takes the prefix size, requests
a half and starts the cursor engine.

The sections are then walked in the order of the batch format. A section ends
after its word count, and one idle cycle follows each section. The next
section, its column and its size are chosen in three register stages while
the current section is walked, so a section of one or two words adds one or
two more idle cycles. The choice reads the nullable column count and the first
narrow and wide columns left from registers. These follow a change of the
header or of a mask one cycle late, which is still two cycles before the
choice is taken. The widths of the first narrow and the first wide column are
both read beside the search, and the registered choice selects one of them.
The size of a variable value buffer is registered in words with the last word
of its offset array, so the next section's size is a select of registers, and
whether the next section has any words is registered with the choice. A
wide or variable section is followed by the next only when the chunker is
empty. Value buffers of zero words are skipped.

The registers of the batch and of the section in work are written on their
own conditions, not under the drop logic: after a drop each is written again
before it is read, the lanes and the chunker take a section's values only on
its start pulses, and the credit gate reads the section only during the
walk. The registers that DECODE passes to other units are written only when
the header checks pass, which is when DECODE drops nothing. Only the state,
the pulses and the drop reports follow the drop logic. The walk state is a flag
of its own, written with the state, and the kind of the section in work and
the stalls that apply to it are flags set with the section, so a word is taken
on one select of registers and the stall inputs, and a wide or variable word
is taken on the chunker's registered room. The size of a wide section is the
product of the row count and the registered width, registered at the stage
where the choice is registered, and rounded to words as the section starts; a
narrow section's size is a shift of the row count.

.. list-table:: Section words and costs
   :header-rows: 1

   * - Section
     - Words
     - Cycles a word
   * - partition IDs
     - ``ceil(N / 4)``
     - 1
   * - validity bitmap (one per nullable column)
     - ``ceil(N / 128)``
     - 1
   * - offset array (one per variable column)
     - ``ceil((N + 1) / 4)``
     - 1
   * - narrow value buffer
     - ``ceil(N w / 16)``
     - 1
   * - wide value buffer
     - ``ceil(N w / 16)``
     - 1 when the row streams keep up
   * - variable value buffer
     - ``ceil(offset[N] / 16)``
     - one cycle for every four chunks or empty rows

Row r is held in lane r mod 4 at lane row r / 4. A partition-ID word carries
one row for each lane. An offset word carries offsets 4k to 4k+3, which end
rows 4k-1 to 4k+2, so lanes 0 to 2 take rows of group k and lane 3 takes the
last row of group k-1, using the last offset of the previous word as its
start. A word of a 1-byte column carries four rows for each lane, and a word
of a 2-byte column two rows, written in one cycle.

Wide and variable value buffers are chunked only once the block bases are
valid, because every chunk address needs its base.

Rows for the cursor engine
--------------------------

The cursor engine takes rows in step with the last section that fixes row
sizes. Without variable columns that is the partition-ID section, and every
row has the fixed size. Otherwise it is the last offset array, and the size is
the fixed size plus the lengths of all variable columns, read from the
variable store of the row's lane. Sizes of 17'h1FFFF or more saturate. The
lanes read their stores for the sizes while a flag in the lane command is set.
The parser registers this flag when the last offset array starts, so the read
address does not wait on the logic of the offsets word.

Each lane passes its sizes through a queue of eight entries, held in
distributed RAM, in ``front_groups``, which presents group g when every lane
with a row in it has an entry. The skew of lane 3 in the offset arrays is absorbed there. The
parser stops the row-size section while any queue holds more than four
entries, which ``front_groups`` registers from the counts of the next cycle. A
size reaches its queue four cycles after its word is taken, because the store
outputs are registered before the sum, so at most four more sizes can be in
flight and the queue never overflows. The lengths of the earlier columns are
registered with the later columns cleared, and the fixed size and the row's
own length are added as they are registered. The size is then the sum of two
pairs, the first two lengths and the base with the third length, so two carry
chains lie between the registers and the size. The pairs are kept apart in
synthesis, which otherwise adds the base to the row stream's sum of the three
lengths and puts three chains in a row. A group leaves the queues into an
output register with a spare behind it, and the cursor engine takes it from
there. The last group carries ``row_last``, and ``rows_done`` is a one-cycle
pulse in the cycle after it is taken. A restart clears that pulse, so
``row_last`` is held low in the cycle of a restart, and a batch dropped then
is abandoned by the cursor engine like one dropped during its rows.

Relative offsets return on ``offset_valid`` and are written to the lane's
relative store in arrival order.

Lane storage
------------

Each lane holds one batch, 512 rows.

.. list-table:: Stores of one lane
   :header-rows: 1

   * - Store
     - Shape
     - Written by
     - Read by
     - EBR
   * - partition
     - 512 x 8
     - partition IDs
     - row sizes, row stream, slice emitter
     - 1
   * - relative offset
     - 512 x 17
     - cursor engine
     - row stream, slice emitter
     - 1
   * - variable column c (4)
     - 512 x 33, end offset and length
     - offset array c
     - row sizes, row stream, slice emitter
     - 4
   * - slice ring, byte e of a slice (4)
     - 512 x 32 written, four rows of one byte, 2048 x 8 read
     - null merge, narrow columns
     - slice emitter
     - 4
   * - null planes
     - 256 x 32, 32 rows of one nullable column
     - bitmaps
     - null merge
     - 1

The four lanes use 44 EBR. A ring address is ``{row / 4, slice mod 4}``, and
ring store e holds byte e of every slice, one byte for each of four rows, with
a write enable for each row. The emitter reads the byte of one row at
``{row / 4, slice mod 4, row mod 4}``. A 2-byte field that crosses a slice
boundary writes two stores at different addresses in the same cycle, so no
field costs a second cycle.

The stores have no logic for a read of the word that is written in the same
cycle, and EBR then returns unknown data. No such read is used:

- partition IDs are written before any read of them is used, and the
  relative offsets arrive before the bases are valid, which no read precedes;
- the row sizes read the variable stores of the columns before the current
  one, and the current column's store is written one row behind the read;
- a null byte's planes are read only after its last bitmap word, and the next
  byte of the same plane set waits for the merge (see Null bits);
- the ring word of a null byte is read only after the merge has written it;
- the two words of a 2-byte column write the two halves of a ring word in
  different cycles. When the emitter would read the first half's rows in the
  cycle of the second write, it waits one cycle.

The lane checks each of these in simulation.

The null bytes and narrow fields are kept in the ring. The 16-bit lengths are
not copied into the ring, because the slice emitter takes them from the
variable stores. Each read port is shared in this order: row sizes, row
stream, slice emitter. The ring read port belongs to the slice emitter. The
ring write port of store e is shared between narrow columns and the null
merge, in that order.

Null bits
~~~~~~~~~

A bitmap word carries 128 rows, 32 for each lane, and is taken in one cycle.
Each lane writes its 32 null bits (the inverted validity bits) as one word of
the null plane store at ``{b mod 2, c mod 8, w}``, for null byte b, nullable
column c and bitmap word w. The store holds two null bytes, so the bitmaps of
byte b+1 can be absorbed while byte b is merged.

After the last word of the last column of byte b, the lane merges the byte
into ring store ``b mod 4`` at slice ``b / 4``. The merge reads the eight
planes of a block of 32 rows into one of two 256-bit buffers, one plane a
cycle, while the other buffer is written to the ring, one ring word of four
rows a cycle. The buffers are eight 16 x 4 distributed RAMs. Nibble k of plane
c (rows 4k to 4k+3) is held in RAM ``(c + k) mod 8`` at ``{buffer, c}``. A
plane is rotated by c nibbles before it is written to the null plane store,
so it goes from the store to all eight RAMs at one address without a gate,
and ring word k is read from all eight at their own addresses and rotated
back by k. The address ``j - k`` of RAM j is a register of its own, stepped
with k. Planes of columns above ``K - 8b`` are masked, so bits of
another batch or byte never survive. A merge write yields to a narrow column
write on the same store. A merge of ``ceil(n / 4)`` ring words, for n lane
rows, takes about as long as the eight bitmap sections of the next byte.

A bitmap word of byte b waits while any lane is still merging byte b-2 or has
it queued, because both use the same plane set. ``null_busy`` carries this
state from the lanes to the parser. Each lane keeps it in a register, and the
front path ORs the four lanes for the parser.

Slice rule
----------

A row's prefix is cut into slices at prefix offsets 0, 4, 8, and so on, and
the last slice holds the remaining one to three bytes. A slice is complete
when the last of its bytes has been written for its row:

- null byte b, after its merge has written the row's ring word;
- the two bytes of a length, after the offset array of that column;
- a narrow field, after its own value buffer.

The parser gives every lane, at the start of each section, the number of
slices complete before and after it, counting a null byte as written by its
last bitmap section, and their difference. A section adds at most two bytes to
a row's fill, so the difference is 0, 1 or 2 (the parser asserts it in
simulation), and a lane counts the slices that a command completes by a
shift of its rows, found as the command is staged. A lane counts the rows it has written in the current
section, so slice k of lane row q is complete when k is below the count
before the section, or below the count after it and q has been written. A
slice with null bytes must in addition have the highest of them merged for
row q. The lane counts the merged bytes and the rows of the byte being
merged.

Each lane emits its slices in order, slice k for all of its rows and then
slice k+1, one slice a cycle, once the bases are valid. The compares of the
emit position with the slice counts, the rows written and the merge progress
are registered for the position of the next cycle, found with a read and
without one, and the read selects. An emitter that has
caught up with a 2-byte column waits one cycle there (see Lane storage). Emission runs while
later columns are still being absorbed. A slice chunk has the row's partition,
the offset ``relative + 4k``, the bytes of the slice and the length
``min(4, prefix - 4k)``. The store outputs of a slice are registered before
the chunk is built, and each lane queues up to eight slice chunks.

A lane is busy while a slice is in its read stage, its load stage or its
queue. The parser raises ``batch_end`` only when every lane has emitted its
last slice, no lane is busy and every scatter lane is empty. The two stages
must be counted. A lane that has only one or two slices to emit once the
bases are valid (a batch of up to 8 rows and a one-slice prefix, for
example) has emitted its last slice while its queue is still empty, and a
batch that ended then would lose those slices, since the scatter lanes
present nothing once the parser's grant is withdrawn.

The ring keeps four slices of every row. A narrow word that writes slice k
waits while slice k-4 of any of its rows has not been emitted. The last slice
that the section writes, and the slice four below it, are registered when the
section starts. The rows that each lane holds in the word in work and in the
word after it, and the highest lane row of both, are registers advanced
whenever a word is taken, from rows left counted down two words ahead, so the
wait starts at registers and the emit positions. The wait itself is registered
a cycle ahead, for the word in work and for the word after it, from the emit
positions of that cycle. Emission only moves forward, so a word can wait one
cycle longer than needed, and the first word of a section that wraps the ring
waits at least one cycle. Only the bitmaps and lengths can
complete slices before the bases are valid, and they reach at most slice 2 in
the ring, so the wait can never hold up the row-size section.

A prefix is never merged with the row's first wide field. Every chunk is at
most four bytes, so a merged chunk would save no scatter cycle.

Chunks
------

Scatter requests
~~~~~~~~~~~~~~~~

A scatter request carries a partition, an offset inside the partition's block,
up to four data bytes and a length. Scatter lane i takes requests from the
chunker on its own index first and slice requests from metadata lane i when
the chunker offers it none. The lane reads its own copy of the base table at
the partition on offer, registers the base, adds it to the request's offset in
the next cycle and queues the chunk in a queue of four. Its room is a
register, found for the next cycle with and without a take. A chunk
is presented to the crossbar only after the half has been granted, and the
four queue heads leave together when ``crossbar_ready`` is high.

Row streams
~~~~~~~~~~~

For a wide or variable section every lane reads its rows in order into a queue
of eight row records, starting when the bases are valid. A record holds the
partition, the relative offset, the end offset and the origin of the row's
tail, ``relative + tail - start``. The tail offset of variable column c is the
fixed size plus the lengths of columns 0 to c-1, and start is the row's first
offset. The store outputs are registered and the origin is summed in two
further stages, so a record reaches the queue four cycles after its read. The
head of the queue is a register of its own. A lane reads the next row while
fewer than eight records are held between the read and the head, which it
counts in a register.

The chunker copies every lane's head into a queue of two records of its own,
so its pops never leave the chunker. While a word waits in the chunker, it
asks a lane for the head from a register whenever it holds fewer than two of
the lane's records, and the lane gives the head up in the cycle it is copied.
The chunker asks for no head while it has no word, so a row stream reads no
row earlier than it would if the chunker used the lane heads in place. While
the chunker holds no record of a lane, it uses the lane head itself in the
cycle it arrives: the relations of the head's end to the words in work are
registers beside the chunker, found a cycle ahead from the end of the record
that the lane takes next, and a head that is popped in the cycle it arrives
is copied and released at once. So the first row of a section is used in the
cycle it reaches the lane head, as without the copies. The first record of
each lane, held or not, forms a window of rows r to r+3, and the chunker pops
the rows it finishes.

The chunker holds eight value words, so the parser passes a word on when the
chunker has room and never waits on the chunk logic. The word reaches the
chunker from parser registers a cycle after its take. The room is a register,
found with the word count for every choice of a word arriving and a word
finished, and it keeps a place for the word in flight. A wide word is cut in one
stage, which finds the row of each slot and pops the rows it finishes. The
plan stage then registers the word, the cut and the four first records, and
the build stage makes the four chunks from the plan into one of two output
registers. The four chunks of a set leave together when every scatter lane has
room, which every lane and the chunker find from the same four registers. The plan moves on while an output register is free, which is a
registered count, so the scatter lanes' ready reaches only the output. With
both output registers full the chunker stops; it can run one set further ahead
than with one output register while the scatter lanes hold it, and never
later.

Wide fields
~~~~~~~~~~~

A wide value word is cut into its four 4-byte slots, one chunk on each scatter
lane. Every slot lies inside one row's field, because sections start on
16-byte boundaries and widths are multiples of 4. The chunk offset is
``relative + field + byte``, where field is the prefix size plus the widths of
the earlier wide columns and byte is the slot's place inside the field. In
units of slots, slot s of the word is slot ``f + s`` of the field sequence,
where f is the slot of the field at which the word starts, so its row is the
window row ``floor((f + s) / W)`` for a field of W slots. The chunker keeps W,
2W, 3W and 4W in registers from the start of the section and finds each
row by compares. The cut of the word in work is held in a register with the
field slot of the next word, from which the next cut is found, so a word is
taken on the first records and registered values only. The cut follows the
width two cycles late, and the first word of a section waits for it. The cut
then holds until its word is issued, because the width holds for the section.
A word is cut only when every row it touches has its first record held by the
chunker or at its lane head.

Tails
~~~~~

A variable value word is cut at its 4-byte slots and at row ends, in three
stages that are joined by queues, so the cycle of each stage depends only on
its own registers.

The row stage takes the rows that end in the word in work, up to four a
cycle, and pops them. A window row ends in word w when its end offset lies in
word w, or at the first byte of word w+1. A row that reaches the end of the
word closes the word, and the rows after it start in the next word. The last
word of a value buffer of B bytes ends at byte ``(B - 1) mod 16 + 1``, and
every other word at byte 16. The rows taken in one cycle, the row that closes
the word if it does not end there, and the first records of the four lanes
form a group. The row stage runs while fewer than six groups are held.

To keep its loop short, the row stage reads registers for each lane: the
chunker holds a row of the lane, the row ends before the end of the word in
work, and the row ends by the end of the word. For a lane whose head is used
in place, the same two flags are found against the words in work w, w+1 and
w+2, and the closed word of the cycle selects w or w+1 just before the
register, so the stage reads the flags with no select of its own. The stage works in lane order, starting at the lane of row r, so the
pops need no rotation. Each held row end is kept as its byte and as whether
its word is w, w+1 or w+2, and these relations shift when a word closes; a
copy takes the relation of the lane head without a compare. The flags of the
next cycle are formed for the first and the second held row against the word
in work and the next word, and the pops and the closed word select among
them. The counts of words and groups that the row stage reads are found for
both choices of the closed word and of a row emit before the stage decides.
The choices of the word counts are kept apart in synthesis, so the closed word
reaches them through one LUT.

The cut stage cuts every row of a group on its own. It keeps the place where
the next group starts, the end of the last row taken, or 0 once a word has
closed. A row starts where the previous row ends, or at that place for the
first row of a group, and it ends at its own end or at the end of the word. It
needs one step for each slot it touches, or one step when it is empty. Every
row end carries the slot after it, ``(end + 3) / 4``, so the slots of a row are
counted by one small subtract, for all four choices of start and end side by
side, and two compares select one. The cuts are registered, then the steps
are counted in row order in the next cycle, and the group is queued with its
cut in a queue of eight. A group needs at most seven steps, one for each of
its up to four rows and one more for each of the three inner slot boundaries
that a row crosses.

The issue stage sends the steps of the group at the head of the queue, four a
cycle, step s of the cycle on scatter lane s, so a group of more than four
steps takes two cycles. The row of each step is found when the plan is
loaded, and the chunks are built from the plan in the next cycle. The plan's
fields are loaded in every cycle in which the plan is free, whether or not a
group or word is issued, so the issue decision drives only the plan's valid
flag. A load without an issue leaves the plan invalid, and nothing reads it. A chunk goes to ``origin + position``, with position
the byte's place in the value buffer. The word is released with the last
group that closes it.

A row that starts at the end of a word is taken in the next word, as an empty
row at its first byte. Empty rows after the end of the last value word are
not taken, and the row streams are restarted at the next section.

Stalls
------

.. list-table::
   :header-rows: 1

   * - Stall
     - Section
     - Cause
   * - group queues
     - row-size section
     - any lane's size queue holds more than four entries
   * - null planes
     - validity bitmaps
     - a lane still merges or has queued the null byte two before the
       word's byte
   * - ring slot
     - narrow value buffers
     - slice k-4 of a row in the word not yet emitted
   * - bases
     - wide and variable value buffers
     - block bases not yet valid
   * - row records
     - wide and variable value buffers
     - a row of the word not yet held by the chunker or at its lane head
   * - scatter lanes
     - wide and variable value buffers
     - a scatter lane cannot take a request
   * - grant
     - every chunk
     - the half has not been granted, so the scatter queues fill

Unit boundaries
---------------

Every signal that passes between the front end's units, and between the front
end and the ingress FIFO or the cursor engine, leaves a register. A receiving
unit has at most a few LUT levels between such a signal and its own first
register. A ready that used to run through several units is replaced by a
registered ready with a second register behind the first (two slots read in
turn, or a skid buffer), or by a registered room that counts the entries in
flight. The table lists the
boundaries that were added or changed for this rule. ``groups_space``, the
chunker's ``idle`` and room, the row stream heads, ``bases_valid`` and the
relative offsets already met it.

.. list-table:: Registered boundaries
   :header-rows: 1

   * - Signal
     - From
     - To
     - Register
     - Flow control
     - Depth and margin
     - Added cycles
   * - ``in_pair``, ``in_valid``, ``in_ready``
     - ingress FIFO output slots, through the core's link marker
     - parser
     - ``input_slot`` (two) in ``front_path``
     - slots written and read in turn, ``in_ready`` is the register
       ``input_open``, low in reset
     - 2 pairs. ``input_open`` is set when at most one slot is full after the
       cycle, so the pair that arrives while the parser stops finds the
       second slot. While the parser takes every cycle one slot is full, so
       one pair passes each cycle. The take moves only the read slot. The
       parser's pair checks and the lanes' offset lengths are formed from
       ``in_pair`` as it is written and kept beside it in its slot.
     - 1 on every pair
   * - ``row_valid``, ``row_partition``, ``row_size``, ``rows_done``
     - ``front_groups`` size queues
     - cursor engine
     - ``group_out`` and ``group_spare`` in ``front_groups``
     - skid buffer, the queues are popped while the spare is empty
     - 2 groups, by the same count as the input. A size queue of 8 still
       holds at most 4 entries plus 4 in flight, because ``groups_space``
       counts only the entries that wait in the queues.
     - 1 on every group and on ``rows_done``
   * - ``chunk_word_valid``, ``chunk_word``, ``chunk_word_index``
     - parser
     - chunker word store
     - the three outputs, registered a cycle after the take
     - the parser takes a chunked word on the chunker's registered room
     - 8 words. The room is set when at most 6 words are held after the
       cycle, so the word in flight and a take in the next cycle both fit.
       The parser treats the chunker as busy while a word is in flight.
     - 1 on every wide and variable word
   * - ``request``, ``request_ready``
     - chunker output sets
     - scatter lanes
     - ``held`` (two sets), ``offer_valid`` and ``offer_partition`` in the
       chunker, ``room`` in each scatter lane
     - ``request[s].valid`` is the held valid alone. ``set_ready``, the AND
       of the four rooms, is formed once in ``front_path`` and used by the
       chunker's leave and by every lane's take, so the four chunks of a
       set still leave together.
     - unchanged, two sets
     - 0
   * - ``slice_req``, ``slice_ready``
     - metadata lane slice queue
     - scatter lane
     - queue head in the lane, read from LUT RAM at a registered address,
       ``room`` in the scatter lane
     - a slice is taken when the lane has room and the chunker offers the
       lane no request, whether or not that set can leave
     - unchanged, 8 slices
     - 0
   * - ``base_write``, ``base_group``, ``base_words``
     - cursor engine stage 10
     - base table in every scatter lane
     - stage 10 registers, the table's write port
     - none. ``bases_valid`` rises after the write of partitions 252 to 255
       and falls before the next batch's first write.
     - 64 x 52 bits of LUT RAM a lane. The table is read at the partition on
       offer, a select of chunker and metadata lane registers, and the base
       is registered beside the adder, so a request and its base reach the
       chunk queue together. Each bank of 16 rows selects its word before the
       register, and the bank is chosen after it.
     - 0
   * - ``null_busy``
     - metadata lanes
     - parser
     - a register in ``front_path`` loaded with the OR of the lanes' next
       busy values, equal to the OR of their busy registers
     - none
     - none
     - 0

The input slots are cleared by the front end's reset only. A drop or a
restart never clears it, because its pairs belong to the ingress stream and
not to the batch in work. ``in_ready`` is low during the reset. The group
output stage, the scatter lanes' take registers and the chunked word in flight
are cleared by reset and by restart, together with the queues behind them, so
a dropped batch leaves no group, word or chunk behind. The base tables are not
cleared; ``bases_valid`` is low until the next batch has written all of them.

A flush of the ingress FIFO can find up to two pairs of the batch being read
in the input slots. The core counted them as taken and therefore places its
link marker behind them, so the batch is dropped with reason link, as before
the slots existed.

A stalled scatter lane clears its room, which stops every set, while the other
lanes go on taking slices for which the chunker offers nothing. A full size
queue stops the row-size section as before. The cursor engine's ``row_ready``
acts on the group output stage only.

At 93.75 MHz each added cycle costs 10.7 ns. The last input word of a batch
passes the input slots, a batch whose row sizes are fixed by its last
row-size section passes the group output stage, and a wide or variable word
passes the chunked word register. A batch can therefore lose at most 3 cycles
(32 ns) of its first-block margin. Two cycles are saved elsewhere on the same
paths. The cursor engine starts its readout in the cycle after it takes the
group flagged ``row_last`` rather than after ``rows_done``, and the ingress
FIFO fetches on a compare of the two Gray pointers rather than on a registered
decode of the write pointer. "Rate and latency budget" gives the measured
figures. The steady rate of every section is unchanged, since every boundary
passes one item a cycle.

Work estimate
-------------

Three registered outputs describe the core work behind the ingress FIFO for
the credit work gate. ``work_backlog`` is two cycles behind the lanes' counts,
since the largest of the four lanes is found in two register stages (pairs of
lanes, then the pair maxima with the clamp at 8,000 and the prefix term).
``work_cost`` and ``work_section_words`` are a cycle behind the walk.

.. list-table::
   :header-rows: 1

   * - Output
     - Bits
     - Meaning
   * - ``work_backlog``
     - 13
     - cycles of work already inside the front end: the largest number of
       complete slices not yet emitted in any lane, plus 64 while the prefix
       sum runs
   * - ``work_cost``
     - 6
     - cost of one word of the current section in quarter cycles
   * - ``work_section_words``
     - 14
     - words of the current section not yet read, zero outside the walk

.. list-table:: Cost of a word in quarter cycles
   :header-rows: 1

   * - Section
     - Cost
   * - narrow, completing d slices a row
     - 4 when d is 0, otherwise 16 d for 1-byte and 8 d for 2-byte columns
   * - variable, with B buffer bytes for N rows
     - 5 when B >= 16N, 8 when B >= 4N, 20 when B >= N, otherwise 36
   * - every other section
     - 4

The narrow cost counts the slice emission that the word releases, so pacing the
last narrow section by its cost leaves less than one word's slices after the
last input word.

Early release
-------------

Every slice waits for ``bases_valid``, so a batch whose prefix is complete by
its last row-size section (a header-only batch, for example) still leaves all
of its slices after the prefix sum. For 2,048 rows of one slice each, the last
slice leaves more than 512 cycles after the last input word. The slices are
still emitted in row order, but a batch of prefix slices only is followed by
the egress as its rows land (see "Egress", section Following the writes), so
its first block leaves once the first word of that block is written rather
than after the last slice. Two changes that would shorten the slice phase
itself are not built:

- rows of partition 0 start at base 0, so their slices could leave as soon as
  their relative offsets have returned. The emitter walks the rows of a lane
  in order and would need a second pass that skips the rows already sent;
- slices could be released in block order, so that the first block is written
  first whatever the partition of each row. The lanes hold rows in input
  order and have no list of the rows of a partition.

The parser raises ``batch_committed`` while it waits in its last state for
the batch's slices, once the bases are valid without oversize. No drop of the
batch can follow, so the egress may start on it.

Drop handling
-------------

The parser drops a batch when it finds one of the faults below. A fault of a
taken section word (a length, partition or offset fault) is registered, and
the drop follows in the next cycle, in which no pair is taken. It raises
``batch_drop`` with the reason and sequence until ``batch_drop_ready``, clears
every lane, queue and scatter lane, and then discards the remaining words of
the batch up to its last pair or an abort marker. A marker for the dropped
batch is discarded with its words, and a marker for another batch is left for
the idle state, which reports it. No chunk of the batch is issued after the drop.
The crossbar may still hold earlier chunks, so the half must not be swept
or freed before ``crossbar_idle``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Reason
   * - abort marker from the ingress FIFO (sequence and reason from the marker)
     - from the marker
   * - a pair with the first flag while a batch is open (the pair then starts
       the next batch)
     - 1
   * - format byte other than 1
     - 2
   * - a header field out of range, nonzero reserved or unused bytes, a stated
       length of eight words or less
     - 3
   * - a last flag before the walk ends, no last flag on the final word, or a
       stated length other than the words of the walk
     - 3
   * - a partition ID of a row below N that is not below P
     - 4
   * - offset 0 not zero, an offset below the previous one, or a length above
       65,535
     - 5
   * - ``oversize`` with the bases
     - 6

The offset checks need no subtract of two 32-bit offsets. A length lies
between 0 and 65,535 exactly when the high halves of its end and start
offsets are equal and the low half of the end is not below that of the start,
or when the high half of the end is one above that of the start and its low
half is below. The test for one above needs no carry chain, so a 16-bit
compare is the only chain in the check. The checks are made as the pair is
written into its input slot and stored with it, so the parser's fault
registers read them through the read slot's select alone. Lane 3 checks
against the last offset of the pair written before (``pushed_last``), which
in an offsets section is the word taken before. The front bench proves the test equal to the 33-bit borrow test
with a SAT solver. Length, partition and offset faults have a register each.

An abort marker that arrives with no batch open is reported as a drop with the
marker's sequence and reason. Pairs without the first flag are discarded while
no batch is open. A drop found in the header may be reported without a
preceding ``batch_begin``.

Ports
-----

All ports of ``front_path`` are in core_clk. Structures are those of
``c2r_pkg``.

.. list-table:: Ingress FIFO
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``in_valid``
     - in
     - 1
     - a pair is at the FIFO head
   * - ``in_pair``
     - in
     - ``ingress_pair_t``
     - the head pair, stable until it is taken
   * - ``in_ready``
     - out
     - 1
     - the head pair is taken in this cycle when ``in_valid`` is high; a
       register of the input slots, low in reset

.. list-table:: Batch control
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``batch_begin``
     - out
     - 1
     - request for a swept half, held from the decode cycle until
       ``batch_grant`` or a drop
   * - ``batch_begin_sequence``
     - out
     - 16
     - sequence of the requesting batch
   * - ``batch_grant``
     - in
     - 1
     - the request is granted in this cycle; chunks flow from the next cycle
   * - ``batch_end``
     - out
     - 1
     - one-cycle pulse when every chunk of the batch has been handed to the
       crossbar
   * - ``batch_drop``
     - out
     - 1
     - drop report, held until ``batch_drop_ready``
   * - ``batch_drop_sequence``
     - out
     - 16
     - sequence of the dropped batch
   * - ``batch_drop_reason``
     - out
     - 8
     - reason code
   * - ``batch_drop_ready``
     - in
     - 1
     - the drop report is taken
   * - ``batch_committed``
     - out
     - 1
     - level, the batch's last word has been taken and its bases are valid
       without ``oversize``, until ``batch_end``

Every ``batch_begin`` is followed by exactly one ``batch_end`` or
``batch_drop`` for the same sequence. ``batch_end`` is raised only after the
bases were valid without ``oversize``, and ``batch_committed`` is never
followed by ``batch_drop`` for the same batch.

.. list-table:: Cursor engine
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``batch_start``
     - out
     - 1
     - one-cycle pulse in the cycle after the header decode
   * - ``row_valid``
     - out
     - 4
     - rows of the group, contiguous from lane 0
   * - ``row_partition``
     - out
     - 4 x 8
     - partition of each row
   * - ``row_size``
     - out
     - 4 x 17
     - size of each row
   * - ``row_last``
     - out
     - 1
     - the group is the batch's last
   * - ``row_ready``
     - in
     - 1
     - the group is taken; the core holds it low for a batch's first group
       while block table entries are queued
   * - ``rows_done``
     - out
     - 1
     - one-cycle pulse after the last group
   * - ``offset_valid``
     - in
     - 4
     - a relative offset for the lane's next row
   * - ``offset``
     - in
     - 4 x 17
     - relative offsets
   * - ``bases_valid``
     - in
     - 1
     - bases of the batch are ready; it must be low from ``batch_start``
       until then
   * - ``oversize``
     - in
     - 1
     - sampled in the first cycle of ``bases_valid``
   * - ``base_write``
     - in
     - 1
     - a row of the scatter lanes' base tables is written
   * - ``base_group``
     - in
     - 6
     - row k, partitions 4k to 4k+3
   * - ``base_words``
     - in
     - 4 x 13
     - start words of the four partitions

.. list-table:: Crossbar and work gate
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``chunk``
     - out
     - 4 x ``chunk_t``
     - one chunk a scatter lane
   * - ``crossbar_ready``
     - in
     - 1
     - the four chunks are taken
   * - ``work_backlog``, ``work_cost``, ``work_section_words``
     - out
     - 13, 6, 14
     - work estimate
   * - ``prefix_bytes``, ``slices``, ``lane_rows``
     - out
     - 8, 6, 4 x 10
     - prefix size, slices of a prefix and rows of each lane, from the
       decode of the batch's header
