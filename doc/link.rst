Link
====

Both links move one 64-bit word per sclk cycle (150 MHz), four bits per lane
in each cycle on 16 LVDS lanes at 600 Mb/s. The receiver recovers the word
stream from the forwarded clock, trains each lane, finds the frames and writes
the payload of every good data frame into the ingress FIFO. The transmitter
reads whole frames from the egress FIFO and sends them with their header and
CRC word. The ECP5 primitives are instantiated only in ``rx_gearing`` and
``tx_gearing``, and everything behind them is plain RTL.

Gearing
-------

In the receiver the forwarded clock drives ECLKSYNCB directly to form rx_eclk,
and CLKDIVF divides rx_eclk by 2 into rx_sclk. Each data lane passes through
a DELAYF and an IDDRX2F, which returns four bits per rx_sclk cycle with Q0 the
oldest, and ``word[4*L + k]`` is Qk of lane L. The data arrive edge aligned
with the clock, so the centre of each eye lies about half a bit (833 ps, about
33 taps) after the clock edge. The eye search on each lane finds it.

A DLLDELD locked by a DDRDLLA would shift the forwarded clock by a quarter
period into the middle of the eye. nextpnr-ecp5 0.11.1 has no DLLDELD cell and
cannot route a DELAYF output into ECLKSYNCB, so that shift is not made. The
DELAYF range of 128 taps of about 25 ps covers close to two bits, which leaves
room for the half-bit offset together with the lane skew ("I/O budgets").

In the transmitter an EHXPLLL multiplies the 25 MHz reference by 12 (VCO
600 MHz, CLKOP divided by 2) into tx_eclk. Lanes 0 to 6 sit in bank 2 and the
forwarded clock and lanes 7 to 15 in bank 3. The PLL output enters
ECLKBRIDGECS ahead of the ECLKSYNCB, because nextpnr-ecp5 routes the bridge
only from a PLL, and the one bridged edge clock then serves the IOLOGIC of
both banks. CLKDIVF gives tx_sclk. Each lane has an ODDRX2F that sends D0
first. The forwarded clock is an ODDRX2F fed with 1, 0, 1, 0, so its edges
coincide with the data edges.

Each IDDRX2F output feeds only a register in rx_sclk, which drives
``word``. The received word therefore reaches ``link_rx`` one rx_sclk cycle
after the IDDRX2F presents it, so the route from bank 6 and the trainer's
logic fall in separate cycles. The transmitter's word goes to the ODDRX2F
inputs from the output register of ``link_tx`` without a further stage.

Each wrapper runs a start-up sequence in core_clk. The transmitter waits for
the PLL to lock. Both then stop the edge clock, release CLKDIVF, restart the
edge clock and release the gearing reset, so that sclk starts in a known
phase of eclk. Loss of PLL lock restarts the transmitter's sequence, and a
lost forwarded clock restarts the receiver's (``restart``). ``domain_rst``
holds the IDDRX2F or ODDRX2F in reset, and in the transmitter this holds
tx_clk and tx_data low.

Every IOLOGIC has a reset register of its own in sclk (16 in the receiver,
17 in the transmitter with the forwarded clock), so that no single reset net
runs to every IOLOGIC of a bank. A register is set at once while the
start-up sequence is not complete, which the core_clk register ``starting``
signals, and otherwise follows ``domain_rst`` one sclk cycle later. The
registers are written by processes of their own with the ``keep``
attribute, because yosys would otherwise merge them into one.

.. list-table:: rx_gearing and tx_gearing ports
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - ``rx_clk``, ``rx_data[15:0]``
     - pins
     - forwarded clock and lanes, from the LVDS input buffers
   * - ``ref_clk``
     - pin
     - 25 MHz reference of the tx PLL
   * - ``control_clk``, ``control_rst``
     - core_clk
     - start-up sequence
   * - ``restart``
     - core_clk
     - restart the receiver's sequence after a lost clock (receiver only)
   * - ``domain_rst``
     - asynchronous
     - hold the gearing in reset with its domain
   * - ``ready``
     - core_clk
     - sequence complete, sclk running
   * - ``sclk``
     - \-
     - rx_sclk or tx_sclk
   * - ``word[63:0]``
     - sclk
     - link word, received (registered) or to send
   * - ``delay_load_n``, ``delay_move``, ``align_word`` (16 each)
     - rx_sclk
     - DELAYF load and step, IDDRX2F ALIGNWD, one bit per lane
   * - ``tx_clk``, ``tx_data[15:0]``
     - pins
     - to the LVDS output buffers

nextpnr-ecp5 places and routes every primitive used here (IOLOGIC in IDDRX2F
and ODDRX2F mode, DELAYF, ECLKSYNCB, CLKDIVF, ECLKBRIDGECS, EHXPLLL) on the
balls of the pin table. Their behavioural models for simulation are in
``sim/ecp5``. The IDDRX2F model draws a random bit when the data change within
60 ps of a sampling edge, so that the eye search sees real eye edges, and the
DELAYF model delays every edge on its own, so that pulses shorter than the
delay survive.

Training
--------

``lane_trainer`` trains all 16 lanes. It first scans the eye. Every DELAYF
is loaded to tap 0 and stepped through all 128 taps. At each tap the trainer
waits 16 cycles and then watches the lanes for 128 cycles. A tap is good on a
lane when the lane showed a run of 48 equal nibbles that are a rotation of
the training nibble. The far end sends 63 training words in every burst of
64, so a good tap sees such a run in any window of 128 cycles as long as no
more than 65 cycles of frames lie between bursts. Each lane keeps the widest
run of its good taps (the later one of two equally wide runs) and the centre
of that run, which for a run of n taps lies (n - 1)/2 taps, rounded down,
below its last tap. A scan takes about 19,000 cycles (126 us). A lane
registers each nibble together with whether it repeats the one before, and
judges it from those registers a cycle after it arrives. The run lengths
that end a lane's alignment steps (3, 8 and 15) and the end of each step of
the return are registered a cycle ahead, and simulation assertions check
each flag against the count it stands for.

The scan and the return to the centre take the same cycles on every lane, so
one sequencer times them for all lanes. After the scan it loads every DELAYF
to tap 0 again and steps all lanes together, and each lane stops following
the steps, and starts its word alignment, once it has reached its centre.
Every lane's delay controls and its cycle of leaving are those that a
trainer of its own would give.

Each lane then aligns its word boundary. It waits for a one-hot nibble
repeated eight times (nine equal nibbles) and, unless that nibble is
``4'b0001``, pulses ALIGNWD, which moves the boundary by one bit, and tries
again. A lane that finds no good tap or needs
more than seven slips fails.

When all 16 lanes are aligned, the receiver deskews them by the marker word.
The first lane to show the marker nibble ``4'b0011`` starts a window of three
more words, in which every other lane must show it too. Each lane is then
delayed by up to three words, so that all lanes show the marker in the latest
lane's word. The next marker must come out whole within five words of its
first nibble, one of them the register after the deskew. The marker
nibbles are registered before the search looks at them, so the search acts
on every lane one cycle late, which leaves the deskew unchanged. Eight failed
attempts, or a failed lane, restart the training of all lanes. The receiver is aligned once the deskewed marker is seen, and
trained once it has accepted a good frame of any kind. An aligned receiver
that accepts no good frame within 600 rx_sclk cycles (4 us) restarts the
training of all lanes, because a lane aligned one bit off passes the deskew
but no frame header.

Receiving frames
----------------

The deskewed word is registered, and the header check is computed one cycle
ahead of the frame state machine, which sees each word together with a
registered flag that says it is a valid header: magic ``4'hA``, a good CRC-8,
a type other than 3 and a length allowed for the type. The comparisons of the
sent count, epoch and sequences are made in the same stage, and so is the
data term of the CRC-32, which is linear in its inputs. After a header the
receiver counts its payload words, runs the CRC-32 over header and payload, and compares the CRC word
with the running value and its complement. While hunting, any other word is
skipped. A word with the magic that directly follows a check word but is not
a valid header is an illegal header. Its flag (magic without a valid header)
is registered in the header stage beside the valid flag. It counts as a bad frame, like a failing
check word, and raises ``header_error``. A notice frame is read to its end,
discarded and also raises ``header_error``. Status that follows the check
word (``trained``, the far end's fields and the bad-frame count) is updated a
cycle after it.

The payload of a data frame is written into the ingress FIFO as it arrives.
The good CRC word commits it, and a bad one rolls it back, so bad frames never
reach the core. The pair tags are set on the odd word of each pair: first on
the first pair of a frame with the first flag, last on the last pair of a
frame with the last flag, and on the last pair of every frame the credit
units it used.

Every header carries the sender's count of units sent before it. The receiver
keeps the count it expects next (the header's count plus the units of the
frame) and finds a lost frame when a header of the same host epoch carries
another count. Frames whose epoch is not the card epoch (``card_epoch``) are
discarded and end the batch in progress without a marker. The first header of
a new host epoch sets the expected count without a loss and restarts the
count of units received.

The marker rules are those of the link protocol chapter (section "Abort
markers"). A marker carries a batch number m and means that batch m and every
batch below it are finished. The receiver keeps ``rx_next``, which follows
``rx_next_start`` from reset until the first check word, writes a marker only when m + 1 is one to three
ahead of it, and then sets ``rx_next`` to m + 1. These cases end the batch in
progress n with a marker for n (reason 1):

* the header of a data frame shows a lost frame;
* a data frame does not continue the batch (its first flag is set, or its
  sequence differs) or has no room in the FIFO;
* the batch's frame fails its CRC word;
* a good idle frame shows a lost frame.

A data frame with its first flag set starts a new batch. Any other data frame
that does not continue the batch in progress is discarded, and when its CRC
word is good it is followed by a marker for its own sequence. A good idle
frame while no batch is in progress is followed by a marker for its sequence
minus one. The last frame of a batch sets ``rx_next`` to the batch plus one.

A data frame whose image format is not 1 is never taken. When it continues the
batch in progress, the marker that ends that batch carries reason 2, and when
it is a first frame, so does the marker for its own sequence. A first frame
whose batch header gives another sequence (payload word 0, bits 47:32) than
the frame is rolled back at its check word and followed by a marker for the
frame's sequence with reason 3, or with reason 2 when header byte 0 is not 1.
A data frame is taken only when the FIFO has room for its payload and three
markers (6 words).

The protocol takes header fields only from frames whose CRC word is good.
The one exception here is the marker that ends the batch in progress at a
data header, which must reach the FIFO ahead of the frame's own words. It is
decided on a header whose CRC-8 is good.

An abort marker is one pair with the abort tag set and m and the reason in
``data[23:0]``. It is written at a frame boundary, where the FIFO holds no
uncommitted word, and is committed at once. A marker found at a header is
written with the header. Markers and ``rx_next`` updates that depend on a
check word follow it a cycle later, together with the rollback of a failed
frame, from candidates registered at the check word. A header in that cycle
never needs a marker of its own, since the batch is then either closed or
continuing. All FIFO operations leave ``link_rx`` through one register
stage, so they keep their order.

.. list-table:: link_rx outputs to the core side
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``far_update``
     - pulse after each good frame
   * - ``far_epoch``, ``far_grant``, ``far_trained``, ``far_format``
     - fields of the last good header
   * - ``far_sent``, ``far_received``
     - sent field S of the last good header of the card epoch, and the units
       received R before that frame was counted
   * - ``card_epoch``, ``rx_next_start`` (inputs)
     - card epoch, and the batch number that ``rx_next`` follows from reset
       until the first check word, because the value crosses from core_clk
       through a holder that restarts with the rx domain
   * - ``aligned``, ``trained``
     - lanes deskewed, good frame accepted
   * - ``frame_good``, ``frame_bad``, ``frame_lost``, ``overflow``
     - one pulse per event
   * - ``header_error``
     - pulse for an illegal header or a notice frame
   * - ``lane_failed``
     - three consecutive bad frames (failing check word or illegal header),
       held until reset
   * - ``good_toggle``
     - changes after each good frame, for the 4 us timer in core_clk

Ingress FIFO
------------

The ingress FIFO holds 1,024 words in two banks of even and odd words, each
512 x 72 in two EBR, so 4 EBR in all. It is written one word per rx_sclk
cycle and read as ``ingress_pair_t`` in core_clk, one pair per cycle with the
first pair falling through. The write side keeps a working pointer and a
committed pointer. ``commit`` copies the working pointer, ``rollback``
returns to the committed one, and ``marker`` writes a whole pair at the
committed pointer (after the rollback of the same cycle) and commits it. Only
the committed pointer crosses to the read side, as a Gray count of pairs. The
read pointer crosses back as a Gray count, and ``space`` gives the free words
seen from the working pointer.

On the read side the fetch compares the Gray code of the read pointer, which
is kept beside the binary pointer, with the synchronized write pointer, so a
pair can be fetched in the cycle after its Gray code has been synchronized
and the write pointer is never decoded there. A fetched pair is placed in the
first of two output registers that is free, which are read in turn, and the
next pair is fetched behind it. The fetch and the placing therefore depend
only on registers and never on ``pair_ready``, which comes from a register of
the front end's input slots (see "Batch path", section Unit boundaries) and only
moves the read slot. A pair committed by the write side reaches the output
register about 50 ns later (one rx_sclk cycle for the Gray code, two
synchronizer cycles, the fetch and the output register), and the front end's
input slot a cycle after that, within the 100 ns assumed for the crossing in
"Rate and latency budget". The FIFO
gives one pair a cycle while the core takes every cycle.

Transmitting frames
-------------------

The egress FIFO cuts the ``egress_word_t`` stream into frames on its write
side. A data frame ends at a word with ``last`` set or at its 64th word, and
a notice frame at a word with ``last`` set or at its eighth word. The first
data frame of a batch (the one that starts with a ``first`` word) already ends
at its second word, the first block's header and the block's first word. A
frame leaves only once it is closed, and the builder needs 32 core cycles
(0.34 us) to write 64 words, so the short first frame keeps them out of the
first-block latency, and the header waits only for the block's first word to
be readable. It costs one frame header, one check word and at most one credit
unit a batch. A batch's data must end with
a ``last`` word before its notice. Each closed frame is
described in a descriptor queue (32 entries in LUT RAM) with its type, flags,
length, sequence and the units sent before it, which the write side counts as
it closes data frames. The words are held in two banks of 512 x 64 (4 EBR).
The words of a frame are written before its descriptor, so the transmitter
only sees frames that are complete. A descriptor is written into the LUT RAM
a cycle after its frame closes, on the edge that registers the Gray code of
the descriptor pointer, so the read side, which sees that code through its
synchronizer, never reads an entry before it has landed. On the read side the words are fetched
ahead into a queue of four, so that no block RAM output feeds the
transmitter's logic, and ``words_ready`` gives the number queued. The head of
the queue is a register that drives ``word_data``. The words behind it wait
in LUT RAM, and a word that arrives while the head is free and no word waits
goes straight to the head, so a word reaches ``word_data`` in the same cycle
as it would through a queue of registers. The fetch compares a Gray copy of
the fetch pointer with the synchronized write pointer, which is therefore
never decoded.

.. list-table:: egress_fifo ports
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - ``write[1:0]``, ``write_word[2]``
     - core_clk
     - up to two entries a cycle, ``write[1]`` only with ``write[0]``
   * - ``almost_full``
     - core_clk
     - registered, nothing may be written while it is high, see below
   * - ``flush``, ``flushing``
     - core_clk
     - flush request and its progress, see Flush
   * - ``units_restart``, ``units_written``
     - core_clk
     - count of data frame units cut so far, cleared only while flushing
   * - ``read_hold``, ``start_sent``
     - tx_sclk
     - read side flushing, unit count held by the write side at the flush
   * - ``frame_valid``, ``frame_notice``, ``frame_first``, ``frame_last``,
       ``frame_length``, ``frame_sequence``, ``frame_sent``
     - tx_sclk
     - descriptor of the next complete frame
   * - ``frame_take``
     - tx_sclk
     - descriptor taken
   * - ``words_ready``, ``word_data``, ``word_read``
     - tx_sclk
     - queued words, the oldest of them, and its removal, allowed only while
       ``words_ready`` is nonzero

``almost_full`` is high in a core_clk cycle when, two cycles before, more
than 1,020 words or more than 28 frame descriptors were held, counting each
word from its write until the read side's fetch of it has crossed back, and
each descriptor until it is loaded as the head. Up to two words a cycle can be
written in the two cycles it takes to rise, so the 1,024 words are never
exceeded. The read side fetches up to four words ahead into its queue, so
with the reader stopped the FIFO accepts up to 1,028 words before it holds
off the builder.

The transmitter plans each frame while the previous one ends, in the last two
payload words, in the CRC word or in a gap cycle, and keeps the planned header
with its CRC-8 in a register. Frames therefore follow back to back. It
chooses, in order:

#. while the far end reports untrained, or after a tx reset until the far end
   has reported untrained once (at most 10 us), a training burst and an idle
   frame in turn;
#. the next frame of the egress FIFO, except that a notice waits while
   another notice frame is planned or on the line, and until that notice's
   confirmation has crossed (``notice_busy``). The crossing takes one
   confirmation at a time and ``notice_busy`` rises two cycles after the
   check word, so two notices sent back to back would otherwise lose the
   second confirmation and leave its record unfreed. The frame starts once the FIFO queue holds its first three words (or all of a
   shorter frame), after which the queue keeps pace with one word a cycle;
#. an idle frame when 140 cycles have passed since the last header or when
   the epoch, grant or trained value to send has changed.

A change of the epoch, the grant or the receiver state reaches the line in the
header of the first frame planned after it. With nothing planned or on the
line, the transmitter plans an idle frame for the change at once, and its
header is on ``tx_word`` within 8 tx_sclk cycles of the change at the
transmitter's input (5 cycles as built). A frame already planned or on the
line goes out first, so during a data frame the change rides in the header of
the next frame, which follows the check word.

The sequence field of a notice frame carries its batch number, and that of an
idle frame ``notice_next``, the number after the last notice frame sent. An
idle frame planned while a notice frame is on the line carries that notice's
number. ``notice_next`` is loaded from ``notice_start`` at reset and at a
flush, and is held for the core side as a level.

A zero word is sent in a cycle with nothing planned. Each header carries the
epoch, grant and receiver state from core_clk as they stand when the frame is
planned, and the count of units sent before it, which is the descriptor's count for a data frame and the count
after the last data frame started for any other frame. After each notice
frame ``notice_sent`` pulses with the sequence from its first word.

A frame on the line when the FIFO is flushed from the core side (a core reset
or the ``flush`` input) still runs to the length given in its header, because
the far end finds the check word by that length. From the first cycle of the
flush the transmitter reads no more words from the FIFO, whose queue no longer
holds them, so the payload words after that point carry no defined data, and
the check word fails. A notice frame cut in this way raises no
``notice_sent``. The unit count then restarts from the value the write side
held at the flush (``start_sent``). The host discards the frame as it does any
frame with a failing check word.

Flush
-----

Both FIFOs are flushed from both sides under one handshake
(``flush_handshake``). Side a is the core_clk side, side b the rx_sclk or
tx_sclk side. Side a starts on its ``flush`` input or its reset, side b on its
reset. Side a then holds its pointers at zero and raises a request, side b
holds its own pointers at zero and acknowledges once it has seen the request
for two cycles, and side a lets go and accepts nothing until the acknowledge
has fallen again. While the rx clock is stopped side a stays in hold, since
side b cannot acknowledge. ``flushing`` is high on the core side throughout.
The unit count of the egress FIFO is held while it is flushed, and
``units_restart`` clears it only then.

Failure detection
-----------------

``link_monitor`` runs in core_clk. The rx_sclk activity toggle changes every
eighth rx_sclk cycle. The monitor holds the rx domain in reset (``rx_reset``)
until rx_sclk has run for 94 cycles, then lets it train. It reports a failure
and resets the rx domain when:

* the toggle has not changed for 94 cycles (``failure_clock``), after which
  the reset lasts until rx_sclk has run for 94 cycles and the gearing
  sequence is restarted;
* ``lane_failed`` is set, or the link is up and no good frame has arrived for
  375 cycles (``failure_lane``), after which the reset lasts 16 cycles.

While another source holds the rx domain in reset (CONTROL rx_reset, for
example), the monitor reports nothing and waits for the link to train again.

The rx domain reset combines ``rx_reset``, the core reset, any soft reset and
``ready`` of the receiver gearing. It asserts at once through ``reset_sync``,
even while rx_sclk is stopped, and releases on the third rx_sclk edge after
the request has gone, before the top level's count of 16 cycles.

The rx and tx domain resets (``rx_rst``, ``tx_rst``) drive only a register
for each unit of their domain (``reset_tree``), and those registers reset the
units. Each register is set at once with the domain reset and released one
cycle after it, so every unit of a link domain is held one cycle longer
than the domain reset. The registers are kept apart in synthesis,
so that the placer can put each one beside its unit and the long route from
the reset generator ends at a flip-flop.

.. list-table:: Reset registers of the link domains
   :header-rows: 1

   * - Domain
     - Registers for
   * - rx
     - gearing, ``link_rx``, ingress FIFO write side, credit control, core
       status counters, lane status, register block, link monitor, the
       trained flag of the card's headers
   * - tx
     - gearing, ``link_tx``, egress FIFO read side, the crossings of grant,
       trained bits and notice start, the notice crossing's reset, register
       block

The gearing's own reset registers follow their domain's register, so the
IDDRX2F and ODDRX2F leave reset one cycle after the rest of the domain.
Inside ``link_rx`` the trainer and the deskew search take their reset from a
further register, set from the receiver's reset or a retrain request. They
enter and leave a reset one cycle after the rest of the receiver, and a
retrain holds them for two cycles.

Clock crossings
---------------

Every crossing uses one of these primitives. The bound in the last column is
the routed delay from the source flip-flop to the first destination
flip-flop, which must be checked in the routed timing report because nextpnr
does not honour false paths.

.. list-table::
   :header-rows: 1

   * - Primitive
     - Use
     - Path to bound
     - Bound
   * - ``sync_bit``
     - single levels
     - source flip-flop to first stage
     - shorter of the two periods
   * - ``cdc_value``
     - a value sampled and held until acknowledged
     - held register to destination register, and request to first stage
     - shorter of the two periods
   * - ``cdc_event``
     - one event with data at a time (notice confirmation)
     - as ``cdc_value``
     - shorter of the two periods
   * - ``flush_handshake``
     - FIFO flush
     - request and acknowledge to first stage
     - shorter of the two periods
   * - FIFO Gray pointers
     - ingress committed and read pointers, egress descriptor and read
       pointers
     - Gray register to first stage
     - shorter of the two periods
   * - FIFO storage
     - EBR words, egress descriptors in LUT RAM, ``start_sent``
     - write to read register, written at least two destination cycles
       before the pointer can show them
     - two periods of the destination clock
   * - ``activity_monitor``
     - clock activity
     - toggle flip-flop to first stage
     - shorter of the two periods
   * - ``reset_sync``
     - domain reset release
     - reset input to the stages (asynchronous assertion)
     - not timed

The source side of ``cdc_value`` has no reset. It takes a new sample as soon
as the last one is acknowledged, also while its own domain is in reset, so
the destination receives the source's present value, reset values included,
and never a cleared or stale sample. Through a core reset the card's headers
therefore carry the old epoch and grant 0, and the new epoch from the first
sample after the reset ends.
