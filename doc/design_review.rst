Design review
=============

Before design work, concrete cases were worked through the architecture to
break it: rates, buffer depths, clock crossings, resources and pins. Each row
is a case that failed, with the fix that the design takes and the test or run
that covers it. Rows 1 to 11 come from the first reading of the plan, rows 12
to 17 from a second reading of the fixed plan, rows 18 to 25 from writing the
specification, and rows 26 to 32 from building and testing the design. Row 33
comes from a reading of the changes made to fit the device, row 34 from a
top-level case that stopped when the front end's section timing changed, and
row 35 from a reading of the block table queue made for the fix of row 34.
Rows 36 to 40 come from a reading of the size changes that row 33's reading
left out. Row 36 is a fault. Rows 37 to 40 each name a change in which the
cases worked found no fault, so their severity is none. Row 41 comes from
top-level cases of short batches of one narrow column. Rows 42 to 47 come
from a reading of the staging bank that writes bytes under byte enables and
updates only the check bits (``57e74a7``). Rows 42 to 44 are faults, and rows
45 to 47 name the cases worked with no fault found. Rows 48 to 54 come from a
reading of the written flag that frees a dropped or aborted half without its
sweep when no chunk reached it (``67b8fd2``). Row 48 is a fault, and rows 49
to 54 name the cases worked with no fault found. Rows 55 to 61 come from a
reading of the registered boundaries between the units of the core. Row 55 is
a fault of the boundaries, row 56 a fault of the path they lengthen, and rows
57 to 61 name the cases worked with no fault found.
Top-level cases are named by their folder under ``tests/cases``, unit
testbenches by theirs under ``tests/unit``, and the checks of the Makefile by
their target. Where no test exists yet, the cell says so.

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
     - int64_aligned, string_misaligned, ``tests/unit/staging`` (four-chunk
       merges, full-word writes), ``make rate``
   * - 2
     - P = 1 and 2,048 rows of 32 bytes total 65,536 bytes. A 16-bit cursor
       wraps to 0, the block goes out empty and the half is never cleared.
       With 40-byte rows the total wraps to 16,384, passes the size check and
       rows overwrite each other.
     - high
     - Cursors and totals are 17 bits with a sticky overflow, and the size
       check uses the 17-bit totals.
     - exact_64k_single, oversize_65537, oversize_81920, two_partitions_40k,
       ``tests/unit/cursor``
   * - 3
     - The latency budget let the 1.5 KiB ingress backlog drain at link rate,
       but the core drains it at the cost of its words. A last section of
       int16 values leaves 96 words and 2.05 us of work, 2.45 us in all. A
       last section of 1-byte values gives 4.5 us.
     - high
     - The unit that holds or follows the end of a batch is granted only
       while the core work queued behind the FIFO, priced at each section's
       cost, stays within 94 cycles (1.0 us), and only once the batch's last
       section is the current one. The round-trip term of the plan is left
       out, so the bound holds for a host of any speed. Narrow columns are
       absorbed at one word a cycle.
     - latency monitor on every case, narrow_shorts_8, int64_aligned,
       late_single_row. ``credit_control`` has no unit testbench.
   * - 4
     - One variable-length column whose values are all empty, 2,048 rows.
       Every row header is written after the last input word, at least 512
       cycles or 5.5 us against 2 us.
     - high
     - The egress follows a batch made of prefix slices only from the
       moment the parser has committed it, behind a watermark of the rows
       whose last slice has landed, released in row order (see row 23). The
       slices are still written in row order, so a block whose rows lie late
       in the batch still waits for them.
     - header_only_p1 and header_only_p2 pass under the latency monitor
       (1,843 and 1,788 ns). header_only_p256 stays a listed miss at
       8,965 ns, because its first blocks complete only near the end of the
       slices (see row 23)
   * - 5
     - Narrow fields missed 1.0 GB/s, and the plan eased the target for
       them. Eight 1-byte columns give 0.50 GB/s and four 2-byte columns
       0.88 GB/s, both with 8-byte rows.
     - high
     - The metadata lanes absorb narrow columns at one word a cycle, narrow
       columns are sent before wide ones and each row's prefix is written
       once. The target holds for every schema.
     - narrow_bytes_8, narrow_shorts_8, narrow_mixed_8, ``tests/unit/front``,
       ``make rate``
   * - 6
     - The bank hash left out w[12]. With P = 2 and alternating rows of 32
       bytes, partition 1 starts at word 4,096 and every row shares a bank
       with the row of partition 0 written beside it, 0.79 GB/s.
     - medium
     - w[12] is folded into bank bit 0, and the map stays one-to-one with
       bank word w[12:4].
     - round_robin_p2, round_robin_p4, round_robin_p8, ``tests/unit/staging``
       (bank map properties), ``make rate``
   * - 7
     - Credit counts crossed clock domains as Gray counters, but a grant
       jumps by many units. A grant from 200 to 400 units changes six Gray
       bits at once, and a torn sample decodes as 503, 26 KiB that were never
       granted. An rx reset also moved the count to 0 and back.
     - high
     - Counts cross as values held under a request and acknowledge
       handshake, the granted count is kept in core_clk, and counts restart
       only on an epoch both ends have seen.
     - ``make model``, rx_reset_mid_batch, clock_stop_mid_batch. Not yet
       covered by a unit testbench, since ``credit_control`` has none.
   * - 8
     - After a fallback to the golden image, the shipping image reads key
       columns as partition IDs, because one 4-byte key column has the same
       section sizes. An old host and an upgraded card fail the same way.
     - high
     - A format code in every batch header and the image's format in every
       frame header. An image drops a batch of a format it does not
       implement, with reason 2.
     - wrong_format, ``tests/unit/front`` (drop reasons)
   * - 9
     - A tx reset alone freed a half that was only partly drained, so its
       stale rows went out as the next batch's padding, and old words left
       in the egress FIFO were sent after retraining.
     - medium
     - The aborted half is swept before it is freed. The egress FIFO is
       flushed from both sides under one handshake, and the core writes
       nothing into it until the link has trained again.
     - tx_reset_mid_drain, ``tests/unit/egress`` (tx flush in the middle of a
       drain), ``make model``
   * - 10
     - The cursor store in flip-flops with four read and four write ports
       costs about 18,600 LUT4 against 6,000 and fills its floorplan band to
       132%.
     - high
     - Copies with one write and one read port and a live-value table in
       flip-flops. The copies went into LUT RAM first and took 27,357 logic
       cells placed, and the store is now built in EBR (row 28). Regions are
       sized from the synthesized units with room for the upgrade.
     - ``make ooc``. The region fill is checked by ``make pnr`` before
       placement, and no whole-design run with the EBR store has been made.
   * - 11
     - Murmur3 with mixers in every lane needs 56 to 80 MULT18, against 52
       in the one DSP row inside the lanes' region.
     - medium
     - Four mixers are shared by the lanes, within 48 MULT18 for mixing and
       finalization, and DSP rows 10 and 34 lie inside the lanes' region from
       the shipping floorplan on.
     - not yet covered: the key-hash image is not built, and ``make rate`` has
       no key-hash workload
   * - 12
     - A block header said whether its block was bad, but it leaves before
       the block's words are read. With P = 1 an uncorrectable error in word
       100 of the block is found after the header has gone.
     - medium
     - Uncorrectable errors are reported in the end notice's bad-block
       bitmap, and the host accepts no block before the end notice.
     - ``tests/unit/egress`` (bad-block bitmap), ``tests/unit/secded`` (two
       flipped bits kept through partial writes, read uncorrectable),
       ``tests/unit/staging`` (flipped bits under partial writes). No
       top-level case injects a staging error.
   * - 13
     - A 64-word data frame with a CRC error is discarded, and the 2 units it
       used are never granted back, since the receiver never held its words.
       Three such frames empty the 6-unit ingress window and the link stops.
       The egress link loses units the same way.
     - high
     - Every header carries the sender's cumulative units sent, and the
       receiver returns credit for units sent but never received, on both
       links.
     - ``make model`` (the rule taken out in the copy ``lost_frame_credit``
       fails liveness), ``tests/unit/link_rx`` (a lost frame at a data header
       and at an idle header). Not yet covered at the top level, since the
       testbench's host cannot lose a frame on purpose.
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
     - ``make model`` (copy ``tx_reset_two_batches``), ``tests/unit/egress``
       (tx flush in the middle of a drain, full ring), tx_reset_mid_drain with
       one batch in flight. Two waiting notices at a tx reset are not yet a
       top-level case.
   * - 15
     - Eight 1-byte columns, 2,048 rows, P = 4. The prefix pass runs 512
       cycles (5.5 us) after the last input word and is not counted by the
       work gate, while the latency sum allows 1.0 us of queued work. The
       first block's last rows are near the end of the batch, so it is not
       written until about 5.4 us after the last word.
     - high
     - No separate prefix pass. Each 4-byte slice of a prefix is written as
       soon as its columns have arrived and the bases are known, and the work
       gate prices a narrow word by the slices it completes (16 quarter
       cycles a slice for 1-byte and 8 for 2-byte columns).
     - narrow_bytes_8, narrow_shorts_8, narrow_mixed_8 under the latency
       monitor, ``tests/unit/front``, ``make rate``
   * - 16
     - Rows of 136 bytes (17 words) under the plan's bank map start in bank
       0 for rows 0 to 7, and rows of 120 bytes (15 words) in bank 15 for
       rows 1 to 16. The four lanes' chunks of one field then meet in one
       bank, 2.2 cycles for each group of four rows on average and 4 at
       worst.
     - medium
     - The bank bits of w[7:4] and w[11:8] are rotated before they are
       folded in, which gives 1.09 cycles on average and 2 at worst for both
       widths. No per-bank queue absorbs a burst as built: each bank has one
       head register, and a set with two words in one bank is held a second
       cycle at the crossbar's centre. The rate model still assumes queues.
     - rows_136, rows_120, ``tests/unit/staging`` (rows of 120 and 136 bytes,
       at most 2 cycles for every group and below 1.10 on average),
       ``make rate``
   * - 17
     - The metadata lanes held whole prefixes until a prefix pass. With 32
       narrow 1-byte columns that is 64 KiB for a batch of 2,048 rows and
       128 KiB for the two batches in the lanes, against 108 KiB in their 48
       EBR. With 64 nullable 2-byte columns it is 544 KiB.
     - high
     - Prefix slices are written as soon as their columns have arrived. A
       lane holds one batch and a ring of four slices for each of its 512
       rows, and a narrow word that would overwrite a slice not yet emitted
       waits. The four lanes take 44 EBR.
     - narrow_bytes_32, ``tests/unit/front``
   * - 18
     - One row of 16 bytes in one partition leaves as a block header and two
       block words, 3 words. Data frames were allowed only an even length
       from 2 to 64, so the batch could not be framed.
     - high
     - Egress data frames carry 1 to 64 words. The even length stays for
       ingress frames, which carry 16-byte batch words.
     - every case whose batch output has an odd number of words (for example
       exact_64k_single, 8,193 words), ``tests/unit/egress``. Not yet
       covered: a batch shorter than 8 words (single_row_16 is not a case),
       and ``link_tx`` has no unit testbench.
   * - 19
     - Two full batches granted at once need at least 2 x 257 = 514 egress
       units. Modulo 512 the grant then reads as 2 units ahead of the sent
       count, the egress stops after 2 units and waits for a grant that has
       already been given.
     - medium
     - Each end keeps its grant within 511 units of the far end's last
       reported sent count, and the host grants the next batch in steps as
       the current one drains.
     - ``make model``, with windows of 2 units. Not yet covered: two full
       batches in flight (two_full_batches is not a case), and the
       testbench's host grants within a window of 320 units.
   * - 20
     - The SPI port shifted spi_miso on the falling edge of SCK, which it sees
       through a two-flop synchronizer 80 to 120 ns late. At 6.25 MHz the
       master samples 80 ns after the falling edge, before the new bit.
     - medium
     - spi_miso is updated on the rising edge seen through the synchronizer.
       It then changes 80 to 130 ns after the edge and is valid 30 ns before
       the next one.
     - every SPI read of the top-level testbench, whose master samples at
       the rising edge without a setup margin, so the 30 ns are not checked.
       ``register_block`` has no unit testbench.
   * - 21
     - A reg reset ends while spi_cs_n is low, 20 bits into a write. The port
       takes bit 21 as the first command bit and can write another
       register.
     - medium
     - The spi_cs_n synchronizer samples through the reset, and a transfer
       opens only on a high sample taken on the reset's last edge or later,
       so one that started in reset is ignored until spi_cs_n rises.
     - not yet covered: reg_reset_mid_batch starts its transfer after the
       reset has ended, and ``register_block`` has no unit testbench
   * - 22
     - A core reset with batch A draining and batch B filling. Their records
       are cleared with the core, so no notice can name them, and the host
       waits with two batches in flight.
     - high
     - The core reset starts a new epoch, which is the report. The host takes
       every batch without an end or drop notice as dropped with reason 8
       and sends it again.
     - core_reset_mid_batch with one batch in the card, ``make model``. Two
       batches in the card at a core reset are not yet a case
       (core_reset_two_batches).
   * - 23
     - One empty variable-length column, 2,048 rows, P = 2. Prefix slices can
       be written only once the block bases are known, and the bases follow
       the last offset word, so 512 cycles of slices and the 64-cycle prefix
       sum, 6.1 us, come after the last input word. An egress that waits for
       the seal misses 2 us.
     - high
     - The egress takes a batch whose rows are all prefixes once the parser
       has taken its last word and its bases are in the block table, before
       its seal. Each lane's last slices are counted as they land, rows are
       released in row order, and the builder reads a word of its current
       block only below the largest released row end inside that block, and
       only while it holds the crossbar, so neither the partial write's read
       nor the clear on read meets another access on the half's ports. Block
       headers wait for their first word and the end notice for the seal.
       The builder now also reads a block's partly filled last word once the
       block's last row is released.
     - header_only_p1, header_only_p2 and header_only_late_p2 (the egress
       waits in the middle of block 0 for the batch's last row) pass under
       the latency monitor. header_only_nulls_p3 (three slices a row) checks
       the last-pass watermark byte for byte and is a listed miss at
       2,283 ns, and so is header_only_p256 at 8,965 ns, since slices are
       still written in row order. The port rule is checked by the
       assertions of ``staging_bank`` in every top-level case, and
       ``tests/unit/egress`` checks reads below the watermark under the
       hold, the notice after the seal and a tx flush of a followed batch.
       No top-level case resets the tx domain during a followed batch.
   * - 24
     - A lane that spoils every second frame never gives three bad frames in
       a row and lets a good frame through every 4 us. No failure is
       detected, and every batch longer than one frame is dropped.
     - low
     - None in hardware, because a stricter rule would retrain on ordinary
       bit errors. The frame counters and the log show the rate, and
       software retrains the link with the rx soft reset.
     - not yet covered (crc_alternate is not a case). A single CRC error is
       covered by drop_while_sending, and three bad frames for
       ``lane_failed`` by ``tests/unit/link_rx``.
   * - 25
     - A window of 6 units (1,536 bytes) against 1,513 bytes in flight over
       the assumed 1.3 us host round trip. Unit granularity, the FIFO
       crossing and the reader's stalls leave the link idle, and 45 of 314
       rate workloads of the rate model fall below 1.0 GB/s.
     - high
     - The ingress window is 8 units (2,048 bytes), and the ingress FIFO
       keeps room for the window and three abort markers.
     - ``make rate``, ``tests/unit/link_rx`` (a frame without FIFO room)
   * - 26
     - The cursor engine wrote one block table entry a cycle. For 256
       partitions that takes 256 cycles (2.7 us) after the prefix sum, longer
       than the latency limit on its own for a batch of few rows.
     - medium
     - The engine writes four entries a cycle, all 256 within the 64 cycles
       of the prefix sum. The core queues the entries of occupied partitions
       in four queues of 64 (two EBR each) and writes one a cycle into the
       egress builder's table, and batch control sees ``bases_valid`` only
       once the queues have drained. A batch with every partition occupied
       therefore still waits up to 256 cycles before its seal. The design
       now queues every entry of a readout and gives each queue its own bank
       of the egress table, so the table is written four entries a cycle in
       step with the readout.
     - ``tests/unit/cursor`` (reads of all 256 bases, block lanes),
       header_only_p256 and round_robin_p8. Not yet covered: a batch of few
       rows over 256 partitions.
   * - 27
     - A lane merged each validity bitmap word into the slice ring by
       read-modify-write, one ring word of four rows a cycle, so a bitmap word
       of 128 rows cost 8 cycles. narrow_mixed_8 took 1.50 cycles a batch
       word against the 1.5 allowed.
     - high
     - Null bits are written as 32-bit planes at one word a cycle, and each
       finished null byte is merged into the ring in the background. Bitmaps
       of narrow_mixed_8 fall from 8.06 to 1.06 cycles a word. A bitmap of
       byte b still waits while byte b-2 is merged.
     - narrow_mixed_8, basic_mixed, ``tests/unit/front``. The figures come
       from a harness that is not in the repository (run record of the
       validity bitmap rate).
   * - 28
     - The cursor store in LUT RAM placed at 27,357 logic cells against the
       6,000 LUT4 of its estimate, and its table read limited the engine to
       107.78 MHz in the first run.
     - high
     - The 16 copies are DP16KD in 512 x 36 mode with the output register,
       the read address is taken from stage 2 and a fourth bypass covers a
       read at the edge that writes its entry. The engine places at 9,389
       logic cells and 138.20 MHz. Yosys does not enable the output register,
       so the RTL instantiates the blocks under ``SYNTHESIS``.
     - ``make ooc`` (cursor flow and the unit testbench on the synthesis
       view), ``tests/unit/cursor``, ``make model``. The DP16KD is simulated
       only with a behavioural model.
   * - 29
     - The receiver shifted the forwarded clock by a quarter period in a
       DLLDELD locked by a DDRDLLA. nextpnr-ecp5 0.11.1 has no DLLDELD cell
       and cannot route a DELAYF output into ECLKSYNCB.
     - high
     - The forwarded clock drives ECLKSYNCB directly, and the eye search of
       each lane takes the half-bit offset (about 33 of 128 taps) together
       with the lane skew.
     - ``make ooc`` (both gearing wrappers routed on the balls of the pin
       table), every top-level case (the IDDRX2F model draws a random bit
       near a sampling edge). Not yet covered: the tap size and eye width of
       the device, and the 300 MHz edge clocks, which nextpnr does not
       time.
   * - 30
     - The egress FIFO sent a data frame only once it was closed, at 64
       words. The builder writes 64 words in about 32 cycles, so the first
       block header left about 0.68 us after the seal, and int64_aligned,
       narrow_bytes_8 and late_single_row missed 2 us.
     - high
     - The first data frame of a batch is closed at 8 words, which costs one
       frame header, one check word and at most one unit a batch. The header
       leaves about 0.29 us after the seal. The design now closes the first
       data frame at 2 words, the block's header and its first word, and the
       header leaves about 0.26 us after the seal.
     - int64_aligned, narrow_bytes_8, late_single_row under the latency
       monitor
   * - 31
     - The notice confirmation crosses to core_clk one at a time. An end
       notice and a drop notice sent back to back lost the second
       confirmation, and its record blocked the ring.
     - high
     - The transmitter plans no notice frame while another is planned, on
       the line or confirming (``notice_busy``).
     - drop_while_sending, malformed_each
   * - 32
     - The cursor engine's live-value table kept the newest lane of each of
       the 256 partitions in flip-flops with four write and four read ports,
       about 2,430 LUT4 of the engine's 8,761, while the whole design did not
       route at 83% of the LUT cells.
     - medium
     - Each store word carries a 2-bit bank code, and the exclusive or of an
       entry's four codes names the bank written last. The four copies of a
       bank must hold equal codes, which block RAM cleared at configuration
       gives. An upset code bit lasts until the owning lane writes the entry
       again, where an upset word lasted one batch.
     - ``make model`` (cursor model with codes, and a copy whose writer
       stores its own lane fails), ``tests/unit/cursor``,
       ``flow/ooc/cursor_netlist.sh``. No case injects an upset code.
   * - 33
     - A LANE read whose request is raised at the 23rd rising edge as the
       forwarded clock stops. The rx domain is reset only after the clock
       monitor has seen 1 us without rx_sclk, so at the decision, 800 ns
       later, the domain is out of reset and the word was never taken. The
       port answered ``8'hA5`` with zero data (no lane aligned, tap 0) while
       STATUS still showed every lane trained. A core reset that ends one
       reg_clk cycle before the decision gave the same zero answered ready
       for a counter or credit word, because the acknowledge rises three
       core_clk cycles after the reset ends and then crosses the same two
       reg_clk flip-flops as the reset.
     - medium
     - A read of a counter, credit, WORK_QUEUED or LANE word whose word has
       not arrived at the decision is answered ``8'hA0`` with zero data, and
       the high word of a 64-bit counter is not latched.
     - ``tests/unit/registers`` (a LANE read with rx_sclk stopped 1 us
       before the rx reset, a core reset that ends 5 ns before the reg_clk
       edge that decides). No top-level case stops the forwarded clock during
       a register read.
   * - 34
     - Two batches dropped after their grants, then a batch of 12 rows. The
       two halves are swept one after the other, so the third batch waits
       for its grant while the cursor engine finishes its bases. Its block
       table entries left the core's queues while no half was filling and
       were lost, and batch control, which set its bases flag and its
       oversize drop only on a rise of ``bases_valid`` while the half
       filled, never saw that rise, so the half was never sealed and the
       card stopped sending.
     - high
     - Block table entries stay queued until a half fills, and those of a
       dropped batch are discarded at the next ``batch_start`` that finds no
       batch filling. Batch control reads ``bases_valid`` as a level while
       the half fills, for the seal and for the oversize drop. The previous
       batch's level is always low by then, because the cursor engine
       clears it on the ``batch_start`` that comes with ``batch_begin``.
     - bases_before_grant (blocks and notices match, first block 1,822 ns
       after the last input word, since the two dropped halves had no write
       and are freed without a sweep),
       ``tests/unit/egress`` (bases valid before the grant, with and without
       oversize)
   * - 35
     - A batch of 256 rows, one in each partition, then a batch of 12 rows.
       The first batch's 256 block table entries leave the core's queues one
       a cycle, which takes longer than the batch takes to end, so the second
       batch's entries enter the same queues. Lane 0's queue is served first,
       so the second batch's entries are written into the first batch's
       table, the first batch is sealed on the second batch's
       ``bases_valid``, and the second batch ends with no block. The first
       batch's own ``bases_valid`` is cleared by the second ``batch_start``
       before its table has drained.
     - high
     - The first row group of a batch waits until the core's block table
       queues are empty, so they hold the entries of one batch at a time,
       never more than 64 on a lane, and the next batch's entries are
       written only after the previous batch's have left. The core numbers
       the batches by their ``batch_start`` pulses and tags the queues with
       the epoch of the queued batch, taken at its ``rows_done``. Its entries
       are written only into its own table while it fills, wait while it is
       the batch the parser reads, and are discarded at once when it is
       neither. Batch control gets a flag of the filling batch's own bases,
       with their oversize bit, kept for the batch until the next grant and
       high only once none of its entries is left in a queue. The hold delays
       the next batch's rows by up to 256 cycles after a readout of 256
       entries, while the filling batch's table is written; no other case
       changes its first-block latency. With a table bank for each queue the
       queues now empty three cycles after the readout.
     - table_queue_p256 (batch 0 1,442 ns, batch 1 60 ns),
       table_queue_overlap (two batches of 256 partitions back to back and a
       batch of 12 rows, each held for the queues, then a batch dropped
       after its readout while no half is free, whose entries are
       discarded), simulation assertions in ``c2r_core`` (a ``rows_done`` on
       queued entries, a queue overflow). Without the hold both cases fail
       (blocks of the wrong batch, a queue overflow); with the engine's
       ``bases_valid`` for batch control both time out. No case queues a
       later batch's entries while the filling batch still waits for its
       seal, the window that only the epoch check covers.
   * - 36
     - The crossbar keeps one register copy of the lane data for each RAM
       row, in the port stage (``row_data0``, ``row_data1``) and in the head
       stage (``head_data0``, ``head_data1``), so that no lane data net runs
       to both rows. The two copies of a stage always hold equal values, and
       Yosys merges equal flip-flops whatever the ``keep`` attribute of their
       wires says. Synthesized alone at ``96d31f6``, the crossbar drives all
       256 bits of ``row_data1`` and of ``head_data1`` from the flip-flops of
       ``row_data0`` and ``head_data0`` (2,896 flip-flops), and the
       out-of-context staging netlist is merged the same way. One copy still
       runs to all 16 banks over both rows, on the staging nets where most of
       the router's overuse lies.
     - medium
     - Each copy is written by a process of its own that carries ``keep``,
       which yosys applies to the flip-flops, and each head register sits in
       a generate block of its own. The same fault had merged the port and
       head half bits and the banks' registered egress reads across all 16
       banks; they are kept apart the same way.
     - ``flow/ooc/row_copies.sh`` in ``make ooc``, which fails at
       ``96d31f6`` and passes after the fix. Not in CI.
   * - 37
     - Each staging bank returns one read word with the half chosen inside
       it (``96d31f6``). Worked: a read of either half, a read of the
       draining half in the cycle that a partial write reads the filling
       half's old word into the other output register, a clear on the edge
       of the next read, a core reset one cycle after a read (the word left
       in ``read_word`` is dropped because ``pair_valid`` is low), and reads
       of two banks of one parity in consecutive cycles. ``read1`` names one
       half, so the word equals the OR of the two gated words it replaced in
       every cycle.
     - none
     - None needed.
     - ``tests/unit/staging`` (19 cases), ``tests/unit/egress`` (16 cases),
       every line of ``tests/top/ci_cases.txt`` at ``96d31f6`` (30 pass and
       the four listed misses at their listed figures). ``make ooc`` of the
       staging memory gives 128.55, 128.16 and 118.23 MHz on seeds 1 to 3,
       the last failing as before.
   * - 38
     - The cursor engine's stale bit and 2-bit generation in every store word
       replace the valid table. Worked cycle by cycle: a readout that writes
       every entry back stale while the next ``batch_start`` waits for stages
       1 to 6 to drain, a ``batch_start`` that drops a batch in the cycle a
       group is taken, four drops in a row (the batch after them would take
       the first dropped batch's generation, so the fourth dropping
       ``batch_start`` starts a scrub), the same ``batch_start`` arriving
       with ``rows_done`` (a readout, and the
       count of drops starts again), a reset of one cycle in mid-traffic
       (``s6_writer`` has no reset and writes one word of the cut batch in
       the first cycle after it, two edges before the scrub's first read), a
       ``batch_start`` in the first cycle after reset, a store read on the
       edge that writes its entry (``match4`` replaces word, codes, stale bit
       and generation), and a ``batch_start`` in the cycle of the restart.
       That last one is lost, which is harmless because the batch it would
       drop has taken no rows and its generation holds no live word.
     - none
     - None needed.
     - ``tests/unit/cursor`` (55 cases, among them five drops in a row,
       resets of three cycles and of one, and ``rows_done`` with the fourth
       ``batch_start``). A copy whose reset starts no scrub fails the two
       reset cases on ``row_ready`` alone, because the words left by the cut
       batch are of another generation. The ``batch_start`` in the restart
       cycle has no case.
   * - 39
     - The egress FIFO keeps the head of its read queue in a register and the
       words behind it in 16 x 64 LUT RAM. Worked: a word landing on an
       empty queue (straight to the head), a word landing while the head is
       read and words wait (the LUT RAM reads one entry and writes the next
       in one cycle), the queue full at four while the reader waits for a
       frame, the last word read with nothing landing, a read-side reset and
       a flush in mid-frame with a word landing on the first edge of the
       hold, and a frame started in the first cycle after the hold. The head
       is occupied exactly when ``queued`` is nonzero and at most three
       words wait, so the 4-bit pointers never meet a waiting word.
     - none
     - None needed.
     - ``tests/unit/egress_fifo`` (13 cases), tx_reset_mid_drain,
       core_reset_mid_batch, ``flow/ooc/link.sh`` on seeds 1 and 2 (tx_sclk
       162.71 and 163.29 MHz, the first link run with the head register)
   * - 40
     - The parser keeps each wide column's code (width / 4 - 1) in 16 LUT
       RAMs of four words, one for each descriptor place, written under the
       same condition as the flip-flop table it replaced. Worked: 64 fixed
       columns with wide columns in all four descriptor groups, a 64-byte
       column (code 15), a header cut between two descriptor words and then
       a whole batch (every group is written again before DECODE), the next
       wide section chosen while a mask bit clears (the RAM is read at the
       registered first column and the width is registered with the choice,
       three cycles before NEXT takes it), no wide column left, and the first
       batch after a reset, with the RAM still holding the previous batch's
       codes. No earlier case had a wide column in descriptor groups 2 and 3
       that reached the staging memory.
     - none
     - None needed.
     - wide_codes_64 (wide widths 4 to 64 in every group, in reverse order in
       groups 2 and 3, then a batch of other widths at the same places),
       ``tests/unit/front`` (37 cases with cut and reset). A copy that reads
       groups 2 and 3 as 0 and 1 fails wide_codes_64 alone, in the front
       bench and at the top level.
   * - 41
     - A batch of 1 to 8 rows whose only column is 1 or 2 bytes wide. Each
       lane emits one or two slices once the bases are valid, and its queue
       is still empty when the last of them is read, because the slices are
       still in the emitter's read and load stages. The parser took the
       empty queues for an idle front end and raised ``batch_end``, which
       withdrew the grant, so the slices never left the scatter lanes and the
       blocks went out with zero words.
     - high
     - The batch ends only once no lane holds a slice in its read stage, its
       load stage or its queue. No other case changes its blocks or its
       first-block latency.
     - one_byte_column, two_byte_column (1 to 9, and 12, rows in P = 4, 4
       and 8 rows in P = 1), four_byte_column, short_narrow_mixed,
       simulation assertion in ``front_path`` (a slice or chunk left in the
       front end after ``batch_end``), ``tests/unit/front`` on the same
       cases
   * - 42
     - The bank registers its block RAM outputs in the unpacked arrays
       ``data_read_word[2]`` and ``check_read_word[2]``. Yosys takes each of
       them for a memory of its own, so no output register is left to merge
       into the read ports of ``half0_data`` to ``half1_check``, and an
       asynchronous read fits no EBR. The whole design synthesized at
       ``57e74a7`` keeps the data in 64 EBR and puts the 32 check memories in
       2,048 TRELLIS_DPR16X4. That gives 144 EBR against the specification's
       176, and 49,760 LUT4 and 2,796 DPR16X4 against 44,366 and 748 at
       ``f6fe9ef``. The crossbar and banks grow from 19,602 to 33,134 LUT4 by
       unit, and the packed design fills 77,394 of 83,640 LUT cells (92%
       against 71%). A bank synthesized alone puts all four memories in LUT
       RAM (5,018 LUT4 and 1,152 DPR16X4, no EBR). The floorplan script,
       which asserts 96 staging EBR, stops the out-of-context run with none
       found, and by reading would stop ``make pnr`` with 64 (not run).
     - high
     - One register for the data output and one for the check output of
       each half, as the bank of ``686191e`` had. A trial copy with only that
       change maps a bank alone to four PDPW16KD and two DP16KD with 422 LUT4
       and 326 flip-flops, and the whole design to 176 EBR, 38,865 LUT4 and
       748 DPR16X4, packed into 54,243 LUT cells (64%).
     - ``flow/ooc/staging.sh`` in ``make ooc``, whose check now asks for the
       data and check memories of all 32 halves in block RAM and 96 EBR.
       Not in CI. CI's synthesis prints the counts without a check, and its
       pack passes.
   * - 43
     - The change deletes ``staging_syndrome.sv``, ``staging_correction.sv``
       and the ``rmw_error`` ports, but ``tests/unit/staging``,
       ``tests/unit/secded`` and ``flow/ooc/staging.sh`` still name them.
       Both benches fail to build, so ``make test`` fails at the unit
       benches, and planted-bug row 3, whose check is the staging bench,
       counts as caught whether or not its fault is seen, because
       ``scripts/mutants.py`` never runs a check on the unplanted tree.
       "Verification" still lists bench cases of read-modify-write events.
     - high
     - The two benches follow the new ports, and their read-modify-write
       cases check the check bit update instead. Not done here. The
       out-of-context script's file list is corrected.
     - ``tests/unit/run_all.sh`` (staging and secded fail to build at
       ``57e74a7``). Meanwhile ``tests/unit/staging_bytes`` drives a bank
       alone, and a copy whose gap-2 forwarding takes ``check4`` fails 6 of
       its 10 cases.
   * - 44
     - "Staging memory", section "Write pipeline", says that a flipped bit
       that no later write replaces, in the data or in the check bits, stays
       in the word until the egress reads it. A check bit flipped after a write's check bits have
       landed is overwritten instead when the next write of the word is a
       full write, or a partial write 1 to 3 cycles behind that takes the
       older write's check bits from the pipeline. The word is a valid code
       word again and no data is lost, but the upset is never reported or
       counted.
     - low
     - The sentence is corrected. The RTL needs no change.
     - ``tests/unit/staging_bytes``, case "check bit flips overwritten by
       the next write". It was a listed miss while it expected the flips to
       stay (syndromes 04 and 40 expected, 00 found), and expects the
       corrected sentence since.
   * - 45
     - The check value that each write takes, with the head of write A in
       cycle T and write B of the same word at a gap g. At g = 0 the centre
       merges A and B. At g = 1, 2 and 3, B's match flag (``match0``,
       ``match1``, ``match2``) selects ``check2``, ``check3`` or ``check4``,
       each of which holds A's new check bits in B's stage 1 (T+3, T+4 and
       T+5). At g = 3 B's RAM read falls on the edge that writes A's check
       bits and is not used. At g = 4 B reads the RAM one edge after A's check
       bits land. A third write takes the nearest older one, which already
       holds the first. A full write reads nothing and writes the check bits
       of its bytes. A data flip in a byte that a later write replaces is
       gone. Any other data flip, and a check flip that a later partial write
       reads from the RAM, stays, and two flips give an even syndrome that
       decodes as uncorrectable. The ninth bit of each byte lane is never
       read, so its value does not matter.
     - none
     - None needed.
     - ``tests/unit/staging_bytes`` (gaps 1 to 6 with two and three writes in
       both halves, other words in between, full writes, ten flip cases
       before, between and after partial writes, a read with its clear)
   * - 46
     - An egress read of a filling half in cycle t under the hold rule, port
       by port. Each half has a read and a write port on each data block and
       on its check block. The data read port serves the egress alone. An
       issue of cycle t-2 reads its old check bits at t and writes its bytes
       at t+1, and one of cycle t-4 writes its check bits at t+1, where the
       clear writes both. An issue of t-1 reads at t+1 and writes at t+2 and
       t+4, and one of t-3 reads at t-1 and writes at t and t+2, so neither
       meets the read at t or the clear at t+1. An issue of t-5 writes its
       check bits at t on the write port, beside the read. A clear of one
       half in the cycle of a byte write or a check write of the other half
       writes zero, because the head's bytes are registered for each half
       apart.
     - none
     - None needed.
     - ``tests/unit/staging_bytes``, case "clear and write of the other
       half in one cycle", and the bank's assertions in the six top-level
       cases of row 47
   * - 47
     - Sweeps and resets. A dropped half is swept only once ``settled``,
       which follows ``crossbar_idle`` for four cycles, and ``crossbar_idle``
       covers the head and stages 0 to 2. The sweep writes zero data and
       check bits at every word in 512 cycles, and a batch may write the half
       from the cycle after ``sweep_busy`` falls. A core reset drops the
       writes in stages 0 to 2 after its first edge, and the sweep that
       follows clears both halves. Note that the sweep writes the head's
       registered bytes, which are zero only from the second reset edge on,
       since the crossbar's head is still valid in the first reset cycle.
       ``domain_reset`` holds the core in reset for 16 cycles, so a reset
       of one cycle cannot occur. The budgets hold. The EBR table sums to 176
       and a bank to six blocks. The check bits of both halves cannot share
       one block, because each half needs a read and a write of its check
       bits in every cycle, four port uses against two. The floorplan
       script's rounding gives sites 4, 16, 30 and 42. The latencies of 2,
       4, 2 and 5 cycles match the RTL. Only the egress decoders report
       errors, so the error log and the staging counters record each error
       once, when its word is read.
     - none
     - None needed.
     - ``tests/unit/staging_bytes`` (a sweep of one half while the other is
       written, a batch in the first cycles after a sweep, a reset of three
       cycles in the write pipeline). At ``57e74a7`` bases_before_grant
       (the listed miss at its listed 5,616 ns, blocks correct),
       malformed_each, core_reset_mid_batch, tx_reset_mid_drain,
       drop_while_sending and basic_mixed at their CI arguments.
   * - 48
     - Two batches in a row dropped after chunks of their value words were
       taken. In written_drops_in_a_row batches 1 and 2 (64 rows of one
       int64 column each) are dropped for their length at the end of the
       walk, after their value words went to the crossbar, so both halves
       are written and both are swept, 512 cycles (5,461 ns) each and one at
       a time. The short batch 3 arrives while half 0 is swept and is granted
       it 514 cycles after the sweep starts. Its first block leaves 3,636 ns
       after its last input word, against 2 us, and no document derives this
       wait. The flag removes the sweep only where no chunk was taken, so a
       batch dropped late still costs the full sweep. One written drop is
       hidden behind the other half's drain, but two in a row are not.
     - medium
     - Batch control keeps, beside each half's written flag, the highest
       bank word that a chunk taken for the half reached (bits 15:7 of the
       chunk's last byte address), cleared with the flag. A sweep clears
       bank words 0 to that top in every bank, one a cycle, because a batch
       writes nothing at or above its total size. Each batch of the case
       reaches bank word 3 and is swept in 4 cycles. The sweep after reset
       still clears all 512 words of both halves.
     - written_drops_in_a_row (first block 1,622 ns after the last input
       word, no longer a listed miss), ``tests/unit/staging_bytes`` (a
       sweep up to word 37 clears words 0 to 37 in 38 cycles and leaves word
       38), ``tests/unit/egress`` (the top of a dropped half), the core's
       assertions at every sweep start and every grant
   * - 49
     - A batch dropped after its grant with chunks still in the crossbar and
       the bank pipelines, and a chunk taken in the cycle of the drop. The
       parser registers its drop at the edge ending cycle t, so
       ``batch_drop`` is high and ``granted`` is low from t+1 and a scatter
       lane can hand a chunk over up to t. The crossbar samples
       ``fill_half`` with that chunk at t and ``chunk_taken`` sets the flag
       at the same edge. Batch control takes the drop at t+1 and clears
       ``idle_run``, and ``crossbar_idle`` covers the skid, the lane stage,
       the centre, the port and head registers and stages 0 to 2, so the
       half is released only after four cycles in which every write of the
       batch had left the banks' pipelines. Until the next grant
       ``filling_half`` still names the dropped half, but no chunk comes
       before a grant, because a scatter lane offers one only while the
       parser's ``granted`` is high, a cycle after ``filling_half`` has
       moved. A batch dropped before its grant never had ``granted``,
       takes a record at the tail and changes no half.
     - none
     - None needed.
     - written_drops_in_a_row, bases_before_grant, malformed_each at both
       seeds, ``tests/unit/egress`` (a dropped half freed at once, a
       written one swept), the core's assertion at every grant
   * - 50
     - A drop of a batch whose only writes were prefix slices, and the
       egress's reads and clears of a followed half followed by a drop.
       Slices pass through the scatter lanes as chunks, so they set the flag
       like any other write. The egress reads a filling half only for a
       record whose ``follow_seen`` is set, which needs
       ``batch_committed``, and a committed batch cannot be dropped: in its
       last state the parser drops only for oversize, which the commit
       excludes, and batch control asserts that no drop meets a followed
       record. A batch of prefix slices dropped before its commit has had
       no read and is swept if a slice was taken.
     - none
     - None needed.
     - malformed_each at seed 1 (batch 4, of narrow columns only, dropped
       for its length after slices were taken, and swept), the
       ``batch_control`` assertion in the header-only cases,
       ``tests/unit/egress``
   * - 51
     - An abort by a tx reset during a drain, after a partial drain and
       after a complete drain. A draining half keeps the flag set by its
       fill, since only ``job_done`` clears it there and ``convert`` takes
       priority over ``job_done``, so it is swept once the builder has no
       read in flight. A held half had its flag cleared at ``job_done``,
       after the builder issued the last read of every block, and is freed
       once ``egress_read_idle`` shows that the last clears have landed. A
       followed half waits for its seal, whose settle covers the last
       slice. A sealed half not yet taken, and a half already freed and
       granted again, are not touched by the flush.
     - none
     - None needed.
     - tx_reset_mid_drain, ``tests/unit/egress`` (a tx flush in the middle
       of a drain, a flush of a followed half, a drained half aborted
       before its confirmation)
   * - 52
     - Core and rx resets in the cases of rows 48 to 51. A core reset clears
       both flags while the banks sweep both halves, and the writes in
       stages 0 to 2 are dropped (row 47). An rx reset reaches batch control
       only as the drop of the batch being read, through the link marker,
       which is the drop of row 49. A tx reset leaves dropped and aborted
       halves as they are, because the flush converts only followed,
       draining and held halves.
     - none
     - None needed.
     - core_reset_mid_batch, rx_reset_mid_batch, drop_while_sending,
       ``tests/unit/egress`` (a core reset and a batch in the first cycle
       after it)
   * - 53
     - Two dropped halves in a row, one written. The written half is swept
       and the other is freed in the cycle after its release, while the
       sweep runs, since only a half that needs a sweep waits for
       ``sweep_busy``. ``settled`` is shared by both halves and any later
       ``batch_drop`` or write restarts it, which can only delay a release.
       A half freed without a sweep has a clear flag at its next grant, as
       has every half at every grant, since a half becomes free only after
       a sweep, a complete drain or a release with a clear flag.
     - none
     - None needed.
     - bases_before_grant (two unwritten halves, 1,822 ns),
       written_drops_in_a_row (two written halves), malformed_each at seed
       1
   * - 54
     - Whether a dropped or aborted half is released or swept before the
       crossbar is idle, with writes of a followed batch still in flight. A
       dropped half waits for ``settled``. An aborted half that was draining
       or held was sealed, so its writes ended with the settle of the seal.
       An aborted followed half waits until it no longer fills, which only
       the seal ends, since a committed batch is never dropped. The
       crossbar may then carry writes of the next batch to the other half,
       which the bank allows beside a sweep.
     - none
     - None needed.
     - ``tests/unit/staging_bytes`` (a sweep of one half while the other is
       written), ``tests/unit/egress`` (an aborted followed half swept
       after its seal), the core's assertion at every grant
   * - 55
     - The registered boundaries of the front end add a cycle at the two
       input slots ahead of the parser, a cycle at the row group output
       stage ahead of the cursor engine and a cycle at the chunked word
       register, 32 ns in all. On the path of row 56 the first two delay
       ``rows_done``, ``bases_valid``, ``batch_end`` and the first egress
       write by 21.3 ns, against 18 ns of margin in malformed_each and 25 ns
       in bases_before_grant. The cycle of the chunked word is hidden behind
       the wait for the bases. Before the fix malformed_each leaves its
       first block 2,008 ns after the last input word at both CI seeds, and
       bases_before_grant 1,995 ns (``f04e41d``).
     - high
     - The cursor engine starts its readout in the cycle after it takes the
       group flagged ``row_last`` rather than after ``rows_done``. The
       ingress FIFO fetches on a compare of the two Gray pointers rather
       than on a registered decode. Each saves a cycle on this path, which
       brings the cases back to 1,982 and 1,975 ns (``2f40570``). The
       margins stay at 18 and 25 ns, so a further cycle on this path fails
       them again.
     - malformed_each at both CI seeds, bases_before_grant, tail_after_drop
   * - 56
     - Short batches with one variable column, each behind a batch dropped
       for its format byte (tail_after_drop). The work gate prices the words
       of a batch whose header is unread at one cycle each, so the host
       already holds credit for the whole batch and sends it in two frames
       back to back. Its last input word reaches the pins about 0.3 us
       after the card starts on it, and the readout of all 64 groups, the
       tails that wait for the bases, the seal and the egress all follow
       that word. For 48 rows and P = 5 the parts are
       405 ns to ``rows_done``, 789 ns to ``bases_valid``, 512 ns of tails,
       341 ns to ``batch_end``, 117 ns to the seal and 160 ns to the first
       egress write. The four batches leave their first blocks 2,002,
       2,075, 2,236 and 2,163 ns after their last input words at
       ``afe55e5``. malformed_each and bases_before_grant run the same path
       with 12 rows.
     - high
     - The cursor engine reads out only groups 0 to n-1, where n-1 is the
       highest group that a row has written since the last readout or
       scrub, dropped batches included, so every readout leaves no live
       word and the generation never comes round on one. A reset still
       scrubs all 64 groups. Partitions in higher groups have no rows, so
       nothing reads their bases or block entries and the run for
       ``oversize`` is unchanged ("Cursor engine pipeline", section
       Readout length). For P up to 8 the bases come 62 or 63 cycles
       sooner. The four batches leave their first blocks 1,342, 1,302,
       1,582 and 1,482 ns after their last input words, malformed_each
       1,328 and 1,322 ns at its two seeds and bases_before_grant 1,315 ns.
     - tail_after_drop, malformed_each, bases_before_grant,
       header_only_nulls_p3 (1,630 ns, no longer a miss),
       ``tests/unit/cursor`` (readout length after many partitions, drops
       in high groups, the scrub, four and more restarts, P = 256), the
       engine's two assertions, ``make model`` (cursor)
   * - 57
     - The input slots and the row group output stage of the front end, with
       a full queue, a drop and each reset. ``in_ready`` is a register, so
       the FIFO hands over one more pair after the parser stops, and the
       second slot takes it. One pair passes each cycle while the parser
       takes every cycle. A core reset clears the slots and the FIFO's read
       side together. An ingress flush can find up to two pairs of the batch
       being read in the slots. The core has counted them as taken, so the
       link marker goes in behind them and the batch is dropped with reason
       link. The output stage holds two groups, and ``groups_space`` counts
       only the entries that wait in the queues, so a queue still holds at
       most four entries and four in flight while the core holds
       ``row_ready`` for queued block entries. A restart clears the group
       stage and the chunked word, while the slots keep the stream's pairs.
       The read slot is copied for every 16 bits of the pair. Each copy
       toggles on the parser's take under the same reset, so no copy can
       differ from the others.
       The work gate's last-section test counts held pairs as taken by the
       core but not yet read by the parser. Up to two of them can therefore
       pass it while a later section is unread. This was seen in one cycle
       of malformed_each with no unit granted, and no latency cost is shown.
     - none
     - None needed.
     - table_queue_p256, table_queue_overlap, malformed_each,
       rx_reset_in_tails and core_reset_in_tails (the reset arrives about
       10 us after the cut and finds the slots empty, so a flush with pairs
       held was worked on paper only), ``tests/unit/link``
   * - 58
     - The scatter lanes, the chunked word register and the base tables in
       the scatter lanes. A stalled scatter lane clears its room, which
       stops every set. The other lanes take slices only while the chunker
       offers them nothing. The chunker's room keeps one of its eight places
       for the word in flight from the parser's register. Each scatter lane
       reads its own base table at the partition on offer and registers the
       base with the take, so a request and its base reach the chunk queue
       together. The tables are written before ``bases_valid`` and again
       only after ``batch_end``, which waits for empty scatter lanes. The
       copies of the chunker's word-closed signal are not built. Its one
       register copy has no reset, but it cannot be set at a section start,
       because the chunker is empty then.
     - none
     - None needed.
     - width_sweep, wide_codes_64, string_misaligned, malformed_each,
       header_only_p1, header_only_p2
   * - 59
     - The ingress FIFO's read side compares the synchronized committed Gray
       pointer with the Gray code of its read pointer. A commit moves the
       pointer by up to 32 pairs, so a sample can catch a step with its bits
       half changed (679 of 956 steps in the link bench). The compare is for
       equality, and commits only move forward, so a torn sample can only
       start the fetch of a pair that is already committed. The read pointer
       that crosses back to the write side's space moves one pair at a time.
     - none
     - None needed.
     - ``tests/unit/link`` (every step of the read pointer keeps a torn
       sample between its old and new value)
   * - 60
     - Batch control counts each sweep instead of reading the banks' busy
       flags, and the banks take the sweep command through a copy register
       for each RAM row. Every copy loads the same command under the same
       reset, so the copies never differ. A start registered at the end of
       cycle c reaches the banks in cycle c + 2. The count is loaded with
       ``sweep_top`` + 2 and ends on the edge of the banks' last write, in
       cycle c + 3 + ``sweep_top``. The next command reaches the banks at
       c + 6 + ``sweep_top`` at the earliest. After reset the count of 511
       ends with the banks' 512-word sweep.
     - none
     - None needed.
     - written_drops_in_a_row, bases_before_grant, tx_reset_mid_drain,
       core_reset_mid_batch, the core's assertions at both ends of every
       count
   * - 61
     - The other registered boundaries of the back half. Batch control's
       grant, half and drop readiness are flip-flops set from its next
       state, and assertions compare them with the decoded state in every
       cycle. The parser clears ``batch_begin`` on the edge that raises
       ``batch_drop``, so a grant and a drop never write the record ring in
       one cycle. After an oversize batch the parser's repeat drop is taken
       in its third cycle, once the registered compare belongs to it. A
       taken drop closes the readiness for the next cycle, in which the
       parser always holds ``batch_drop`` low.
       ``chunk_taken`` reaches the written flag a cycle late, inside the 4
       settle cycles. The table clear lands a cycle before the granted
       batch's first table write. A chunk taken in the cycle of the
       registered watermark start is counted from the cleared state. The
       registered ``egress_read_idle`` is read only under the hold or for a
       half that the builder no longer reads. A core reset clears the
       status log stage with its queue, and the receiver loads
       ``next_batch`` only at the end of an rx reset. The watermark copies
       ``lane_rows`` and ``slices`` every cycle, which is enough, because
       the parser holds them from the header to ``batch_end`` and every
       chunk of the batch is taken between its grant and its ``batch_end``.
     - none
     - None needed.
     - every CI case at latencies equal to those before the change
       (``6097f8a``, ``14c3a95``), oversize_65537, oversize_81920,
       tx_reset_mid_drain, table_queue_overlap, the ``batch_control``
       assertions
   * - 62
     - Per-bank write queues (``d571aa2``, RTL ``0d3cd2d``). Figures that
       verification reads are left as they were before the queues. The
       staging memory's latency table gives 4 cycles from a chunk taken with
       no queue wait to its bank write, where the queues give 6, and the
       staging bench on the queue branch now checks 6. The usage rule for
       reads of a filling half counts centre issues in cycles t-2 and t-4
       where pops now count. The crossbar section still says that the centre
       issues one write per bank a cycle into a head register and that a
       set's writes are in the block RAM from the sixth cycle after its last
       issue. The egress chapter still says that ``set_done`` follows the
       centre's last issue by a cycle and that the writes land at the end of
       the fifth cycle after that issue. The latency case of
       ``tests/unit/staging`` as written from the table fails on ``0d3cd2d``
       with a bank write 6 cycles after the take.
     - low
     - The latency table gives 6 cycles with empty queues and one more for
       every entry ahead, the usage rule counts pops, and the crossbar
       section and the egress chapter give ``set_done`` two cycles after the
       last pop p, the writes in the RAM at the end of p+5 and the
       watermark's landed pointers at the end of p+6.
     - ``tests/unit/staging`` (latencies)
   * - 63
     - Per-bank write queues. The plan finds the oldest set complete when no
       owner, push register or queue head carries its number, with no term
       for a set being outstanding. Read as written, a set S that enters an
       empty centre in cycle e is found complete in e, ``set_done`` rises in
       e+1 and the watermark counts S as landed at the end of e+5, while its
       bytes are written at the end of e+6 and its check bits at the end of
       e+8. A followed batch could then be read and cleared before its
       write. With no set outstanding the rule also finds a set complete in
       every cycle. ``0d3cd2d`` tests the oldest set only while
       ``newest != oldest``, with ``newest`` moved on the edge after the set
       enters, so the RTL has no fault.
     - low
     - The staging memory chapter states that the oldest set is tested only
       while a set is outstanding, counted from the cycle after it enters
       the centre.
     - ``tests/unit/staging`` (every case checks that each set's writes are
       at their banks by the cycle after its ``set_done`` and that no
       ``set_done`` comes with no set outstanding)
   * - 64
     - Per-bank write queues, depth and LUT budget. The queues hold 32
       entries with room at 18, against the 8 that the rate model asks for
       and the 30 that row 65 finds reachable. The plan adds about 6,700
       LUT4 and 832 DPR16X4. Synthesized out of context as in
       ``flow/ooc/staging.sh``, the staging memory at ``dda0fa9`` counts
       20,776 LUT4 by unit (16,944 LUT4, 252 CCU2C, 832 DPR16X4) against
       14,332 for the staging memory without queues, so 6,444 are added,
       and 20,803 at ``9c73694``. The design's LUT4 by unit (50,684 at
       ``29efba6``) then exceed the estimate of 51,000 by about 6,000.
     - none
     - None needed for the queues. The status table and the size item of
       the README list the estimate as exceeded.
     - ``runs/review-queues.md`` (synthesis of both trees)
   * - 65
     - Per-bank write queues, a full queue. A set taken in cycle t is judged
       on the counts of t-1, which miss the writes issued in t-2, t-1 and t,
       at most 6 a bank, and the set adds its own. The plan's bound of
       18 + 6 + 8 = 32 holds. The bank map has exactly two pairs of
       neighbouring words in one bank per half (w mod 256 = 127), so a set
       puts at most 6 words into one bank and 30 entries are reachable.
     - none
     - None needed.
     - the crossbar's overflow assertion, ``tests/unit/staging`` (conflicts
       on one bank, two words a bank in every set)
   * - 66
     - Per-bank write queues, the set numbers and the lane data ring. A set
       enters only if at most 13 were outstanding the cycle before, so at
       most 15 are outstanding and a 4-bit number names one set. A ring
       entry is rewritten only by the set 16 numbers later, which enters at
       the earliest two cycles after the old set's ``set_done``, after the
       old set's last pop has read the ring.
     - none
     - None needed.
     - the crossbar's set number assertion, ``tests/unit/staging``
   * - 67
     - Per-bank write queues, one bank hot for a whole batch. With fixed row
       widths the map never sends every wide field to one bank. With
       variable tails the host can place each row's int64 field in bank b,
       one word in every 16, so each set puts at most two words into bank b.
       The queue then fills to 18, the global room stops every set, and the
       batch runs at one write a cycle in bank b, as when the centre held
       the set. A queue with one write a set never holds more than the 15
       outstanding sets.
     - none
     - None needed. The rate cost of such a batch is the bank's and is not
       added by the queues.
     - ``tests/unit/staging`` (conflicts on one bank)
   * - 68
     - Per-bank write queues, a set with two words in one bank, two of its
       parts in one word. The parts merge into their owner and take its
       slot, the two owners are pushed in one cycle into neighbouring slots
       of the even and odd RAMs, and the set leaves the centre in one cycle.
     - none
     - None needed.
     - the crossbar's slot assertions, ``tests/unit/staging`` (four chunks
       merged into one word, two words a bank in every set)
   * - 69
     - Per-bank write queues, writes to one word from successive sets. The
       writes of one word go to one queue, sets push in the order they were
       taken and each queue pops in push order, so they reach the bank in
       set order. A queued write has touched neither the RAM nor the bank's
       pipeline, so no forwarding match can miss it, and when it arrives it
       takes the check bits of the RAM or of the newest matching stage.
     - none
     - None needed.
     - the crossbar's order assertion, ``tests/unit/staging`` (one word
       written by successive sets with 1 to 4 words of its bank each, under
       holds)
   * - 70
     - Per-bank write queues, ``set_done`` and the write watermark.
       ``set_done`` rises two cycles after a set's last pop p, its bytes are
       written at the end of p+3 and its check bits at the end of p+5, and
       the watermark's landed pointers move at the end of p+6. Up to 17 sets
       lie between a take and its ``set_done``, within the watermark's set
       queue of 32 and its end queues of 32 rows a lane. At ``9c73694`` the
       search for the oldest set is registered for it and for the next set,
       so ``set_done`` rises three cycles after the last pop and the set
       lands at the end of p+7. The search stays exact, because the next
       set is decided only after the set before it was found absent a cycle
       earlier, so every queue head then carries the searched set or a
       later one.
     - none
     - None needed.
     - ``tests/unit/staging`` (every case), header_only_p1, header_only_p2,
       header_only_late_p2
   * - 71
     - Per-bank write queues, a followed batch read under the egress hold.
       The stall stops the pops, and a pop loads the port register as an
       issue did, so a read in cycle t meets no write when no queue popped
       in t-2 and t-4, which the builder's hold already gives. The builder
       reads only below the watermark, whose sets have popped.
     - none
     - None needed.
     - ``tests/unit/staging`` (egress reads of the filling half under the
       hold while writes of two banks wait), header_only_p1
   * - 72
     - Per-bank write queues, ``crossbar_idle``, the seal and a dropped
       batch. ``crossbar_idle`` is low while a set is outstanding, and the
       port, head and bank pipeline cover the cycles after the last pop.
       A seal, an end notice and the release of a dropped half wait for 4
       idle cycles, so no queued write lands after ``sweep_start``, also
       when the hold of a batch followed in the other half keeps the dropped
       batch's writes queued.
     - none
     - None needed.
     - ``tests/unit/staging`` (sweep of a dropped half once
       ``crossbar_idle`` has settled), written_drops_in_a_row,
       malformed_each
   * - 73
     - Per-bank write queues, a core reset with full queues. Counts, slots,
       set numbers, push and port registers are reset, and the entry RAMs
       and rings are read only behind a nonzero count, so no write reaches
       a bank after the reset.
     - none
     - None needed.
     - ``tests/unit/staging`` (reset while the hold keeps writes waiting,
       reset in mid-traffic), core_reset_mid_batch
   * - 74
     - Per-bank write queues, first-block latency. A write reaches its bank
       two cycles later, so ``crossbar_idle`` and a seal decided by the last
       write come two cycles later, and ``set_done`` three. At ``0d3cd2d``
       and ``dda0fa9`` bases_before_grant leaves its first block at
       1,982 ns (1,975 ns on ``fc654a4``), and at 1,985 ns at worst over 26
       drift and seed variants (1,978 ns). malformed_each stays at 1,982 ns
       at both CI seeds, and header_only_p1 leaves at 1,883 ns (1,850 ns),
       and at 1,890 ns at ``9c73694``. Every CI case passes.
     - none
     - None needed. The least margin seen is 15 ns.
     - bases_before_grant, malformed_each, header_only_p1
   * - 75
     - Header-only proposal, rate of batches in block order. Every block
       completes from the start of the slices, so the builder follows the
       whole slice phase, and with blocks of 2 to 3 words each later hold
       starts at the block's end instead of at 32 words. A model of the
       proposed walk with the builder's hold rule puts the slice phase of
       header_only_p256 at 1,265 cycles (92 holds) against the 860 of the
       proposal. 2,048 rows of four empty strings in 256 uniform partitions
       (8-byte rows) take 2,572 input words and about 2,600 cycles of
       slices, 0.74 GB/s, since the parser reads the next header only after
       the slices.
     - must fix before build
     - In block order the builder follows a batch only until its first
       frame is written, and reads the rest after the seal. The model then
       gives 1,033 cycles of slices and 1.06 GB/s for the 8-byte batch.
     - ``runs/review-header-only.md`` (model). Not yet covered:
       header_only_8_uniform is planned for ``make fullrate``
   * - 76
     - Header-only proposal, a first block in one stream of one lane.
       2,048 rows of one empty string, partition 0 in every eighth row
       (lane 0, even lane rows) and the others uniform over 1 to 255, so
       block 0 grows by a word every 8 cycles. The first hold starts at 4
       readable words and ends at the limit it started with, and later holds
       wait for 32 words or the block's end, so the first frame's eighth
       word waits for the second hold. The model of the proposal gives
       4,317 ns. The RTL at ``ad176a7`` gives 3,590 ns for this batch and
       4,231 ns with partition 1 in place of 1 to 255, so the builder has
       the fault without block order.
     - must fix before build
     - The first hold's threshold of 4 words applies until the batch's
       first frame has its 8 words. On a copy of the RTL the two-partition
       batch leaves at 1,843 ns and the header-only CI cases keep their
       latencies. The model of the proposal with the fix gives 1,928 ns.
       The design now starts a batch's first hold at its first readable
       word, since the first frame closes at 2 words, and later holds at 32
       readable words or the block's end.
     - ``runs/review-header-only.md`` (both batches on the RTL and on a
       copy with the fix). Not yet covered: top-level cases of both batches
       and a slow first block in ``tests/unit/egress`` are planned
   * - 77
     - Header-only proposal, strict alternation with the group gate. The
       batch of row 76 with lane 0's odd lane rows in partitions 252 to 255.
       Their stream waits for group 63, written in cycle 73 after
       ``rows_done``, and the stream that holds block 0 waits for it after
       its first row. The model gives 4,893 ns, and 2,504 ns with the fix
       of row 76.
     - must fix before build
     - A lane may take from one stream while the other waits for its group.
       ``write_watermark`` keeps a bound for each stream, which is the start
       of its oldest row not landed, else the end of its last landed row,
       else, before its first take, the base of the first group that the
       readout has not written. The model then gives 1,928 ns, and its check
       of the rule passed 30 random batches and failed all 30 with the
       waiting stream's bound one group too high.
     - ``runs/review-header-only.md`` (model). Not yet covered: the
       planned Murphi model of the watermark with streams out of turn, the
       ``write_watermark`` shadow-list assertion and a top-level case of
       this batch
   * - 78
     - Header-only proposal, lifetime of ``block_order``. The parser holds
       it until ``batch_end`` and ``write_watermark`` takes it. The last
       slice is taken at ``batch_end``, its set lands about 13 cycles later
       and the builder follows the half until a cycle after the seal. In
       those cycles the watermark would release the queue of row starts by
       the row-order rule, one landed entry a lane at a time, and keep the
       largest inside the builder's block, so a landed row of one lane can
       lift it over a lower row of another lane that has not landed.
     - must fix before build
     - ``write_watermark`` latches block order at the first take after its
       restart and keeps it until its next restart.
     - not yet covered: the ``write_watermark`` assertion of the proposal
       kept until the seal, and landings after ``batch_end`` in
       ``tests/unit/egress``, are planned
   * - 79
     - Header-only proposal, floorplan with the field upgrade. The proposal
       adds about 3,180 LUT4 to the front region. With the region figures of
       "Floorplan", front and cursors would hold 27,160 + 3,180 LUTs and the
       upgrade's tenth of about 6,060 in 38,368 sites, 95% against the
       pre-place limit of 90% (85% without the proposal), and the front
       region alone 80.4% against 80%. The regions cover all 83,640 LUT
       sites, and the scatter region is already over its limit.
     - blocking
     - None in the proposal. The front region's share must come down to
       about 1,480 LUT4 (the lane sketch has 3,150 for four lanes), or a
       redrawn region plan must pass the pre-place checks with block order
       and the upgrade's tenth, before the RTL is written.
     - not yet covered: the pre-place checks of ``flow/floorplan/units.py``
       on a netlist with block order
   * - 80
     - Header-only proposal, chain store sites. The front region uses all
       44 of its EBR sites, so the four chain stores would sit right of the
       staging banks (x 91 to 114), 57 or more columns from the lanes (x 2
       to 34). Both legs of a stream's walk pass through the store without
       its output register, from the row walker's compare and select to the
       address, and from the output (4.07 ns clock to output) to the row
       walker. The out-of-context figures of 140 to 144 MHz have the store
       beside its lane.
     - must fix before build
     - The front region takes four of the eight EBR sites that the ingress
       rectangle leaves unused, the chain stores are fixed beside their
       lanes, and the walk is timed in a whole-design run before the lanes'
       RTL is written.
     - not yet covered: ``make seeds`` with the regions and the site check
       of the pre-place script
   * - 81
     - Header-only proposal, the estimate of 1,469 ns for header_only_p256.
       With the take in cycle 77 the builder's first block is valid in cycle
       82, the hold is decided in 82 and ``crossbar_hold`` is high from 83,
       so the first read is in 87. The proposal counts the hold from 82.
     - minor
     - The first FIFO write is in cycle 96 and the eighth word in 100,
       1,480 ns after the last input word, a margin of 520 ns.
     - header_only_p256 under the latency check, once block order is built
   * - 82
     - Header-only proposal, the chain build's port B. In cycle c + 1 port B
       writes byte 0 of the word at the old tail, which port A's
       read-before-write returned in cycle c without an output register, so
       the store's output reaches its own port B address through the select
       of the head word or the old tail in one cycle. The timing section
       says that port B is driven from registers and lists no such path.
     - minor
     - The path is listed and timed. It runs from one EBR through one LUT
       back to the same EBR.
     - not yet covered: the planned out-of-context run of the front end
   * - 83
     - Header-only proposal, a first occupied block in a late group. The
       batch of row 76 with partitions 0 to 199 empty, partition 200 in lane
       0's even lane rows and the others uniform over 201 to 255. The
       readout writes group 50 in cycle 60 after ``rows_done``, so block
       200's stream starts in cycle 74 and gives a row every two cycles. The
       model gives 4,765 ns for the proposal and 2,376 ns with the fixes of
       rows 76 and 77. The RTL at ``ad176a7`` gives 4,911 ns, and 2,524 ns
       with the fix of row 76.
     - must fix before build
     - The cursor engine reads out only the groups that a row has written
       since the last readout or scrub, as it already stops at the highest.
       A group without rows has a total of zero and leaves the running base
       as it is, so the first occupied group's bases come 10 cycles after
       ``rows_done``. The group gate of the proposal then compares with the
       highest group written instead of a count. The model gives 1,928 ns,
       as for the same batch without partitions 0 to 199.
     - ``runs/review-header-only.md`` (the batch on the RTL, model). Not
       yet covered: a top-level case of this batch, a readout with gaps in
       ``tests/unit/cursor`` and the cursor model of ``make model`` with the
       changed readout rule are planned
   * - 84
     - Select registers, queue bound. The bank map puts word w and w + 1 in
       one bank only when w[7:0] is 0x7F, with two such pairs a bank (0x7F
       and 0x147F in bank 1), so one set writes at most six words of one
       bank: two chunks that straddle a pair and two single words. Sets of
       four single words of bank b are offered under a hold that stops
       every pop, then a set of six, with 0 to 3 single words ahead of them
       so that the set of six meets each count near the threshold. A set
       taken in cycle t was judged on the counts of t-1, the writes issued
       in t-3 to t add 8 and the set of six adds 6, so the largest count is
       the threshold plus 14. The bench gives 30 with the threshold of 16.
       On a copy of the RTL it gives 32 with 18 and stops on the overflow
       assertion with 19 (queue 11, 33 entries).
     - none
     - None. The written bound of 16 + 8 + 8 holds and is not tight. The
       old threshold of 18 would also hold with this bank map, but 16 keeps
       the bound for any map, including the proposed one.
     - ``tests/unit/staging`` (queue peak under the hold, which expects the
       threshold plus 14 and at most 32)
   * - 85
     - Select registers, ``set_done`` and the lane data ring. One set of one
       write, taken in cycle t with empty queues: issued in t+1, in the
       select register in t+2, in the push register in t+3, in the queue
       and popped in t+4, in the port register in t+5. Each stage holds the
       write for exactly one cycle and is searched, so the registered search
       of t+4 finds it at the queue head, the search of t+5 finds nothing,
       ``done`` is high in t+6 and ``set_done`` in t+7, three cycles after
       the pop. The ring entry is written at the end of t+1 and read at the
       pop in t+4. A set number is reused only by a take with at most 13
       sets outstanding in the cycle before, so the set that last used it
       has had its ``set_done`` and every one of its writes has popped.
       ``set_done`` still follows the last pop by three cycles, and the
       hold that stops the pops ends at a limit fixed when it starts, so no
       wait on ``set_done`` can hold the pops.
     - none
     - None.
     - ``tests/unit/staging`` (``set_done`` against the bank writes in
       every case, readback of every half), 30 cases passed
   * - 86
     - Select registers, staging memory chapter. "Entries and storage" still
       says that a set's first write pops two cycles after its lane data
       is written into the ring, which is three cycles since the select
       register. The ``set_done`` section names the centre, the push
       registers and the queue heads as the places searched, "the three
       searches", and says no write appears after its set has left the
       centre and the push registers, without the select register that
       ``select_holds`` now searches. "``crossbar_idle`` and batch end"
       names the queues and push registers only. The comment above the
       search in ``crossbar.sv`` also leaves out the select register.
     - minor
     - The four places were brought up to date. ``crossbar_idle`` already
       covers the select register, because a set there is outstanding and
       ``newest`` differs from ``oldest``.
     - reading only
   * - 87
     - Select registers, other users of the write timing. The watermark
       takes rows as landed only through ``set_done``, whose distance from
       the last pop is unchanged, and its set queue of 32 holds at most 17
       sets (15 outstanding, the skid and the lane register). Batch control
       counts its settle from ``crossbar_idle``, which stays low from the
       take until the oldest set moves on, with no gap at the select
       register. The egress read rule is stated in pops, which the change
       does not move. The staging bench's latency case gives 7 cycles from
       take to bank write, as the chapter states.
     - none
     - None found. Not checked: the one added core_clk cycle (10.7 ns) in
       the fixed latency parts of the rate budget and in the top-level
       latency cases, the rate model, and the timing of the change, which
       was not run.
     - ``tests/unit/staging``, ``tests/unit/staging_bytes`` (11 cases
       passed). No top-level case, ``make rate`` or place and route was run
