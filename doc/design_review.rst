Design review
=============

Before design work, concrete cases were worked through the architecture to
break it: rates, buffer depths, clock crossings, resources and pins. Each row
is a case that failed, with the fix that the design takes and the test or run
that covers it. Rows 1 to 11 come from the first reading of the plan, rows 12
to 17 from a second reading of the fixed plan, and the remaining rows from
writing the specification. Top-level cases are named by their folder under
``tests/cases``, unit testbenches by theirs under ``tests/unit``.

.. list-table::
   :header-rows: 1
   :widths: 3 40 8 35 14

   * - Row
     - Case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One int64 column, 2,048 rows. The two 4-byte chunks of each value fall
       in one staging word and bank, so every value word takes 2 cycles,
       2,625 cycles a batch and 0.88 GB/s. A 16-byte tail word misaligned by
       1 to 3 bytes touches three words and takes 3 cycles, 0.51 GB/s for
       512-byte rows.
     - high
     - The crossbar merges the writes of one cycle that fall in one staging
       word before arbitration. A write that covers the whole word skips the
       read of the read-modify-write.
     - int64_aligned, string_misaligned, ``make rate``
   * - 2
     - P = 1 and 2,048 rows of 32 bytes total 65,536 bytes. A 16-bit cursor
       wraps to 0, the block goes out empty and the half is never cleared.
       With 40-byte rows the total wraps to 16,384, passes the size check and
       rows overwrite each other.
     - high
     - Cursors and totals are 17 bits with a sticky overflow, and the size
       check uses the 17-bit totals.
     - exact_64k_single, oversize_65537, oversize_81920, two_partitions_40k,
       ``tests/unit/cursor_engine``
   * - 3
     - The latency budget let the 1.5 KiB ingress backlog drain at link rate,
       but the core drains it at the cost of its words. A last section of
       int16 values leaves 96 words and 2.05 us of work, 2.45 us in all. A
       last section of 1-byte values gives 4.5 us.
     - high
     - Ingress credit is granted only while the core work queued behind the
       FIFO, counted from each section's cost, stays under 1.0 us. Narrow
       columns are absorbed at one word a cycle.
     - latency monitor on every case, narrow_shorts_8, int64_aligned,
       late_single_row
   * - 4
     - One variable-length column whose values are all empty, 2,048 rows.
       Every row header is written after the last input word, at least 512
       cycles or 5.5 us against 2 us.
     - high
     - Prefixes are written in block address order and the egress follows
       the writes behind a per-block watermark. Row 23 gives the remaining
       case.
     - header_only_p1, header_only_p2, header_only_p256
   * - 5
     - Narrow fields missed 1.0 GB/s, and the plan eased the target for
       them. Eight 1-byte columns give 0.50 GB/s and four 2-byte columns
       0.88 GB/s, both with 8-byte rows.
     - high
     - The metadata lanes absorb narrow columns at one word a cycle, narrow
       columns are sent before wide ones and each row's prefix is written
       once. The target holds for every schema.
     - narrow_bytes_8, narrow_shorts_8, narrow_mixed_8, ``make rate``
   * - 6
     - The bank hash left out w[12]. With P = 2 and alternating rows of 32
       bytes, partition 1 starts at word 4,096 and every row shares a bank
       with the row of partition 0 written beside it, 0.79 GB/s.
     - medium
     - w[12] is folded into bank bit 0, and the map stays one-to-one with
       bank word w[12:4].
     - round_robin_p2, round_robin_p4, round_robin_p8, ``make rate``
   * - 7
     - Credit counts crossed clock domains as Gray counters, but a grant
       jumps by many units. A grant from 200 to 400 units changes six Gray
       bits at once, and a torn sample decodes as 503, 26 KiB that were never
       granted. An rx reset also moved the count to 0 and back.
     - high
     - Counts cross as values held under a request and acknowledge
       handshake, the granted count is kept in core_clk, and counts restart
       only on an epoch both ends have seen.
     - ``make model``, rx_reset_mid_batch, ``tests/unit/credit_control``
   * - 8
     - After a fallback to the golden image, the shipping image reads key
       columns as partition IDs, because one 4-byte key column has the same
       section sizes. An old host and an upgraded card fail the same way.
     - high
     - A format code in every batch header and the image's format in every
       frame header. An image drops a batch of a format it does not
       implement, with reason 2.
     - wrong_format
   * - 9
     - A tx reset alone freed a half that was only partly drained, so its
       stale rows went out as the next batch's padding, and old words left
       in the egress FIFO were sent after retraining.
     - medium
     - The aborted half is swept before it is freed. The egress FIFO is
       flushed from both sides under one handshake, and the core writes
       nothing into it until the link has trained again.
     - tx_reset_mid_drain
   * - 10
     - The cursor store in flip-flops with four read and four write ports
       costs about 18,600 LUT4 against 6,000 and fills its floorplan band to
       132%.
     - high
     - LUT RAM copies with a live-value table, about 10,000 LUT4. Regions are
       sized from the synthesized units with room for the upgrade.
     - ``make ooc``, region fill from ``make pnr``
   * - 11
     - Murmur3 with mixers in every lane needs 56 to 80 MULT18, against 52
       in the one DSP row inside the lanes' region.
     - medium
     - Four mixers are shared by the lanes, within 48 MULT18 for mixing and
       finalization, and DSP rows 10 and 34 lie inside the lanes' region from
       the shipping floorplan on.
     - key-hash image in ``make pnr``, key_hash_8 in ``make rate``
   * - 12
     - A block header said whether its block was bad, but it leaves before
       the block's words are read. With P = 1 an uncorrectable error in word
       100 of the block is found after the header has gone.
     - medium
     - Uncorrectable errors are reported in the end notice's bad-block
       bitmap, and the host accepts no block before the end notice.
     - ``tests/unit/egress_builder``, ``tests/unit/staging_bank``
   * - 13
     - A 64-word data frame with a CRC error is discarded, and the 2 units it
       used are never granted back, since the receiver never held its words.
       Three such frames empty the 6-unit ingress window and the link stops.
       The egress link loses units the same way.
     - high
     - Every header carries the sender's cumulative units sent, and the
       receiver returns credit for units sent but never received, on both
       links.
     - lost_frame_credit, ``make model``
   * - 14
     - A tx reset while batch A's end notice and batch B's drop notice wait
       in the egress FIFO. The flush loses both, only the batch being sent
       was to be reported, and the host waits for ever with two batches in
       flight.
     - high
     - Each batch's sequence and outcome are kept in core_clk until tx
       confirms that its end or drop notice has been sent. After a flush
       every unconfirmed batch is reported aborted and unconfirmed drop
       notices are sent again.
     - tx_reset_two_batches, tx_reset_mid_drain, ``make model``
   * - 15
     - Eight 1-byte columns, 2,048 rows, P = 4. The prefix pass runs 512
       cycles (5.5 us) after the last input word and is not counted by the
       work gate, while the latency sum allows 1.0 us of queued work. The
       first block's last rows are near the end of the batch, so it is not
       written until about 5.4 us after the last word.
     - high
     - No separate prefix pass. Each 4-byte slice of a prefix is written as
       soon as its columns have arrived, and the work gate counts the slice
       writes of the last section.
     - narrow_bytes_8, narrow_shorts_8, narrow_mixed_8 under the latency
       monitor, ``make rate``
   * - 16
     - Rows of 136 bytes (17 words) under the plan's bank map start in bank
       0 for rows 0 to 7, and rows of 120 bytes (15 words) in bank 15 for
       rows 1 to 16. The four lanes' chunks of one field then meet in one
       bank, 2.2 cycles for each group of four rows on average and 4 at
       worst.
     - medium
     - The bank bits of w[7:4] and w[11:8] are rotated before they are
       folded in, which gives 1.09 cycles on average and 2 at worst for both
       widths, and per-bank write queues absorb the short bursts.
     - rows_136, rows_120, ``make rate``, ``tests/unit/crossbar``
   * - 17
     - The metadata lanes held whole prefixes until a prefix pass. With 32
       narrow 1-byte columns that is 64 KiB for a batch of 2,048 rows and
       128 KiB for the two batches in the lanes, against 108 KiB in their 48
       EBR. With 64 nullable 2-byte columns it is 544 KiB.
     - high
     - Prefix slices are written as soon as their columns have arrived, so
       a lane holds one slice a row. The largest row record is 206 bits.
     - narrow_bytes_32, ``tests/unit/meta_lane``
   * - 18
     - One row of 16 bytes in one partition leaves as a block header and two
       block words, 3 words. Data frames were allowed only an even length
       from 2 to 64, so the batch could not be framed.
     - high
     - Egress data frames carry 1 to 64 words. The even length stays for
       ingress frames, which carry 16-byte batch words.
     - single_row_16, ``tests/unit/link_tx``
   * - 19
     - Two full batches granted at once need at least 2 x 257 = 514 egress
       units. Modulo 512 the grant then reads as 2 units ahead of the sent
       count, the egress stops after 2 units and waits for a grant that has
       already been given.
     - medium
     - Each end keeps its grant within 511 units of the far end's last
       reported sent count, and the host grants the next batch in steps as
       the current one drains.
     - two_full_batches, ``make model``
   * - 20
     - The SPI port shifted spi_miso on the falling edge of SCK, which it sees
       through a two-flop synchronizer 80 to 120 ns late. At 6.25 MHz the
       master samples 80 ns after the falling edge, before the new bit.
     - medium
     - spi_miso is updated on the rising edge seen through the synchronizer.
       It then changes 80 to 130 ns after the edge and is valid 30 ns before
       the next one.
     - ``tests/unit/register_block``
   * - 21
     - A reg reset ends while spi_cs_n is low, 20 bits into a write. The port
       takes bit 21 as the first command bit and can write another
       register.
     - medium
     - The spi_cs_n synchronizer resets to high, so a transfer that started
       in reset is ignored until spi_cs_n rises.
     - ``tests/unit/register_block``
   * - 22
     - A core reset with batch A draining and batch B filling. Their records
       are cleared with the core, so no notice can name them, and the host
       waits with two batches in flight.
     - high
     - The core reset starts a new epoch, which is the report. The host takes
       every batch without an end or drop notice as dropped with reason 8
       and sends it again.
     - core_reset_two_batches, ``make model``
   * - 23
     - One empty variable-length column, 2,048 rows, P = 2. Prefix slices can
       be written only once the block bases are known, and the bases follow
       the last offset word, so 512 cycles of slices and the 64-cycle prefix
       sum, 6.1 us, come after the last input word. An egress that waits for
       the seal misses 2 us.
     - high
     - For a batch with no value bytes after its last offset array, the
       egress starts before the seal and follows the slice writes behind a
       per-block watermark, as in the plan's fix for row 4.
     - header_only_p1, header_only_p2, header_only_p256 under the latency
       monitor
   * - 24
     - A lane that spoils every second frame never gives three bad frames in
       a row and lets a good frame through every 4 us. No failure is
       detected, and every batch longer than one frame is dropped.
     - low
     - None in hardware, because a stricter rule would retrain on ordinary
       bit errors. The frame counters and the log show the rate, and
       software retrains the link with the rx soft reset.
     - crc_alternate
   * - 25
     - A window of 6 units (1,536 bytes) against 1,513 bytes in flight over
       the assumed 1.3 us host round trip. Unit granularity, the FIFO
       crossing and the reader's stalls leave the link idle, and 45 of 314
       rate workloads of the rate model fall below 1.0 GB/s.
     - high
     - The ingress window is 8 units (2,048 bytes), and the ingress FIFO
       keeps room for the window and three abort markers.
     - ``make rate``
