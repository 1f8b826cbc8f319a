Columnar-to-row shuffle serializer specification
================================================

The card turns columnar batches from the host into per-partition row blocks.
A batch of up to 2,048 rows arrives on the ingress link, its rows are sized and
given a place in their partition's block, their fields are scattered into one
half of a double-buffered staging memory, and the blocks leave on the egress
link in partition order while the next batch fills the other half. The device
is the LFE5U-85F-8BG554C. All byte orders are little-endian and bit 0 is the
least significant bit.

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
     - payload words; 0 for idle, even and 2 to 64 for data, 1 to 8 for notice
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
     - batch sequence number of a data frame, zero otherwise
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
is 6 units.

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
     - the ingress link failed during the batch
   * - 8
     - reset
     - a core reset dropped the batch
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

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``link_rx``
     - rx_sclk
     - gearing, lane training and deskew, frame hunt, header and CRC checks,
       writes good frames into the ingress FIFO and rolls back bad ones
   * - ``ingress_fifo``
     - rx_sclk, core_clk
     - 64-bit writes with commit and rollback, ``ingress_pair_t`` reads
   * - ``link_tx``
     - tx_sclk
     - training bursts, framing, CRC, idle frames, gearing
   * - ``egress_fifo``
     - core_clk, tx_sclk
     - ``egress_word_t`` entries
   * - ``credit_control``
     - core_clk
     - ingress grant with the work gate, egress credit, epochs
   * - ``batch_parser``
     - core_clk
     - header checks, section walk, drop detection, work estimate
   * - ``meta_lane`` (4)
     - core_clk
     - row metadata, row sizes, narrow-column absorption, prefix slices
   * - ``cursor_engine``
     - core_clk
     - per-partition cursors, relative offsets, prefix sum, base tables,
       block table writes
   * - ``scatter_lane`` (4)
     - core_clk
     - chunk addresses for prefix slices, wide fields and tails
   * - ``crossbar``
     - core_clk
     - rotation, split, same-word merge, per-bank queues, arbitration
   * - ``staging_bank`` (16)
     - core_clk
     - two halves of 512 x 72, SECDED read-modify-write, clear on read, sweep
   * - ``batch_control``
     - core_clk
     - half ownership, seal, drop, sweep, notice records
   * - ``egress_builder``
     - core_clk
     - block table, staging reads, block headers, notices
   * - ``register_block``
     - reg_clk
     - SPI port, registers, counters, error log, clock supervisor

Cursor engine
~~~~~~~~~~~~~

Rows enter in groups of four, row 4g+i on lane i, with ``row_valid``
contiguous from lane 0. A group is taken in a cycle where ``row_ready`` is
high. Each row carries its partition (8 bits) and its size (17 bits, a size of
``17'h1FFFF`` or more saturates). Relative offsets return in row order with
``offset_valid`` per lane, and the engine never waits on its consumer.
``rows_done`` follows the last group. The engine then rounds each partition's
total up to 8 bytes, forms the block bases, writes one ``block_entry_t`` per
partition into the egress block table of the filling half, and raises
``bases_valid`` with ``oversize`` when the blocks need more than 65,536 bytes.
Four base-table read ports, one per scatter lane, return ``base[p]`` one cycle
after the address. ``batch_start`` clears every cursor for the next batch.

Scatter to crossbar
~~~~~~~~~~~~~~~~~~~

Each scatter lane presents one ``chunk_t`` a cycle. The four chunks of a cycle
are taken together when ``crossbar_ready`` is high. A chunk lies within one
row's field, tail or prefix slice. No byte of a half is written twice in one
batch. ``crossbar_idle`` is high when no write is pending in the crossbar or in
any bank's read-modify-write pipeline.

Staging bank ports
~~~~~~~~~~~~~~~~~~

A bank takes one ``bank_write_t`` every cycle. A write that covers all eight
bytes is encoded directly. A partial write reads the old word, corrects it,
merges the new bytes and encodes the result, and a write to a word that is
still in this pipeline takes the old data from the pipeline. A bank also
takes one ``bank_read_t`` a cycle on the other half, returns a ``bank_data_t``
a fixed number of cycles later, and writes the word back as zero with valid
check bits. ``sweep`` clears a whole half in 512 cycles.

Egress FIFO
~~~~~~~~~~~

The egress builder writes ``egress_word_t`` entries: a batch's block headers
and block words with ``notice`` low, and each notice's words with ``notice``
high. The transmitter cuts a batch's data into data frames of at most 64 words
and sends each notice as one notice frame.
