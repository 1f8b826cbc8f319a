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
