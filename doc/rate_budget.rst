Rate and latency budget
=======================

The core runs at 93.75 MHz and reads at most one 16-byte batch word a cycle,
1.5 GB/s. At the required 1.0 GB/s of columnar input a word arrives every 1.5
core cycles on average, so a batch of B bytes (header and section padding
included) is allowed ``B / 1.0e9 * 93.75e6`` core cycles. The ingress link
carries 64 payload words in every 66 link words, 1.164 GB/s or 0.776 batch
words a core cycle.

The figures below come from the cycle-approximate model in
``model/c2r_model/ratemodel.py``. It is driven by the same batch encoder and
row builder as the bit-exact model, so every chunk and prefix slice has its
real staging address.

Cost of a word
--------------

The model follows the front end, the crossbar and the credit loop as built.
The front end works on one batch at a time. It reads the next batch's header
only after ``batch_end``, which needs every slice emitted and the chunker and
scatter lanes empty, so work left after a batch's last word is never
overlapped with the next batch.

.. list-table::
   :header-rows: 1

   * - Section
     - Parser
     - Scatter lanes
   * - header
     - 8 words at 1 cycle, then 1 decode cycle
     - none
   * - partition IDs, bitmaps, offsets
     - 1 cycle a word
     - none
   * - narrow column
     - 1 cycle a word
     - the prefix slices it completes, one a cycle from each metadata lane
   * - wide column
     - 1 cycle a word into the chunker
     - one set of four chunks
   * - variable-length tails
     - 1 cycle a word into the chunker
     - one set for every four steps of each group
   * - end of a section
     - 1 idle cycle, 3 after a section of one word and 2 after one of two
     - a wide or variable section waits for the chunker to empty
   * - last row-size word
     - ``bases_valid`` 79 cycles later, whatever the partition count
     - slices wait for ``bases_valid``

The chunker holds eight value words, so the parser passes a wide or tail word
on whenever the bases are valid and the chunker has room. The row streams
restart with each wide or variable section, so its first chunks leave about
6 cycles after the section starts. A wide word becomes
one set, one 4-byte slot on each scatter lane. A tail word is cut into groups
of up to four consecutive rows that touch it. A row needs one step for each
4-byte slot of the word that it touches, or one step when it is empty, and
the steps of a group leave four a cycle, step s on scatter lane s. A group of
five to seven steps therefore takes two cycles, and two groups do not share a
cycle. A word of 3-byte tails holds parts of six rows in eight steps and
takes three cycles, against two for eight chunks spread over the lanes.
An empty row's step carries no chunk.

Each metadata lane emits its own rows' slices, slice k of all its rows before
slice k+1, one a cycle, once a slice is complete and the bases are valid. A
slice holding only null bits and lengths is complete after the batch's last
bitmap or offset word, any other with the narrow column that writes its last
byte. Scatter lane i takes a slice of metadata lane i in a cycle in which the
chunker has no chunk for it. A narrow word that writes slice k waits until
slice k-4 of its rows has been emitted, because the ring keeps four slices a
row.

The four scatter lanes' heads enter the crossbar as one set. Writes of a set
to one staging word merge. The model's default (``queue_depth`` of 1) is the
crossbar before its write queues, with one head register a bank, so a set
that sends m different words to one bank holds the centre for m cycles and
the next set waits behind it. Writes land 5 cycles after the centre's last
issue for their set. The crossbar now has a queue of 32 writes a bank
("Staging memory", section "Write queues", ``runs/write-queues.md``), which
the model follows with ``queue_depth`` above 1: a set enters when every
queue has room for its words, and each bank retires one write a cycle. The
model does not hold the RTL's limit of two pushes a bank a cycle or its
global room rule, and the tables below were made with the default.

A batch of prefix slices only (header-only and narrow-only batches) is
followed by the egress from its commit, the cycle in which its last word has
been read, its bases are valid and its block table entries have left the
queues. The egress then reads behind the row watermark and holds the crossbar
while it reads. A hold stops the centre for 4 cycles before its first read
and for every cycle of two words read. The model starts the batch's first
hold when 4 words of the first block can be read, where the RTL starts it at
the first readable word, and each later one when 32 can, or the rest of the
block. A hold ends at the limit it started with or when the egress FIFO
(1,020 words, drained at 1.164 GB/s) is full. A sealed half is read without
holds.

The host sends frames of up to 32 words (2 credit units), never across a
batch, and only when it holds credit for the whole frame. Without such
credit it sends an idle frame 1 us after its last header, whose sent count
lets the card's fallback grant open. A frame reaches the parser 15 cycles
after its CRC word. A grant reaches the host after the round
trip, 122 cycles for the assumed 1.3 us and 28 cycles for the testbench host.
``credit_control`` grants at most one unit every 4 cycles while fewer than
8 units are outstanding, under the work gate below. The gate sees
``work_backlog`` two cycles late, and a unit is freed a cycle after its last
word is read. ``work_backlog`` counts the most complete slices not yet
emitted in one lane, plus 64 while the prefix sum runs. It does not count the
words held in the chunker.

A batch's chunks and slices wait for its staging half, which is free once
the egress has sent the batch two places before. In the model the cursor
engine's block table entries leave one a cycle from 10 cycles after
``rows_done``, and both the seal and the next batch's first row group wait
for them. The RTL writes them four a cycle, three cycles behind the readout
("Cursor engine pipeline"). The egress
sends a batch at 1.164 GB/s from its seal, or from its first read when the
batch is followed.

Work gate
---------

The credit loop needs about 1.3 us of words outstanding to keep the link
busy, but the latency bound allows only about 1 us of queued work behind a
batch's last word. Gating every unit on the queued work therefore costs rate,
while only a unit that can hold a batch's last word needs the bound.

The gate is built in ``credit_control`` and given in full in "Link protocol",
section "Work gate". A unit whose words all lie ahead of the end of the batch
being read is granted whenever the window has room. Any other unit, and every
unit while no batch header has been read, is granted only when

``Q + c(O) <= 94``

where Q is the lanes' queued work (``work_backlog``), O the words granted and
neither read nor lost after the step, and ``c(n)`` prices the first n words at
the current section's cost up to its end and every later word at one cycle.
The 94 cycles are ``WORK_GATE_CYCLES``. Such a unit also waits until the
batch's last section is the current one. When the ingress FIFO is empty and
the host holds less than two units of unused credit, a unit is granted as soon
as Q alone is at most 94 cycles, because the parser may need that unit's
first words to reach the last section and the host sends a frame only with
credit for all of it.

The cost ĉ that the model below gives a word is the estimate the parser
makes from its section table:

.. list-table::
   :header-rows: 1

   * - Word
     - ĉ (cycles)
   * - header, partition ID, bitmap or offsets word, and any word of a batch
       whose header has not been read
     - 1
   * - narrow word that completes s prefix slices
     - ``max(1, s / 4)``
   * - wide word
     - 1
   * - tail word, with b = N / (tail section words)
     - ``max(1 + min(b, 1), (4 + b) / 4)``
   * - tail word before the last offset array has been read
     - 4

The plan allowed the unit that holds a batch's last word
``94 + min(122, Wp)`` cycles, where Wp is the queued work without the words
still on the link, taking the term as the work the core is certain to finish
while that unit travels. The term assumed that no host answers a grant in
fewer than 122 cycles. The top-level testbench's host answers in about 28, and
with the term its batches queued up to 1.74 us of work behind their last word
(``late_single_row``). The built gate drops the term, so the bound holds for a
host of any speed.

Without the term, the host cannot send the next batch while more than 94
cycles of work are queued. At each batch boundary the core then runs dry for
about a host round trip less 94 cycles, 28 cycles for the assumed 1.3 us, and
while no header has been read each unit is limited to 94 cycles of queued
work, about 78 words in flight at one cycle a word. In the rate model as
built, a period of the 38 workloads that miss behind the testbench host is
at most 4.2% shorter without the gate (``late_single_row``, 1,633 against
1,704 cycles, ``python3 model/rate.py causes --testbench`` at ``d5e430a``).
The full-length Verilator rate runs of ``make fullrate`` measure the gate's
cost in the RTL.

Bank map and queue depth
------------------------

The bank map was evaluated for one fixed column of 4-byte fields at every
byte offset in rows of every width from 8 to 512 bytes, and of 8-byte fields
in rows of every multiple of 8 bytes, with all rows in one partition. Each
word of the column is one set of four chunks, and the figure is the cycles a
word. Depth 1 is the crossbar as built, in which a set holds the centre for
as many cycles as its fullest bank has words. Depths 2 to 8 give each bank a
write queue of that depth. The plain fold
(``w[3:0] ^ w[7:4] ^ w[11:8] ^ w[12]``) is shown for comparison, and so is
the proposed map below. The ``over 1.1`` column counts the widths at which
some offset needs more than 1.1 cycles a word. The table was printed by
``python3 model/rate.py banks`` at ``89d52a2`` (the sweep is unchanged at ``d5e430a``).

::

   bank map: specification
   field  widths depth  worst at width offset   mean over 1.1
       4  step 1     1  2.930      288    159  1.491      480
       4  step 1     2  2.325      144    111  1.083      246
       4  step 1     4  1.965      144     15  1.033       87
       4  step 1     8  1.781      144     15  1.025       55
       4  step 8     1  2.930      288    159  1.454       58
       4  step 8     2  2.325      144    111  1.111       42
       4  step 8     4  1.965      144     15  1.052       20
       4  step 8     8  1.781      144     15  1.036       14
       8  step 8     1  1.753      448    375  1.168       48
       8  step 8     2  1.285      144     15  1.023        7
       8  step 8     4  1.145      144    111  1.012        2
       8  step 8     8  1.079      144    111  1.010        0
   rows of 120 bytes, 4-byte fields: depth 1 worst 2.080, depth 2 worst 1.117, depth 4 worst 1.015, depth 8 worst 1.015
   rows of 136 bytes, 4-byte fields: depth 1 worst 2.050, depth 2 worst 1.107, depth 4 worst 1.008, depth 8 worst 1.008
   bank map: plain fold
   field  widths depth  worst at width offset   mean over 1.1
       4  step 1     1  3.667      273      8  1.481      479
       4  step 1     2  3.483      273      5  1.093      193
       4  step 1     4  2.883      273      5  1.044       73
       4  step 1     8  2.176      480    183  1.032       53
       4  step 8     1  3.059      480    383  1.428       59
       4  step 8     2  2.559      480    127  1.127       38
       4  step 8     4  2.265      480    127  1.081       10
       4  step 8     8  2.176      480    183  1.068        9
       8  step 8     1  2.000      128    119  1.173       46
       8  step 8     2  1.353      480    247  1.032        7
       8  step 8     4  1.235      480    191  1.018        5
       8  step 8     8  1.206      480    183  1.012        1
   rows of 120 bytes, 4-byte fields: depth 1 worst 2.869, depth 2 worst 2.380, depth 4 worst 1.993, depth 8 worst 1.781
   rows of 136 bytes, 4-byte fields: depth 1 worst 2.934, depth 2 worst 2.388, depth 4 worst 2.008, depth 8 worst 1.868
   bank map: proposed
   field  widths depth  worst at width offset   mean over 1.1
       4  step 1     1  2.900      273    213  1.497      494
       4  step 1     2  1.900      273    209  1.062      253
       4  step 1     4  1.283      272    255  1.024       40
       4  step 1     8  1.182      504    327  1.023       23
       4  step 8     1  2.884      240    191  1.478       58
       4  step 8     2  1.883      272    255  1.085       43
       4  step 8     4  1.283      272    255  1.026       13
       4  step 8     8  1.182      504    327  1.023        5
       8  step 8     1  1.723      240    207  1.157       40
       8  step 8     2  1.212      240     15  1.014        2
       8  step 8     4  1.045      488    479  1.009        0
       8  step 8     8  1.045      488    479  1.009        0
   rows of 120 bytes, 4-byte fields: depth 1 worst 1.949, depth 2 worst 1.387, depth 4 worst 1.051, depth 8 worst 1.029
   rows of 136 bytes, 4-byte fields: depth 1 worst 1.917, depth 2 worst 1.355, depth 4 worst 1.041, depth 8 worst 1.017

With one head register a bank, every map costs about half a cycle more a
word on a lone 4-byte column. The mean over all widths and offsets is 1.49
cycles a word with the specification's map, 1.48 with the plain fold and
1.50 with the proposed map, and 480 of the 505 widths have an offset above
1.1 cycles with the specification's map. The four rows of a column word lie
W bytes apart, and a chunk at 5 to 7 bytes into a staging word spans two
words, so a set sends five to eight words to 16 banks and two of them often
meet in one bank. No map keeps them apart at every width. The cost falls
only when a bank's second word can wait in a queue while the next set
enters. With queues of 4 the specification's map needs 1.97 cycles a word
for a 4-byte field at byte 15 of 144-byte rows and 1.78 with queues of 8,
and 87 of the 505 widths have an offset above 1.1 cycles with queues of 4.

The proposed map keeps the form ``bank = w[3:0] ^ g(w[12:4])``, so it is
one-to-one with bank word ``w[12:4]`` and words w and w+1 for even w stay in
different banks. Every bank bit is an XOR of at most four address bits, one
LUT4 like the specification's map:

.. list-table::
   :header-rows: 1

   * - Bank bit
     - XOR of
   * - 0
     - ``w[0] w[8] w[9]``
   * - 1
     - ``w[1] w[5] w[7] w[8]``
   * - 2
     - ``w[2] w[6] w[7] w[11]``
   * - 3
     - ``w[3] w[4] w[10] w[12]``

Every bit of ``w[12:4]`` is used, and neighbouring bits feed different bank
bits, so blocks 2, 3 or 4 times a power of two apart in words never share a
bank. It was chosen by the lowest worst case among 240 random maps of this
form, each scored on the first 16 offsets of 128 rows with queues of 4
(``python3 model/rate.py search``, which prints the masks over ``w[12:4]``
with bank bit 0 first). With queues of 8 its worst pattern is 1.18 cycles a
word, and 23 of the 505 widths have an offset above 1.1.

The proposed map was chosen for queues and is no better than the
specification's with the head registers alone. With the core alone,
``rows_136`` takes 6,343 cycles a batch with the proposed map and head
registers, against 4,935 with the specification's map and 4,934 with the
proposed map and queues of 8 (allowed 6,050). Queues of depth 8 with the
proposed map are therefore proposed together, plus whatever skid the
crossbar pipeline needs between its ready signal and the queues. The Rates
section gives both the design as built and this change.

Rates
-----

Each workload is a train of four identical batches, and its period is the
number of cycles between the ends of consecutive batches in the front end.
The ``core`` column is the period with the words already in the ingress FIFO.
The two host columns give the period with the link, the 8-unit credit window
and the work gate, and the worst latency from a batch's last input word to
its first block header at the pins, behind a host that answers a grant in
122 cycles (the assumed 1.3 us) and behind the testbench host (28 cycles).
The ``queues of 8`` columns give the period behind each host with the
proposed bank map and per-bank write queues of 8 in place of the head
registers. A period above ``allowed`` or a latency above 2,000 ns is marked
as a miss. The ``centre`` column is the most cycles that one set held the
crossbar's centre. The table was printed by ``python3 model/rate.py rates``
(``make rate``) at ``d5e430a``.

The schemas are as follows. ``int32_W`` has W/4 four-byte columns (W/8
eight-byte columns above 256 bytes). ``int64_W`` has W/8 eight-byte columns.
``mixed_W`` has a nullable 2-byte and 1-byte column, a 4-byte column, 8-byte
columns and one nullable string column that makes up the width. ``string_W``
has a 4-byte key and one string column of mean length W - 6 with lengths that
are not multiples of 4. ``width_W`` uses the schemas of the test cases (8:
4, 2, 1 and 1-byte columns; 16: 8, 4, 2, 1, 1; 32: a null bitmap and 1, 1, 1,
2, 2, 4, 4, 8, 8; 64 to 512: 8-byte columns, wide 16 and 32-byte columns and one
to four strings). The skews are one partition (``one``), uniform over 256
(``uniform``), round-robin over 2, 4 and 8 (``rrP``), and 80% of the rows in
three of 64 partitions (``hot``). Each batch has 2,048 rows or as many as fit
in 64 KiB.

::

   bank map: specification
                                                        host 1.3 us            testbench host               queues of 8
   workload                  rows  bytes allowed   core       period      lat ns       period      lat ns         host    testbench centre
   int64_aligned             2048  24704    2316   1665    2731 miss    735         2044         949         2731 miss    2044           2
   string_misaligned          490  65680    6157   4929    6950 miss    754         5388         829         6933 miss    5344           4
   narrow_bytes_8            2048  24704    2316   2481    3273 miss    703         2710 miss    703         3165 miss    2563 miss      3
   narrow_shorts_8           2048  24704    2316   2324    3071 miss    703         2533 miss    703         2982 miss    2426 miss      3
   narrow_mixed_8            2048  23424    2196   2141    2821 miss    938         2397 miss   1375         2590 miss    2115           3
   narrow_bytes_32           2048  73856    6924   9773   10905 miss    703        10146 miss    703        10905 miss   10146 miss      1
   round_robin_p2            2048  73856    6924   4986    7785 miss    735         6004         949         7785 miss    6004           1
   round_robin_p4            2048  73856    6924   4988    7785 miss    735         6004         949         7785 miss    6004           1
   round_robin_p8            2048  73856    6924   4990    7785 miss    735         6004         949         7785 miss    6004           1
   rows_136                   459  64528    6050   4935    6869 miss    658         5262         981         6869 miss    5262           2
   rows_120                   523  65104    6104   4954    6922 miss    701         5303         991         6922 miss    5303           2
   late_single_row           2048  16512    1548   1426    2176 miss    959         1704 miss   1365         2172 miss    1701 miss      2
   header_only_p1            2048  16528    1550   1947    2665 miss   1618         2234 miss   1826         2665 miss    2234 miss      1
   header_only_p2            2048  16528    1550   1779    2497 miss   1650         2066 miss   1858         2497 miss    2066 miss      1
   header_only_p256          2048  16528    1550   1809    2527 miss   8402 miss    2096 miss   8610 miss    2364 miss    1933 miss      3
   exact_64k_single          2048  73856    6924   4986    7785 miss    735         6004         949         7785 miss    6004           1
   int32_8_one               2048  24704    2316   1635    2733 miss    735         2044         949         2733 miss    2044           1
   int32_16_one              2048  41088    3852   2675    4417 miss    735         3364         949         4417 miss    3364           1
   int32_24_one              2048  57472    5388   3876    6101 miss    746         4684         981         6101 miss    4684           2
   int32_32_one              2047  73856    6924   4983    7785 miss    735         6004         949         7785 miss    6004           1
   int32_40_one              1638  72288    6777   5260    7617 miss    709         5889         965         7612 miss    5880           2
   int32_48_one              1365  71264    6681   6474    7581 miss    741         6577        1466         7528 miss    5798           2
   int32_56_one              1170  70448    6604   6795    7643 miss    973         6891 miss   1303         7471 miss    5740           3
   int32_64_one              1023  69760    6540   5108    7381 miss    735         5674         949         7381 miss    5674           1
   int32_72_one               910  69440    6510   6881    7585 miss   1013         6956 miss   1407         7343 miss    5658           3
   int32_80_one               819  69008    6470   5707    7348 miss    925         6039         925         7310 miss    5623           2
   int32_88_one               744  68576    6429   5337    7284 miss   1029         5595        1029         7277 miss    5588           2
   int32_96_one               682  68528    6425   6139    7318 miss   1069         6190        1197         7277 miss    5584           2
   int32_104_one              630  68384    6411   5163    7266 miss    837         5575         837         7264 miss    5575           2
   int32_112_one              585  68336    6406   9082    9261 miss   1058         9120 miss   2061 miss    7202 miss    5550           4
   int32_120_one              546  68080    6382   5174    7203 miss    994         5547         994         7203 miss    5547           2
   int32_128_one              511  67712    6348   5168    7201 miss    735         5509         949         7201 miss    5509           1
   int32_136_one              481  67888    6364   5173    7186 miss    845         5534         845         7186 miss    5534           2
   int32_144_one              455  67616    6339   9388    9569 miss   1253         9417 miss   2255 miss    7161 miss    5509           4
   int32_152_one              431  67520    6330   5593    7179 miss   1034         5643        1034         7155 miss    5503           2
   int32_160_one              409  67696    6346   5186    7180 miss    717         5509         959         7165 miss    5509           2
   int32_168_one              390  67552    6333   5885    7193 miss   1071         5928        1071         7157 miss    5505           2
   int32_176_one              372  67088    6290   6032    7182 miss    669         6102        1338         7124 miss    5468           2
   int32_184_one              356  67056    6286   5596    7140 miss   1058         5652        1058         7121 miss    5467           3
   int32_192_one              341  67552    6333   5918    7241 miss   1125         6167        1135         7189 miss    5507           2
   int32_200_one              327  67040    6285   5580    7164 miss   1007         5637        1007         7124 miss    5466           3
   int32_208_one              315  67120    6292   5202    7128 miss    674         5468         991         7128 miss    5468           2
   int32_216_one              303  67008    6282   5983    7163 miss   1045         6028        1045         7121 miss    5465           3
   int32_224_one              292  66704    6254   8395    8578 miss    839         8415 miss   1671         7091 miss    5427           4
   int32_232_one              282  67152    6296   5687    7173 miss    722         5722        1191         7136 miss    5468           3
   int32_240_one              273  67472    6325   5260    7203 miss    978         5521         978         7197 miss    5506           3
   int32_248_one              264  66656    6249   5275    7128 miss    730         5431        1029         7103 miss    5429           2
   int32_256_one              255  66688    6252   5189    7121 miss    735         5429         821         7121 miss    5429           1
   int32_264_one              248  66592    6243   5207    7077 miss    666         5427         975         7077 miss    5427           2
   int32_272_one              240  66368    6222   5192    7059 miss    863         5411         863         7059 miss    5411           2
   int32_280_one              234  66592    6243   5212    7077 miss    666         5427         965         7077 miss    5427           2
   int32_288_one              227  66704    6254   5734    7114 miss    786         5805        1415         7083 miss    5427           2
   int32_296_one              221  66736    6257   5206    7001 miss    759         5415         951         7001 miss    5415           2
   int32_304_one              215  66656    6249   5202    7027 miss    709         5425         973         7026 miss    5425           2
   int32_312_one              210  66496    6234   5216    7075 miss    959         5421         959         7075 miss    5421           2
   int32_320_one              204  66224    6208   5196    6962 miss    759         5383         941         6962 miss    5383           1
   int32_328_one              199  66528    6237   5197    7079 miss    975         5423         975         7079 miss    5423           2
   int32_336_one              195  66768    6259   5218    7024 miss    786         5425         986         7026 miss    5425           2
   int32_344_one              190  66256    6212   5205    6962 miss    786         5383         967         6962 miss    5383           2
   int32_352_one              186  66352    6220   5214    7065 miss    866         5409         866         7065 miss    5409           2
   int32_360_one              182  66384    6223   5219    7066 miss    871         5412         871         7066 miss    5412           2
   int32_368_one              178  66352    6220   5218    7067 miss    877         5409         877         7063 miss    5409           2
   int32_376_one              174  66256    6212   5212    6966 miss    786         5383         946         6966 miss    5383           2
   int32_384_one              170  66096    6196   5200    6972 miss    674         5383         962         6972 miss    5383           2
   int32_392_one              167  66656    6249   5215    7032 miss    709         5425         962         7032 miss    5425           2
   int32_400_one              163  66384    6223   5195    7075 miss    882         5414         882         7072 miss    5414           2
   int32_408_one              160  66048    6192   5202    7032 miss    991         5388         991         7032 miss    5388           2
   int32_416_one              157  66496    6234   5204    7081 miss    949         5423         949         7081 miss    5423           2
   int32_424_one              154  66048    6192   5204    7043 miss    991         5391         991         7043 miss    5391           2
   int32_432_one              151  66400    6225   5200    7078 miss    911         5415         911         7075 miss    5415           2
   int32_440_one              148  65840    6173   5191    7031 miss    845         5370         845         7028 miss    5370           2
   int32_448_one              146  66128    6200   5400    7023 miss    701         5677         959         6964 miss    5383           2
   int32_456_one              143  66368    6222   5199    7075 miss    874         5413         874         7075 miss    5413           2
   int32_464_one              141  66592    6243   5216    7034 miss    666         5425        1015         7034 miss    5425           2
   int32_472_one              138  65824    6171   5194    7033 miss    837         5369         837         7033 miss    5369           2
   int32_480_one              136  65952    6183   5204    7050 miss    922         5386         922         7050 miss    5386           2
   int32_488_one              134  66064    6194   5214    6972 miss    658         5383         989         6972 miss    5383           2
   int32_496_one              132  66128    6200   5221    6979 miss    701         5385         903         6979 miss    5385           2
   int32_504_one              130  66176    6204   5224    6988 miss    735         5385         842         6988 miss    5385           2
   int32_512_one              127  66176    6204   5184    7004 miss    735         5385         821         7004 miss    5385           1
   int64_8_uniform           2048  24704    2316   1689    2731 miss    735         2044         959         2731 miss    2044           2
   int64_16_uniform          2048  41088    3852   2772    4413 miss    735         3364         959         4413 miss    3364           2
   int64_24_uniform          2048  57472    5388   3882    6095 miss    735         4684         970         6095 miss    4684           2
   int64_32_uniform          1984  71552    6708   4994    7552 miss    949         5828         949         7552 miss    5828           2
   int64_40_uniform          1587  70000    6562   5044    7384 miss    898         5702         898         7384 miss    5702           2
   int64_48_uniform          1322  68880    6458   5074    7304 miss    839         5617         839         7304 miss    5617           2
   int64_56_uniform          1133  68176    6392   5094    7188 miss    701         5550         978         7188 miss    5550           2
   int64_64_uniform           992  67584    6336   5116    7133 miss   1002         5499        1002         7133 miss    5499           2
   int64_72_uniform           881  67168    6297   5122    7110 miss    709         5468         986         7110 miss    5468           2
   int64_80_uniform           793  66832    6266   5131    7100 miss    829         5452         829         7100 miss    5452           2
   int64_88_uniform           721  66560    6240   5144    7066 miss   1034         5426        1034         7066 miss    5426           2
   int64_96_uniform           661  66336    6219   5144    7048 miss    869         5410         869         7048 miss    5410           2
   int64_104_uniform          610  66016    6189   5145    7020 miss    986         5382         986         7020 miss    5382           2
   int64_112_uniform          566  65792    6168   5142    6943 miss    821         5344         959         6943 miss    5344           2
   int64_120_uniform          529  65856    6174   5156    6981 miss    885         5369         885         6980 miss    5369           2
   int64_128_uniform          496  65600    6150   5156    6940 miss    693         5344        1002         6939 miss    5344           2
   int64_136_uniform          466  65376    6129   5144    6929 miss    901         5330         901         6929 miss    5330           2
   int64_144_uniform          440  65248    6117   5148    6900 miss    815         5303         975         6900 miss    5303           2
   int64_152_uniform          417  65344    6126   5148    6927 miss    874         5328         874         6927 miss    5328           2
   int64_160_uniform          396  65072    6100   5141    6904 miss    674         5303         983         6904 miss    5303           2
   int64_168_uniform          377  65152    6108   5146    6910 miss    735         5303         949         6910 miss    5303           2
   int64_176_uniform          360  64928    6087   5148    6895 miss    933         5294         933         6895 miss    5294           2
   int64_184_uniform          345  65184    6111   5154    6906 miss    751         5303         973         6906 miss    5303           2
   int64_192_uniform          330  64816    6076   5148    6892 miss    866         5287         866         6892 miss    5287           2
   int64_200_uniform          317  65008    6094   5147    6901 miss    994         5300         994         6901 miss    5300           2
   int64_208_uniform          305  65008    6094   5145    6903 miss    973         5300         973         6903 miss    5300           2
   int64_216_uniform          293  64816    6076   5136    6894 miss    855         5287         855         6894 miss    5287           2
   int64_224_uniform          283  64880    6082   5142    6900 miss    887         5290         887         6900 miss    5290           2
   int64_232_uniform          273  64800    6075   5144    6906 miss    858         5287         858         6906 miss    5287           2
   int64_240_uniform          264  64544    6051   5140    6891 miss    666         5262         986         6891 miss    5262           2
   int64_248_uniform          256  64640    6060   5148    6907 miss    746         5262         981         6907 miss    5262           2
   int64_256_uniform          248  64608    6057   5150    6867 miss    719         5262         986         6867 miss    5262           2
   int64_264_uniform          240  64448    6042   5142    6859 miss    970         5256         970         6859 miss    5256           2
   int64_272_uniform          233  64720    6068   5142    6867 miss    786         5262         957         6867 miss    5262           2
   int64_280_uniform          226  64320    6030   5135    6852 miss    863         5246         863         6851 miss    5246           2
   int64_288_uniform          220  64368    6034   5132    6858 miss    898         5249         898         6858 miss    5249           2
   int64_296_uniform          214  64336    6032   5134    6856 miss    871         5247         871         6856 miss    5247           2
   int64_304_uniform          208  64192    6018   5130    6752 miss    778         5218         959         6750 miss    5218           2
   int64_312_uniform          203  64592    6055   5134    6814 miss    701         5260         986         6814 miss    5260           2
   int64_320_uniform          198  64288    6027   5130    6850 miss    847         5243         847         6850 miss    5243           2
   int64_328_uniform          193  64544    6051   5124    6816 miss    666         5260         983         6816 miss    5260           2
   int64_336_uniform          188  64048    6004   5118    6752 miss    695         5218        1005         6752 miss    5218           2
   int64_344_uniform          184  64160    6015   5123    6752 miss    773         5218         986         6752 miss    5218           2
   int64_352_uniform          180  64208    6020   5126    6754 miss    786         5218         957         6754 miss    5218           2
   int64_360_uniform          176  64192    6018   5130    6754 miss    778         5218         949         6754 miss    5218           2
   int64_368_uniform          172  64112    6010   5128    6760 miss    717         5218         973         6760 miss    5218           2
   int64_376_uniform          168  63968    5997   5109    6833 miss    986         5219         986         6830 miss    5219           2
   int64_384_uniform          165  64544    6051   5130    6820 miss    666         5260         994         6820 miss    5260           2
   int64_392_uniform          161  64288    6027   5101    6858 miss    837         5245         837         6858 miss    5245           2
   int64_400_uniform          158  63968    5997   5116    6830 miss    975         5219         975         6830 miss    5219           2
   int64_408_uniform          155  64400    6037   5116    6867 miss    925         5254         925         6867 miss    5254           2
   int64_416_uniform          152  63968    5997   5108    6835 miss    975         5222         975         6835 miss    5222           2
   int64_424_uniform          149  64336    6032   5112    6862 miss    871         5249         871         6862 miss    5249           2
   int64_432_uniform          146  63792    5980   5098    6822 miss    845         5205         845         6822 miss    5205           2
   int64_440_uniform          144  64064    6006   5114    6758 miss    703         5218         981         6758 miss    5218           2
   int64_448_uniform          141  64320    6030   5105    6867 miss    863         5248         863         6867 miss    5248           2
   int64_456_uniform          139  64528    6050   5124    6828 miss    658         5260         997         6828 miss    5260           2
   int64_464_uniform          136  63776    5979   5098    6821 miss    837         5204         837         6821 miss    5204           2
   int64_472_uniform          134  63920    5992   5108    6845 miss    973         5224         973         6845 miss    5224           2
   int64_480_uniform          132  64016    6002   5116    6769 miss    658         5218         989         6769 miss    5218           2
   int64_488_uniform          130  64096    6009   5124    6778 miss    709         5220         922         6776 miss    5220           2
   int64_496_uniform          128  64128    6012   5128    6792 miss    735         5220         874         6792 miss    5220           2
   int64_504_uniform          125  64144    6014   5088    6784 miss    743         5220         807         6784 miss    5220           2
   int64_512_uniform          124  64112    6010   5121    6774 miss    717         5220         823         6774 miss    5220           2
   mixed_8_uniform           2048  23424    2196   2235    2904 miss   1013         2478 miss   1514         2590 miss    2115           3
   mixed_16_uniform          2048  43904    4116   5222    6080 miss   1226         5561 miss   1375         5073 miss    4562 miss      3
   mixed_24_uniform          2048  60272    5650   6894    7744 miss   1111         7205 miss   1282         6700 miss    6189 miss      4
   mixed_32_uniform          1984  74432    6978   7884    8712 miss    874         8220 miss   1183         7946 miss    7184 miss      4
   mixed_40_uniform          1587  72416    6789   7338    8076 miss    869         7594 miss   1157         7712 miss    6576           4
   mixed_48_uniform          1322  70752    6633   6798    7545 miss    751         7057 miss   1146         7528 miss    6191           4
   mixed_56_uniform          1133  69712    6536   6506    7418 miss    722         6732 miss   1127         7412 miss    6042           4
   mixed_64_uniform           992  69008    6470   6331    7365 miss   1106         6481 miss   1245         7352 miss    5966           4
   mixed_72_uniform           881  68464    6418   6196    7295 miss   1037         6349        1207         7283 miss    5861           3
   mixed_80_uniform           793  67984    6374   6048    7247 miss   1074         6154        1213         7235 miss    5797           3
   mixed_88_uniform           721  67744    6351   5891    7175 miss    815         6019        1157         7165 miss    5720           3
   mixed_96_uniform           661  67232    6303   5899    7132 miss    794         6015        1135         7103 miss    5680           3
   mixed_104_uniform          610  66912    6273   5762    7119 miss    986         5879        1167         7104 miss    5638           3
   mixed_112_uniform          566  66736    6257   5700    7058 miss    834         5809        1346         7051 miss    5594           3
   mixed_120_uniform          529  66688    6252   5659    7056 miss    767         5755        1045         7046 miss    5585           3
   mixed_128_uniform          496  66304    6216   5653    7006 miss    895         5747        1365         6996 miss    5526           4
   mixed_136_uniform          466  66096    6196   5632    7012 miss    685         5731        1133         6995 miss    5533           4
   mixed_144_uniform          440  65840    6173   5586    6986 miss    962         5682        1346         6979 miss    5492           3
   mixed_152_uniform          417  65968    6184   5453    7010 miss   1069         5540        1069         6992 miss    5491           4
   mixed_160_uniform          396  65744    6164   5423    6935 miss    882         5479        1298         6933 miss    5436           3
   mixed_168_uniform          377  65744    6164   5409    6952 miss    871         5494        1223         6940 miss    5451           4
   mixed_176_uniform          360  65360    6128   5371    6924 miss    967         5444        1031         6921 miss    5385           4
   mixed_184_uniform          345  65648    6155   5301    6940 miss    738         5374        1079         6921 miss    5329           3
   mixed_192_uniform          330  65168    6110   5180    6856 miss    754         5299        1010         6835 miss    5275           4
   mixed_200_uniform          317  65520    6142   5186    6947 miss   1058         5332        1058         6926 miss    5329           4
   mixed_208_uniform          305  65888    6177   5188    6963 miss    922         5357         922         6957 miss    5357           4
   mixed_216_uniform          293  64992    6093   5134    6870 miss   1029         5286        1029         6850 miss    5286           4
   mixed_224_uniform          283  64864    6081   5114    6864 miss    922         5274         922         6843 miss    5274           3
   mixed_232_uniform          273  65184    6111   5156    6879 miss    762         5274         847         6845 miss    5274           3
   mixed_240_uniform          264  64880    6082   5139    6869 miss    919         5276         919         6844 miss    5276           3
   mixed_248_uniform          256  65216    6114   5174    6975 miss    799         5283         842         6855 miss    5274           3
   mixed_256_uniform          248  64464    6044   5119    6828 miss    978         5244         978         6803 miss    5244           3
   mixed_264_uniform          240  64736    6069   5150    6817 miss    815         5235         815         6792 miss    5235           3
   mixed_272_uniform          233  65280    6120   5182    6862 miss    842         5279         842         6849 miss    5279           3
   mixed_280_uniform          226  64656    6062   5146    6806 miss    765         5233         818         6792 miss    5233           3
   mixed_288_uniform          220  65072    6100   5169    6866 miss    674         5278         877         6843 miss    5274           3
   mixed_296_uniform          214  64512    6048   5132    6837 miss   1013         5248        1013         6804 miss    5248           3
   mixed_304_uniform          208  64592    6055   5148    6812 miss    701         5233         861         6809 miss    5233           3
   mixed_312_uniform          203  64912    6086   5159    6867 miss    925         5286         925         6856 miss    5280           3
   mixed_320_uniform          198  64432    6040   5126    6824 miss    962         5241         962         6796 miss    5241           3
   mixed_328_uniform          193  64464    6044   5116    6816 miss    967         5244         967         6799 miss    5244           3
   mixed_336_uniform          188  64512    6048   5140    6825 miss    991         5260         991         6803 miss    5248           3
   mixed_344_uniform          184  64144    6014   5104    6755 miss    754         5198         797         6741 miss    5192           3
   mixed_352_uniform          180  64832    6078   5159    6860 miss    885         5273         885         6854 miss    5270           3
   mixed_360_uniform          176  64816    6076   5166    6865 miss    855         5275         855         6855 miss    5267           3
   mixed_368_uniform          172  64784    6073   5168    6869 miss    850         5292         850         6855 miss    5263           3
   mixed_376_uniform          168  64704    6066   5152    6822 miss    778         5240         810         6814 miss    5233           3
   mixed_384_uniform          165  64512    6048   5130    6820 miss   1023         5269        1023         6805 miss    5248           3
   mixed_392_uniform          161  64480    6045   5119    6807 miss    975         5245         975         6802 miss    5245           3
   mixed_400_uniform          158  63952    5996   5100    6765 miss    957         5203         957         6764 miss    5203           3
   mixed_408_uniform          155  64784    6073   5158    6856 miss    829         5263         829         6854 miss    5263           3
   mixed_416_uniform          152  63792    5980   5078    6768 miss    855         5194         855         6764 miss    5185           3
   mixed_424_uniform          149  64176    6016   5108    6781 miss    759         5242         791         6778 miss    5192           3
   mixed_432_uniform          146  63664    5969   5074    6716 miss    759         5156         802         6698 miss    5151           4
   mixed_440_uniform          144  63424    5946   5048    6725 miss    970         5183         970         6714 miss    5161           4
   mixed_448_uniform          141  63776    5979   5068    6766 miss    858         5198         858         6764 miss    5183           3
   mixed_456_uniform          139  64768    6072   5158    6841 miss    821         5250         821         6828 miss    5238           3
   mixed_464_uniform          136  65104    6104   5191    6888 miss    701         5290         829         6869 miss    5274           4
   mixed_472_uniform          134  63872    5988   5088    6769 miss    927         5206         927         6767 miss    5197           3
   mixed_480_uniform          132  65216    6114   5198    6891 miss    789         5306         789         6869 miss    5274           3
   mixed_488_uniform          130  64304    6028   5130    6821 miss    845         5226         845         6814 miss    5226           3
   mixed_496_uniform          128  64368    6034   5140    6831 miss    909         5278         909         6819 miss    5235           3
   mixed_504_uniform          125  63280    5932   5038    6720 miss    855         5188         855         6706 miss    5144           3
   mixed_512_uniform          124  64080    6008   5107    6802 miss    701         5203         829         6791 miss    5192           3
   string_8_one              2048  28816    2702   3305    4035 miss    957         3588 miss   1309         3911 miss    3384 miss      3
   string_16_one             2048  46896    4396   5003    5763 miss    994         5322 miss   1218         5593 miss    5083 miss      4
   string_24_one             2048  62432    5853   6308    7047 miss   1189         6586 miss   1263         6826 miss    6311 miss      3
   string_32_one             1919  74160    6952   6886    7984 miss   1090         7171 miss   1207         7977 miss    6907           3
   string_40_one             1535  72032    6753   6447    7689 miss    965         6701        1146         7676 miss    6387           3
   string_48_one             1279  70128    6574   6063    7439 miss   1069         6272        1133         7437 miss    5956           3
   string_56_one             1096  68688    6440   5763    7247 miss    711         5956        1117         7238 miss    5671           3
   string_64_one              959  67584    6336   5512    7164 miss   1055         5677        1098         7160 miss    5524           3
   string_72_one              853  66960    6278   5327    7116 miss    957         5495         957         7110 miss    5474           3
   string_80_one              767  67120    6292   5258    7104 miss    674         5497         930         7101 miss    5468           3
   string_88_one              697  65968    6184   5102    7002 miss    973         5416         973         7002 miss    5393           3
   string_96_one              682  69776    6542   5356    7397 miss    754         5702         807         7397 miss    5675           3
   string_104_one             590  65184    6111   4971    6891 miss    751         5339         837         6891 miss    5303           3
   string_112_one             548  65152    6108   4901    6904 miss    746         5330         810         6895 miss    5303           4
   string_120_one             546  68688    6440   5124    7272 miss    701         5619         861         7270 miss    5592           3
   string_128_one             479  65152    6108   4847    6901 miss    735         5341         799         6893 miss    5303           5
   string_136_one             450  64672    6063   4831    6861 miss    751         5300         794         6850 miss    5262           3
   string_144_one             426  64448    6042   4831    6862 miss    970         5301         970         6862 miss    5272           4
   string_152_one             404  64448    6042   4844    6862 miss    970         5307         970         6859 miss    5272           3
   string_160_one             383  63968    5997   4823    6820 miss    997         5257         997         6820 miss    5233           4
   string_168_one             365  63888    5990   4832    6805 miss    925         5249         925         6805 miss    5218           4
   string_176_one             348  63520    5955   4813    6721 miss    666         5205         879         6721 miss    5179           3
   string_184_one             356  67456    6324   5128    7192 miss    917         5529         917         7192 miss    5515           3
   string_192_one             319  64848    6080   4946    6913 miss    882         5326         882         6888 miss    5301           4
   string_200_one             306  63152    5920   4812    6680 miss    759         5156         791         6680 miss    5138           3
   string_208_one             315  67120    6292   5130    7100 miss    674         5485         877         7100 miss    5468           3
   string_216_one             284  63344    5938   4848    6723 miss    887         5195         887         6723 miss    5181           4
   string_224_one             273  64016    6002   4906    6783 miss    658         5241         882         6762 miss    5220           3
   string_232_one             264  63344    5938   4860    6724 miss    898         5195         898         6723 miss    5181           3
   string_240_one             255  63312    5936   4863    6719 miss    871         5186         871         6719 miss    5177           3
   string_248_one             264  66912    6273   5146    7100 miss    879         5477         879         7100 miss    5468           3
   string_256_one             255  67200    6300   5178    7100 miss    735         5476         810         7100 miss    5468           3
   string_264_one             232  63568    5960   4904    6728 miss    701         5186         818         6721 miss    5179           3
   string_272_one             240  66336    6219   5123    7043 miss    837         5437         837         7043 miss    5417           3
   string_280_one             219  63104    5916   4878    6696 miss    735         5154         789         6680 miss    5138           3
   string_288_one             227  66816    6264   5170    7064 miss    831         5440         831         7064 miss    5432           3
   string_296_one             207  63216    5926   4892    6693 miss    802         5151         802         6684 miss    5142           3
   string_304_one             201  63728    5974   4938    6736 miss    802         5194         802         6725 miss    5183           3
   string_312_one             196  63248    5930   4902    6724 miss    829         5182         829         6710 miss    5168           2
   string_320_one             204  66208    6207   5132    7018 miss    751         5394         783         7018 miss    5386           3
   string_328_one             186  63008    5907   4888    6692 miss    666         5150         858         6680 miss    5138           3
   string_336_one             182  62960    5902   4888    6705 miss    983         5163         983         6693 miss    5151           3
   string_344_one             190  66128    6200   5141    7018 miss    701         5403         839         7018 miss    5386           3
   string_352_one             186  66672    6250   5187    7071 miss    717         5439         802         7059 miss    5427           3
   string_360_one             170  62720    5880   4880    6653 miss    821         5111         821         6644 miss    5102           3
   string_368_one             166  63056    5912   4913    6692 miss    701         5150         818         6680 miss    5138           3
   string_376_one             163  63088    5914   4917    6684 miss    727         5142         791         6680 miss    5138           3
   string_384_one             170  66704    6254   5198    7067 miss    743         5435         786         7059 miss    5427           3
   string_392_one             156  61968    5810   4830    6610 miss    658         5068         882         6598 miss    5056           4
   string_400_one             152  62736    5882   4896    6677 miss    829         5135         829         6669 miss    5127           3
   string_408_one             160  66640    6248   5204    7059 miss    701         5427         829         7059 miss    5427           3
   string_416_one             157  65552    6146   5116    6977 miss    658         5345         882         6977 miss    5345           3
   string_424_one             154  66480    6232   5192    7076 miss    951         5444         951         7067 miss    5435           3
   string_432_one             151  64816    6076   5062    6889 miss    845         5302         845         6883 miss    5296           2
   string_440_one             148  66448    6230   5197    7068 miss    914         5436         914         7065 miss    5433           3
   string_448_one             136  62112    5823   4856    6608 miss    751         5066         773         6598 miss    5056           3
   string_456_one             143  64144    6014   5018    6812 miss    743         5225         786         6808 miss    5221           3
   string_464_one             141  66224    6208   5180    7021 miss    759         5389         781         7018 miss    5386           3
   string_472_one             129  62976    5904   4928    6698 miss   1013         5156        1013         6695 miss    5153           3
   string_480_one             127  62736    5882   4913    6671 miss    829         5129         829         6669 miss    5127           3
   string_488_one             134  66064    6194   5178    7022 miss    658         5390         882         7018 miss    5386           3
   string_496_one             132  65888    6177   5164    7018 miss    879         5389         879         7018 miss    5386           3
   string_504_one             121  63024    5908   4940    6689 miss    674         5147         855         6680 miss    5138           3
   string_512_one             127  64832    6078   5084    6895 miss    863         5308         863         6886 miss    5299           3
   width_8_one               2048  24704    2316   1933    2699 miss    735         2223        1098         2699 miss    2223           1
   width_8_uniform           2048  24704    2316   2271    3003 miss    757         2543 miss   1439         2699 miss    2223           3
   width_8_rr2               2048  24704    2316   2956    3652 miss   1194         3214 miss   2197 miss    2699 miss    2223           2
   width_8_rr4               2048  24704    2316   1933    2699 miss    735         2223        1098         2699 miss    2223           1
   width_8_rr8               2048  24704    2316   1933    2699 miss    735         2223        1098         2699 miss    2223           1
   width_8_hot               2048  24704    2316   2215    2954 miss    735         2494 miss   1343         2699 miss    2223           3
   width_16_one              2048  41088    3852   2957    4379 miss    735         3336         954         4379 miss    3336           1
   width_16_uniform          2048  41088    3852   3460    4379 miss    757         3732        1439         4379 miss    3336           4
   width_16_rr2              2048  41088    3852   3980    4676 miss   1066         4238 miss   2197 miss    4379 miss    3336           2
   width_16_rr4              2048  41088    3852   3981    4731 miss    735         4271 miss   1085         4379 miss    3336           2
   width_16_rr8              2048  41088    3852   2957    4379 miss    735         3336         954         4379 miss    3336           1
   width_16_hot              2048  41088    3852   3306    4379 miss    767         3583        1386         4379 miss    3336           2
   width_32_one              1984  70080    6570   4759    7356 miss    949         5681         949         7356 miss    5681           1
   width_32_uniform          1984  70080    6570   5496    7368 miss    959         5738         970         7356 miss    5681           3
   width_32_rr2              1984  70080    6570   7190    7823 miss    949         7409 miss   1887         7356 miss    5681           2
   width_32_rr4              1984  70080    6570   6230    7481 miss    949         6449        1714         7356 miss    5681           2
   width_32_rr8              1984  70080    6570   4951    7356 miss    949         5681         949         7356 miss    5681           2
   width_32_hot              1984  70080    6570   5489    7360 miss    949         5738         949         7356 miss    5681           3
   width_64_one               992  68960    6465   5415    7437 miss   1050         6021        1050         7425 miss    6008           2
   width_64_uniform           992  68864    6456   6302    7501 miss    946         6509 miss   1205         7382 miss    5961           4
   width_64_rr2               992  68960    6465   6279    7562 miss   1050         6415        1231         7425 miss    6008           3
   width_64_rr4               992  68960    6465   6007    7510 miss   1061         6217        1061         7425 miss    6008           3
   width_64_rr8               992  68960    6465   6351    7550 miss   1071         6490 miss   1253         7425 miss    6008           3
   width_64_hot               992  68976    6466   6109    7552 miss   1101         6289        1101         7436 miss    6016           4
   width_128_one              496  67216    6302   5978    7328 miss    807         6118        1362         7160 miss    5849           3
   width_128_uniform          496  67232    6303   6201    7211 miss    815         6325 miss   1157         7161 miss    5839           3
   width_128_rr2              496  67216    6302   6285    7238 miss    786         6426 miss   1138         7160 miss    5849           3
   width_128_rr4              496  67216    6302   6354    7260 miss    797         6482 miss   1149         7160 miss    5849           4
   width_128_rr8              496  67216    6302   6310    7260 miss    797         6440 miss   1149         7160 miss    5849           3
   width_128_hot              496  67248    6304   6275    7243 miss    823         6415 miss   1154         7164 miss    5862           4
   width_256_one              248  65408    6132   4974    6978 miss    970         5390         970         6978 miss    5349           2
   width_256_uniform          248  65712    6160   5297    7004 miss    791         5375        1015         7004 miss    5345           3
   width_256_rr2              248  65408    6132   5144    6978 miss    991         5381         991         6978 miss    5349           3
   width_256_rr4              248  65408    6132   5219    6978 miss    991         5407         991         6978 miss    5349           3
   width_256_rr8              248  65408    6132   5176    6981 miss    981         5362         981         6978 miss    5349           3
   width_256_hot              248  65296    6122   5090    6977 miss    882         5372         882         6977 miss    5333           3
   width_512_one              124  65232    6116   4996    6915 miss    807         5365         978         6915 miss    5305           2
   width_512_uniform          124  65408    6132   5108    7014 miss    970         5403         970         7013 miss    5353           3
   width_512_rr2              124  65232    6116   5043    6919 miss    829         5374        1010         6915 miss    5305           2
   width_512_rr4              124  65232    6116   5118    6921 miss    818         5384        1010         6915 miss    5305           3
   width_512_rr8              124  65232    6116   5177    6920 miss    818         5411        1053         6915 miss    5305           3
   width_512_hot              124  65200    6112   5027    6913 miss    802         5377        1037         6913 miss    5306           3
   314 workloads, 314 with a miss behind the 1.3 us host, 38 behind the testbench host

Behind the 1.3 us host every workload misses, because the credit loop is
longer than the window covers. A unit granted by the card reaches the host
after 122 cycles. The frame that carries it takes 41 cycles on the link (33
words at 0.8 a cycle), reaches the parser 15 cycles after its CRC word, and
frees the unit only once its last word has been read, 16 to 32 cycles later.
A unit is thus outstanding for about 200 cycles, and 8 units (128 words)
carry at most 0.64 words a cycle, against the 0.667 that 1.0 GB/s needs. With
a window of 16 units and nothing else changed, 266 of the 314 workloads
meet the rate (``python3 model/rate.py causes`` at ``d5e430a``). The other
48 are the 38 misses below and 10 others that miss by up to
4.1% (``width_8_one``).

Behind the testbench host, 38 workloads miss. Each is listed below with
its rate in GB/s as built and with queues of 8 and the proposed map
(``python3 model/rate.py causes --testbench`` at ``d5e430a`` repeats each
miss with one change made).

.. list-table::
   :header-rows: 1

   * - Workload
     - GB/s as built
     - Cycles lost to
     - GB/s with queues of 8
   * - ``narrow_mixed_8``
     - 0.916
     - centre holds
     - 1.038
   * - ``int32_56_one``
     - 0.958
     - centre holds
     - 1.151
   * - ``int32_72_one``
     - 0.936
     - centre holds
     - 1.151
   * - ``int32_112_one``
     - 0.702
     - centre holds
     - 1.154
   * - ``int32_144_one``
     - 0.673
     - centre holds
     - 1.151
   * - ``int32_224_one``
     - 0.743
     - centre holds
     - 1.152
   * - ``mixed_8_uniform``
     - 0.886
     - centre holds
     - 1.038
   * - ``mixed_40_uniform``
     - 0.894
     - centre holds
     - 1.032
   * - ``mixed_48_uniform``
     - 0.940
     - centre holds
     - 1.071
   * - ``mixed_56_uniform``
     - 0.971
     - centre holds
     - 1.082
   * - ``mixed_64_uniform``
     - 0.998
     - centre holds
     - 1.084
   * - ``string_32_one``
     - 0.969
     - centre holds
     - 1.007
   * - ``width_8_uniform``
     - 0.911
     - centre holds
     - 1.042
   * - ``width_8_rr2``
     - 0.721
     - centre holds
     - 1.042
   * - ``width_8_hot``
     - 0.929
     - centre holds
     - 1.042
   * - ``width_16_rr2``
     - 0.909
     - centre holds
     - 1.155
   * - ``width_16_rr4``
     - 0.902
     - centre holds
     - 1.155
   * - ``width_32_rr2``
     - 0.887
     - centre holds
     - 1.156
   * - ``width_64_uniform``
     - 0.992
     - centre holds
     - 1.083
   * - ``width_64_rr8``
     - 0.996
     - centre holds
     - 1.076
   * - ``width_128_uniform``
     - 0.997
     - centre holds
     - 1.079
   * - ``width_128_rr2``
     - 0.981
     - centre holds
     - 1.077
   * - ``width_128_rr4``
     - 0.972
     - centre holds
     - 1.077
   * - ``width_128_rr8``
     - 0.979
     - centre holds
     - 1.077
   * - ``width_128_hot``
     - 0.983
     - centre holds
     - 1.075
   * - ``mixed_16_uniform``
     - 0.740
     - tail groups, centre holds
     - 0.902
   * - ``mixed_24_uniform``
     - 0.784
     - tail groups, centre holds
     - 0.913
   * - ``mixed_32_uniform``
     - 0.849
     - tail groups, centre holds
     - 0.971
   * - ``string_8_one``
     - 0.753
     - tail groups, centre holds
     - 0.798
   * - ``string_16_one``
     - 0.826
     - tail groups, centre holds
     - 0.865
   * - ``string_24_one``
     - 0.889
     - tail groups, centre holds
     - 0.927
   * - ``narrow_bytes_8``
     - 0.855
     - followed egress holds
     - 0.904
   * - ``narrow_shorts_8``
     - 0.914
     - followed egress holds
     - 0.955
   * - ``narrow_bytes_32``
     - 0.682
     - followed egress holds
     - 0.682
   * - ``late_single_row``
     - 0.908
     - slices after the last word
     - 0.910
   * - ``header_only_p1``
     - 0.694
     - slices after the last word
     - 0.694
   * - ``header_only_p2``
     - 0.750
     - slices after the last word
     - 0.750
   * - ``header_only_p256``
     - 0.740
     - slices after the last word
     - 0.802

The causes are these.

* Centre holds. Four rows of a column word, or the slices and tails of rows
  spread over 256 partitions, send two to four different words of a set to
  one bank, and the set holds the centre a cycle for each. The chunker then
  fills and the parser waits. Each of these workloads meets the rate with
  queues of 8 and the proposed map. ``int32_112_one``, ``int32_144_one``,
  ``width_8_rr2`` and ``width_16_rr2`` also exceed 2 us (2,061, 2,255, 2,197
  and 2,197 ns), because the gate prices a wide word at one cycle and
  ``work_backlog`` does not count the eight words held in the chunker, while
  each of them costs up to four centre cycles.
* Tail groups. Tails of 2 to 22 bytes on average put several rows into each
  tail word. The chunker takes a cycle for each group of up to four rows and
  two for a group of more than four steps, so these words cost 2 to 4 cycles.
  Centre holds add to the cost of the uniform workloads. With queues of 8
  they still miss, down to 0.80 GB/s (``string_8_one``).
* Followed egress holds. A batch of narrow columns is followed from its
  commit, and the slices of its last narrow columns are still being written
  then. The egress reads behind them and holds the centre for every two words
  it reads. With the egress at the seal instead, ``narrow_shorts_8`` and
  ``narrow_bytes_32`` meet the rate. ``narrow_bytes_8`` still misses (2,479
  cycles against 2,316), because its last column completes one slice a row,
  512 lane cycles that follow its last 128 words. Queues do not help.
* Slices after the last word. The last section of ``late_single_row``
  completes one slice a row, and every slice of a header-only batch waits for
  the prefix sum after its last offset. The front end reads the next header
  only after these slices are written, so they add to every period. The
  header-only batches are also followed and lose centre cycles to the egress
  holds. Queues do not help, except for the centre holds of
  ``header_only_p256``.

The full-length Verilator runs of ``make fullrate`` were set beside the
model on the same batches (``runs/ratemodel.md``). Of the 108 workloads whose
runs ended without a checker error, the model's rate is within 3% of the
RTL's for 99, and both put the same 46 workloads below 1.0 GB/s and 61 above
it, with one that differs (``mixed_136_rr2``, 0.996 GB/s in the RTL and 1.029
in the model). The model is fastest against the RTL on followed batches of
narrow columns, by up to 9.8% (``bytes_32_one``). Both put the first block of
``width_8_rr2``, ``width_16_rr2`` and ``int32_144_one`` beyond 2 us, and the
model also that of ``offset_145_one`` and ``offset_145_rr2``.

Latency budget
--------------

The latency is measured as the specification defines it, at the balls. The
path from a batch's last input word to its first block header is cut at the
events below, each marked by one RTL signal. The latency probe
(``tests/top/latency_probe.sv``, bound into the top-level testbench by
``make latency``) time-stamps every event of every batch, and
``tests/top/latency_parts.py`` sorts them in time and takes each part as the
time from the event before it. An event that happens before the last input
word is not on the path and counts zero. For every measured batch the parts
add up to the figure of the testbench's latency monitor, and the run fails
if they do not, or if an event of the chain is missing or out of order. The
figures are from the run over every line of ``tests/top/ci_cases.txt`` at
``8067bec`` (``tests/top/latency.sh`` with all 103 lines): 241 measured
batches, all with matching sums, of which 151 are measured from their last
input word and the others from the previous batch's last block. The six lines
whose batches are all dropped or exempt measure none and are reported as
failures of the parts check. A cycle is 10.67 ns of core_clk or 6.67 ns of
rx_sclk and tx_sclk.

.. list-table:: Events of the path
   :header-rows: 1

   * - Event
     - RTL signal (``c2r_top`` hierarchy)
     - Clock
   * - last input word at the balls
     - testbench, end of the word on the slowest lane
     -
   * - last word written into the ingress FIFO
     - ``receiver.fifo_write`` with ``fifo_tags[2]``
     - rx_sclk
   * - last frame checked and committed
     - ``receiver.fifo_commit``
     - rx_sclk
   * - commit seen by the read side
     - ``ingress.write_gray_sync`` past the committed pointer
     - core_clk
   * - header pair taken, half requested, half granted
     - ``pair.first`` taken, ``core.batch_begin``, ``batch_begin && batch_grant``
     - core_clk
   * - last pair taken by the front end
     - ``pair_valid && pair_ready && pair.last``
     - core_clk
   * - row sizes complete
     - ``core.rows_done``
     - core_clk
   * - bases formed, bases seen by batch control
     - rise of ``core.bases_valid``, ``core.control_bases_valid``
     - core_clk
   * - parser committed
     - rise of ``core.batch_committed``
     - core_clk
   * - first chunk, first bank write, first set landed, first row released
     - ``core.chunk_taken``, ``core.staging.bank_write[b].valid``,
       ``core.set_done``, ``core.landed.released``
     - core_clk
   * - last chunk, end of the batch in the front end
     - ``core.chunk_taken``, ``core.batch_end``
     - core_clk
   * - seal, job take
     - ``core.control.seal``, ``core.control.job_take`` with
       ``core.job_drain``
     - core_clk
   * - first hold, first staging read, block header into the egress FIFO
     - ``core.crossbar_hold``, ``core.bank_read[b].valid``,
       ``core.egress_write`` with ``egress_word.first``
     - core_clk
   * - first frame closed, seen by the transmitter, taken
     - ``egress.descriptor_write``, ``frame_valid && frame_first``,
       ``frame_take``
     - core_clk, tx_sclk
   * - block header into the gearing
     - ``tx_word`` equal to the block header
     - tx_sclk
   * - block header word at the balls
     - testbench, start of the word
     -

Parts
~~~~~

A sealed batch leaves at its seal, and a batch whose rows are all prefix
slices is followed from its commit (see "Egress", section Following the
writes). Both share the ingress and the transmit parts. The cycles of each
part are measured, and where they vary the range over the CI cases and its
cause are given. The cycles of the registered unit boundaries lie inside
the parts named.

.. list-table::
   :header-rows: 1

   * - Part
     - Ends at
     - Cycles
     - ns
     - What sets it
   * - ingress gearing and deframing
     - ``fifo_write`` of the last word
     - 6.6 rx_sclk
     - 44
     - IDDRX2F gearing, deskew, header and payload stages of ``link_rx``
   * - frame check
     - ``fifo_commit``
     - 1 rx_sclk
     - 7
     - the check word follows the last payload word
   * - ingress FIFO crossing
     - ``write_gray_sync``
     - 2.6 to 3.6 core_clk
     - 28 to 38
     - Gray register, two synchronizer stages and the phase of the clocks
   * - header and grant
     - ``batch_begin && batch_grant``
     - 0 to 12 core_clk
     - 0 to 128
     - Taken only by a batch that lies wholly in its last frame, because no
       word of a frame reaches the FIFO's read side before the frame's check
       word. The header pair is taken 2 cycles after the crossing and
       ``batch_begin`` rises 10 cycles later, or after the last pair in a
       batch shorter than that. A grant waits while the batch before still
       fills, but in the CI cases no such wait lay on a measured path.
   * - words ahead of the last word
     - the take of the last pair
     - 2 to 61 core_clk
     - 21 to 651
     - The words of the last frame (up to 32 pairs), then those still queued
       ahead of them. Behind full 64-word frames the frame before the last
       is still being read when the last one commits, so the last pair comes
       30 cycles after the crossing, against 16 behind random frames. The
       work gate bounds this part, see Bound below.
   * - row sizes
     - ``rows_done``
     - 2 to 21 core_clk, 7 after the last offset pair of a header-only
       batch, 21 after the grant of a batch read whole
     - 21 to 224
     - Taken when the last row-size section is read after the last input
       word. The 7 cycles hold the front end's input slot and the row group
       output stage, one cycle each.
   * - prefix sum and block table
     - ``control_bases_valid``
     - 9 + n core_clk after ``rows_done`` for a readout of n groups, then 3
       to ``control_bases_valid``
     - 117 to 149 with few partitions, 800 with 256
     - The readout starts in the cycle after the group flagged ``row_last``
       and covers the groups written since the last readout. Batch control
       sees the bases only once the block table queues hold none of the
       batch's entries. Each queue writes its own bank, so the last entry is
       written three cycles after it leaves the engine.
   * - chunker, scatter and staging writes
     - ``batch_end`` (sealed), ``core.landed.released`` (followed)
     - sealed: 2 to 27 core_clk to the commit, up to 64 more to the last
       chunk, 2 to ``batch_end``. Followed: 2 to 10 from the take to the
       first chunk, 7 to the bank write, 0 to 2 to ``set_done``, 2 to 39 to
       the release
     - 96 to 811 sealed. Followed: 267 with one slice a row, 928 in
       ``late_single_row``, 1,280 in ``bytes_32_uniform``, and up to 5,717
       where the first word waits for the whole slice pass
     - The last value words leave the chunker, each wide or variable word a
       cycle later for the chunked word register. Slices after the last word
       add their lane cycles (82 in ``late_single_row``), and a prefix of S
       slices is released only in its last pass (39 cycles for
       ``header_only_nulls_p3``). Where one of a batch's last rows completes
       the first word of its first block (``header_only_random_2421`` and
       ``header_only_random_19513``), the part runs to the batch's seal.
   * - seal and take
     - ``job_take``
     - 14 core_clk from ``batch_end`` to the seal in nearly every batch, 15
       at most, 1 to the take (sealed), 1 after the bases (followed)
     - 160 to 171, 11
     - The last writes leave the crossbar and its write queues, then
       ``crossbar_idle`` must stay high for 4 cycles.
   * - egress read
     - ``egress_write`` of the block header
     - 7 core_clk to the first read, 8 to the FIFO (sealed). Followed: the
       first hold once the first word of the first block is readable (5
       cycles after the first release in ``header_only_p1``), the read 5
       after the hold, the FIFO 8 after the read
     - 160, 107 to 3,744 followed
     - The walk's table read, the lane select, the read pipeline of
       ``READ_LATENCY`` 5 and the word and output stages. A followed batch
       waits for the row that completes the first word of its first block,
       which in a header-only batch of 256 partitions can lie anywhere in
       the batch.
   * - first frame
     - ``frame_take``
     - 1 core_clk to close, 5 to 6 tx_sclk to the read side, 0 to 1 to the
       take
     - 44 to 55
     - The first data frame of a batch closes at its second word, the block
       header and the block's first word.
   * - transmitter and gearing
     - block header word at the balls
     - 5 to 6 tx_sclk to ``tx_word``, 1 to the balls
     - 40 to 47
     - The frame header word goes out ahead of the block header.

None of the registers at the egress side's unit boundaries lies on the path.
The grant and the drop readiness are formed from the next state of batch
control and keep their cycle. The table clear, the written flag, the read
idle flag, the event log input and ``next_batch`` are registered off the
path.

Cases
~~~~~

The worst batch of each line of ``tests/top/latency_cases.txt``, in ns, from
``make latency`` at ``8067bec``, which gave the same figures as the run over
every CI line. Cycles follow from the table above.

.. list-table::
   :header-rows: 1

   * - Part
     - ``basic_mixed``
     - ``width_sweep``
     - ``exact_64k_single``
     - ``malformed_each``
     - ``bases_before_grant``
     - ``header_only_p1``
     - ``header_only_nulls_p3``
     - ``header_only_p256``
   * - ingress gearing and deframing
     - 44
     - 44
     - 44
     - 44
     - 44
     - 44
     - 44
     - 44
   * - frame check
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
   * - ingress FIFO crossing
     - 37
     - 31
     - 37
     - 30
     - 34
     - 28
     - 31
     - 28
   * - header and grant
     - 0
     - 0
     - 0
     - 128
     - 128
     - 0
     - 0
     - 0
   * - words ahead of the last word
     - 341
     - 416
     - 309
     - 53
     - 53
     - 171
     - 341
     - 171
   * - row sizes
     - 0
     - 0
     - 0
     - 224
     - 224
     - 75
     - 75
     - 75
   * - prefix sum and block table
     - 0
     - 0
     - 0
     - 149
     - 149
     - 128
     - 117
     - 800
   * - chunker, scatter and staging writes
     - 224
     - 213
     - 96
     - 256
     - 256
     - 267
     - 651
     - 267
   * - seal and take
     - 160
     - 160
     - 160
     - 160
     - 160
     - 11
     - 64
     - 11
   * - egress read
     - 160
     - 160
     - 160
     - 160
     - 160
     - 192
     - 128
     - 1,909
   * - first frame
     - 50
     - 45
     - 49
     - 50
     - 47
     - 49
     - 46
     - 47
   * - transmitter and gearing
     - 47
     - 47
     - 47
     - 47
     - 47
     - 47
     - 47
     - 47
   * - total
     - 1,068
     - 1,123
     - 908
     - 1,308
     - 1,308
     - 1,017
     - 1,550
     - 3,404
   * - margin to 2,000
     - 932
     - 877
     - 1,092
     - 692
     - 692
     - 983
     - 450
     - miss by 1,404

``malformed_each`` gives 1,308 ns with seed 5 and with seed 1, and the table
shows seed 5. ``exact_64k_single`` is the full-size batch (2,048 rows, 64 KiB,
one partition). Among the CI lines that pass, the largest latencies are those
of ``fullrate/bytes_32_uniform +stall=0`` (1,990 ns), of ``one_stream_p256``
and ``late_first_block`` behind full 64-word frames (1,917 ns) and behind
random frames (1,763 ns), then ``drop_then_long_batch +seed=2`` (1,555 ns)
and ``header_only_nulls_p3`` (1,550 ns).

``malformed_each`` and ``bases_before_grant`` end with a short batch that the
host sends as one frame, so the front end sees nothing of it until its check
word has crossed. Everything from the header to the last chunk then follows
the last input word, and the readout of the bases is on the path.

Bound
~~~~~

The parts that do not depend on the batch add up to 79 to 89 ns on the
ingress side (gearing, check and crossing) and, for a sealed batch, to at
most 431 ns from ``batch_end`` to the balls (seal and take 171, egress read
160, first frame 53, transmitter 47). The rest depends on the work left after
the last word.

The work gate holds back the unit that carries a batch's last word until the
queued work, priced from the section costs, is at most 94 cycles
(``WORK_GATE_CYCLES``, see Work gate), and the slices completed in the last
two cycles are counted late, at most 8 more. The words ahead of the last
word and the lane work behind it are therefore bounded by 102 cycles
(1,088 ns) for a batch whose work can be held back. This bound comes from
the gate's rule alone. The CI cases reach at most 61 cycles behind the
testbench host, which answers a grant in 28 cycles.

.. list-table:: Bound for a sealed batch
   :header-rows: 1

   * - Part
     - ns
     - Source
   * - ingress gearing, check and crossing
     - 89
     - measured, worst
   * - words ahead and lane work, under the work gate
     - 1,088
     - gate rule, 102 cycles
   * - chunker, commit and ``batch_end``
     - 224
     - measured, ``basic_mixed``
   * - ``batch_end`` to the balls
     - 431
     - measured, worst of each part
   * - total
     - 1,832
     -
   * - margin
     - 168
     -

The probe counts the lane work that follows the last word in the chunker
part, so the two middle rows are measured only together. Their sum reached
at most 1,056 ns (99 cycles, ``drop_then_long_batch +seed=2``, batch 3)
against the 1,312 ns of the table.

The bound holds only while the chunker's last words meet no bank conflict.
The gate counts none of the eight words held in the chunker, and a word
whose writes meet in one bank holds the crossbar's centre for up to four
cycles, so these words can add 32 cycles (341 ns) beyond the measured
224 ns and take the sealed batch to about 2,173 ns. The rate model finds
such workloads under Rates (``int32_112_one``, ``int32_144_one``,
``width_8_rr2`` and ``width_16_rr2``, 2,061 to 2,255 ns behind the
testbench host, made before the write queues).

A batch whose work after its last word is not gated, because it lies wholly
in its last frame or because its slices can only follow the prefix sum, is
bounded by its own size. Its readout of up to 64 groups, with the block
table written three cycles behind it, is then on the path, together with the
slice phase up to the row that completes the first word of the first block.
The rate model is the only source for the full-length workloads under the
assumed 1.3 us host. It adds 390 ns of fixed parts outside its cycle count,
100 ns for the emitter, scatter lanes, crossbar entry and watermark and
290 ns from the seal or first read to the balls, against 255 to 271 ns
measured from the seal. Its latency columns are given under Rates.

Two full-length workloads of ``make fullrate``, both followed batches of
narrow columns, also run whole in the top-level suite, written word for word
from the rate list (``tests/cases/fullrate``). Their worst batches at
``8067bec``:

.. list-table::
   :header-rows: 1

   * - Case line
     - Frames
     - Worst first block, ns
     - Largest part
   * - ``fullrate/nullbyte_1_uniform +stall=0``
     - 64 words
     - 1,260 (batch 7, from the previous batch's last block)
     - egress read 1,003, the first hold 86 cycles after the take
   * - ``fullrate/nullbyte_1_uniform +stall=0 +frame_words=32``
     - 32 words
     - 1,282 (batch 0)
     - egress read 875
   * - ``fullrate/bytes_32_uniform +stall=0``
     - 64 words
     - 1,990 (batch 2)
     - chunker, scatter and staging writes 1,280
   * - ``fullrate/bytes_32_uniform +stall=0 +frame_words=32``
     - 32 words
     - 1,524 (batch 2)
     - chunker, scatter and staging writes 981
   * - ``fullrate/bytes_32_uniform +seed=4``
     - random
     - 2,184 (batch 2), a miss
     - chunker, scatter and staging writes 1,408
   * - ``fullrate/bytes_32_uniform +seed=7``
     - random
     - 2,171 (batch 2), a miss
     - chunker, scatter and staging writes 1,397

A row of ``bytes_32_uniform`` is a 32-byte prefix of eight slices, and a row
is released only in its last pass, so the first word of a followed batch's
first block is readable only near the end of the slice pass, and the first
hold of batch 2 comes after its last chunk. Behind full 64-word frames the
batch meets 2 us by 10 ns, and behind the host's random frames with seeds 4
and 7 it misses, which no CI line shows (the two seeded lines were run with
``tests/top/latency.sh`` and are not in ``tests/top/ci_cases.txt``). The rate
harness on these two workloads at ``8067bec`` (``tests/fullrate/run.sh
nullbyte_1_uniform bytes_32_uniform``) gave 1,990 and 1,260 ns, and it fails
both, because ``tests/fullrate/known_misses.txt`` still lists their latency
misses: ``bytes_32_uniform`` meets every target and ``nullbyte_1_uniform``
misses only its rate (0.750 GB/s).

Header-only batches of 256 partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The header-only batches of 2,048 rows over 256 partitions are the listed
latency misses of the CI lines. A row is its 2-byte length, so the first word
of the lowest occupied partition's block holds four of its rows and becomes
readable only once the fourth of them, or the partition's last row, is
released. The slices are written in row order, four rows a cycle, after the
readout of 64 groups, and the first frame takes the block's header and that
word, so the latency follows the row that fills the word. Parts of
``header_only_p256`` behind random frames at ``8067bec``, where that row is
row 631:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
     - ns
   * - ingress, last frame and row sizes, as in ``header_only_p1``
     - 7.6 rx_sclk, 25.6 core_clk
     - 324
   * - readout of 64 groups, ``rows_done`` to ``bases_valid``
     - 73
     - 779
   * - last block table entries written, to ``control_bases_valid``
     - 3
     - 32
   * - take
     - 1
     - 11
   * - slices until the first word of block 0 is released, to the first
       hold
     - 190
     - 2,027
   * - first read and the block header into the egress FIFO
     - 13
     - 139
   * - first frame of 2 words, closed, seen and taken
     - 1, then 5.4 tx_sclk
     - 47
   * - transmitter and gearing
     - 7 tx_sclk
     - 47
   * - total
     -
     - 3,404

The readout takes 0.78 us on its own, fixed by the partition count. Behind
full frames only the words ahead of the last word change. The random
header-only cases of ``tests/cases`` (``tests/top/make_header_cases.py``)
place the filling row elsewhere. The row numbers are those of the causes in
``tests/top/known_misses.txt``.

.. list-table::
   :header-rows: 1

   * - Case line
     - Frames
     - Row that completes the first word
     - First block, ns
   * - ``header_only_p256``
     - random, 64 and 32 words
     - 631
     - 3,404, 3,557 and 3,384
   * - ``header_only_random_56 +seed=3``, ``+stall=0 +seed=2``
     - random, 64 words
     - 303
     - 2,697 and 2,690
   * - ``header_only_random_58 +stall=0 +seed=3``
     - 64 words
     - 728
     - 3,811
   * - ``header_only_random_64 +seed=3``
     - random
     - 1,302
     - 5,391
   * - ``header_only_random_2421 +stall=0``, ``+seed=3``
     - 64 words, random
     - the last row
     - 7,331 and 7,332
   * - ``header_only_random_19513 +stall=0``, ``+stall=0 +frame_words=32``
     - 64 and 32 words
     - 2,046
     - 7,378 and 7,204

Where one of the last rows fills the word, the first frame waits for the
whole slice pass and the batch's seal, and bank conflicts in the pass of
``header_only_random_19513`` add 12 cycles. Such a batch misses 2 us by up
to about 5.4 us. The header-only lines are held to 7,204 ns in
``tests/top/known_misses.txt``, and the three lines above that figure to
their own. Slices released in block order (proposed under Misses) would remove
the wait for the filling row, which is the largest part.

Misses
------

Every miss of the last model run is listed here. None of them is removed from
the workload list.

.. list-table::
   :header-rows: 1

   * - Workload
     - Miss
     - Cause
   * - 45 of 314 workloads at the specified window of 6 units
     - rate, by up to 16%
     - Six units hold 1,536 bytes against 1,513 bytes in flight over a 1.3 us
       round trip at the link's payload rate. Unit granularity, the FIFO
       crossing and every reader stall (prefix sum, lane-bound words) then
       leave the link idle. All but the four rate misses below pass with
       8 units.
   * - ``header_only_p1``, ``header_only_p2``, ``header_only_p256``
     - latency 5.9 to 6.6 us, at either window
     - The last section is the offset array that fixes row size, so all
       2,048 prefix slices (the 16-bit lengths) are released after the last
       word and take 512 lane cycles after the prefix sum. The work gate
       cannot help because this work does not exist before the last word.
       The model takes the seal as the egress start and does not model the
       egress that follows the slices, which the RTL now has.
   * - ``late_single_row``
     - rate, 1,594 against 1,548 cycles at 8 units
     - Rows are four 1-byte fields, so the last column releases one slice
       a row, 512 lane cycles, and the work gate holds the last unit until
       that work has drained. The next batch's words queue behind it.
   * - ``string_8_one``, ``string_16_one``
     - rate, 8% and 5% at 8 units
     - Tails of 2 and 10 bytes put up to 16 row boundaries in a word, so
       tail words cost 2 to 4 cycles and the gate holds the last unit
       behind them.
   * - ``mixed_24_uniform``
     - rate, 0.7% at 8 units
     - Slices and a 14-byte mean tail share the lanes, and the lane work of
       the last section is not overlapped with the next batch.
   * - one 4-byte column at some offsets in rows of 87 of the 505 widths
     - over 1.1 cycles a word, up to 1.97 at 144 bytes, queues of 4
     - Bank conflicts of the specification's map. No rate workload hits
       them hard enough to miss, but a schema built of such columns would.

The following changes are proposed and are not yet in the specification:

* the bank map and queue depth of 8 given under Bank map and queue depth;
* an ingress window of 8 units (2 KiB), with an ingress FIFO of at least that
  size;
* for a batch whose last section fixes row size, slices released in block
  order, so that the followed egress finds its first block written first
  whatever the partitions of the rows, or at least the base of partition 0,
  which is always zero, used before the prefix sum so that the slices of
  single-partition batches follow the offset array (not yet modelled);
* a cheaper slice for rows whose prefix is the whole row, for example one
  chunk for two rows of 2 bytes that lie next to each other in staging.

What the model leaves out: the RTL's exact pipeline depths (it adds 390 ns
of fixed latency parts, set beside the measured parts under Latency budget),
the egress watermark, frames lost on the link,
resets, and the egress credit, which is taken as always granted. The prefix
sum is taken as ``ceil(P / 4) + 4`` cycles. A prefix sum of a fixed 64 cycles
adds up to 60 cycles to batches with few partitions. The model drains the
block table one entry a cycle from 10 cycles after ``rows_done`` and starts
a followed batch's first hold at 4 readable words, where the RTL writes the
table four entries a cycle, three cycles behind the readout, and starts the
first hold at the first readable word. On these two points its latency
columns are pessimistic for followed batches and for batches of many
partitions.
