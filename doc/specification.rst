Columnar-to-row shuffle serializer specification
================================================

The card turns columnar batches from the host into per-partition row blocks.
A batch of up to 2,048 rows arrives on the ingress link, its rows are sized and
given a place in their partition's block, their fields are scattered into one
half of a double-buffered staging memory, and the blocks leave on the egress
link in partition order while the next batch fills the other half. The device
is the LFE5U-85F-8BG554C (83,640 LUT4, 208 EBR, 156 MULT18, four PLLs). All
byte orders are little-endian and bit 0 is the least significant bit.

Design
------

Data path
~~~~~~~~~

The ingress link receives 16 LVDS lanes and a forwarded clock on the left side
of the device. The receiver deskews the lanes, finds the frames, checks them
and writes the payload of every good frame into the ingress FIFO, which
crosses into core_clk. The batch parser reads one 16-byte batch word a cycle,
checks the batch header and walks the sections.

Row r of a batch is held in metadata lane r mod 4. The lanes keep each row's
partition, size and relative offset, and they absorb the narrow columns at one
word a cycle. The cursor engine takes four rows a cycle in step with the last
section that fixes row sizes (the partition IDs when there is no
variable-length column, otherwise the last offset array), gives each row its
offset inside its partition's block and, after the last row, forms the block
bases. Each 4-byte slice of a row's prefix is written to staging as soon as
the block bases are known and the columns it holds have arrived, so the lanes
never hold whole prefixes.

Prefix slices, wide fields and variable-length tails are cut into chunks of
at most four bytes, which the four scatter lanes place at their block base.
The crossbar rotates each chunk to
its byte place, merges writes that fall in one staging word and queues them
for the 16 staging banks, which write the bytes and update each word's check
bits.
When the last chunk of a batch is in staging, its half is sealed. The egress
builder reads the half block by block, clearing every word as it is read, and
writes block headers, block words and notices into the egress FIFO, which
crosses into the transmitter's clock. The next batch fills the other half
meanwhile. A batch whose rows are prefixes only is read before its seal,
behind a watermark of the rows already in staging, because all of its slices
are written after its last input word.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - Columnar input rate
     - 1.0 GB/s sustained in full-length runs, for rows of 8 to 512 bytes, any
       partition skew and a row form up to 10% larger than the columnar form
   * - First-block latency
     - 2 us
   * - Detection of a lost forwarded clock or a failed lane
     - 10 us
   * - Clocks
     - every clock met, setup and hold, after routing

The latency of a batch is measured at the pins. It runs from the end of the
batch's last input word, or from the end of the last word of the previous
batch's last block where that is later, to the start of the header word of the
batch's first block. The top-level testbench checks it on every batch. "Rate
and latency budget" derives the cost of every rate workload and the latency
figures.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
     - Chapter
   * - ``link_rx``
     - rx_sclk
     - gearing, lane training and deskew, frame hunt, header and CRC checks,
       writes good frames into the ingress FIFO and rolls back bad ones
     - Link protocol
   * - ``ingress_fifo``
     - rx_sclk, core_clk
     - 64-bit writes with commit and rollback, ``ingress_pair_t`` reads
     - Link protocol
   * - ``link_tx``
     - tx_sclk
     - training bursts, framing, CRC, idle frames, gearing
     - Link protocol
   * - ``egress_fifo``
     - core_clk, tx_sclk
     - ``egress_word_t`` entries
     - Egress
   * - ``credit_control``
     - core_clk
     - ingress grant with the work gate, egress credit, epochs
     - Link protocol
   * - ``batch_parser``
     - core_clk
     - header checks, section walk, drop detection, work estimate
     - Batch path
   * - ``meta_lane`` (4)
     - core_clk
     - row metadata, row sizes, narrow-column absorption, prefix slices
     - Batch path
   * - ``cursor_engine``
     - core_clk
     - per-partition cursors, relative offsets, prefix sum, block table
       and base table writes
     - Cursor pipeline
   * - ``front_chunker``
     - core_clk
     - chunks of wide fields and variable-length tails
     - Batch path
   * - ``scatter_lane`` (4)
     - core_clk
     - base table copy, base lookup and chunk queue for prefix slices, wide
       fields and tails
     - Batch path
   * - ``crossbar``
     - core_clk
     - rotation, split, same-word merge, per-bank head registers, arbitration
     - Staging memory
   * - ``staging_bank`` (16)
     - core_clk
     - two halves of 512 x 72, byte writes with SECDED check bit update, clear on read, sweep
     - Staging memory
   * - ``batch_control``
     - core_clk
     - half ownership, seal, drop, sweep, notice records
     - Egress
   * - ``egress_builder``
     - core_clk
     - block table, staging reads, block headers, notices
     - Egress
   * - ``register_block``
     - reg_clk
     - SPI port, registers, counters, error log, clock supervisor
     - Interface specification

The top level holds the I/O buffers, the gearing and clock primitives, the two
PLLs and a reset synchronizer for each clock domain.

Clocks
------

The card runs reg_clk (25 MHz) from the reference pin, core_clk
(93.75 MHz) and tx_eclk (300 MHz) from two PLLs on the reference, and
rx_eclk (300 MHz) from the host's forwarded clock, with tx_sclk and rx_sclk
(150 MHz) divided from the edge clocks. "Clock and reset plan" gives every
clock with its source and loads, every clock crossing with its synchronizer
and bound, and every reset with its sources and release order. The figures
assumed for the reference and the host's clocks are in "I/O budgets".

Link format
-----------

Lanes and words
~~~~~~~~~~~~~~~

Each link has 16 data lanes and a forwarded clock. A lane carries 600 Mb/s,
double data rate on a 300 MHz edge clock, and the gearing delivers four bits
per lane in each 150 MHz word-clock cycle. The 64-bit link word is assembled
as ``word[4*L + k]``, where L is the lane (0 to 15) and k is the bit's place in
time within the cycle (0 first). Byte b of a word is ``word[8*b+7:8*b]``.

Training bursts
~~~~~~~~~~~~~~~

A transmitter sends a training burst of 64 words between frames while the
far end has not reported its receiver trained. Words 0 to 62 of a burst are
``64'h1111_1111_1111_1111`` (each lane sends 1, 0, 0, 0) and word 63 is the
marker ``64'h3333_3333_3333_3333`` (each lane sends 1, 1, 0, 0). The marker's
nibble is not a rotation of the training nibble, so a lane whose marker
arrives one word early or late is found and delayed. A burst is never sent
inside a frame.

Frames
~~~~~~

A frame is a header word, 0 to 64 payload words and a CRC word, sent back to
back with no gap. The link sends a frame at least every 1 us, an idle frame
when it has nothing else to send.

.. list-table:: Frame header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - magic
     - ``4'hA``
   * - 59:58
     - type
     - 0 idle, 1 data, 2 notice, 3 reserved (frame discarded)
   * - 57:56
     - image format
     - format code of the image that sent the frame, 1 shipping, 2 key-hash
   * - 55
     - first
     - data frame that carries the first word of a batch
   * - 54
     - last
     - data frame that carries the last word of a batch
   * - 53:47
     - length
     - payload words; 0 for idle, 1 to 8 for notice, 2 to 64 and even for
       ingress data, 1 to 64 for egress data
   * - 46:43
     - epoch
     - sender's credit epoch
   * - 42:34
     - grant
     - cumulative credit units granted to the far end, modulo 512
   * - 33:25
     - sent
     - cumulative credit units sent by this end before this frame, modulo 512
   * - 24:9
     - sequence
     - batch number of a data frame or notice frame. In an idle frame the
       card sends the number after its last notice frame sent, or the number
       of the notice frame on the line when the idle frame is planned, and
       the host
       the oldest batch it has not yet sent whole (see "Link protocol")
   * - 8
     - trained
     - the sender's own receiver is aligned and has accepted a good frame
   * - 7:0
     - header check
     - CRC-8, polynomial ``x^8 + x^2 + x + 1``, initial value 0, over bits
       63:8 taken from bit 63 down to bit 8

The CRC word holds in bits 31:0 the CRC-32 of IEEE 802.3 (reflected
polynomial ``32'hEDB88320``, initial value and final XOR ``32'hFFFF_FFFF``)
over the header and payload words, each word taken as its eight bytes in
order, and in bits 63:32 the complement of bits 31:0. The check value of the
ASCII string ``123456789`` is ``32'hCBF43926``.

A receiver hunting for a frame boundary accepts a word as a header only when
its magic and header check are good. A data frame carries words of one batch
only. The first frame of a batch has its first flag set and the last frame its
last flag set, and a one-frame batch has both.

Credits
~~~~~~~

Credit is counted in units of 256 bytes (32 words). A data frame of n payload
words uses ``ceil(n / 32)`` units, so 1 or 2. Idle and notice frames use
none. Each header carries the sender's cumulative grant for the reverse
direction and its cumulative count of units sent, both modulo 512, so a lost
frame loses neither a grant nor the record of what was sent. The ingress window
is 8 units.

A count modulo 512 is unambiguous while the units granted and not yet reported
sent stay at most 511. Each end keeps its grant within that distance of the
far end's last reported sent count.

Batch format
------------

A batch is a stream of 16-byte words carried as pairs of link words (the even
word holds bytes 0 to 7). It starts with a 128-byte header, followed by its
sections in a fixed order. Every section starts on a 16-byte boundary, and the
padding after a section is ignored.

.. list-table:: Batch header
   :header-rows: 1

   * - Byte
     - Size
     - Field
     - Rule
   * - 0
     - 1
     - format
     - 1 partition IDs (shipping image), 2 key columns (upgrade image)
   * - 1
     - 1
     - fixed columns F
     - 0 to 64
   * - 2
     - 1
     - variable columns V
     - 0 to 4, and F + V is at least 1
   * - 3
     - 1
     - key columns
     - 0 for format 1, 1 to 4 for format 2
   * - 4
     - 2
     - sequence
     - batch sequence number
   * - 6
     - 2
     - rows N
     - 1 to 2,048
   * - 8
     - 2
     - partitions P
     - 1 to 256
   * - 10
     - 2
     - reserved
     - zero
   * - 12
     - 4
     - length
     - whole batch in 16-byte words, header included
   * - 16
     - 64
     - fixed column descriptors
     - one byte each, in column order: bits 6:0 width (1, 2, or a multiple of
       4 from 4 to 64), bit 7 nullable; unused bytes zero
   * - 80
     - 4
     - variable column descriptors
     - one byte each: bit 7 nullable, bits 6:0 zero; unused bytes zero
   * - 84
     - 4
     - key column widths
     - format 2 only: 4, 8, 12 or 16 bytes; zero otherwise
   * - 88
     - 40
     - reserved
     - zero

Columns are numbered fixed columns first (0 to F-1), then variable columns
(F to F+V-1). Fixed columns of width 1 and 2 are narrow, the others wide.

Sections, in order:

#. Partition IDs, N little-endian 32-bit values, each below P (format 1).
   Format 2 has the key columns here instead, each N values of its width.
#. Validity bitmaps, one for each nullable column in column order, each
   ``ceil(N / 8)`` bytes. Bit ``r mod 8`` of byte ``r / 8`` is 1 when row r is
   valid.
#. Offset arrays, one for each variable column, N+1 little-endian 32-bit
   values. Offset 0 is zero, the offsets never decrease, and no value is longer
   than 65,535 bytes.
#. Value buffers of the narrow columns, then of the wide columns, each N
   values of the column's width, in column order.
#. Value buffers of the variable columns in column order, each ``offset[N]``
   bytes.

Row and block format
--------------------

A row is byte packed, with no padding inside it or between rows:

#. null bitmap, ``ceil(K / 8)`` bytes for the K nullable columns in column
   order, bit j set when the row's j-th nullable column is null (absent when K
   is 0);
#. one 16-bit length for each variable column;
#. the narrow fields in column order;
#. the wide fields in column order;
#. the variable-length tails in column order.

The first three groups are the row's prefix. A null fixed field carries the
bytes of its value buffer unchanged. The row size is the sum of the groups.

A block holds the rows of one partition in batch order, zero padded to a
multiple of 8 bytes. In staging, block p starts at byte
``base[p] = sum over q < p of roundup8(total[q])``, where ``total[q]`` is the
size of partition q's rows. A batch whose blocks need more than 65,536 bytes is
dropped.

Egress stream
-------------

For each batch, the egress sends, in data frames whose sequence field is the
batch's, one record for each partition that has at least one row, in
partition order: a block header word followed by ``roundup8(bytes) / 8`` block
words. A notice frame then ends the batch.

.. list-table:: Block header word
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - partition
   * - 19:8
     - row count
   * - 36:20
     - byte count of the rows, before padding
   * - 47:37
     - zero
   * - 63:48
     - batch sequence number

.. list-table:: Notice word 0
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - kind: 1 end, 2 drop, 3 abort
   * - 15:8
     - reason (drop and abort)
   * - 24:16
     - blocks sent (end)
   * - 47:25
     - zero
   * - 63:48
     - batch sequence number

An end notice has four more words, a bitmap with bit j of word 1+i set when
partition 64i+j was read from staging with an uncorrectable error. A drop or
abort notice has one word. The host accepts no block of a batch before its end
notice has arrived.

Batches leave in the order their first words arrived, and every batch the card
has begun to receive ends with one end, drop or abort notice, except after a
core reset (see Resets). An uncorrectable error found after its block's header
has left is reported only in the end notice's bitmap. A drop notice for a later
batch never overtakes the blocks or the end notice of a batch being drained.

.. list-table:: Drop and abort reasons
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 1
     - frame
     - a frame of the batch failed its check or was lost
   * - 2
     - format
     - format code not implemented by this image
   * - 3
     - header
     - a batch header field out of range or a length that does not match
   * - 4
     - partition
     - a partition ID not below P
   * - 5
     - offsets
     - an offset array that breaks its rules
   * - 6
     - oversize
     - blocks need more than 65,536 bytes
   * - 7
     - link
     - the ingress link failed, or the rx domain was reset, during the batch
   * - 8
     - reset
     - a core reset dropped the batch (assigned by the host, never sent)
   * - 9
     - egress
     - a tx reset aborted the batch

Staging memory
--------------

A staging half holds 8,192 words of 64 bits, one batch. Byte address a (0 to
65,535) is byte ``a mod 8`` of word ``w = a / 8``. Word w is stored in bank
``w[3:0] ^ {w[6:4], w[7]} ^ {w[9:8], w[11:10]} ^ {3'b000, w[12]}`` at bank word
``w[12:4]``. Given the bank word, the bank number fixes ``w[3:0]``, so the map is
one-to-one, and words w and w+1 for even w lie in different banks.

Units and internal interfaces
-----------------------------

The structures and constants named here are defined in ``rtl/c2r_pkg.sv``.
Every unit has an active-high synchronous reset ``rst`` in its own clock
domain.

Cursor engine
~~~~~~~~~~~~~

Rows enter in groups of four, row 4g+i on lane i, with ``row_valid``
contiguous from lane 0. A group is taken in a cycle where ``row_ready`` is
high. Each row carries its partition (8 bits) and its size (17 bits, a size of
``17'h1FFFF`` or more saturates). Relative offsets return in row order with
``offset_valid`` per lane, and the engine never waits on its consumer.
``rows_done`` follows the last group. The engine then rounds each partition's
total up to 8 bytes, forms the block bases and presents four
``block_entry_t`` a cycle with their partitions, over the groups of its
readout. The readout ends at the highest group that a row has written since
the last readout or scrub, so it takes one cycle a group up to that group
(64 cycles for 256 partitions, "Cursor pipeline", section "Readout length"). It raises ``bases_valid`` with ``oversize`` when the blocks
need more than 65,536 bytes. The core queues every entry of the readout in
one queue of 64 for each lane, empty entries too, so that no lane keeps an
occupancy word of an earlier batch (see "Egress", section Block walk). The
egress block table has a bank for each lane, which holds the partitions whose
low two bits are the lane, and each queue writes its own bank of the filling
half's table, so four entries a cycle reach the table in step with the
readout. The first row group of a batch is taken only
once every queue is empty and no entry is on the engine's lanes, so the
queues hold the entries of one batch at a time, at most 64 on a lane, and the
next batch's entries are written only after the previous batch's have left.
The core numbers the batches by their ``batch_start`` pulses (a 4-bit epoch)
and keeps the epoch of the batch whose entries are queued, taken at that
batch's ``rows_done``. The entries are written only into the table of the
batch of that epoch while it fills. While it is the batch the parser reads and
has no half yet, they stay queued, since a batch that waits for a half can
have its entries before its grant. Once their batch neither fills nor is the
batch the parser reads, which means it was dropped, they are discarded at
once. An entry leaves its queue no earlier than the second cycle after its
write, so that the queue's block RAM never reads the word it writes in the
same cycle. Batch control does not see the engine's ``bases_valid``, which the
next ``batch_start`` clears, but a flag of the filling batch's own bases, with
its own ``oversize``, that is raised only once none of the batch's entries is
left in a queue (see "Egress", section Staging halves).
Four base-table read ports, one per scatter lane, return ``base[p]`` one cycle
after the address. ``batch_start`` clears every cursor for the next batch.

Scatter to crossbar
~~~~~~~~~~~~~~~~~~~

Each scatter lane presents one ``chunk_t`` a cycle. The four chunks of a cycle
are taken together when ``crossbar_ready`` is high. A chunk lies within one
row's field, tail or prefix slice. No byte of a half is written twice in one
batch. ``crossbar_idle`` is high when no write is pending in the crossbar or in
any bank's write pipeline.

Staging bank ports
~~~~~~~~~~~~~~~~~~

The crossbar issues at most one merged write to each bank a cycle, through a
head register in front of the bank, and a bank takes that write in the cycle
it is issued. The new bytes are written under byte enables. A write that
covers all eight bytes writes the check bits of its bytes. A partial write
reads the word's old check bits, XORs them with those of its bytes and writes
them back, and a write to a word that is still in this pipeline takes the old
check bits from the pipeline. A bank also takes one ``bank_read_t`` a cycle,
returns a ``bank_data_t`` 5 cycles later and writes the word back as zero
with valid check bits 2 cycles after the read. The read is of the other half,
or of the filling half when the crossbar has issued no write 2 and 4 cycles
before it, and only of a word whose writes have all landed. At most one
even and one odd bank are read in a cycle, because the staging memory has one
decoder for each. After reset a sweep clears both halves in 512 cycles. The
sweep of a dropped or aborted half clears bank words 0 to the highest bank
word that the batch's writes reached, one bank word a cycle in all banks,
because a batch writes nothing at or above its total size. The pipeline
stages and latencies are given in "Staging memory".

Egress FIFO
~~~~~~~~~~~

The egress builder writes ``egress_word_t`` entries: a batch's block headers
and block words with ``notice`` low, and each notice's words with ``notice``
high. The FIFO cuts a batch's data into data frames on its write side, 1 to 64
words long, and closes the first data frame of a batch at 2 words (the first
block header and the block's first word), so that the first block header
waits only for that word. Each notice is sent as one notice frame. The
transmitter sends only closed frames.

Link training and failure detection
-----------------------------------

Training
~~~~~~~~

A receiver leaves reset untrained, and the card's egress headers carry
trained = 0 until it has trained, so the host sends training bursts between
its frames. For each lane the receiver sets the DELAYF tap in the middle of
the eye, slips bits until the training nibble is in place and delays the lane
by up to three words, so that the markers of all lanes line up. It then
hunts for a frame header, and after the first good frame it reports
trained = 1 and the host stops the bursts. The card's transmitter sends bursts in the same way while the host's
headers carry trained = 0. Training steps, time-outs and retraining are given
in "Link protocol". The taps and slips of every lane are readable through the
register port.

Failure detection
~~~~~~~~~~~~~~~~~

The clock supervisor runs in core_clk and watches the ingress link.

.. list-table::
   :header-rows: 1

   * - Failure
     - Detected when
     - Worst detection time
   * - lost forwarded clock
     - the rx_sclk activity toggle has not changed for 94 core_clk cycles
       (1.003 us)
     - 1.04 us
   * - failed lane
     - three consecutive frames fail their CRC check or have an illegal
       header
     - 3.35 us
   * - failed lane
     - no good frame for 375 core_clk cycles (4.000 us)
     - 4.04 us

The worst times add three core_clk cycles of synchronizer to each threshold.
For bad frames they assume that the failure spoils the frame in progress and
that the two frames after it follow with gaps of up to 1 us, each frame up to
66 words (0.44 us) long. A lane that corrupts every
word also breaks the frame hunt, so it is found by the 4 us timer. The worst
case over all three is 4.04 us, which leaves 5.96 us of the 10 us limit.

On detection the rx domain is reset, with the effects given under Resets (the
partial batch is dropped with reason 7 and the ingress FIFO is flushed). When
the forwarded clock is running (a failed lane) the reset lasts 16 rx_sclk
cycles. When it was lost, the reset lasts until the clock has run for 1 us.
The link then retrains while sealed batches keep draining on the egress link.

A lane that spoils only some frames is not declared failed when no three bad
frames come in a row and a good frame arrives every 4 us. Every batch with a
bad frame is then dropped with reason 1, the frame counters show the rate, and
software can force a retrain with the rx soft reset.

Malformed input
---------------

The card checks every frame and every batch it receives and drops a batch that
breaks a rule. A dropped batch's remaining words are discarded as they arrive,
its credit is returned as usual, and its half, if a write of the batch had
reached it, is swept before it is used again. Its drop notice leaves after
the notices of all earlier batches, possibly before its own last word has
arrived.

When a batch breaks several rules, the fault that comes first in the stream
is reported, because the parser drops a batch at the first fault it finds. A
length that disagrees with the header's length field, with the batch's last
word or with the section layout that follows from ``offset[N]`` counts as a
header error. Each fault is found at one word of the batch:

.. list-table::
   :header-rows: 1

   * - Fault
     - Found at
   * - format code
     - header word 0, ahead of every other fault
   * - other header field
     - the end of the header
   * - partition ID or offset
     - the word that holds it
   * - stated length or last word ending inside a section
     - the word where the shorter of the two ends, ahead of that word's
       partition IDs and offsets
   * - stated length or last word ending at a section's last word, with
       sections left
     - that word, after its partition IDs and offsets
   * - stated length or last word running past the last section
     - the last word of the last section
   * - blocks that need more than 65,536 bytes
     - the last word of the last section that fixes row sizes, after the
       length check of that word

The card knows that the blocks are oversize only once the cursor engine has
formed the block bases, and the parser walks the narrow columns meanwhile. A
batch whose blocks are oversize and whose length ends, or is found wrong, in
the sections after the last one that fixes row sizes is therefore reported
with reason 3 or 6, and the order of the two is free. The reference model
reports 6, and no test case combines the two.

Each validity bitmap, offset array and value buffer is a section of its own
and starts on a 16-byte boundary.

.. list-table::
   :header-rows: 1

   * - Input
     - Check
     - Reason
     - Outcome
   * - word in a header position with a bad magic or header check
     - magic, CRC-8
     - none
     - frame hunt restarts, header error counted
   * - header of type 3, or a length not allowed for its type
     - header fields
     - none
     - as above
   * - notice frame on the ingress link
     - type
     - none
     - frame discarded, header error counted
   * - data frame with a bad CRC word
     - CRC-32 and its complement
     - 1
     - frame rolled back, its batch dropped, CRC error counted
   * - good header whose sent count is ahead of the units received
     - sent count
     - 1
     - a data frame was lost, the batch in progress is dropped
   * - data frame that does not continue the batch in progress (first flag
       set, or another sequence)
     - flags, sequence
     - 1
     - batch in progress dropped, the frame starts a new batch if its first
       flag is set
   * - data frame without the first flag while no batch is in progress
     - flags
     - 1
     - the batch named by the frame's sequence is dropped, its frames are
       discarded up to its last
   * - data frame beyond the granted credit
     - ingress FIFO space
     - 1
     - frame rolled back, its batch dropped, credit overrun logged
   * - frame or batch header format code not implemented by this image
     - image format, header byte 0
     - 2
     - batch dropped, link stays up
   * - batch header field out of range, nonzero reserved or unused bytes, a
       sequence other than the frames', or a length other than the sum of
       the sections
     - header checks
     - 3
     - batch dropped
   * - batch whose last frame ends before or after its stated length
     - word count
     - 3
     - batch dropped
   * - partition ID not below P
     - each row
     - 4
     - batch dropped
   * - offset array whose first offset is not zero, that decreases or that
       holds a value longer than 65,535 bytes
     - each offset
     - 5
     - batch dropped
   * - blocks that need more than 65,536 bytes
     - 17-bit totals after the prefix sum
     - 6
     - batch dropped
   * - nonzero padding after a section, validity bits past row N-1
     - none
     - none
     - ignored

A frame header whose epoch differs from the current one is handled as given
in "Link protocol".

Resets
------

Power-up
~~~~~~~~

While board_rst_n is low, every domain is held in reset and both PLLs are
reset. After board_rst_n rises, the reg domain leaves reset first, the core
domain once the core PLL has locked, the tx domain once the tx PLL has locked
and the egress edge clock runs, and the rx domain once the forwarded clock has
run for 1 us. Each domain reset lasts at least 16 cycles of its clock. The
sources, synchronizers and release order are given in "Clock and reset plan".

Loss of lock of a PLL resets the domain it feeds, as a soft reset would.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

Each domain can also be reset alone, through its soft reset bit in the
register port. The rx domain is also reset by the failure detection. A reset
of one domain has these effects, as seen at the ports:

.. list-table::
   :header-rows: 1

   * - Domain
     - Effect
   * - rx
     - The card's egress headers carry trained = 0, and the host trains the
       link again. Every batch not yet wholly read by the core from the ingress
       FIFO is dropped with reason 7, and the FIFO is flushed from both sides.
       The ingress grant and the epoch do not change. Credit for units that
       the host sent but the card never received is returned once the host's
       next header arrives. Sealed batches keep draining.
   * - tx
     - tx_clk and tx_data are held low. After the reset the transmitter sends
       training bursts until the host's headers carry trained = 1. The egress
       FIFO is flushed from both sides, and the core writes nothing into it
       until the link has trained again. A batch whose blocks or end notice
       had entered the FIFO and whose end notice was not confirmed sent is
       then reported with an abort notice of reason 9, and its half is swept
       before it is freed unless the egress had read it whole. A drop notice
       not confirmed sent is sent again. Sealed batches not yet started
       follow in order. Credit counts and the epoch do not change.
   * - core
     - While the core is in reset, the card sends only idle frames. Their
       headers carry the old epoch and grant 0, idle frames name batch 0, and
       frames sent on that grant are discarded. The core reset also resets the link monitor, which holds
       the rx domain in reset until the forwarded clock has run 94 cycles, so
       the ingress trains again (one eye scan, about 130 us) while the egress
       keeps its training. After it, the card starts a new epoch, credit counts
       restart on both links once both ends have seen it, both staging halves
       are swept, and both FIFOs are flushed from both sides. A frame cut
       by the flush ends with a failing CRC word. Every batch in the card is
       dropped. Its records are lost with the core's state, so the card sends
       no notice for it. The new epoch is the report, and the host takes every
       batch without an end or drop notice as dropped with reason 8 and sends
       it again. The core's counters are cleared.
   * - reg
     - Registers, the error log and the interrupt status return to their reset
       values, and irq_n goes high. An SPI transfer in progress is discarded,
       and so is one whose spi_cs_n was already low when the reset ended. The
       data path is not affected. Entries held in the log are lost. An event
       of the core that occurs during the reset waits in the core's event
       queue and is logged once the reset has ended (see "Error log and
       counters").

No port accepts a transfer while the logic behind it is in reset. The ingress
grant does not advance while the rx or core domain is in reset, and frames that
arrive meanwhile are discarded. The SPI port answers every transfer with the
not-ready status while the reg domain, or the domain of the addressed
register, is in reset.

The core domain reset (``core_rst``) drives only a register for each unit
of the domain, as the link domain resets do (see "Link"). The registers reset
the ingress FIFO read side, the link monitor, credit control, the egress FIFO
write side, the crossings from core_clk, the core status counters, the
register block's core side and, inside the core, the front end, the cursor
engine, the staging memory, batch control, the write watermark, the egress
builder and the core's own registers. Each is set at once with ``core_rst``
and released one cycle after it, and the core's reset ends when they are
released.

Every domain takes a transfer in the first cycle after its reset ends. The
core can read the ingress FIFO, the transmitter starts a training burst, the
receiver starts its lane search one cycle later and an SPI transfer whose
spi_cs_n falls in the first reg_clk cycle is served.

Notices after a reset
~~~~~~~~~~~~~~~~~~~~~

The host accepts no block of a batch before the batch's end notice. It ignores
an abort notice, or a repeated drop notice, for a sequence whose end or drop
notice it has already received, and it ignores a batch's blocks when an abort
notice follows them.

Error log and counters
----------------------

The register block keeps a log of events and a set of counters, both readable
through the SPI port. Events are taken into the log in the order they reach
the reg domain. The log holds 512 entries and keeps the oldest when it is
full, counting the events it could not keep. The core takes at most one event
a cycle, by priority (kinds 1, 2, 7, 6, 5, 3, 4, then 9), into a queue of 16
entries that the register block empties one entry at a time. An event that
meets a higher one in the same cycle is counted but not logged. Ingress frame
events of one kind (3, 4 or 9) less than one sample of the frame counts apart
(about 60 ns) are each counted but logged as one entry. An event that finds
the queue full is lost and counted with the events the log could not
keep. The queue is part of the core domain, so it keeps its entries through a
reg reset, and they reach the log in order once the reset has ended. This is
the register block as built, which holds the handshake to the core while the
reg domain is in reset.

.. list-table:: Log events
   :header-rows: 1

   * - Kind
     - Event
     - Detail
     - Argument
   * - 1
     - batch dropped
     - reason
     - sequence
   * - 2
     - batch aborted
     - reason
     - sequence
   * - 3
     - ingress frame with a bad CRC word or an illegal header
     - 1
     - host's sent count of the last good header
   * - 4
     - ingress header error
     - 0
     - 0
   * - 5
     - corrected staging error
     - 0
     - half and word address
   * - 6
     - uncorrectable staging error
     - partition
     - half and word address
   * - 7
     - ingress link failure
     - 1 lost clock, 2 failed lane (three bad frames, or no good frame for
       4 us)
     - 0
   * - 8
     - domain reset (not logged by this image)
     - bit 0 rx, bit 1 tx, bit 2 core
     - 0
   * - 9
     - ingress credit overrun
     - 0
     - host's sent count of the last good header
   * - 10
     - link trained (not logged by this image)
     - 0 ingress, 1 egress
     - 0

Counters count batches by outcome and drop reason, rows, bytes in and out,
frames and errors. Each counter runs in the core domain, wraps at its width
and is cleared by a core reset and by the clear command. A read returns a
snapshot no more than 1 us old. The register addresses and widths are in the
interface specification.

Sizes and margins
-----------------

Assumed figures
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Assumed value
   * - host round trip, from a frame leaving the card to the host's header
       that answers it arriving at the card
     - at most 1.3 us

The figures assumed at the card's pins (lane skew, clock tolerances, the SPI
master's timing, the board reset) are given in "I/O budgets".

Egress rate
~~~~~~~~~~~

At 1.0 GB/s of columnar input and a row form 10% larger, headers and padding
included, the egress must carry 1.1 GB/s. A full data frame carries 64 payload
words in 66, so the payload rate is 64/66 x 1.2 GB/s = 1.164 GB/s. The margin
is 5.5% of the payload rate. The end notice frame (7 words), the short first
data frame (2 words in 4) and the shorter last frame of each batch come out
of this margin.

Ingress credit window
~~~~~~~~~~~~~~~~~~~~~

The window is 8 units of 256 bytes, 2,048 bytes. At the payload rate of
1.164 GB/s it lasts 1.76 us against the assumed host round trip of 1.3 us.
A window of 6 units (1.32 us) would cover the round trip on paper, but unit
granularity, the FIFO crossing and the reader's stalls (prefix sum, lane-bound
words) then leave the link idle, and the rate model shows 45 of its 314
workloads below 1.0 GB/s at 6 units. At 8 units only the misses listed in
"Rate and latency budget" remain, none of them caused by the window. The work gate that
also governs the grant is derived in "Rate and latency budget".

Egress credit
~~~~~~~~~~~~~

A full batch leaves as at most 8,192 block words and 256 block headers, 8,448
words. With the first data frame closed at 2 words they take 133 frames (one
of 2 words, 131 of 64 and one of 62) and 265 units (1, 262 and 2). Two
such batches need 530 units, more than the 511 that a count modulo 512 can
carry, which is why a grant is kept within
511 units of the reported sent count. The host grants the next batch's output
in steps as the current batch drains, and every header from the card carries a
new sent count.

Staging capacity
~~~~~~~~~~~~~~~~

A half is 16 banks of 512 words of 64 bits, 65,536 bytes, which is exactly
the largest batch. Each half of a bank takes two PDPW16KD (512 x 36) for the
data bytes, which are written under byte enables, and one block of 512 x 9
for the check bits, which are read and written back. The 16 banks use 96 EBR,
32 more than the requirements' estimate of 64, because a bank that read and
corrected the whole word on every partial write needed about 1,000 LUT4 and
800 flip-flops of 72-bit paths beside its block RAMs, where most of the
router's overuse of the whole design lay.

Metadata
~~~~~~~~

The front end works on one batch at a time, and each metadata lane holds the
512 rows of that batch that fall to it. A lane keeps, for every row, its
partition, its relative offset, the end offset and length of each variable
column, and four slices of its prefix in a ring. The null bits of up to two
null bytes wait in a plane store until they are merged into the ring. A
narrow word that would overwrite a slice not yet emitted waits, so a lane
never holds a whole prefix. Whole prefixes would need 136 bytes a row for 64
nullable 2-byte columns, 272 KiB for a batch of 2,048 rows, against 99 KiB in
the lanes' 44 EBR. The stores take 11 EBR a lane, and their shapes are given in
"Batch path".

Block RAM
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - EBR
     - Use
   * - ingress link
     - 4
     - ingress FIFO, 1,024 words
   * - metadata lanes
     - 44
     - row stores, 11 a lane
   * - cursor engine
     - 16
     - cursor store, 16 copies of 256 entries
   * - staging banks
     - 96
     - two halves of 16 banks, data and check bits in blocks of their own
   * - block table queues
     - 8
     - four queues of 64 entries in the core
   * - egress builder
     - 8
     - block table, a bank of 128 entries of 42 bits for each lane, both
       halves
   * - egress FIFO
     - 4
     - 1,024 words
   * - register block
     - 2
     - error log, 512 entries of 48 bits
   * - total
     - 182
     - 87.5% of 208

``make synth`` at ``8067bec`` maps the design to these 182 DP16KD.

Logic
~~~~~

The requirements give these estimates, which sum to their stated total:

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - LUT4
   * - ingress link
     - 1
     - 3,500
   * - metadata buffer and row-size lane
     - 4
     - 10,000
   * - partition cursor engine
     - 1
     - 6,000
   * - scatter address lane
     - 4
     - 8,000
   * - crossbar and bank arbiter
     - 1
     - 9,000
   * - staging bank with ECC
     - 16
     - 8,000
   * - egress block builder and link
     - 1
     - 4,000
   * - registers, counters, error log, supervisor
     - 1
     - 2,500
   * - total
     - 
     - 51,000 (61.0% of 83,640)

The cursor store is held in 16 DP16KD rather than LUT RAM, because the LUT RAM
copies took 27,357 logic cells placed against the estimate of 6,000, and the
engine now places at 9,389 ("Cursor engine pipeline"). The requirements'
51,000 is kept as the target, and the synthesized figure of each unit is
reported against it. The key-hash upgrade may add at most 10% to the
shipping image as built and uses at most 48 MULT18 of 156.

Pins
~~~~

Two links of 16 lanes and a forwarded clock take 34 LVDS pairs, as the
requirements state. Bank 6 holds 24 pairs and takes the whole ingress link. The
egress needs 17 pairs able to drive true LVDS, which exist only as A/B pairs,
and banks 2 and 3 hold 20 of them together. The balls and standards are
given in "Pin and bank plan".
