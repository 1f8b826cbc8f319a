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
     - a fault that the testbench applies to the next batch: ``crc N``
       corrupts one bit of the batch's frame N, ``rx_reset N``, ``tx_reset N``
       and ``core_reset N`` reset a domain after the batch's Nth word,
       ``clock_stop N`` stops the forwarded clock for N ns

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

Unit testbenches
----------------

Every unit that is complete has a self-checking testbench in ``tests/unit/``,
written from the specification chapters and run in Verilator. A bench holds
its own reference and never takes an expected value from the RTL. The
references are a bit-serial CRC, the Hsiao matrix built from the rule in
"Staging memory", a byte image of both staging halves, the sequential
definition of the relative offset, and the egress stream format.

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
       events, correction by a partial write, a full write over a bad word,
       and the poison mark kept through forwarding and cleared by a full
       write
   * - ``staging``
     - ``staging_memory`` (crossbar and 16 banks)
     - bank map properties, lengths 1 to 4 at every byte offset, four-chunk
       merges and full-word writes, conflicts on one bank with queue
       back-pressure, read-modify-write on one word at every gap from 0 to
       7 cycles, shuffled fills of a whole half, rows of 120 and 136 bytes at
       0.8 sets a cycle or better, filling one half while the other drains,
       a change of ``fill_half`` after a set, sweeps, reset in mid-traffic and
       a set in the first cycle after the sweep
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
       oversize, a confirmation that does not match the head, a full ring of
       eight records, a tx flush in the middle of a drain, and a core reset
   * - ``link``
     - ``ingress_fifo``
     - committed frames with their pair tags, rolled-back frames, abort
       markers alone and with a rollback, a full FIFO under a slow reader,
       random traffic, and a flush, a core reset and an rx reset in
       mid-traffic, with rx_sclk and core_clk at unrelated phases

The bank map is computed in the staging benches from one equation for each
bank bit. For rows of 120 and 136 bytes the bench requires every group of four
rows to need at most 2 cycles of its busiest bank, and the average to stay
below 1.10, the figures given in the design review.

The checks were each seen to fail on planted faults. ``tests/unit/plant.sh``
copies the RTL, changes one line, runs the bench and fails when the bench
passes.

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
     - 7 of 12 cases fail
   * - ``secded``
     - poison mark ``8'h00``
     - 1 of 12 cases fails
   * - ``staging``
     - bit 12 left out of ``bank_of``
     - 6 of 16 cases fail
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
   * - ``link``
     - marker written at the working pointer after a rollback
     - 6 of 10 cases fail
   * - ``link``
     - abort tag of a marker left clear
     - 6 of 10 cases fail

Results of the last run:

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
     - 16
     - 0
   * - ``cursor``
     - 51
     - 1
   * - ``egress``
     - 12
     - 0
   * - ``link``
     - 8
     - 2

The failing cases stay in the benches:

* ``cursor``, "back-to-back batches clear the cursors". With ``batch_start``
  given the cycle after ``rows_done``, ``row_ready`` rises at t+72, and the
  cursor pipeline chapter gives t+73, for the first group of the next batch
  as well. Block entries (t+10 to t+73) and ``bases_valid`` (t+74) match the
  chapter.
* ``link``, "flush from the core side with data inside" and "rx reset alone
  in mid-traffic". With committed pairs in the FIFO and the reader stalled,
  ``pair_valid`` stays high in the first cycle of ``flushing``, so a core that
  is ready in that cycle takes a pair from before the flush. The core reset
  case does not show it because ``pair_valid`` is cleared in reset.

The cases found by the cursor model are replayed with their own names, except
the two on ``bases_valid``, which the base reads of every back-to-back batch
cover. The tag bits of ``write_tags`` are taken in the field order of
``ingress_pair_t`` (abort, first, last, units), which no chapter states. The receiver (frame hunt, lost frames, the markers that
``link_rx`` writes) and the transmitter have no unit testbench yet.
