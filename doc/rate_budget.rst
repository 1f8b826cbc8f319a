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

.. list-table::
   :header-rows: 1

   * - Section
     - Reader
     - Scatter lanes
   * - header, partition IDs, bitmaps, offsets
     - 1 cycle
     - none
   * - narrow column
     - 1 cycle
     - the prefix slices it completes, four a cycle
   * - wide column
     - 1 cycle
     - 4 chunks, 1 cycle
   * - variable-length tails
     - ``ceil(k / 4)`` cycles
     - k chunks
   * - after the last section that fixes row size
     - prefix sum, ``ceil(P / 4) + 4`` cycles
     - slices of bitmap and length bytes, four a cycle

A wide or tail word is cut into 4-byte slots and each slot again at every row
boundary, so k is 4 plus the number of row boundaries that fall inside a slot.
A row's prefix is cut into 4-byte slices from its first byte. A slice is
released when the last narrow column that overlaps it has arrived and the
bases are known. A slice holding only bitmap and length bytes is released with
the bases. The four lanes take one chunk each a cycle, chunks of the current
wide or tail word first and released slices in the free lanes. The crossbar
splits a chunk into at most two staging word writes, merges writes of one
cycle to the same word, and accepts the four chunks of a cycle only when every
bank queue has room for its share. A bank retires one write a cycle.

The model also holds these rules:

* a wide or tail word waits for its batch's bases and for its staging half,
  which is free once the egress has sent the batch two places before;
* a batch's first word waits until the batch two places before has released
  every slice, because the metadata lanes are ping-pong;
* the egress sends a batch's words at 1.164 GB/s once its last write has
  retired;
* the host sends at the link's payload rate whenever it holds credit, and a
  grant reaches the host's data at the card 1.3 us (122 cycles) after the
  core grants it. The round trip is an assumed figure.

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
work, about 78 words in flight at one cycle a word. The tables below come
from ``model/c2r_model/ratemodel.py``, which still applies the planned rule
with the term, so they do not show this cost. The rate of the built gate is
measured by the full-length Verilator rate runs of ``make fullrate``, and
until their figures are in it is not measured.

Bank map and queue depth
------------------------

The bank map of the specification was evaluated for one fixed column of
4-byte fields at every byte offset in rows of every width from 8 to 512 bytes,
and of 8-byte fields in rows of every multiple of 8 bytes, with all rows in
one partition. Each word of the column is one set of four chunks, and the
figure is the cycles a word including queue stalls. The plain fold
(``w[3:0] ^ w[7:4] ^ w[11:8] ^ w[12]``) is shown for comparison, and so is
the proposed map below. The table was printed by
``python3 model/rate.py banks``. The ``over 1.1`` column counts the widths at
which some offset needs more than 1.1 cycles a word.

::

   bank map: specification
   field  widths depth  worst at width offset   mean over 1.1
       4  step 1     1  2.649      144    127  1.205      433
       4  step 1     2  2.325      144    111  1.083      246
       4  step 1     4  1.965      144     15  1.033       87
       4  step 1     8  1.781      144     15  1.025       55
       4  step 8     1  2.649      144    127  1.220       56
       4  step 8     2  2.325      144    111  1.111       42
       4  step 8     4  1.965      144     15  1.052       20
       4  step 8     8  1.781      144     15  1.036       14
       8  step 8     1  1.482      288    223  1.054       20
       8  step 8     2  1.285      144     15  1.023        7
       8  step 8     4  1.145      144    111  1.012        2
       8  step 8     8  1.079      144    111  1.010        0
   rows of 120 bytes, 4-byte fields: depth 1 worst 1.409, depth 2 worst 1.117, depth 4 worst 1.015, depth 8 worst 1.015
   rows of 136 bytes, 4-byte fields: depth 1 worst 1.372, depth 2 worst 1.107, depth 4 worst 1.008, depth 8 worst 1.008
   bank map: plain fold
   field  widths depth  worst at width offset   mean over 1.1
       4  step 1     1  3.617      273      5  1.206      423
       4  step 1     2  3.483      273      5  1.093      193
       4  step 1     4  2.883      273      5  1.044       73
       4  step 1     8  2.176      480    183  1.032       53
       4  step 8     1  2.941      480    255  1.223       56
       4  step 8     2  2.559      480    127  1.127       38
       4  step 8     4  2.265      480    127  1.081       10
       4  step 8     8  2.176      480    183  1.068        9
       8  step 8     1  1.500      480     63  1.057       17
       8  step 8     2  1.353      480    247  1.032        7
       8  step 8     4  1.235      480    191  1.018        5
       8  step 8     8  1.206      480    183  1.012        1
   rows of 120 bytes, 4-byte fields: depth 1 worst 2.730, depth 2 worst 2.380, depth 4 worst 1.993, depth 8 worst 1.781
   rows of 136 bytes, 4-byte fields: depth 1 worst 2.719, depth 2 worst 2.388, depth 4 worst 2.008, depth 8 worst 1.868
   bank map: proposed
   field  widths depth  worst at width offset   mean over 1.1
       4  step 1     1  2.467      273    213  1.190      443
       4  step 1     2  1.900      273    209  1.062      253
       4  step 1     4  1.283      272    255  1.024       40
       4  step 1     8  1.182      504    327  1.023       23
       4  step 8     1  2.449      240    191  1.220       56
       4  step 8     2  1.883      272    255  1.085       43
       4  step 8     4  1.283      272    255  1.026       13
       4  step 8     8  1.182      504    327  1.023        5
       8  step 8     1  1.433      272    223  1.040       12
       8  step 8     2  1.212      240     15  1.014        2
       8  step 8     4  1.045      488    479  1.009        0
       8  step 8     8  1.045      488    479  1.009        0
   rows of 120 bytes, 4-byte fields: depth 1 worst 1.657, depth 2 worst 1.387, depth 4 worst 1.051, depth 8 worst 1.029
   rows of 136 bytes, 4-byte fields: depth 1 worst 1.711, depth 2 worst 1.355, depth 4 worst 1.041, depth 8 worst 1.017

The specification's map keeps rows of 120 and 136 bytes apart, but it misses
at other widths. A 4-byte field at byte 15 of 144-byte rows needs 1.97 cycles
a word with queues of 4 and 1.78 with queues of 8, against the average of 1.5
that the rate allows, and 87 of the 505 widths have an offset above 1.1 cycles
with queues of 4. A batch made mostly of such columns would miss the rate.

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
form, each scored on the first 16 offsets of 128 rows
(``python3 model/rate.py search``, which prints the masks over ``w[12:4]``
with bank bit 0 first). With queues of 8 its
worst pattern is 1.18 cycles a word and with queues of 4 it is 1.28.

A queue depth of 8 is therefore proposed with this map, plus whatever skid the
crossbar pipeline needs between its ready signal and the queues. In the rate
runs below, made with the specification's map and queues of 16, no queue held
more than 8 writes. The same runs with the proposed map
(``python3 model/rate.py rates --map proposed``) changed no period by more
than 0.5% and held at most 7 writes in a queue.

Rates
-----

Each workload is a train of four identical batches. The ``core`` column is
the period with unlimited input. The ``6 units`` and ``8 units`` columns are
the period with the link, the credit loop at that ingress window and the work
gate, each followed by the worst latency from a batch's last input word to its
first block leaving. A period above ``allowed`` or a latency above 2,000 ns is
marked as a miss. The ``queue`` column is the most writes held in one bank
queue. The table was printed by ``python3 model/rate.py rates``.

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

   workload                  rows  bytes allowed   core      6 units      lat ns      8 units      lat ns queue
   int64_aligned             2048  24704    2316   1548    2294         432         2000         432          2
   string_misaligned          490  65680    6157   4922    6087         432         5316         432          6
   narrow_bytes_8            2048  24704    2316   1544    2510 miss   1317         2254        1317          3
   narrow_shorts_8           2048  24704    2316   1544    2334 miss   1243         2089        1317          3
   narrow_mixed_8            2048  23424    2196   1464    2180        1317         2003        1317          5
   narrow_bytes_32           2048  73856    6924   5026    7054 miss   1317         6214        1317          1
   round_robin_p2            2048  73856    6924   5026    6838         432         5960         432          1
   round_robin_p4            2048  73856    6924   5027    6838         432         5960         432          1
   round_robin_p8            2048  73856    6924   5029    6840         432         5960         432          1
   rows_136                   459  64528    6050   4973    5987         432         5199         432          2
   rows_120                   523  65104    6104   4992    6035         432         5251         432          2
   late_single_row           2048  16512    1548   1032    1759 miss   1317         1594 miss   1317          2
   header_only_p1            2048  16528    1550   1033    1541        5925 miss    1342        5925 miss     1
   header_only_p2            2048  16528    1550   1033    1541        5925 miss    1342        5925 miss     1
   header_only_p256          2048  16528    1550   1033    1541        6608 miss    1342        6608 miss     3
   exact_64k_single          2048  73856    6924   5025    6838         432         5960         432          1
   int32_8_one               2048  24704    2316   1548    2294         432         2000         432          1
   int32_16_one              2048  41088    3852   2572    3814         432         3320         432          1
   int32_24_one              2048  57472    5388   3705    5325         432         4640         432          2
   int32_32_one              2047  73856    6924   5022    6838         432         5960         432          1
   int32_40_one              1638  72288    6777   5075    6695         432         5831         432          2
   int32_48_one              1365  71264    6681   5109    6604         432         5748         432          3
   int32_56_one              1170  70448    6604   5134    6535         432         5679         432          5
   int32_64_one              1023  69760    6540   5148    6462         432         5630         432          1
   int32_72_one               910  69440    6510   5166    6440         432         5599         432          5
   int32_80_one               819  69008    6470   5178    6391         432         5570         432          2
   int32_88_one               744  68576    6429   5183    6340         432         5542         432          3
   int32_96_one               682  68528    6425   5190    6340         432         5534         432          2
   int32_104_one              630  68384    6411   5201    6340         432         5511         432          2
   int32_112_one              585  68336    6406   5208    6320         432         5524         432          7
   int32_120_one              546  68080    6382   5212    6298         432         5503         432          2
   int32_128_one              511  67712    6348   5207    6270         432         5465         432          1
   int32_136_one              481  67888    6364   5211    6298         432         5472         432          2
   int32_144_one              455  67616    6339   5226    6271         453         5449         453          8
   int32_152_one              431  67520    6330   5226    6248         432         5454         432          3
   int32_160_one              409  67696    6346   5222    6272         432         5462         432          2
   int32_168_one              390  67552    6333   5231    6250         432         5460         432          3
   int32_176_one              372  67088    6290   5230    6227         443         5405         443          3
   int32_184_one              356  67056    6286   5234    6198         443         5421         443          3
   int32_192_one              341  67552    6333   5233    6248         432         5460         432          2
   int32_200_one              327  67040    6285   5229    6199         432         5418         432          3
   int32_208_one              315  67120    6292   5240    6228         432         5411         432          2
   int32_216_one              303  67008    6282   5236    6198         432         5413         432          3
   int32_224_one              292  66704    6254   5236    6177         443         5385         443          4
   int32_232_one              282  67152    6296   5236    6227         432         5416         432          3
   int32_240_one              273  67472    6325   5246    6251         432         5447         432          3
   int32_248_one              264  66656    6249   5243    6178         432         5377         432          2
   int32_256_one              255  66688    6252   5228    6178         432         5382         432          1
   int32_264_one              248  66592    6243   5245    6178         432         5367         432          2
   int32_272_one              240  66368    6222   5230    6156         432         5351         432          2
   int32_280_one              234  66592    6243   5250    6177         432         5367         432          2
   int32_288_one              227  66704    6254   5240    6177         432         5385         432          3
   int32_296_one              221  66736    6257   5244    6177         432         5390         432          2
   int32_304_one              215  66656    6249   5240    6178         432         5377         432          2
   int32_312_one              210  66496    6234   5254    6156         432         5372         432          2
   int32_320_one              204  66224    6208   5235    6128         432         5349         432          1
   int32_328_one              199  66528    6237   5235    6156         432         5377         432          2
   int32_336_one              195  66768    6259   5256    6178         432         5395         432          2
   int32_344_one              190  66256    6212   5243    6128         432         5354         432          2
   int32_352_one              186  66352    6220   5252    6156         432         5349         432          2
   int32_360_one              182  66384    6223   5257    6156         432         5354         432          2
   int32_368_one              178  66352    6220   5256    6156         443         5349         443          2
   int32_376_one              174  66256    6212   5250    6127         432         5354         432          2
   int32_384_one              170  66096    6196   5239    6127         432         5328         432          2
   int32_392_one              167  66656    6249   5254    6177         432         5377         432          2
   int32_400_one              163  66384    6223   5234    6156         432         5354         432          2
   int32_408_one              160  66048    6192   5240    6107         432         5341         432          2
   int32_416_one              157  66496    6234   5243    6156         432         5372         432          2
   int32_424_one              154  66048    6192   5242    6107         432         5341         432          2
   int32_432_one              151  66400    6225   5238    6156         432         5356         432          2
   int32_440_one              148  65840    6173   5229    6109         432         5307         432          2
   int32_448_one              146  66128    6200   5252    6130         432         5333         432          2
   int32_456_one              143  66368    6222   5237    6156         432         5351         432          2
   int32_464_one              141  66592    6243   5254    6177         432         5367         432          2
   int32_472_one              138  65824    6171   5232    6108         432         5305         432          2
   int32_480_one              136  65952    6183   5244    6108         432         5325         432          2
   int32_488_one              134  66064    6194   5252    6129         432         5323         432          2
   int32_496_one              132  66128    6200   5260    6128         432         5333         432          2
   int32_504_one              130  66176    6204   5264    6128         432         5341         432          2
   int32_512_one              127  66176    6204   5224    6128         432         5341         432          1
   int64_8_uniform           2048  24704    2316   1611    2357 miss    432         2041         432          2
   int64_16_uniform          2048  41088    3852   2635    3860 miss    432         3361         432          2
   int64_24_uniform          2048  57472    5388   3838    5381         432         4681         432          3
   int64_32_uniform          1984  71552    6708   5000    6679         432         5815         432          3
   int64_40_uniform          1587  70000    6562   5050    6536         432         5688         432          3
   int64_48_uniform          1322  68880    6458   5080    6453         432         5589         432          3
   int64_56_uniform          1133  68176    6392   5100    6373         432         5538         432          3
   int64_64_uniform           992  67584    6336   5122    6293         432         5504         432          2
   int64_72_uniform           881  67168    6297   5128    6273         432         5459         432          3
   int64_80_uniform           793  66832    6266   5138    6255         432         5428         432          3
   int64_88_uniform           721  66560    6240   5150    6215         432         5425         432          2
   int64_96_uniform           661  66336    6219   5150    6214         432         5389         432          2
   int64_104_uniform          610  66016    6189   5152    6169         432         5375         432          3
   int64_112_uniform          566  65792    6168   5148    6133         432         5361         432          3
   int64_120_uniform          529  65856    6174   5163    6172         432         5353         432          3
   int64_128_uniform          496  65600    6150   5162    6131         432         5330         432          2
   int64_136_uniform          466  65376    6129   5151    6113         443         5317         443          2
   int64_144_uniform          440  65248    6117   5155    6090         443         5314         443          3
   int64_152_uniform          417  65344    6126   5154    6109         432         5308         432          2
   int64_160_uniform          396  65072    6100   5148    6091         432         5288         432          2
   int64_168_uniform          377  65152    6108   5152    6090         432         5299         432          3
   int64_176_uniform          360  64928    6087   5154    6068         432         5282         432          2
   int64_184_uniform          345  65184    6111   5161    6092         432         5308         432          3
   int64_192_uniform          330  64816    6076   5154    6071         443         5267         443          3
   int64_200_uniform          317  65008    6094   5154    6070         432         5297         432          3
   int64_208_uniform          305  65008    6094   5152    6069         432         5296         432          2
   int64_216_uniform          293  64816    6076   5142    6068         432         5265         432          3
   int64_224_uniform          283  64880    6082   5149    6072         432         5279         432          2
   int64_232_uniform          273  64800    6075   5150    6071         432         5265         432          2
   int64_240_uniform          264  64544    6051   5147    6050         432         5244         432          2
   int64_248_uniform          256  64640    6060   5155    6049         432         5258         432          3
   int64_256_uniform          248  64608    6057   5156    6049         432         5253         432          2
   int64_264_uniform          240  64448    6042   5148    6027         432         5247         432          3
   int64_272_uniform          233  64720    6068   5148    6048         432         5270         432          3
   int64_280_uniform          226  64320    6030   5142    6027         432         5226         432          2
   int64_288_uniform          220  64368    6034   5139    6031         432         5237         432          3
   int64_296_uniform          214  64336    6032   5140    6030         432         5232         432          2
   int64_304_uniform          208  64192    6018   5136    5991         432         5229         432          2
   int64_312_uniform          203  64592    6055   5140    6050         432         5252         432          2
   int64_320_uniform          198  64288    6027   5137    6029 miss    432         5224         432          2
   int64_328_uniform          193  64544    6051   5130    6049         432         5243         432          2
   int64_336_uniform          188  64048    6004   5125    5989         432         5204         432          3
   int64_344_uniform          184  64160    6015   5130    5989         432         5222         432          3
   int64_352_uniform          180  64208    6020   5132    5989         432         5229         432          2
   int64_360_uniform          176  64192    6018   5137    5989         432         5227         432          3
   int64_368_uniform          172  64112    6010   5134    5988         432         5213         432          2
   int64_376_uniform          168  63968    5997   5116    5967         432         5211         432          3
   int64_384_uniform          165  64544    6051   5136    6047         432         5241         432          2
   int64_392_uniform          161  64288    6027   5108    6027         432         5221         432          3
   int64_400_uniform          158  63968    5997   5122    5967         443         5210         443          3
   int64_408_uniform          155  64400    6037   5122    6031         432         5242         432          3
   int64_416_uniform          152  63968    5997   5116    5971         432         5214         432          2
   int64_424_uniform          149  64336    6032   5119    6030         432         5232         432          3
   int64_432_uniform          146  63792    5980   5104    5971         432         5185         432          2
   int64_440_uniform          144  64064    6006   5120    5991         443         5208         443          3
   int64_448_uniform          141  64320    6030   5112    6030 miss    432         5229         432          2
   int64_456_uniform          139  64528    6050   5131    6050 miss    432         5242         432          3
   int64_464_uniform          136  63776    5979   5104    5970         432         5182         432          2
   int64_472_uniform          134  63920    5992   5114    5970         443         5206         443          3
   int64_480_uniform          132  64016    6002   5122    5990         432         5199         432          3
   int64_488_uniform          130  64096    6009   5130    5990         432         5213         432          3
   int64_496_uniform          128  64128    6012   5134    5990         432         5217         432          2
   int64_504_uniform          125  64144    6014   5094    5990         432         5220         432          3
   int64_512_uniform          124  64112    6010   5128    5989         432         5215         432          2
   mixed_8_uniform           2048  23424    2196   1464    2180        1317         2003        1317          4
   mixed_16_uniform          2048  43904    4116   3510    4465 miss    517         4098         997          5
   mixed_24_uniform          2048  60272    5650   5129    6102 miss    464         5687 miss    784          5
   mixed_32_uniform          1984  74432    6978   6165    7163 miss    485         6717         485          4
   mixed_40_uniform          1587  72416    6789   5735    6925 miss    464         6421         464          5
   mixed_48_uniform          1322  70752    6633   5411    6717 miss    453         6152         592          4
   mixed_56_uniform          1133  69712    6536   5201    6590 miss    443         6002         528          4
   mixed_64_uniform           992  69008    6470   5072    6534 miss    464         5915         539          4
   mixed_72_uniform           881  68464    6418   5026    6457 miss    453         5819         485          5
   mixed_80_uniform           793  67984    6374   5054    6419 miss    475         5756         485          5
   mixed_88_uniform           721  67744    6351   5100    6377 miss    464         5694         464          4
   mixed_96_uniform           661  67232    6303   5092    6334 miss    453         5649         517          4
   mixed_104_uniform          610  66912    6273   5104    6294 miss    443         5593         507          5
   mixed_112_uniform          566  66736    6257   5122    6277 miss    475         5577         475          4
   mixed_120_uniform          529  66688    6252   5141    6271 miss    443         5560         443          4
   mixed_128_uniform          496  66304    6216   5146    6231 miss    453         5519         453          4
   mixed_136_uniform          466  66096    6196   5137    6198 miss    443         5491         645          5
   mixed_144_uniform          440  65840    6173   5142    6169         443         5454         635          4
   mixed_152_uniform          417  65968    6184   5149    6191 miss    475         5461         475          4
   mixed_160_uniform          396  65744    6164   5144    6160         453         5425         453          4
   mixed_168_uniform          377  65744    6164   5164    6168 miss    464         5433         464          5
   mixed_176_uniform          360  65360    6128   5158    6093         443         5354         443          5
   mixed_184_uniform          345  65648    6155   5160    6109         432         5333         432          4
   mixed_192_uniform          330  65168    6110   5153    6050         432         5293         432          4
   mixed_200_uniform          317  65520    6142   5166    6095         432         5325         432          4
   mixed_208_uniform          305  65888    6177   5190    6108         432         5340         432          6
   mixed_216_uniform          293  64992    6093   5133    6030         432         5276         432          5
   mixed_224_uniform          283  64864    6081   5126    6016         432         5255         432          4
   mixed_232_uniform          273  65184    6111   5162    6040         432         5283         432          6
   mixed_240_uniform          264  64880    6082   5146    6016         432         5253         432          4
   mixed_248_uniform          256  65216    6114   5180    6041         432         5285         432          5
   mixed_256_uniform          248  64464    6044   5126    5978         432         5226         432          4
   mixed_264_uniform          240  64736    6069   5158    6001         432         5248         432          4
   mixed_272_uniform          233  65280    6120   5188    6046         432         5293         432          4
   mixed_280_uniform          226  64656    6062   5149    5990         432         5234         432          4
   mixed_288_uniform          220  65072    6100   5178    6038         432         5258         432          6
   mixed_296_uniform          214  64512    6048   5140    5982         432         5230         432          4
   mixed_304_uniform          208  64592    6055   5156    5992         432         5221         432          4
   mixed_312_uniform          203  64912    6086   5168    6020         432         5252         432          5
   mixed_320_uniform          198  64432    6040   5134    5965         432         5215         432          4
   mixed_328_uniform          193  64464    6044   5123    5971         432         5220         432          5
   mixed_336_uniform          188  64512    6048   5150    5977         432         5227         432          4
   mixed_344_uniform          184  64144    6014   5112    5949         432         5189         432          3
   mixed_352_uniform          180  64832    6078   5166    6028         432         5236         432          4
   mixed_360_uniform          176  64816    6076   5172    6027         432         5234         432          3
   mixed_368_uniform          172  64784    6073   5176    6027         432         5229         432          5
   mixed_376_uniform          168  64704    6066   5160    5998         432         5236         432          4
   mixed_384_uniform          165  64512    6048   5139    5980         432         5225         432          6
   mixed_392_uniform          161  64480    6045   5128    5975         432         5220         432          4
   mixed_400_uniform          158  63952    5996   5108    5936         432         5180         432          4
   mixed_408_uniform          155  64784    6073   5166    6020         432         5231         432          3
   mixed_416_uniform          152  63792    5980   5087    5935         432         5154         432          3
   mixed_424_uniform          149  64176    6016   5116    5954         432         5195         432          4
   mixed_432_uniform          146  63664    5969   5082    5910         432         5154         432          4
   mixed_440_uniform          144  63424    5946   5056    5891         432         5136         432          5
   mixed_448_uniform          141  63776    5979   5078    5934         432         5151         432          4
   mixed_456_uniform          139  64768    6072   5164    6026         432         5253         432          3
   mixed_464_uniform          136  65104    6104   5198    6060         432         5267         432          4
   mixed_472_uniform          134  63872    5988   5100    5938         432         5171         432          4
   mixed_480_uniform          132  65216    6114   5204    6059         432         5284         432          3
   mixed_488_uniform          130  64304    6028   5137    5979         432         5198         432          4
   mixed_496_uniform          128  64368    6034   5152    5982         432         5210         432          4
   mixed_504_uniform          125  63280    5932   5050    5897         432         5117         432          4
   mixed_512_uniform          124  64080    6008   5117    5961         432         5182         432          3
   string_8_one              2048  28816    2702   2302    3122 miss   1179         2922 miss   1232          3
   string_16_one             2048  46896    4396   4163    4914 miss    453         4597 miss   1019          3
   string_24_one             2048  62432    5853   5413    6197 miss    496         5846         539          3
   string_32_one             1919  74160    6952   6051    7005 miss    464         6478         464          3
   string_40_one             1535  72032    6753   5672    6745         432         6018         432          3
   string_48_one             1279  70128    6574   5351    6544         432         5702         432          3
   string_56_one             1096  68688    6440   5128    6382         432         5569         432          4
   string_64_one              959  67584    6336   4958    6288         432         5492         432          3
   string_72_one              853  66960    6278   4817    6212         432         5430         432          5
   string_80_one              767  67120    6292   4834    6231         432         5432         432          3
   string_88_one              697  65968    6184   4790    6121         432         5349         432          4
   string_96_one              682  69776    6542   5110    6469         432         5652         432          6
   string_104_one             590  65184    6111   4808    6042         432         5282         432          5
   string_112_one             548  65152    6108   4836    6042         432         5275         432          5
   string_120_one             546  68688    6440   5122    6374         432         5555         432          4
   string_128_one             479  65152    6108   4886    6038         432         5273         432          6
   string_136_one             450  64672    6063   4868    5996         432         5236         432          4
   string_144_one             426  64448    6042   4868    5973         432         5220         432          5
   string_152_one             404  64448    6042   4884    5972         432         5220         432          4
   string_160_one             383  63968    5997   4862    5922         432         5182         432          5
   string_168_one             365  63888    5990   4866    5919         432         5169         432          4
   string_176_one             348  63520    5955   4851    5897         432         5131         432          3
   string_184_one             356  67456    6324   5162    6250         432         5454         432          4
   string_192_one             319  64848    6080   4980    6017         432         5240         432          4
   string_200_one             306  63152    5920   4852    5848         432         5111         432          4
   string_208_one             315  67120    6292   5166    6229         432         5420         432          3
   string_216_one             284  63344    5938   4884    5872         432         5120         432          3
   string_224_one             273  64016    6002   4944    5944         432         5167         432          3
   string_232_one             264  63344    5938   4898    5874         432         5120         432          3
   string_240_one             255  63312    5936   4902    5876         432         5114         432          3
   string_248_one             264  66912    6273   5186    6204         432         5405         432          4
   string_256_one             255  67200    6300   5216    6228         432         5431         432          3
   string_264_one             232  63568    5960   4940    5897         432         5135         432          4
   string_272_one             240  66336    6219   5158    6160         432         5354         432          4
   string_280_one             219  63104    5916   4913    5845         432         5101         432          4
   string_288_one             227  66816    6264   5206    6184         432         5411         432          4
   string_296_one             207  63216    5926   4931    5850         432         5118         432          4
   string_304_one             201  63728    5974   4974    5899         432         5159         432          4
   string_312_one             196  63248    5930   4941    5874         432         5102         432          3
   string_320_one             204  66208    6207   5174    6132         432         5353         432          3
   string_328_one             186  63008    5907   4928    5846         432         5084         432          3
   string_336_one             182  62960    5902   4926    5831         432         5097         432          3
   string_344_one             190  66128    6200   5176    6131         432         5340         432          3
   string_352_one             186  66672    6250   5224    6180         432         5386         432          4
   string_360_one             170  62720    5880   4916    5814         432         5079         432          4
   string_368_one             166  63056    5912   4946    5844         432         5091         432          6
   string_376_one             163  63088    5914   4953    5845         443         5096         443          4
   string_384_one             170  66704    6254   5237    6180         432         5390         432          4
   string_392_one             156  61968    5810   4867    5753         432         4998         432          3
   string_400_one             152  62736    5882   4932    5824         432         5060         432          3
   string_408_one             160  66640    6248   5240    6179         432         5380         432          4
   string_416_one             157  65552    6146   5154    6086         432         5287         432          3
   string_424_one             154  66480    6232   5231    6157         432         5374         432          4
   string_432_one             151  64816    6076   5100    6014         432         5230         432          3
   string_440_one             148  66448    6230   5234    6156         432         5369         432          4
   string_448_one             136  62112    5823   4893    5754         432         5021         432          4
   string_456_one             143  64144    6014   5052    5945         432         5184         432          3
   string_464_one             141  66224    6208   5218    6130         432         5354         432          4
   string_472_one             129  62976    5904   4966    5831         432         5099         432          3
   string_480_one             127  62736    5882   4951    5825         432         5060         432          4
   string_488_one             134  66064    6194   5212    6129         432         5328         432          3
   string_496_one             132  65888    6177   5200    6109         432         5319         432          3
   string_504_one             121  63024    5908   4976    5845         432         5084         432          5
   string_512_one             127  64832    6078   5120    6016         432         5231         432          3
   width_8_one               2048  24704    2316   1544    2292        1200         2106        1317          1
   width_8_uniform           2048  24704    2316   1544    2292        1200         2106        1317          6
   width_8_rr2               2048  24704    2316   1544    2292        1211         2106        1328          4
   width_8_rr4               2048  24704    2316   1544    2292        1200         2106        1317          1
   width_8_rr8               2048  24704    2316   1544    2292        1200         2106        1317          1
   width_8_hot               2048  24704    2316   1544    2292        1200         2106        1317          3
   width_16_one              2048  41088    3852   2568    3813         432         3320         432          1
   width_16_uniform          2048  41088    3852   2568    3813         432         3320         432          4
   width_16_rr2              2048  41088    3852   2568    3813         443         3320         443          4
   width_16_rr4              2048  41088    3852   2568    3813         432         3320         432          3
   width_16_rr8              2048  41088    3852   2568    3813         432         3320         432          1
   width_16_hot              2048  41088    3852   2568    3813         432         3320         432          3
   width_32_one              1984  70080    6570   4916    6482         432         5661         432          1
   width_32_uniform          1984  70080    6570   5080    6482         432         5661         432          4
   width_32_rr2              1984  70080    6570   4917    6482         432         5661         432          3
   width_32_rr4              1984  70080    6570   4918    6482         432         5661         432          4
   width_32_rr8              1984  70080    6570   4920    6482         432         5661         432          2
   width_32_hot              1984  70080    6570   4956    6482         432         5661         432          3
   width_64_one               992  68960    6465   4924    6650 miss    464         5940         869          2
   width_64_uniform           992  68864    6456   5064    6651 miss    507         5914         656          5
   width_64_rr2               992  68960    6465   4924    6650 miss    464         5940         869          3
   width_64_rr4               992  68960    6465   4924    6650 miss    464         5940         869          4
   width_64_rr8               992  68960    6465   4924    6650 miss    464         5940         869          4
   width_64_hot               992  68976    6466   4933    6657 miss    485         5947         912          4
   width_128_one              496  67216    6302   4954    6435 miss    453         5809         560          3
   width_128_uniform          496  67232    6303   5052    6416 miss    464         5796         635          4
   width_128_rr2              496  67216    6302   4954    6435 miss    453         5809         560          3
   width_128_rr4              496  67216    6302   4954    6435 miss    453         5809         560          4
   width_128_rr8              496  67216    6302   4954    6435 miss    453         5809         560          4
   width_128_hot              496  67248    6304   4969    6440 miss    453         5818         656          4
   width_256_one              248  65408    6132   5012    6082         432         5311         432          2
   width_256_uniform          248  65712    6160   5152    6179 miss    443         5382         443          4
   width_256_rr2              248  65408    6132   5014    6082         432         5311         432          3
   width_256_rr4              248  65408    6132   5016    6082         432         5311         432          3
   width_256_rr8              248  65408    6132   5018    6082         432         5311         432          3
   width_256_hot              248  65296    6122   5033    6077         432         5293         432          3
   width_512_one              124  65232    6116   5042    6066         432         5304         432          3
   width_512_uniform          124  65408    6132   5120    6135 miss    432         5354         432          3
   width_512_rr2              124  65232    6116   5043    6066         432         5304         432          3
   width_512_rr4              124  65232    6116   5044    6066         432         5304         432          3
   width_512_rr8              124  65232    6116   5047    6066         432         5304         432          3
   width_512_hot              124  65200    6112   5056    6077         453         5298         453          3
   314 workloads, 48 with a miss

Latency budget
--------------

.. list-table::
   :header-rows: 1

   * - Part
     - ns
     - Source
   * - ingress deframing, CRC and FIFO crossing
     - 100
     - assumed
   * - queued core work behind the last word
     - 1,003
     - work gate, 94 cycles
   * - slices the gate has not yet seen
     - 85
     - work gate, 8 cycles (see "Link protocol", "Work gate")
   * - crossbar, bank queue and RMW pipeline
     - 150
     - assumed
   * - seal, first staging read, egress FIFO, framing and gearing
     - 150
     - assumed
   * - total
     - 1,488
     -

The model measures from the batch's last word entering the ingress FIFO, or
from the end of the previous batch's egress where that is later, to the
retirement of the batch's last staging write, and adds the three assumed
parts. The worst latency in the tables, apart from the misses below, is
1,317 ns at 6 units and 1,328 ns at 8 units.

The registers at the unit boundaries of the egress side (see "Egress",
section Unit boundaries) add the cycles below. None of them lies on the path
from a batch's last word to its first block, so the parts above do not change.
The grant and the drop readiness are formed from the next state of batch
control and keep their cycle, and a sweep still frees its half
``sweep_top`` + 4 cycles after batch control starts it.

.. list-table:: Cycles added at the egress side's unit boundaries
   :header-rows: 1

   * - Path
     - Cycles
     - Where it shows
   * - parser's drop of a batch that batch control dropped for oversize
     - 2
     - oversize batches, which send no block
   * - grant to the clear of the half's block table
     - 1
     - none, the first table write comes a cycle later
   * - chunk take to the half's written flag
     - 1
     - none, the flag is read after a settle of 4 cycles
   * - staging reads idle to the FIFO flush acknowledge and the release of
       an aborted half
     - 1
     - tx reset only
   * - log sources to the event log
     - 1
     - register reads of the log
   * - ``next_batch`` to the receiver crossing
     - 1
     - none, the value is held under a handshake of several cycles
   * - end of a sweep after reset, and of a sweep with a top of 0
     - -1
     - the first grant after a core reset

A batch whose rows are prefixes only has no work before its last word that
the gate could hold back, and all of its slices follow the prefix sum. The
egress follows such a batch as its rows land (see "Egress"). Its latency
then has the parts below, measured for ``header_only_p1`` in the run record
of the followed egress. The two parts marked about are the rest of the
measured total, split as in "Egress".

.. list-table:: First block of a followed batch (header_only_p1)
   :header-rows: 1

   * - Part
     - ns
   * - last input word at the pins to ``rows_done``
     - about 455
   * - prefix sum over 64 groups and block table, to ``bases_valid``
     - 789
   * - commit and take of the job
     - 21
   * - first slices through the scatter lanes, crossbar and landing, release
       and watermark
     - 256
   * - slices until 4 words of the first block can be read
     - 53
   * - crossbar hold, reads and read pipeline to the egress FIFO
     - 139
   * - first frame of 8 words to the header word at the pins
     - about 130
   * - total
     - 1,843

The margin is 157 ns, and 212 ns for ``header_only_p2``. A batch whose first
block starts late gains nothing from following it. With 256 partitions the
first frame of 8 words spans the first three blocks, each complete only with
its last row, which may lie anywhere in the batch, and the 256 block table
entries drain for 2.1 us before the take (``header_only_p256``, 8,965 ns).
A prefix of S slices completes every row in its last pass only, so the first
word lands after (S - 1) / S of the slice phase. ``header_only_nulls_p3``
(64 rows of 3 slices) misses at 2,283 ns for that reason, and so would any
larger batch of two or more slices a row.

The holds cost the slices a crossbar cycle for every two words read and four
cycles for each hold. In ``header_only_p1`` the slice phase, from the take
to ``batch_end``, grows from 512 cycles to about 855, and the case ends
0.68 us later in simulated time than with the egress at the seal, whose
reads came after the slices but ran at two words a cycle with no hold. A
followed batch of narrow columns
holds the crossbar only for the few slices after its commit, and the short
narrow cases ended as before. No full-length rate run covers the cost.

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

What the model leaves out: the RTL's exact pipeline depths (the fixed
latency parts are assumed), the egress watermark, frames lost on the link,
resets, and the egress credit, which is taken as always granted. The prefix
sum is taken as ``ceil(P / 4) + 4`` cycles. A prefix sum of a fixed 64 cycles
adds up to 60 cycles to batches with few partitions. The model also leaves out
the core's hold of a batch's first row group while the block table entries of
the batch before are queued, which lasts up to 256 cycles after a readout
with 256 occupied partitions. It reaches a batch only when the batch before
ends within about 256 cycles of its readout, which no rate workload does, since
each batch of 2,048 rows or 64 KiB takes longer from its readout to its end.
