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

Banks 0 to 7 are placed in EBR row 46 and banks 8 to 15 in EBR row 70, on
the 32 block RAM sites nearest the middle of each row (columns 26 to 98), in
bank order from left to right. Within a bank the four sites hold half 0 bits
35:0, half 0 bits 71:36, half 1 bits 35:0 and half 1 bits 71:36, from left
to right. The crossbar sits in the band between the two rows. The sites are
fixed by the pre-pack script ``flow/floorplan/staging_banks.py``.

Bank word
---------

A bank word is 72 bits. Bits 63:0 hold the data, byte b in bits
``8*b+7:8*b``, and bits 71:64 hold the check bits. Each half of a bank is
two PDPW16KD blocks of 512 x 36 side by side, the first holding bits 35:0
and the second bits 71:36, so a bank uses four EBR and the memory 64.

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

Crossbar
--------

The crossbar is pipelined in three register stages: beside the lanes, at the
centre of the device and beside each bank. Routing between the two RAM rows
sets its delay, so every long net starts at a register and ends at one.

In the lane stage, each chunk is rotated to its byte position in a 64-bit
lane word and split into a low write (word ``address / 8``) and a high write
(the next word) with byte masks. The high write exists only when the chunk
crosses a word boundary. Writes of one cycle that fall on the same staging
word are merged into the write of the lowest lane. Their masks never overlap
because no byte of a half is written twice in a batch. Every merged write
carries, for each of its eight bytes, the lane that supplies it, and the
bank word and bank from ``bank_of``.

At the centre, each bank takes up to two of the cycle's merged writes into
its write queue, lowest lane first. The lane data is registered once for
each RAM row, and the stage beside the bank assembles each write's data and
mask from the lane selections. The queue takes up to two writes a cycle and
hands the oldest to the bank every cycle it is not empty.

A cycle's chunks are held at the centre until all their writes have entered
the queues. ``crossbar_ready`` is registered and drops for as long as a set
of chunks is held and another set is waiting behind it. A set is held when a
bank's queue lacks room for its writes, or when three or more of the set's
merged writes fall in one bank. The centre keeps an exact copy of each
queue's occupancy from the writes it has issued, because the bank drains its
queue at one write a cycle, so no status has to cross the device in the
issuing cycle.

.. list-table:: Crossbar parameters
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``QUEUE_DEPTH``
     - 16
     - writes held for each bank, a power of two
   * - queue inputs
     - 2
     - merged writes a bank takes in one cycle

The queue depth is the starting value, not yet derived from the rate
model. A bank drains one write a cycle, and a set of chunks brings a bank at
most two, so a queue fills only while the same bank keeps receiving two
writes a cycle. A depth of 16 absorbs 16 such cycles in a row, or a longer
run in which the bank's share is below two.

``crossbar_idle`` is registered. It is high in the cycle after one in which
no chunk was taken, no write was held in any stage or queue and every bank
reported its write pipeline empty.

Write pipeline
--------------

Every write runs through the same six stages, so a bank sustains one write
a cycle whatever its mask. A write that covers all eight bytes is encoded
directly and its read result is ignored. A partial write reads the old word
from its half, corrects it, merges the new bytes and encodes the result.

.. list-table:: Write pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - write registered at the bank, read of the old word on the half's read
       port (partial writes only)
   * - 1
     - block RAM output
   * - 2
     - old word registered, syndrome
   * - 3
     - correction, forwarding, merge of the new bytes
   * - 4
     - encoding
   * - 5
     - write on the half's write port

A write that follows another write to the same word by one to five cycles
reads the word before that write has reached the RAM. The merge stage
therefore compares its word with the five writes that left it most recently
and takes the old data from the newest match. The write five cycles ahead
writes the RAM on the clock edge that samples the read, and it is forwarded
too, because block RAM read and write ports on one address at one edge give
no defined read data. Back-to-back partial writes to one word are therefore
merged correctly at one a cycle.

When the old word of a partial write is uncorrectable, the merged word is
written with check bits XOR ``8'h03``. The syndrome of that word then has
weight 2, so every later read reports it uncorrectable and the error reaches
the egress, where the block is marked bad in the end notice. A forwarded
write keeps the mark. A write that covers all eight bytes clears it.

Two writes that meet on one word, in one cycle or in different cycles, leave
the union of their bytes, whatever order they reach the bank in. This holds
only because their masks never overlap. A byte written twice in a batch
keeps whichever value reached the bank last, which is not defined.

Egress reads and clear on read
------------------------------

A bank takes one ``bank_read_t`` a cycle for the half that is draining. The
word is read, corrected and returned as a ``bank_data_t`` with the
``corrected`` and ``uncorrectable`` flags. One cycle after the read, the
word is written back as 72 zero bits on the same half's write port, so the
half starts its next batch all zero with valid check bits. The clear is
delayed by a cycle so that the read and the clear never meet on one clock
edge. A word must not be read again before the next batch writes it.

Sweep
-----

After reset every bank writes zero into both halves at one word a cycle,
which takes 512 cycles. ``sweep_start`` with ``sweep_half`` clears one half
the same way, for a half that was dropped or aborted. ``sweep_busy`` is high
during a sweep. A ``sweep_start`` during a sweep is ignored. No write may
reach a half while it is being swept, so no batch may fill a half before its
sweep has ended.

Latencies
---------

.. list-table:: Latencies in core_clk cycles
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - ``bank_read`` valid at the bank
     - ``bank_data`` valid
     - 5
   * - ``bank_read`` valid at the bank
     - word cleared in the RAM
     - 3
   * - ``bank_write`` valid at the bank
     - word written in the RAM
     - 6
   * - chunk taken, no queue wait
     - ``bank_write`` valid at the bank
     - 4
   * - ``rst`` low
     - sweep done, ``sweep_busy`` low
     - 512

Errors
------

Each bank reports the errors that its two decoders find, one cycle after
the decode, with the half and bank word. The write pipeline reports only
errors in words that it read from the RAM, not in forwarded data. The egress
read reports every error it returns. A word therefore gives one event when a
partial write corrects it and another when the egress reads it, if the
error was not fixed by the write.

.. list-table:: Error event outputs of ``staging_bank``
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``rmw_error``
     - the old word of a partial write had a nonzero syndrome
   * - ``read_error``
     - an egress read had a nonzero syndrome
   * - ``*_uncorrectable``
     - the syndrome was uncorrectable, otherwise the error was corrected
   * - ``*_half``, ``*_word``
     - half and bank word of the event

Bit flips for the unit tests are injected with the task
``flip_bit(half, word, position)`` of ``staging_bank``, compiled only when
``C2R_FAULT_INJECT`` is defined, or by writing the memory arrays ``half0``
and ``half1`` of the bank directly. The synthesized design has no such port.

Usage rules
-----------

A half serves either the write pipeline or the egress reads and sweep at any
time. The write pipeline has priority on a half's write port if the rule is
broken, and simulation assertions in ``staging_bank`` report it. The filling
half is given to the crossbar by ``fill_half`` and travels with every write,
so writes of the previous batch still in the queues finish on their own
half.
