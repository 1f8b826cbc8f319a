Verification
============

The reference model in ``model/`` writes every test's stimulus and expected
output. A case is a folder under ``tests/cases/`` with two text files. Lines
that start with ``#`` are comments.

Case files
----------

``ingress.txt`` holds the batches in the order the host sends them.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``batch SEQ``
     - a batch starts; SEQ is decimal
   * - 32 hex digits
     - one 16-byte batch word, written as a 128-bit number, so byte 0 is the
       last two digits
   * - ``end``
     - the batch ends
   * - ``fault KIND ARG``
     - a fault that the testbench applies to the next batch (see Faults
       below)

``expect.txt`` holds what the egress must send, batch by batch, in the order
it must be sent.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``batch SEQ end BLOCKS``
     - the batch's data words follow, then its end notice with BLOCKS blocks
   * - ``w`` and 16 hex digits
     - one egress data word (block header or block word), as a 64-bit number
   * - ``bad`` and 64 hex digits
     - the end notice's bad-block bitmap as a 256-bit number, when not zero
   * - ``batch SEQ drop REASON``
     - the batch is dropped with a drop notice of that reason, no data words
   * - ``batch SEQ abort REASON``
     - an abort notice for a batch whose data may have been partly sent
   * - ``batch SEQ lost 0``
     - the host closes the batch without its notice, because a later card
       header has passed it

Unit testbenches
----------------

The units listed below have self-checking testbenches in ``tests/unit/``,
written from the specification chapters and run in Verilator. A bench holds
its own reference and never takes an expected value from the RTL. The
references are a bit-serial CRC, the Hsiao matrix built from the rule in
"Staging memory", a byte image of both staging halves, the sequential
definition of the relative offset, the egress stream format, the frame format
with the marker rules of "Link protocol", and the rows and block bases of the
reference model.

``tests/unit/BENCH/run.sh`` builds and runs one bench under ``build/unit/``
and ``tests/unit/run_all.sh`` runs all of them. A bench prints one line for
each case and closes with ``N passed, M failed``. It exits non-zero on a
failed case, on a case that checked nothing, on a time-out and when its
closing line is missing. ``UNIT_RTL`` points a bench at another RTL tree.
Stimulus is driven and outputs are sampled on the falling edge of the clock.

.. list-table::
   :header-rows: 1

   * - Bench
     - Units
     - Cases
   * - ``crc``
     - ``crc32_word`` (8 bytes and 1 byte), ``crc8_header``
     - check value of ``123456789``, single bits of data and state, 20,000
       random steps, 3,000 random frames of 1 to 65 words with the CRC word
       and its complement, CRC-8 of every header bit, random headers and
       the zero remainder of a checked header
   * - ``secded``
     - ``secded_pkg``, ``staging_memory``
     - matrix against the check bit table, every single-bit error of the
       72-bit word for 8 data words, every double-bit error for 4 data words,
       all 256 syndromes, and through the staging memory the read flags and
       events, one and two bits flipped between two partial writes of a word
       with the word in the RAM and its egress read, and a full write over
       bits flipped in a cleared word
   * - ``staging``
     - ``staging_memory`` (crossbar and 16 banks)
     - bank map properties, lengths 1 to 4 at every byte offset, the
       latencies of a write's bytes and check bits and of the clear after a
       read, four-chunk merges and full-word writes, conflicts on one bank
       with queue back-pressure, back-to-back partial writes to one word at
       every gap from 0 to 7 cycles with the check bits in the RAM, shuffled
       fills of a whole half, rows of 120 and 136 bytes at 0.8 sets a cycle or
       better, filling one half while the other drains, a change of
       ``fill_half`` after a set, sweeps, reset in mid-traffic and a set in the
       first cycle after the sweep, a flipped data bit, check bit or bit pair
       under single-byte partial writes to its word at every gap from 0 to 7
       cycles, with the word in the RAM, the word read back and the half, word
       and kind of the egress read's event, and a flipped check bit carried
       through runs of forwarded partial writes
   * - ``staging_bytes``
     - ``staging_bank``
     - two and three partial writes to one word at gaps of 1 to 6 cycles in
       both halves, other words between them, full writes, a clear of one
       half beside a byte write and beside a check write of the other, a read
       with its clear, single and double flips before, between and after
       partial writes, a check bit flip under a forwarded and under a full
       write, a sweep of one half while the other is written, a write in the
       first cycles after a sweep, a reset while writes are in stages 0
       to 2, and sweeps up to bank words 37 and 0 that take 38 cycles and 1
       and leave the word above their top
   * - ``cursor``
     - ``cursor_engine``
     - 2,048 rows to one partition with exactly 65,536 and 65,537 bytes,
       17-bit wrap and group-sum overflow, the saturated size, runs past 8,192
       words, alternating and repeating partitions, 1 to 7 rows, random sizes
       for P of 1, 2 and 256, bubbles between groups, late ``rows_done``,
       the cases found by the cursor model, back-to-back batches, reset in
       mid-traffic, and reads of all 256 bases on the four ports while
       ``bases_valid`` and ``oversize`` hold
   * - ``egress``
     - ``batch_control``, ``egress_builder``
     - the egress stream of random batches against behavioural staging banks
       and a FIFO with random ``fifo_almost_full``, 256 blocks, the bad-block
       bitmap, drop of the filling batch and a lone drop in ring order,
       oversize, bases valid before the grant with and without oversize, a
       confirmation that does not match the head, a full ring of
       eight records, a tx flush in the middle of a drain, a dropped half
       that no write reached (freed at once) and one that was written
       (swept up to the bank word of its last block word), a drained half aborted by a flush before its confirmation
       (freed without a sweep), and a core reset. Every grant requires the
       granted half of the model to be all zero
   * - ``link``
     - ``ingress_fifo``
     - committed frames with their pair tags, rolled-back frames, abort
       markers alone and with a rollback, a full FIFO under a slow reader,
       random traffic, and a flush, a core reset and an rx reset in
       mid-traffic, with rx_sclk and core_clk at unrelated phases
   * - ``link_rx``
     - ``link_rx``, ``lane_trainer``, ``crc32_word``, ``crc8_header``
     - training and deskew with lane skew and bit offsets, the number of
       ALIGNWD slips of each lane, the far end's fields and units received,
       frame hunt past words that are not valid headers, an illegal header
       after a check word, first, last and unit tags over three frames, a
       bad CRC word, a lost frame seen at a data header and at an idle
       header, a first frame inside a batch, stray data frames, idle frames
       naming later and older batches, an idle frame inside a batch with and
       without a loss (the lost frame's header broken), an idle frame that
       shows a loss outside a batch, frames of another epoch, a frame
       without FIFO room, a new host epoch, three bad frames for
       ``lane_failed``, and reset in mid-frame with ``rx_next_start``
   * - ``lane_trainer``
     - ``lane_trainer`` with one lane and a scan of four taps
     - word alignment from each bit offset of 0 to 3, started at each of
       the 66 words of a line of 63 training words, the marker and two words
       whose nibble is zero, so that a run of eight ends on every word of the
       line once. The lane must finish with the training nibble at
       ``4'b0001``
   * - ``front``
     - ``front_path`` (parser, metadata lanes, groups, chunker, scatter
       lanes)
     - every batch of every case folder in ``tests/cases`` (whole, without
       its fault lines) against the staging image of the reference model, drops with their reasons, an abort marker inside a
       batch and with no batch open, a first pair inside a batch, and reset
       in a batch header and near the end of a batch with the next first
       pair offered in the first cycle after it
   * - ``credit``
     - ``credit_control``
     - the epoch step of a core reset, the grant window ``S + W - (R - F)``
       on every cycle, the work gate of a batch's last unit, units read and
       lost, a flush, stale counts, the egress margin of 5 units and the
       trained flag through an rx reset
   * - ``scatter``
     - ``scatter_lane`` (4)
     - chunk address ``base[p]`` plus the offset with length and data kept,
       bases up to the top of the half, chunker requests ahead of slice
       requests, one chunk a cycle, the queue of four under a held
       crossbar, filled with and without gaps, no chunk before the grant, random gaps and back-pressure,
       restart, reset in mid-traffic and a request in the first cycle after
       restart and reset, and no request taken in reset
   * - ``egress_fifo``
     - ``egress_fifo``
     - frames cut at ``last``, at 64 words and at 2 for a batch's first
       frame, notice frames at 8 words, every descriptor field with the
       units sent before it past 512, random traffic at two words a cycle
       against a slower reader, at least 1,020 words and 28 frames held
       behind a stopped reader, ``almost_full`` in every cycle of three fills
       (one word a cycle and one or two) against the words written two
       cycles before, flushes from the core side, from a read-side
       reset and from both resets with ``start_sent`` and ``units_restart``,
       a write in the first cycle that the FIFO is ready after a reset, and
       nothing accepted in reset, with core_clk and tx_sclk at unrelated
       phases
   * - ``link_tx``
     - ``link_tx``, ``crc32_word``, ``crc8_header``
     - bursts and idle frames in turn while the host is untrained, the
       first burst word on the line 5 cycles after a reset and bursts for
       10 us when the host never reports untrained, every
       header's check, fields, sent count and sequence, every check word,
       idle frames 140 to 150 cycles apart and within 8 cycles of a new
       grant, epoch or trained value, a new grant and a new epoch during a
       data frame in the header of the next frame, data frames back to back,
       one notice
       confirmation in flight, bursts only between frames when the host
       retrains, and a flush in a data frame, long and short
   * - ``registers``
     - ``register_block``
     - SPI transfers at the minimum times of the interface specification
       with the MISO bits and change times checked, reset values, the
       register map with read-only and unused addresses, CONTROL, STATUS,
       LANE, counters and credit state, the 64-bit counter latch, a snapshot
       read 1.0 us after a change, COUNTER_CLEAR, the error log in order,
       full and under reads, IRQ_STATUS and irq_n, transfers of other
       lengths and commands, not-ready domains, domain resets during a
       transfer, a core or rx reset between the address and the decision
       with the word changed in the reset, a core reset that ends just
       before the decision, a LANE read with rx_sclk stopped before the rx
       reset, reg resets with a transfer in progress, begun in the reset
       and begun in the first cycle after it, unused addresses inside the
       core and rx ranges in and out of their domain's reset, a high counter
       word read alone after other reads, after another counter's low word,
       after a core reset and after a reg reset, reads of COUNTER_CLEAR, and
       core events offered during a reg reset

The staging and secded benches flip bits with ``flip_bit`` and read the
RAM with ``stored_word`` of ``staging_bank``, and so define
``C2R_FAULT_INJECT``. The staging bench flips bits in a cleared word and then
writes bytes 0 to 6 of it one at a time, leaving byte 7 unwritten. A write
replaces its byte and XORs the check bits of its byte into those of the word,
so a flip in bytes 0 to 6 is gone, while a flip in byte 7 or in the check
bits stays. The bench builds the expected word from the flips that stay. No
error event may come while the word is written, and its egress read must
give exactly one event, corrected for one flip that stays and uncorrectable
for two, with the half and bank word of the read. To carry a flipped check
bit through forwarding, eight single-byte writes follow each other 1 to 3
cycles apart, so that only the first reads the check bits from the RAM. The
check bits in the RAM are compared with the bench's own Hsiao code, built by
the rule of "Staging memory".

The secded bench writes bytes 0 to 3 of a word, flips one or two bits and
then writes bytes 4 to 7, so a flip in bytes 4 to 7 is replaced and any other
stays. Its full write goes over bits flipped in a cleared word, since no byte
may be written twice before a clear. The case of the poison mark was removed
with the mark, because a partial write no longer reads or checks the old
data.

The ``link_rx`` bench drives ``raw_word``, the word after the gearing. Each
lane is delayed by 0 to 2 words and starts at a bit offset of 0 to 3, and a
rising ``align_word`` takes its nibbles one bit earlier, as the IDDRX2F model
does. The delay lines are not modelled, so every tap is good and the eye
search is not checked. A behavioural ingress FIFO applies the write,
rollback, marker and commit of each cycle in that order, and every case
compares the committed pairs and markers with its own list. A marker is
expected to carry the number of the batch it finishes, as "Link protocol"
gives it and as the batch parser reads it.

The ``front`` bench holds behavioural models of the cursor engine (a cursor
for each partition, offsets three cycles after the group, the bases 40 cycles
after ``rows_done`` and the base ports one cycle after the address), of batch
control (a grant 0 to 20 cycles after the request) and of the crossbar, which
takes the chunks in 80% of the cycles. The ingress head is valid in 85% of
the cycles. ``tests/unit/front/expect.py`` writes the pairs of each batch and
its expected outcome with the reference model's ``check_batch`` and
``build_rows``. For a batch that ends, every row must be written at
``base[p]`` plus its place in the block, no other byte may be written and no
byte twice, and the rows given to the cursor engine must carry the model's
partitions and sizes in order. The cases ``cut`` and ``reset`` are built
from ``basic_mixed``.

The ``scatter`` bench drives four lanes from request queues that hold a
request until it is taken, loads the lanes' base tables through their write
port a row a cycle before the requests of a batch, and takes the chunks when a
random ``crossbar_ready`` is high. A chunk must be presented two cycles after
its request is taken once the half is granted.

The ``egress_fifo`` bench writes batches of block words and their notices up
to two a cycle whenever ``almost_full`` is low, and cuts its own copy of the
frames by the rules of "Link". Its reader takes a descriptor, waits for the
first three words (or all of a shorter frame), spends a cycle on the header
and then reads one word a cycle, as the transmitter does, and a read from an
empty queue is a miss. A flush forgets every frame not yet read, and
``start_sent`` must equal the model's unit count when ``read_hold`` falls.

The ``link_tx`` bench plays the read side of the egress FIFO, whose words
reach a queue of four two cycles after they are fetched, and the notice
crossing, which is busy from the cycle after ``notice_sent`` for 6 to 25
cycles. It parses every word on the line into bursts, frames and zero words.
The epoch, grant and trained bit of a header must be among the values of the
last 12 cycles. A frame on the line while ``fifo_hold`` is high must end with
a failing check word, and its payload is not compared.

The ``registers`` bench runs reg_clk, core_clk and rx_sclk at unrelated
phases and plays the core's event queue with its handshake. The master samples
MISO at every rising edge of SCK, and every change of MISO during a transfer
must fall 80 to 130 ns after a rising edge. The case on removals under traffic
counts, through the register block's own push and pop signals, the cycles in
which an event entered the log as an entry was removed, and requires at least
one. The core words, the event entry and the lane fields are packed as
``c2r_top`` packs them.

The bank map is computed in the staging benches from one equation for each
bank bit. For rows of 120 and 136 bytes the bench requires every group of four
rows to need at most 2 cycles of its busiest bank, and the average to stay
below 1.10, the figures given in the design review.

The checks were each seen to fail on planted faults. ``tests/unit/plant.sh``
copies the RTL, changes one line, runs the bench and fails when the bench
passes. A bench with listed misses counts as passing when exactly its listed
cases fail and every MISS line of a listed case matches the figure of its row
in ``tests/unit/known_misses.txt``, with a value no worse than the row's
ceiling.

.. list-table::
   :header-rows: 1

   * - Bench
     - Planted fault
     - Result
   * - ``crc``
     - CRC-32 polynomial ``32'hEDB88321``
     - 5 of 10 cases fail
   * - ``crc``
     - CRC-8 polynomial ``8'h0B``
     - 4 of 10 cases fail
   * - ``secded``
     - check columns of data bits 62 and 63 swapped
     - 8 of 12 cases fail
   * - ``secded``
     - old check bits of a partial write taken as zero
     - 2 of 12 cases fail (the flips under partial writes)
   * - ``staging``
     - bit 12 left out of ``bank_of``
     - 3 cases fail, then the ``staging_bank`` assertion on a byte written
       twice stops the bench
   * - ``cursor``
     - the ``match1`` forward gives zero
     - 49 of 52 cases fail
   * - ``cursor``
     - totals rounded down instead of up
     - 37 of 52 cases fail
   * - ``egress``
     - a ring of nine records
     - time-out
   * - ``egress``
     - every confirmation taken as a match
     - 4 of 12 cases fail
   * - ``egress``
     - block length rounded down
     - time-out
   * - ``egress``
     - a filling half read with the hold of 2 cycles before only
     - 1 of 14 cases fails (reads without the hold)
   * - ``egress``
     - end notice of a followed batch not held for the seal
     - the ``batch_control`` assertion stops the bench
   * - ``egress``
     - no half ever marked written, so every dropped or aborted half is
       freed without a sweep
     - 10 of 18 cases fail
   * - ``egress``
     - sweep top one bank word below the half's top
     - 9 of 18 cases fail
   * - ``staging_bytes``
     - sweep started one bank word below ``sweep_top``
     - 1 of 11 cases fails (the sweep up to its top)
   * - ``link``
     - marker written at the working pointer after a rollback
     - 6 of 10 cases fail
   * - ``link``
     - abort tag of a marker left clear
     - 6 of 10 cases fail
   * - ``link_rx``
     - first tag on the second pair of a frame
     - 15 of 17 cases fail
   * - ``link_rx``
     - a loss found across a change of host epoch
     - 1 of 17 cases fails
   * - ``link_rx``
     - ``check_close`` of an idle frame without the loss term
     - the ``check_close`` assertion stops the bench
   * - ``link_rx``
     - ``check_close`` of an idle frame without the ``batch_open`` term
     - the ``check_close`` assertion stops the bench
   * - ``front``
     - chunk address without the block base
     - 34 of 43 cases fail
   * - ``front``
     - slice chunks one byte too long
     - 31 of 43 cases fail
   * - ``scatter``
     - chunk address without the block base
     - 11 of 11 cases fail
   * - ``scatter``
     - slice requests taken with a chunker request waiting
     - 8 of 11 cases fail
   * - ``scatter``
     - a queue of three after a cycle without a take
     - 1 of 11 cases fails
   * - ``egress_fifo``
     - first data frame of a batch closed at 9 words
     - 12 of 13 cases fail
   * - ``egress_fifo``
     - notice frame closed at 7 words
     - 1 of 13 cases fails
   * - ``egress_fifo``
     - unit count cleared by every flush
     - 6 of 13 cases fail
   * - ``link_tx``
     - a notice planned while the crossing is busy
     - 2 of 13 cases fail
   * - ``link_tx``
     - halves of the check word swapped
     - 13 of 13 cases fail
   * - ``link_tx``
     - idle interval of 160 cycles
     - 5 of 13 cases fail
   * - ``registers``
     - status ``8'hA5`` for a domain in reset
     - 2 of 22 cases fail
   * - ``registers``
     - kind and detail swapped in LOG_WORD0
     - 7 of 22 cases fail
   * - ``registers``
     - the log never full
     - 1 of 22 cases fails

The rows of ``front`` and ``scatter`` are from the run of ``plant.sh front
scatter`` at commit ``5646e67``, those of ``egress_fifo``, ``link_tx`` and
``registers`` from the run of ``plant.sh`` at commit ``9c1cccf``, those
of ``secded`` and ``staging`` from its run at ``62e3210``, the row of the
written flag from the run of ``plant.sh egress`` at commit ``6eb7784``, in
which the other egress rows were caught too, the rows of the sweep top from
the run of ``plant.sh staging_bytes egress`` at commit ``351c646``, the
``link_rx`` rows from the run of ``plant.sh link_rx`` at commit ``108828d``,
and the others from earlier runs of their benches. At ``8067bec`` the first
data frame closes at 2 words, and the expression of the fault that closed it
at 9 words (from 8) no longer changes the file, so ``plant.sh egress_fifo``
reports that fault as surviving and fails. Its other two faults are caught
there, with 14 and 6 of 14 cases failing.

Both ``check_close`` faults stop the bench at the assertion, the one
without the loss term in the case of idle frames inside a batch and the one
without ``batch_open`` in the case of a loss outside a batch. With the assertions left out of a copy of the RTL, the fault without
the loss term still fails the case of idle frames inside a batch, because
the batch is closed at a good idle frame and its next frame is discarded.
The fault without ``batch_open`` changes no output, since it only clears a
``batch_open`` that is already low, so the assertion is its only check. The
idle frame compare of the same term cannot be caught, because only an idle
header has length zero and no other frame reaches the check state straight
from its header. Left out in a copy of the RTL, it passed all 17 cases, so
it has no row.

The planted fault of row 3 of ``tests/mutants/table.csv`` takes the
``forwarded`` tag of a partial write from ``match0 && match1 || match2``.
Planted by hand in a copy of the RTL, it fails 14 of the 23 ``staging``
cases. A write one or two cycles behind another write of its word then reads
stale check bits, so the back-to-back case finds wrong check bits in the RAM
at gaps 0 and 1. At gap 2 the write still forwards through ``match2``. The
flipped-bit cases, the forwarding case, the conflict case and the fills see
the wrong check bits as errors at the egress read. ``scripts/mutants.py run
3`` reports the row caught. Each new or changed check of the ``secded`` and
``staging`` benches was also seen to fail on a copy of its bench with the
expected value changed, as recorded in ``runs/bench-bytes.md``.

Results of the last run of ``tests/unit/run_all.sh``, run alone at
``8067bec``: the 15 benches pass and none has a listed miss. The ``front``
bench runs every case folder, so its count grows with the cases (83 in the
sign-off run at ``dd16ac5``, ``runs/pnr-54.md``).

.. list-table::
   :header-rows: 1

   * - Bench
     - Passed
     - Failed
   * - ``crc``
     - 10
     - 0
   * - ``secded``
     - 12
     - 0
   * - ``staging``
     - 30
     - 0
   * - ``staging_bytes``
     - 11
     - 0
   * - ``cursor``
     - 61
     - 0
   * - ``egress``
     - 18
     - 0
   * - ``link``
     - 12
     - 0
   * - ``link_rx``
     - 17
     - 0
   * - ``lane_trainer``
     - 4
     - 0
   * - ``front``
     - 89
     - 0
   * - ``credit``
     - 12
     - 0
   * - ``scatter``
     - 11
     - 0
   * - ``egress_fifo``
     - 14
     - 0
   * - ``link_tx``
     - 15
     - 0
   * - ``registers``
     - 29
     - 0

Listed misses
~~~~~~~~~~~~~

A case that fails on the design as built, where the RTL disagrees with a
chapter, stays in its bench and is listed in ``tests/unit/known_misses.txt``
with its cause. ``run_all.sh`` passes a bench whose failing cases are exactly
its listed ones, and fails it when a listed case passes or another case fails.

No case is listed at commit ``9c1cccf``. The eight cases listed before were
each resolved in the RTL, and the chapters that left a point open now state
it.

.. list-table::
   :header-rows: 1

   * - Bench and case
     - Document
     - Resolution
   * - ``scatter``, no request taken while in reset
     - specification, "Resets": no port accepts a transfer while the logic
       behind it is in reset
     - ``data_ready`` and ``slice_ready`` are low while ``rst`` is high
   * - ``egress_fifo``, nothing accepted while the write side is in reset
     - specification, "Resets", as above
     - ``almost_full`` is high while ``write_rst`` is high, besides the
       registered ``write_ready``, which the flush hold reaches only in the
       third cycle of the reset
   * - ``link_tx``, a short flush in a data frame
     - "Link", section "Transmitting frames"
     - ``word_read`` is low once the frame is cut by ``fifo_hold``, and the
       frame still runs to its stated length. "Link" now gives the cut frame
       on the line and allows ``word_read`` only while ``words_ready`` is
       nonzero. ``egress_fifo`` asserts this in simulation, so every
       unit and top-level run that includes the FIFO checks that its 3-bit
       queue count never goes below zero.
   * - ``registers``, a read of LOG_WORD1 from an empty log removes nothing
     - interface specification, "Error log"
     - the removal uses whether the log held an entry at the 28th edge, as
       the chapter now states
   * - ``registers``, a write answered not ready is ignored
     - interface specification, "Transfers"
     - a write takes effect only when it was answered ``8'hA5``. A write
       answered ``8'hA0`` sets IRQ_STATUS bit 10 like one that ends in
       reset, which the chapter now states and the case checks
   * - ``registers``, domain resets and link training are not logged
     - specification, "Error log and counters": kinds 8 and 10 are not
       logged by this image
     - the register block no longer logs kinds 8 and 10, and the log takes
       core events only
   * - ``registers``, a reg reset with both links trained
     - specification, "Resets": a reg reset returns the registers, the log
       and the interrupt status to their reset values
     - the trained flags are taken from the first rx snapshot after the
       reset without raising IRQ_STATUS bits 6 and 7
   * - ``registers``, a transfer whose spi_cs_n was low when the reset ended
     - specification, "Resets": such a transfer is discarded
     - the spi_cs_n synchronizer samples through the reset, and only a high
       spi_cs_n sampled on the reset's last edge or later opens a transfer.
       One whose spi_cs_n falls in the first cycle after the reset is
       served.

Settled points
~~~~~~~~~~~~~~

Six points that the chapters once left open are now stated in the chapter
that owns each, and a bench case checks each. Five take the behaviour of the
RTL, which is reasonable for a user of the card, and one (the idle frame)
fixes a bound that the RTL meets. No case is listed as a miss.

.. list-table::
   :header-rows: 1

   * - Point
     - Answer
     - Chapter
     - Bench case
   * - unused address inside a domain's range (``16'h0168``)
     - answered as its domain, not ready in its reset, zero otherwise
     - interface specification, "Registers"
     - ``registers``, an unused address inside a domain's range
   * - high word of a 64-bit counter read alone
     - the word latched by the last low read of that counter, else the word
       as it is, and a reg reset clears the latch
     - interface specification, "Counters"
     - ``registers``, a high counter word read alone
   * - read of COUNTER_CLEAR
     - zero, nothing cleared
     - interface specification, "Counters"
     - ``registers``, a read of COUNTER_CLEAR
   * - core event during a reg reset
     - waits in the core's queue and is logged after the reset
     - specification, "Resets" and "Error log and counters"
     - ``registers``, core events offered during a reg reset
   * - idle frame after a change of grant, epoch or trained flag
     - within 8 cycles on a quiet line, else in the next frame's header
     - "Link", section "Transmitting frames"
     - ``link_tx``, a new grant or epoch during a data frame, and the
       existing case of 8 cycles
   * - ``almost_full`` of the egress FIFO
     - high two cycles after more than 1,020 words or 28 descriptors are
       held
     - "Link", section "Transmitting frames"
     - ``egress_fifo``, almost_full rises two cycles after more than 1,020
       words are held

Each of the new cases was seen to fail on a fault planted by hand in a copy
of the RTL, as ``tests/unit/plant.sh`` plants them (``runs/open-points.md``):

.. list-table::
   :header-rows: 1

   * - Bench
     - Planted fault
     - Result
   * - ``registers``
     - core range ending at ``16'h0168``
     - 5 of 29 cases fail, the new one among them
   * - ``registers``
     - high word latch reset to counter ``16'h0108``
     - 1 of 29 cases fails (the high word read alone)
   * - ``registers``
     - COUNTER_CLEAR read as ID
     - 1 of 29 cases fails
   * - ``registers``
     - event synchronizer not reset with the reg domain
     - 1 of 29 cases fails (events during a reg reset)
   * - ``link_tx``
     - grant of a header taken from the last value planned
     - 4 of 15 cases fail, the new grant case among them
   * - ``egress_fifo``
     - threshold of 1,021 words
     - 2 of 14 cases fail, the new one and the 1,020-word case
   * - ``egress_fifo``
     - threshold of 1,019 words
     - 1 of 14 cases fails (the new one)

Scope of the benches
~~~~~~~~~~~~~~~~~~~~

The cases found by the cursor model are replayed with their own names, except
the two on ``bases_valid``, which the base reads of every back-to-back batch
cover. The tag bits of ``write_tags`` are taken in the field order of
``ingress_pair_t`` (abort, first, last, units), which no chapter states.
Every unit in the specification's table of units has a bench of its own or
runs inside one (``batch_parser``, ``meta_lane`` and ``front_chunker`` in
``front``, ``crossbar`` and ``staging_bank`` in ``staging``). ``core_status``,
``lane_status``, ``link_monitor`` and the gearing wrappers run only in the
top-level testbench.

Top-level testbench
-------------------

The top-level testbench drives ``c2r_top`` at its pins, with the primitive
models of ``sim/ecp5``, and plays the host and the board controller. It reads
one case folder, sends the case's batches on the ingress lanes and compares
every frame the card sends with ``expect.txt``. It is ``tests/top/tb_top.sv``
and the file it includes, ``tests/top/tb_data.svh``, built by Verilator with
``--binary --timing``.

Host transmitter
~~~~~~~~~~~~~~~~

The host drives each of the 16 lanes and the forwarded clock bit by bit at
600 Mb/s, with the clock edges on the bit edges. Every bit edge is placed
on the host's own time base, which runs off the card's 25 MHz reference by a
fixed offset and a slow sinusoidal wander, and each lane is delayed by its
own board skew, drawn once per run. Frames follow the link format of the
specification and the field rules of "Link protocol":

* while the card's last header reports untrained, a training burst and an
  idle frame in turn;
* data frames of one batch, of ``+frame_words`` payload words except for the
  last one, under the card's grant with the window rule of "Link protocol";
* an idle frame when 100 words have passed since the last header, or when
  the egress grant or the trained flag to send has changed, and zero words
  otherwise.

A stall draws, with the stall percentage, a short frame of random even length
or a gap of 1 to 24 zero words ahead of a data frame. The sequence field of an
idle frame names the oldest batch not yet sent whole, and the host sends no
further frame of a batch that the card has closed.

The host numbers batches from zero in every card epoch, as "Link protocol"
requires, while a case may number them from any value. Batch k of an epoch
is sent under number k, with the sequence field of its batch header
rewritten, and the sequence of its expected block headers is rewritten to
match before the comparison. Messages give the link number, and the case's
number where they differ.

Host receiver and scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver samples every egress lane half a bit after each edge of
tx_clk, finds the word boundary from the training marker, and then hunts
frames by their magic and header check. Each lane is delayed by its own
board skew (``+egress_skew_ps``) and a sinusoidal wander of the same period
as the host clock's (``+egress_wander_ps``). The receiver aligns each lane on
its own marker nibble and delays it to the latest lane of the burst, so
lanes may lie several bits apart. It has no sampling tap per lane, so the
part of a delay below one bit is kept within 0.2 bit of the eye centre and
the wander may reach at most 0.2 bit (333 ps). Latencies are taken at the
card's balls, less the largest lane delay. Every frame must pass its CRC word.
Outside a frame only zero words and training words are allowed. The receiver
loses lock when tx_clk stops for 20 ns and reports untrained until it sees a
marker and a good frame again. It grants egress credit with the rule of "Link
protocol" and a window of 320 units, above the 276 units that the interface
specification asks of a host (section "Egress credit window"), so the grant
for a batch's whole output is out before its last frame.

The scoreboard keeps the batches the host has started and not closed, in
order, and closes them as the host does:

.. list-table::
   :header-rows: 1

   * - Event
     - Record
   * - end notice of the oldest open batch
     - end, with the blocks received, the block count and the bitmap
   * - drop or abort notice of an open batch
     - drop or abort with its reason, and its blocks are discarded
   * - drop or abort notice of a closed batch
     - none (a repeat), and the batch must lie one or two behind the oldest
       open batch, or behind the next batch to send when none is open
   * - good card header that names a batch 1 or 2 ahead of an open one
     - lost, for each open batch below the named one
   * - first header of a new card epoch
     - drop with reason 8, for every open batch

Each record is compared in order with the next record of ``expect.txt``:
batch number, kind, reason, and for an end every data word (block headers,
block words and padding), the number of words, the block count and the
bitmap. A record beyond the expected ones, or a missing one, is a miss. The
receiver also fails a data frame or notice of a batch never sent, an end
notice that is not for the oldest open batch, a drop notice after blocks, a
gap in the card's sent count and a notice word with nonzero reserved bits.
Bad frames and stray words are allowed only while a fault is being applied.

Latency monitor
~~~~~~~~~~~~~~~

For every batch that ends with an end notice, the monitor takes the later of
the end of the batch's last input word at the card's balls (its slowest lane)
and the end of the previous batch's last block word, and the start of the
batch's first block header word on the egress lanes. The difference must stay
below 2 us. Batches whose interval overlaps a fault, from the fault's start to
the host's return to traffic, are counted as exempt and not measured.

Board controller
~~~~~~~~~~~~~~~~

The board controller runs SPI transfers in mode 0 at 6.25 MHz with the
minimum setup and hold times of the interface specification. Every transfer
must return status ``8'hA5`` and keep spi_miso low outside the status and read
data. After the last record of a case it checks irq_n high, reads ID
(``32'hC2E0_0101``) and STATUS (both links trained, both PLLs locked, no
domain in reset, all 16 lanes trained), and compares the counters of batches
ended, batches aborted and batches dropped with reasons 1 to 7 with the
records received since the last new epoch. A batch whose end notice the host
lost counts as ended.

After a link failure or a staging upset it also reads the link failure
counter, the uncorrectable and corrected error counters, IRQ_STATUS (bit 5
set after a link failure, bit 4 after an upset), STATUS (link_failed clear,
failure_cause 1 for a lost clock and 2 for a failed lane) and up to 12 log
entries from the head of the log, which must hold the failure (kind 7 with
its cause) and the upset (kind 6, the partition, and the half and word as
argument). In a case with a fault other than ``crc`` the host's unused
ingress credit is taken after training, before the first batch, and must be
the same at the end. The work gate holds part of the window back while no
batch header has been read, so this is not the whole window (5 of 8 units).

Faults
~~~~~~

The fault lines of ``ingress.txt`` are applied to the next batch. A fault
that cuts the batch stops the host after the named word. The host then keeps
the link busy with idle frames or training and waits for the board
controller or for the link to come back. A soft reset is two CONTROL writes,
one that sets the reset bit and one that clears it. Between them the
controller reads a register of the domain in reset (LANE 0 for rx, the
ended-batch counter for core), which must be answered ``8'hA0`` with zero
data. 1 ns after the first reg_clk edge that follows the end of the domain's
reset (taken from the domain's reset in ``c2r_top``), the controller starts a
transfer to that domain.

.. list-table::
   :header-rows: 1

   * - Line
     - Applied as
     - Access after the reset
     - The host then
   * - ``crc N``
     - bit 5 of the first payload word of the batch's data frame N (0 is
       the first) is inverted after the CRC word was computed
     - none
     - goes on with the batch until its notice closes it
   * - ``lose_frame N``
     - bit 0 of the header of the batch's data frame N is inverted, so the
       card never finds the frame
     - none
     - as for ``crc``
   * - ``rx_reset N``
     - CONTROL rx_reset after word N
     - write to LANE 0 (read-only, status must be ready), read of LANE 0
     - waits until the card has reported untrained and trained again and
       has closed the batch
   * - ``tx_reset N``
     - CONTROL tx_reset after word N
     - write and read of SCRATCH
     - waits until its receiver has trained again, then sends the rest
   * - ``core_reset N``
     - CONTROL core_reset after word N
     - write to COUNTER_CLEAR
     - waits for the new epoch and the card trained, then numbers from zero
   * - ``reg_reset N``
     - CONTROL reg_reset after word N (SCRATCH written first), then a
       second reg reset with a SCRATCH write started inside it
     - write and read of SCRATCH, then CONTROL must read its reset value
     - sends the rest of the batch
   * - ``clock_stop N``
     - forwarded clock and lanes stopped for N ns after half of the batch's
       words, at a word boundary with the clock low
     - none
     - as for ``rx_reset``
   * - ``lane_stuck0 N``, ``lane_stuck1 N``, ``lane_invert N``
     - after word N and ten further zero words, so that the batch's frames
       have left the host, lane ``+lane`` is held at 0, held at 1, or has
       the first bit of every word inverted, until 1 us after the rx reset
     - none
     - as for ``rx_reset``
   * - ``lane_spoil N``
     - as ``lane_invert``, but at once, so that the fault spoils the
       batch's last frame
     - none
     - as for ``rx_reset``
   * - ``lose_notice 0``
     - the host receiver discards the batch's end notice frame
     - none
     - goes on
   * - ``staging_double W``
     - once the batch's first block has reached the host, data bits 7 and
       44 of staging word W of the half that holds it are inverted in the
       bank's RAM model by hierarchical reference
     - none
     - goes on
   * - ``tx_reset_notices N``, ``tx_reset_blocks N``
     - a CONTROL tx_reset write starts with the batch, and spi_cs_n rises
       when N block words of the batch have reached the host
     - none (the release follows)
     - goes on
   * - ``egress_hold 0``
     - CONTROL egress_enable cleared before the batch
     - none
     - sends the batch
   * - ``tx_reset_waiting 0``
     - 20 us after the batches before it were sent, CONTROL tx_reset with
       egress_enable clear, the release, and egress_enable set once the
       host receiver has trained
     - write and read of SCRATCH
     - waits until its receiver has trained again, then sends the batch
   * - ``tx_reset_unconfirmed 0``
     - after the batch's last word, tx reset placed by the testbench in the
       time step in which the host takes the batch's end notice, held for
       10.72 us (see Notice confirmations)
     - write and read of SCRATCH
     - waits until its receiver has trained again and the abort of the
       batch has arrived, then sends the rest
   * - ``confirm_stall 0``
     - every notice confirmation is held back by ``+confirm_delay_ns``
     - none
     - keeps to two open batches from then on
   * - ``abandon N``
     - the host stops sending the batch after word N
     - none
     - starts the next batch
   * - ``crc_run 0``
     - before the batch, three data frames of 2 words in a row with bit 5
       of the first payload word inverted, while no batch is open
     - none
     - waits for the rx reset and until the card has reported untrained and
       trained again, then sends the batch
   * - ``short_frames N``
     - data frames of 2 to N words, the bad frame of a ``crc`` line sent
       with three units of credit and the frame after it of 2 words
     - none
     - goes on
   * - ``power_up_access D``
     - ID read with spi_cs_n falling D ns after the reg_clk edge that ends
       the reg reset of the board reset
     - the read itself
     - goes on
   * - ``reg_first_cycle N``
     - two CONTROL reg_reset writes after word N
     - SCRATCH write 5 ns and ID read 35 ns after the edge that ends each
       reset, and a read of SCRATCH
     - sends the rest of the batch

The testbench measures the time from a link fault to the rise of the rx
domain's reset. The fault starts at the last forwarded clock edge, or at
the first faulty bit on the lane. The time must stay within the
specification's worst figure for the detector that acted (1.04 us for a lost
clock, 3.35 us for three bad frames, 4.04 us for no good frame for 4 us) and
within the 10 us of the requirements. Every batch that was sealed when the
fault came must have ended before the card reports trained again, since the
retraining takes an eye scan (126 us) and a half drains in about 50 us.

The ports are checked around every domain reset as follows.

.. list-table::
   :header-rows: 1

   * - Domain
     - In reset
     - After the reset
   * - rx
     - the ingress grant in the card's headers does not move from 1 us
       after the reset starts until it ends
     - the host's training bursts run on through the reset, and the card
       must report trained within 150 us of the reset's end, one eye scan
       with its alignment (a second scan would end after 250 us)
   * - core
     - the grant does not move and the card sends only idle frames, from
       1 us after the reset starts
     - the host sends its first data frame as soon as the card's grant
       allows, and the batch must end as expected. From one core reset
       written at the SPI pins to the next, the epochs of the good card
       headers read E and then E + 1, and no other value
   * - tx
     - tx_clk and tx_data stay low from 200 ns after the reset starts
     - the host receiver locks within 72 words (480 ns) of the reset's end,
       which is the first burst of 64 words and 7 words through the
       transmitter, the gearing and the host's sampler
   * - reg
     - a transfer whose spi_cs_n falls in the reset is answered ``8'h00``
       and its write is ignored
     - a transfer whose spi_cs_n falls in the first reg_clk cycle is served

The rx check holds after power-up as well. The tx check and the case
``first_cycle_access`` measure the first cycle directly at the pins. A
``reg_reset`` transfer starts in the second reg_clk cycle after the reset,
because that reset ends on a reg_clk edge. For rx and core, the first word after the
reset is on the lanes in that cycle by construction (training runs on, and
the host reacts to the first grant), and what is checked is that it is
taken, by the link training in one scan and by the batch ending.

``reg_reset``, ``lose_frame``, ``lose_notice``, ``staging_double``,
``confirm_stall`` and the lane, egress and ``tx_reset_`` kinds are fault
kinds of this testbench in addition to those of the case format. The fault
cases are written by ``tests/top/make_fault_cases.py`` with the reference
model's batches, and their outcomes by ``case_outcomes`` in
``model/c2r_model/faults.py``, which follows the reset rules of the
specification and "Link protocol". A ``tx_reset`` aborts the batch that
drains before its own, and a ``tx_reset_notices`` aborts its batch and the
next, whose end notices are both unconfirmed in the egress FIFO at the
reset, and a ``tx_reset_blocks`` aborts its own batch alone. A
``tx_reset_unconfirmed`` and a ``confirm_stall`` change no outcome, because
the host has accepted the batch before its abort arrives.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Expected
   * - ``rx_reset_mid_batch``
     - rx reset after word 9 of batch 1
     - 0 end, 1 drop 7, 2 end
   * - ``tx_reset_mid_drain``
     - tx reset after word 2 of batch 1, about 11 us into the 50 us drain of
       batch 0 (2,048 rows, about 60 KiB of blocks)
     - 0 abort 9, 1 end, 2 end
   * - ``core_reset_mid_batch``
     - core reset after word 9 of batch 1
     - 0 end, 1 drop 8 (no notice, new epoch), 2 end, 3 end
   * - ``reg_reset_mid_batch``
     - reg reset after word 9 of batch 1
     - all end
   * - ``clock_stop_mid_batch``
     - forwarded clock stopped for 3 us in batch 1
     - 0 end, 1 drop 7, 2 end
   * - ``drop_while_sending``
     - CRC error in the first of six frames of batch 1
     - 0 end, 1 drop 1, 2 end
   * - ``lane_stuck0_draining``, ``lane_stuck1_draining``,
       ``lane_invert_draining``
     - the lane fault after word 300 of batch 1 (200 rows), while batch 0
       (2,048 rows) drains
     - 0 end, 1 drop 7, 2 end
   * - ``lane_spoil_draining``
     - as above, with the last frame of batch 1 spoiled
     - 0 end, 1 drop 1, 2 end
   * - ``clock_stop_draining``
     - forwarded clock stopped for 3 us in batch 1, while batch 0 drains
     - 0 end, 1 drop 7, 2 end
   * - ``lost_end_notice``
     - the end notice of batch 1 lost at the host
     - 0 end, 1 lost, 2 end
   * - ``lost_frame_credit``
     - header of the second frame of batch 1 spoiled, then a batch of 200
       rows
     - 0 end, 1 drop 1, 2 end, and the credit at rest unchanged
   * - ``tx_reset_two_notices``
     - tx reset when 300 block words of batch 0 (2,048 rows) are still to
       come, so its end notice and that of batch 1 (40 rows) wait in the
       egress FIFO
     - 0 abort 9, 1 abort 9, 2 end
   * - ``tx_reset_two_waiting``
     - egress held while batches 0 and 1 are sealed, tx reset, egress
       enabled
     - all end, in order
   * - ``tx_reset_followed``
     - tx reset when 64 of the 513 block words of a batch of 2,048
       header-only rows have reached the host, while the egress still
       follows its prefix pass
     - 0 abort 9, 1 end
   * - ``staging_double_late``
     - word 7,400 of a single block of 7,600 words upset after the egress
       has begun on the batch
     - 0 end with that word as read and bit 0 of the bitmap set, 1 end
   * - ``tx_reset_unconfirmed_notice``
     - tx reset placed by the testbench when the host takes the end notice
       of batch 1 and its confirmation has not reached the core
     - all end, and one abort of batch 1 with reason 9, ignored as a repeat
   * - ``notice_confirm_stall``
     - every confirmation held 4 us (``+confirm_delay_ns=4000``), two batches
       that end, two of the key-hash format and two that end
     - 0 end, 1 end, 2 drop 2, 3 drop 2, 4 end, 5 end

The link cases below are written by ``tests/top/make_link_cases.py``. Each
fault runs with the links trained and before batch 0 is sent, and the two
small batches behind it must end as expected, except in
``rx_reset_after_drop``, whose fault runs before batch 3 of four. The
testbench fails a case with a miss naming the batch when a batch sent whole has no notice within
the 2 us latency limit and twice the drain time of the longest expected
batch after its last input word, so that a held egress fails at once and not
at the time-out. A CONTROL bit is set and cleared by two SPI writes, which
hold the domain in reset for at least 10.72 us at 6.25 MHz.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Checked
   * - ``core_reset_epochs``
     - 17 core resets, so the epoch wraps, two of them cutting a batch in
       flight, two behind a draining batch and the rest on idle links, with
       1 to 12 us between the two CONTROL transfers
     - one epoch step at the host for each reset, and the draining batches
       taken as dropped with reason 8
   * - ``tx_reset_ingress_retrain``
     - core reset, then a tx reset about 10 us after it, while the ingress
       retrains
     - both batches end after the egress has trained again
   * - ``lane_slip_aligned``
     - rx reset, training bursts without idle frames until the lanes are
       deskewed, then host lane 15, which carries the frame magic, one bit
       later
     - the card trains within 160 us of the slip (the 10 us failure limit and
       one eye scan with its alignment)
   * - ``rx_reset_no_failure``
     - rx soft reset of about 21 us with a STATUS read in it
     - STATUS shows rx_in_reset and no failure, and the failure counter,
       IRQ_STATUS bit 5 and the log show none after retraining
   * - ``rx_reset_after_drop``
     - batch 1 dropped for a bad CRC in its first frame, batch 2 ended, then
       an rx soft reset of about 21 us before batch 3, while the host's idle
       frames name batch 3
     - the receiver restarts from batch 3, the number after the last batch
       ended, so no marker follows the idle frames: batch 2 gets no second
       notice, the drop counter of reason 1 (frame) reads 1 and batch 3
       ends. Row 5 of ``tests/mutants/table.csv`` restarts the receiver from
       the batch after the last drop instead, and this case fails on it with
       that counter at 2
   * - ``rx_reset_flags``
     - rx soft reset with a STATUS read in it, then the forwarded clock
       stopped for 3 us with a STATUS read deciding 2.2 us into the outage
     - STATUS bits 1 and 31:16 are 0 and bit 2 is 1 in both reads, card
       headers carry trained = 0 from 573 ns after the rx reset starts until
       it ends, and IRQ_STATUS bit 7 stays 0
   * - ``board_reset_clock_stopped``
     - board reset, forwarded clock stopped 0.5 us later, reset released
       3 us after the clock stopped, STATUS read 20 us after the release
     - STATUS reads ``32'h38``, and the failure counter, IRQ_STATUS bit 5 and
       the log show no failure
   * - ``core_reset_held_idle``
     - core held in reset for 20 us with the egress idle
     - at most one egress frame fails its check word from the start of the
       reset to 1 us after its end, and a frame arrives at least once a
       microsecond

The 573 ns is the frame on the line (66 words), the idle frame's planning
(8 cycles), a synchronizer (3 cycles), the gearing and the host's sampler
(7 words) and the idle frame's header and check word.

Note that a lane fault that spoils a frame of the batch in progress drops
the batch with reason 1 at that frame's check, before the failure is
detected, so its reason is 7 only when the fault starts between the batch's
frames. This is how ``link_rx`` writes its markers ("Link protocol",
section "Abort markers").

Data path cases
~~~~~~~~~~~~~~~

The data path cases check rules of "Malformed input" and "Link protocol"
that a batch right after a dropped one, or a stream that the card cannot
finish, brings out. They are written by ``tests/top/make_data_cases.py``, and
their fault kinds are kept in ``tests/top/tb_data.svh``, which
``tb_top.sv`` includes.

.. list-table::
   :header-rows: 1

   * - Line
     - Applied as
   * - ``progress_watch 0``
     - from this batch on, the case fails when a batch is open and neither a
       host data frame nor a card data or notice frame has been sent for
       10 us
   * - ``frame_format F``
     - the batch's data frames after its first carry image format F
   * - ``header_sequence D``
     - the batch header carries the batch number plus D, while its frames
       carry the batch number

The 10 us of ``progress_watch`` is the 2 us first-block latency, one sweep of
512 core cycles (5.46 us), the 1 us between link frames and the work gate's
1.0 us, rounded up. A card that is slow but keeps moving passes it, so it
finds a stall and names the open batch, where the case's time-out would
come hundreds of microseconds later.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Expected
   * - ``prefix_only_700``
     - 700 rows of 5 bytes in one partition (null byte, one length, a 2-byte
       field), every offset 0, between two small batches
     - all end
   * - ``drop_then_long_batch``
     - four pairs of a 21-row batch dropped for its length (stated length
       one word short, stream one word short, stated length one word long,
       two words past the stated length) and a batch of 1,415 rows with one
       variable column (tails of 0 to 16 bytes), run with ``+seed=2`` and
       ``+seed=3``
     - each pair drop 3, end
   * - ``discard_then_lost_first``
     - 400 rows dropped at word 8 for a partition ID of 9 with P = 4, after
       which the host sends none of its frames, then 300 rows whose first
       frame is lost, and nothing after them
     - 0 drop 4, 1 drop 1
   * - ``narrow_cut_then_batch``
     - eight pairs of a batch of 40 to 80 rows in six partitions whose stream
       or stated length ends inside its first narrow section, and a good
       batch of the same schema (three fixed and two variable columns)
     - each pair drop 3, end, with no staging byte written twice
   * - ``frame_format_2``
     - ``frame_format 2`` on a batch of five frames, then a small batch
     - 0 drop 2, 1 end
   * - ``header_sequence_ahead``
     - ``header_sequence 1`` on a batch, then a small batch
     - 0 drop 3, 1 end
   * - ``oversize_wrapped_buffer``
     - one variable column, two rows of 65,533 and 65,524 bytes in one
       partition (``offset[N]`` of 131,057), then a small batch
     - 0 drop 6, 1 end
   * - ``one_word_batch``
     - a batch whose only frame carries its first word, with the first and
       last flags, then a small batch
     - 0 drop 3, 1 end

Whether the drop in ``drop_then_long_batch`` meets the next batch's first
pair in the parser depends on the phase of the stream, so the case runs with
two seeds and four ways of ending the dropped batch.

Register and counter cases
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register and counter cases are written by
``tests/top/make_regs_cases.py``, and their fault kinds are handled in
``tests/top/tb_regs.svh``. Each check is made at the end of the case over
SPI, except where noted.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Checked
   * - ``bytes_in_abandoned``
     - batches 0 and 2 abandoned by the host after a first frame of 8 words
       (``abandon``), each followed by a good batch
     - 0 and 2 drop 1, and counter ``16'h0110`` is 8 bytes for every data
       word the host sent in a good frame
   * - ``first_cycle_access``
     - ID read with spi_cs_n falling 20 ns after the reg_clk edge that ends
       the power-up reset, then two CONTROL reg resets in batch 1
       (``reg_first_cycle``), followed by a SCRATCH write 5 ns and an ID read
       35 ns after that edge
     - status ``8'hA5``, the SCRATCH value and ID, and that spi_cs_n fell
       within 40 ns of the edge
   * - ``frame_counts_failure``
     - one bad frame in each of batches 1 and 2, then three in a row ahead
       of batch 3 (``crc_run``), which fail the link
     - rx reset within 3.35 us of the first of the three, ``16'h0128``
       reads 5, and ``16'h0120`` lies between the good frames the receiver
       had checked 1 us before the 23rd SCK edge of the read and those it
       had checked by the 28th
   * - ``bad_frame_log``
     - frames of 2 to 6 words (``short_frames``) and one bad frame in each
       of batches 1 to 4
     - one log entry of kind 3 for each bad frame, whose argument is the sent
       count of the last good header the host sent before it
   * - ``random_start``
     - every register of the design starts at a random value
       (``+verilator+rand+reset+2``)
     - no assertion fires once every domain has taken a clock edge in reset

The good-frame reference counts ``frame_good`` of ``c2r_top`` in rx_sclk,
because which idle frames of the training bursts the receiver takes cannot
be seen at the pins. ``random_start`` switches the assertions off until
every domain has taken an edge in reset, because a reset generator that
starts low lets the checks of the first edge read registers that no reset
has set yet.

Running
~~~~~~~

``tests/top/run_cases.sh`` builds the testbench once under ``build/toptb/`` and
runs the cases of ``tests/top/ci_cases.txt``, or those named on its command
line, several at once. Each line is a case folder and the plusargs of its
run. A case passes only with its ``RESULT PASS`` line, a clean exit, at least
one check, no miss and no assertion of the design. A time-out, an unparsed
line, a missing file and a run that ends without its result line all fail.
The script closes with ``N passed, M failed`` and exits non-zero on any
failure.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+case=DIR``
     - (required)
     - case folder
   * - ``+ppm=X``
     - 90
     - host clock offset against the card's reference, in ppm
   * - ``+wander_ppm=X``
     - 20
     - amplitude of the wander (period 37 us), in ppm
   * - ``+skew_ps=N``
     - 3,000
     - largest lane skew, in ps
   * - ``+seed=N``
     - 1
     - skews, stalls and short frames
   * - ``+stall=N``
     - 12
     - stall percentage
   * - ``+frame_words=N``
     - 64
     - payload words of a data frame, even, 2 to 64; any other value stops
       the run
   * - ``+timeout_us=X``
     - 400 us, 0.05 us a word, 5 us a batch, 400 us a fault
     - simulated time limit
   * - ``+latency_ns=X``
     - 2,000
     - latency limit, which may only be lowered
   * - ``+lane=N``
     - 5
     - ingress lane of a lane fault
   * - ``+egress_skew_ps=N``
     - 0
     - largest egress lane skew, in ps, rounded down to whole bits
   * - ``+egress_wander_ps=X``
     - 0
     - amplitude of the egress lane wander, in ps, at most 333
   * - ``+confirm_delay_ns=X``
     - 0
     - time each notice confirmation is held in its crossing, in ns
   * - ``+trace``, ``+progress``
     -
     - print every frame, or a line every 10 us

Each check was seen to fail once on a bad input: a copy of a passing case
with one bit changed in one expected word (``batch 0 word 36`` reported), with
one expected word added (``258 data words, expected 259``), with an unparsed
line in ``ingress.txt``, an empty case, and a run given too short a time
limit. The latency monitor failed int64_aligned, narrow_bytes_8,
narrow_shorts_8, narrow_mixed_8 and late_single_row (2,115 to 2,770 ns) on a
design whose egress closed every data frame at 64 words.

Two directed cases make the egress wait for the watermark in the middle of a
block. In ``header_only_late_p2`` (2,048 header-only rows) partition 0 holds
rows 0 to 1,023 and row 2,047, partition 1 the rows between, so the builder
reads block 0 while its rows land and then waits for the last row of the batch
before the last word of block 0. In ``header_only_nulls_p3`` (64 rows, two
nullable and two plain empty variable columns, P = 3) a prefix is 9 bytes in
three slices, so a row is complete only in the last pass of its lane. It
checks that watermark byte for byte, and its first block leaves 1,550 ns after
its last input word at ``8067bec``. ``staging_double_late`` upsets a word of a
sealed half, so an uncorrectable error in a followed block is covered by the
bad-block bitmap test of ``tests/unit/egress`` only. A tx reset placed on a
word of the next batch cannot fall while a batch is followed: with the fault
on word k, k of 40 or less left the host before the batch's commit and k of 56
or more only after its seal, because the work gate holds the credit while the
slices drain. ``tx_reset_followed`` places the reset by the block words
received instead.

Two top-level faults were planted in copies of the design. Reading a filling
half with only the hold of 2 cycles before (not the one of 4) raised the
``staging_bank`` assertion "write and clear on one half" in
``header_only_p2`` and ``header_only_nulls_p3``. Releasing rows when their
last slice is taken instead of when it lands gave wrong block words in
``narrow_bytes_8`` and ``narrow_shorts_8`` (``batch 0 word 12``), while the
header-only cases still passed.

A third fault never set the written flag of a half, so every dropped or
aborted half was freed without a sweep. The core's grant assertion stopped
``malformed_each`` with both seeds (one or two words of each bank left by a
dropped batch) and ``tx_reset_mid_drain`` (420 words of bank 0 left by the
aborted batch). ``bases_before_grant``, ``rx_reset_mid_batch`` and
``oversize_65537`` had no written half to free, ``drop_while_sending`` and
``core_reset_mid_batch`` drop no granted half, and in
``clock_stop_mid_batch`` the written half was not granted again before the
case ended, so these passed.

The checks of the fault section were seen to fail on faults planted in
scratch copies of the RTL and on altered cases (``runs/recovery.md``): longer
timeouts in ``link_monitor`` for the detection bounds and the 10 us limit, a
ready status in reset, no uncorrectable event, tx lanes left out of reset, a
grant that steps during an rx reset, a trainer window of 256 cycles, an idle
frame ahead of the first burst after a tx reset, a transfer served in a reg
reset, an egress that stops writing while the ingress is down, a grant target
taken from the first header only, no lane detection at all, an upset word
already read, a case without its egress hold and a tx reset placed after the
batch's end. The check that the core sends only idle frames in reset, the
check that some block words arrive during the outage, the check that no
block leaves while the egress is held, and the uncorrectable and corrected
counters were not seen to fail.

A case in ``tests/top/known_misses.txt`` counts as a listed miss only when
it ends with its result line and without a design error, shows every miss it
counted, and each MISS line matches the figure that its row names (an
extended regular expression) with a value no worse than the row's ceiling.
An assertion, a hang, a wrong block word, notice or register value, or a
figure worse than listed fails the run even for a listed case.

Two directed cases load the block table queues of the core. In
``table_queue_p256`` a batch of 256 rows, one in each partition, is followed
by a batch of 12 rows. The first batch's 256 entries reach its table four a
cycle, three cycles behind its readout, so at ``8067bec`` the queues are empty
before the second batch's first row group is offered, and the hold is not
reached in this case. ``table_queue_overlap`` follows two batches of
256 partitions with a batch of 12 rows, then a batch of 12 rows in partitions
244 to 255 that is dropped for its length after its readout while no half is
free, so its entries wait in the queues until the next ``batch_start``
discards them, and a batch of 12 rows that must get none of them. Three faults
were planted in copies of ``c2r_core`` while the queues wrote the table one
entry a cycle, and they were not planted again at ``8067bec``. Without the
hold of a batch's first row group, ``table_queue_p256`` sent blocks of the
wrong batch (``batch 0 word 206``, 217 of 256 blocks) and
``table_queue_overlap`` overflowed queue 3 (assertion). With the cursor
engine's ``bases_valid`` and ``oversize`` for batch control in place of the
filling batch's own flag, both timed out with no record. Offering the queued
entries to whichever batch fills, without the epoch check, passed every case,
because no case queues a later batch's entries while the filling batch still
waits for its seal.

Four cases send short batches of narrow columns. ``one_byte_column``,
``two_byte_column`` and ``four_byte_column`` each hold twelve batches of a
single column of 1, 2 or 4 bytes, with 1 to 9 rows in P = 4, 4 and 8 rows in
P = 1, and 12 rows in P = 4. ``short_narrow_mixed`` sends a nullable 1-byte
column of 6 rows, 1 and 2-byte columns of 5 rows, eight 1-byte columns of 4
rows (a two-slice prefix) and two 2-byte columns with a 4-byte column of 3
rows. Before the fix of design review row 41, every batch of a narrow column
with up to 8 rows left with zero block words (``batch 0 word 1`` reported),
the 4-byte column and the batches of 9 and 12 rows passed, and in
``short_narrow_mixed`` the three batches without a wide column failed. A
simulation assertion in ``front_path`` fails when a slice or chunk of a
batch is still in the front end after its ``batch_end``. It stopped the
``front`` bench at ``one_byte_column`` on the design before the fix.

``malformed_each`` runs in CI with ``+seed=5`` and with the default seed 1.
A sweep takes 512 cycles (5,461 ns) and runs alone. While every dropped half
was swept, batches 3, 4 and 8 of seed 1 (in link numbers, one below the
case's) were dropped after their grants, batch 9 waited 3,370 ns for a half
and its first block left 5,244 ns after its last input word. Now only a half
that a chunk reached is swept. Halves come free sooner, so six batches of
seed 1 are granted a half before their fault, and two of the six had chunks
taken and are swept. Batch 9 leaves at 1,903 ns. ``bases_before_grant``
drops two batches after their grants, neither with a chunk taken, and went
from 5,616 to 1,822 ns. ``written_drops_in_a_row`` drops two batches of one
int64 column for their length after their value words were taken, so both
halves are swept. While each sweep cleared the whole half, its short third
batch waited for the first sweep and its first block left 3,636 ns after its
last input word (design review row 48). A sweep now stops at the highest
bank word that the batch's chunks reached, word 3 for these batches, and
the third batch's first block leaves at 1,622 ns.

Results of the last run over every line of ``tests/top/ci_cases.txt``, at
``8067bec`` with the latency probe bound in (``tests/top/latency.sh``, 8 runs
at a time, 4 min 23 s): 89 of 103 lines pass and 14 are listed misses, 11 of
the latency limit, two of the detection time and one of the notice bound.
The line ``fullrate/bytes_32_uniform +seed=4`` was added after that run and
is a listed miss at 2,184 ns (batch 2), over 2 us and the 2,023 ns figure of
the workload, behind the host's random frames (``tests/top/run_cases.sh`` at
``409a492``).

.. list-table::
   :header-rows: 1

   * - Case line
     - Result
     - First difference
   * - every line but those below
     - pass
     - worst latency 1,990 ns (``fullrate/bytes_32_uniform +stall=0``,
       batch 2)
   * - ``header_only_p256``, the same with ``+stall=0`` and with
       ``+stall=0 +frame_words=32``
     - listed miss
     - first block 3,404, 3,557 and 3,384 ns after the last input word
   * - ``header_only_random_56 +seed=3``, ``header_only_random_56 +stall=0
       +seed=2``
     - listed miss
     - 2,697 and 2,690 ns
   * - ``header_only_random_64 +seed=3``
     - listed miss
     - 5,391 ns
   * - ``header_only_random_58 +stall=0 +seed=3``
     - listed miss
     - 3,811 ns
   * - ``header_only_random_2421 +stall=0``, ``header_only_random_2421
       +seed=3``
     - listed miss
     - 7,331 and 7,332 ns, over the 7,204 ns to which the other header-only
       lines are held
   * - ``header_only_random_19513 +stall=0``, the same with
       ``+frame_words=32``
     - listed miss
     - 7,378 ns, over 7,204 ns, and 7,204 ns
   * - ``lane_stuck1_draining +lane=15``
     - listed miss
     - rx reset 4,074 ns after the fault against 4.04 us
   * - ``lane_invert_draining +lane=0 +seed=31``
     - listed miss
     - rx reset 4,080 ns after the fault against 4.04 us
   * - ``notice_confirm_stall +confirm_delay_ns=4000``
     - listed miss
     - three notices unconfirmed at once against two

The header-only misses are those of a batch of 2,048 rows over 256
partitions, whose first block waits for the readout and for the row that
completes the first word of its lowest partition ("Rate and latency budget",
section Header-only batches of 256 partitions).

The oversize cases (``oversize_65537``, ``oversize_81920`` and
``two_partitions_40k``) measure no latency, since their batches are dropped.
The parts of the first blocks of these lines are summarized in "Rate and
latency budget", section Latency budget. The counterexamples of "Link
protocol" that need a lost egress frame or a tx reset at a chosen notice are
top-level cases: ``lost_end_notice``, ``tx_reset_two_batches`` (as
``tx_reset_two_notices``), ``lost_frame_credit``,
``tx_reset_unconfirmed_notice`` and ``notice_confirm_stall``.

Notice confirmations
~~~~~~~~~~~~~~~~~~~~

In every run of the RTL the testbench counts, in each core_clk cycle, the
records of batch control between its head and issue pointers, which are the
notices written into the egress FIFO and not yet confirmed, and the cycles
in which the count is two and batch control offers the builder a further
job. The largest count is printed with the most batches the host held open.
"Link protocol" (section "Notices") allows two, and the bound is checked in
``notice_confirm_stall``, whose host keeps to two open batches. The host of
the other cases sends batches whenever it holds credit, and in
``malformed_each`` (both seeds) and ``table_queue_overlap`` three notices are
unconfirmed at once without any confirmation held back. The gate-level
build has no such names, so a case that needs them fails there.

``tx_reset_unconfirmed_notice`` needs a tx reset after the host has taken
the end notice of batch 1 and before its confirmation reaches batch
control. The host takes the notice 26 ns after ``link_tx`` raises
``notice_sent``, and the confirmation reaches the core less than 13 ns
later: with the host's lanes delayed by up to 10 bits
(``+egress_skew_ps=15000``) the host takes the notice at 39 ns and the
confirmation is already there. A CONTROL write cannot be placed in so
short a window, so the reset is placed by the testbench and not by the
register: in the time step in which the host takes the notice, the
testbench forces ``tx_soft_reset`` in ``c2r_top`` high for 10.72 us, as
long as a CONTROL write holds it (the 400 ns of spi_cs_n high and the
releasing transfer). The reset generator
and the notice crossing take the reset asynchronously, so both sides of the
crossing are in reset in the same time step. The case fails unless, at that
step, ``link_tx`` has sent the notice and no confirmation of the batch has
reached the core, ``tx_rst`` and the crossing's reset are high one
picosecond later, no confirmation of the batch arrives during the reset,
and exactly one abort of the batch reaches the host afterwards. The card
counts such a batch as aborted, because its record pops with the abort, so
the closing counter reads expect one ended batch less and one aborted batch
more for each end that was repeated as an abort.

``notice_confirm_stall`` holds every confirmation in its crossing for
``+confirm_delay_ns``: at each toggle of the crossing's request the core
side's synchronized request is forced to its old value until the delay has
passed or the crossing is reset. The transmitter sends no notice while the
crossing is busy, so notices are written faster than they are confirmed.
From the case's ``confirm_stall`` line on, the host keeps to two open
batches, as "Link protocol" requires, and each hold counts as a fault
interval for the latency monitor, since a held half waits for its
confirmation. The case fails when more than two notices are unconfirmed at
once, when no confirmation was held and when no job was offered while two
notices were unconfirmed.

On the design as built ``notice_confirm_stall`` is a listed miss. Batch
control offers the builder a job whenever its ring of eight records holds
one, so three notices were unconfirmed at once, while every batch arrived as
expected. ``tx_reset_unconfirmed_notice`` passes.

Each check of this section was seen to fail once (``runs/notice-cases.md``):

.. list-table::
   :header-rows: 1

   * - Bad input
     - Checks that failed
   * - notice crossing reset by the core domain only, in a scratch copy of
       ``c2r_top``
     - crossing not in reset with ``tx_rst``, a confirmation during the tx
       reset, no abort of the batch afterwards
   * - ``+egress_skew_ps=15000`` in ``tx_reset_unconfirmed_notice``
     - the window (confirmation already at the core)
   * - repeat rule of 2 to 3 behind, in a scratch copy of the testbench
     - the repeat of batch 1, 1 behind batch 2
   * - ``notice_confirm_stall`` without ``+confirm_delay_ns``
     - no confirmation held, no job offered at two
   * - the design as built, in ``notice_confirm_stall``
     - at most two unconfirmed notices

Line coverage
~~~~~~~~~~~~~

``make coverage`` runs ``tests/top/coverage.sh`` outside CI. It builds the
testbench with ``--coverage-line`` under ``build/coverage/``, runs every line
of ``tests/top/ci_cases.txt`` with its own data file, merges the files with
``verilator_coverage`` and reports the RTL files from the merged lcov file,
worst first. A case that leaves no data file fails the measurement, and a
case that fails its checks still counts the lines it ran. Verilator counts a
line where it places a coverage point, one for each statement block and
branch, so the total is of those lines and not of every line in ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - RTL line coverage of the CI cases
     - 90%
     - 96.9% (3,312 of 3,417 lines)

The figure is from the run at commit ``c48f818`` in ``runs/coverage.md``,
which also names the lines not reached. Toggle and branch coverage, the
coverage of the unit benches and that of the full-length runs are not
measured.
