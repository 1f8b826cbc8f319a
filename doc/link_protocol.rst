Link protocol
=============

The host sends batches on the ingress link, and the card returns row blocks
and notices on the egress link. Neither end ever replays a frame. A frame that
is lost or fails its check costs the receiver whatever it carried, and the
protocol turns every such loss into a dropped batch that the host sends again
under a new batch number. Credit, batch numbers and notices are arranged so
that this holds through lost and corrupted frames, retraining, and a reset of
any one clock domain of the card. Every batch the host sends is closed by
exactly one outcome at the host, and the host never accepts rows that belong
to another batch.

The frame format is given in the specification (section "Link format"). This
chapter fixes what each end puts into the header fields and how it reacts to
what it receives. The rules are checked by the Murphi model ``formal/link.m``
described at the end of the chapter.

Header fields
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - Card (``link_tx``)
     - Host
   * - epoch
     - card epoch from ``credit_control``
     - the last card epoch it has seen
   * - grant
     - ingress granted count from ``credit_control``
     - egress granted count
   * - sent
     - egress units sent before this frame, counted in ``link_tx``
     - ingress units sent before this frame
   * - sequence, data frame
     - the batch number
     - the batch number
   * - sequence, notice frame
     - the batch number of the notice
     - (the host sends no notices)
   * - sequence, idle frame
     - the oldest batch whose notice has not yet been sent
     - the oldest batch not yet sent whole
   * - trained
     - ``link_rx`` is aligned and has accepted a good frame
     - the host receiver is aligned and has accepted a good frame

The sequence field of idle and notice frames carries a batch number, because a
receiver can otherwise never learn that a whole batch or a notice was lost
when nothing follows it. The specification's frame header table gives zero for
these two cases, and must be read with this chapter until it is changed to
match.

A receiver takes the epoch, grant, sent and sequence fields only from a frame
whose header check and CRC both pass. A frame that fails its CRC is discarded
whole.

Credits
-------

Both directions use the same rule. Counts are cumulative credit units of 256
bytes, modulo 512. A data frame of n payload words uses ``ceil(n / 32)`` units.
The receiver keeps R, the units of good data frames it has received, and F,
the units it has freed from its buffer since the counts last restarted. At
every good header it takes S from the sent field and computes the grant

``G = S + W - (R - F)``

where R is taken before the frame that carries S is counted, and W is the
window. Units that the sender spent on frames the receiver never received are
in S and not in R, so they come back with the next good header. The granted
count only moves forward: a new value replaces the old one when it is ahead by
1 to W units, modulo 512, and is ignored otherwise. A sender sends a data
frame of u units only when the last grant it received is ahead of its own sent
count by u to W units.

The forward-only comparison is unambiguous modulo 512 only while no target
falls more than 511 - W behind the grant. The target never falls behind at
all, since lost units and freed units only raise it, with one exception on
the card's side: a value of S and R captured before an ingress flush, which
``credit_control`` discards. The ingress window is 8 units. The egress window
must cover a whole batch, at least 270 units (interface specification,
section "Egress credit window"), which the modulo comparison allows for this
reason. The card takes the host's egress grant as it comes and compares it
with its own count modulo 512, so the egress window may be up to 511 units.
The Murphi model uses windows of 2 in counts modulo 8 and so does not cover
windows of more than half the count range.

.. list-table::
   :header-rows: 1

   * - Direction
     - Window W
     - Receiver keeps R
     - Receiver keeps F and G
   * - ingress (card receives)
     - ``INGRESS_WINDOW_UNITS`` = 8
     - ``link_rx``, rx_sclk, units of frames committed to the ingress FIFO
     - ``credit_control``, core_clk, ``units`` of each pair read from the
       ingress FIFO
   * - egress (host receives)
     - set by the host, 270 to 511
     - host
     - host, freed as its receive buffer drains into host memory

``link_rx`` passes S, R, the host's egress grant and the host's epoch to
``credit_control`` as one value held under a request/acknowledge handshake. The
granted count is kept in ``credit_control``, so an rx reset never moves it, and
reaches ``link_tx`` as a held value under a second handshake. No count crosses
a clock domain as a Gray code, because a count jumps by many units at once.

R and F restart together. R restarts at zero when ``link_rx`` leaves reset and
at the first header of a new host epoch. F restarts at zero whenever the
ingress FIFO is flushed. After a flush ``credit_control`` discards any (S, R)
value captured before it and waits for a new one, so R - F is always what the
FIFO holds. ``credit_control`` raises G only while the core work queued behind
the FIFO is under ``WORK_GATE_CYCLES`` (94 cycles, 1.0 us).

On the egress side ``credit_control`` also keeps I, the units the egress builder
has written into the egress FIFO, counted as the FIFO cuts its data frames
(see "Link", section Transmitting frames), one unit for every 32 words or part
of them in a frame. The builder writes a frame's words only while the host's
grant is ahead of I by at least their units. ``link_tx`` counts the sent field
itself and loads it from I when it leaves reset.

Batch numbers
-------------

The host numbers batches consecutively, modulo 2^16, from zero in every card
epoch. A batch that is sent again gets a new number. The host keeps at most two
batches open, so it sends batch n only when every batch below n - 1 is closed.
Every comparison of two batch numbers is made within -2 to +2.

``batch_control`` keeps ``expected``, the number after the last batch it has
started or dropped. A first pair of batch n drops every open number below n,
then takes a half for n and sets ``expected`` to n + 1. A batch dropped this way
gets a drop notice with reason frame, and one dropped by a marker gets the
marker's reason.

Abort markers
~~~~~~~~~~~~~

``link_rx`` reports losses to the core in order with the data, as abort markers
in the ingress FIFO (``ingress_pair_t`` with ``abort`` set). A marker carries a
batch number m in ``data[15:0]`` and a reason in ``data[23:16]``, and means
that batch m and every batch below it are finished. The core drops each of
them that is neither sealed nor already dropped, including a batch that is
filling a half.

``link_rx`` keeps ``rx_next``, the number after the last batch that it has
written whole or marked, and writes a marker only when m + 1 is ahead of
``rx_next``. It then sets ``rx_next`` to m + 1.

.. list-table::
   :header-rows: 1

   * - Event seen by ``link_rx``
     - Action
   * - sent field differs from the previous header's sent plus its units,
       while in a batch
     - marker for the batch in progress, leave the batch
   * - a data frame of the batch fails its CRC while in a batch
     - the same
   * - first frame while in a batch
     - the same, then start the new batch
   * - data frame without the first flag while not in a batch
     - discard the frame, marker for its number
   * - idle frame while not in a batch
     - marker for the header's number minus one

A marker uses a FIFO entry but no credit. Since ``rx_next`` only moves forward
and at most two batches are open, the ingress FIFO must keep room for three
markers beyond the window, and ``link_rx`` never waits for FIFO space. The
window of 8 units is 128 pairs, so the FIFO needs at least 131 pairs. When
``link_rx`` leaves reset, ``batch_control`` loads ``rx_next`` with ``expected``. At
a core reset it is loaded with zero.

Notices
-------

``batch_control`` keeps a record of each batch from its first pair, or from its
drop, until ``link_tx`` confirms that the batch's notice was sent. A record
holds the batch number and its outcome (open, ended, dropped with a reason, or
aborted).

The egress builder writes notices in batch number order. ``next_notice`` is the
oldest batch whose notice has not been written. When its record is a drop or
an abort, the builder writes that notice. When its half is sealed, the builder
drains the half and writes the end notice. Otherwise it waits. It also waits
while two notices are unconfirmed, so at most two records are ever held past
their notice.

``link_tx`` keeps the number after the last notice frame it has sent and returns
it to ``batch_control`` as a level held until acknowledged. ``batch_control``
frees each record below it. ``link_tx`` puts the same number into the sequence
field of its idle frames. A reset of either the tx or the core domain clears
both sides of that crossing, because a crossing reset on one side only would
deliver its last confirmation again.

Staging halves
--------------

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Left when
   * - free
     - swept, or read out whole by the egress
     - the first pair of a batch arrives (the half must be clean)
   * - filling
     - first pair
     - last pair (to sealed), or the batch is dropped (to swept, or to
       free when no write has reached the half)
   * - sealed
     - last pair and bases valid
     - the egress builder starts on it, in notice order
   * - draining
     - first staging read
     - last read (to free), or a tx reset (to swept)
   * - swept
     - drop, abort, core reset
     - the sweep's end (to free)

A half is written only while filling. Every read clears the word, so a half
read out whole is clean and is freed as soon as its end notice is written. Its
record stays until the notice is confirmed, and is what a tx reset reports.

Host rules
----------

The host closes its oldest open batch on one of these events:

* the batch's end notice, after all its blocks arrived with no gap in the
  card's sent count and no bad frame between its first block and the notice
  (accepted);
* an end notice with a loss or with a bad-block bitmap that is not zero, or a
  drop or abort notice (sent again);
* a good card header whose sequence field is ahead of the batch, so that the
  batch's notice was lost (sent again);
* a new card epoch, which closes every open batch (sent again).

A gap in the card's sent count, or a bad frame, marks the batch named in the
next good header as damaged. A notice for a batch one or two behind the oldest
open one is a repeat and is ignored. A block or notice for a batch that was
never sent is an error. When a batch is closed while it is still being sent,
the host sends none of its remaining frames. The host accepts no block of a
batch before its end notice.

Epochs and resets
-----------------

The card epoch is a 4-bit register in ``credit_control``. It is cleared at
configuration, is incremented by every core reset and is not cleared by one.
The host follows the card's epoch and never starts one of its own. Counts
restart only when both ends have seen the new epoch: the host when it first
sees the new value in a good card header, the card when it first sees a host
header carrying it.

.. list-table::
   :header-rows: 1

   * - Event
     - Card
     - Host
   * - core reset
     - epoch plus one. Counts, ``expected``, notice numbers and records restart
       at zero, both FIFOs are flushed from both sides, every half is swept,
       and ``link_tx`` restarts its sent count and notice number at zero.
       ``link_rx``, which receives the card epoch as a held value, discards
       every frame whose epoch is not the card's and leaves its batch.
       The core reset also resets the link monitor, which holds the rx
       domain in reset until the forwarded clock has run 94 cycles, so the
       ingress trains again (one eye scan, about 130 us) while the egress
       keeps its training. ``credit_control`` ignores held values of another
       epoch.
     - On the new epoch it closes every open batch, restarts its sent count,
       egress R and F at zero and numbers batches from zero.
   * - rx reset, lost forwarded clock, failed lane
     - ``link_rx`` is held in reset and counts nothing. ``batch_control``
       flushes the ingress FIFO, drops the filling batch (reason link), sets F
       to zero and discards its (S, R) value. ``link_rx`` leaves reset only
       after the flush and retrains. G is unchanged.
     - Frames lost meanwhile are covered by the loss rules.
   * - tx reset
     - The egress FIFO is flushed from both sides. ``next_notice`` goes back
       to the oldest unconfirmed notice, every unconfirmed end becomes an abort
       (reason egress), unconfirmed drops are written again, and a draining
       half is aborted and swept. The core writes nothing into the FIFO until
       ``link_tx`` has retrained. ``link_tx`` leaves reset with sent equal to I
       and its notice number equal to the oldest unconfirmed notice.
     - Flushed units appear as sent and never received, so their credit
       returns. Repeats of notices it already has are ignored.
   * - egress retraining
     - ``link_tx`` sends training bursts and holds the FIFO.
     - Frames lost meanwhile are covered by the loss rules.

Sealed batches keep draining while the ingress link retrains, since the egress
clocks and ``link_tx`` do not depend on the ingress.

Card choices
------------

The rules above leave the following points to the card. They are fixed here
as ``credit_control`` and the top level implement them.

Grant steps
~~~~~~~~~~~

``credit_control`` computes the target ``S + W - (R - F)`` every cycle from
the last (S, R) value of the card epoch and the current F, and raises G by one
unit when the target is 1 to W units ahead. It raises G at most once every
four cycles, so the work gate below always sees the previous step. A unit
every four cycles is four times the rate at which the core frees units, so the
steps never hold back the window. The distance to the target is registered
and is a cycle old. A new (S, R) value may lower the target, so no step is
taken in the cycle after one. F counts a pair a cycle after the parser takes
it, from the register of the take in ``c2r_core`` that also updates the
batch's words left and the traffic counter, so a unit stays outstanding for
one cycle more.

Work gate
~~~~~~~~~

The card cannot tell which unit holds a batch's last word before the batch's
header has been read, and the parser gives the cost only of its current
section. The gate is therefore built as follows. The length field of each
batch header gives the words of the batch not yet read (L). A unit whose words
all lie ahead of the end of the batch being read is granted freely. Any other
unit, one that holds or follows the end of that batch or any unit while no
batch header has been read, is granted only when

``Q + c(O) <= 94``

where Q is ``work_backlog``, O the words granted and neither read nor lost
after the step, and ``c(n)`` prices the first n words at ``work_cost`` up to
``work_section_words`` and every later word at one cycle. A unit that holds
or follows the end of the batch being read is in addition held until that
batch's last section is the current one, so that every word up to the
batch's end is priced at its own section's cost.

Slices that complete before the batch's block bases are known can be written
only after the prefix sum, which starts after the batch's last offset. Holding
back credit cannot shorten them, and a header-only batch would never receive
the unit that holds its last offsets. From the parser's start of a batch until
its bases are valid, ``c2r_core`` therefore gives the gate as Q the smaller of
``work_backlog`` and the backlog at the batch's start less one slice for every
cycle since, which is the most a lane writes. Such batches miss the latency
target by the slices they hold (see the rate budget chapter).

Q reaches the gate two cycles after the lanes count their slices, because
the largest lane backlog is found in two register stages. ``work_cost`` and
``work_section_words`` leave the parser a cycle late, and the batch's words
left are compared with the section's words a cycle late to match. A late Q
is too small only by the slices that the lanes completed in those two
cycles. Past the bitmap sections a lane completes at most four slices a
cycle (a word of a 1-byte or 2-byte column), so a unit can be granted with
up to 8 cycles of work more than the bound, 85 ns, which the rate budget
adds to the latency. The parser checks this bound in simulation on every
cycle of a walk past the bitmaps.

The parser may need the first words of that unit to reach the last section,
and the host sends a frame only when it holds credit for all of it. Once the
ingress FIFO is empty (R = F) and the host holds less than two units of unused
credit, the unit is therefore granted as soon as Q alone is at most 94
cycles, or as soon as no lane can emit a completed slice before a later
command writes its row or null byte (``work_waiting``). A lane emits slice by
slice over its rows, so in a batch of prefix slices the later slices of the
early rows wait for the first slice of the last rows, and holding the unit
back cannot shorten them.

The plan allowed that unit ``94 + min(122, Wp)`` cycles, adding the work the
core finishes while the last unit travels, on the assumption that no host
returns data faster than 122 cycles after a grant. The top-level testbench's
host returns the first committed pair about 28 cycles after a grant, since its
reaction time is zero, and with the term its batches queued up to 1.74 us of
work behind their last word (``late_single_row``). The gate leaves the term
out, which keeps the bound for a host of any speed.

The bound holds for every batch whose header is read before its last unit is
granted. A batch smaller than the window (128 words) can be granted whole
before its header is read, its words are then priced at one cycle, and up to
its own extra cost can be queued behind its last word. The same holds for
the last two units granted after the FIFO has run empty. The cost in rate is
that the host cannot send the next batch while more than 94 cycles of work
are queued, so the core runs dry for about a round trip less 94 cycles at
each batch boundary when the host is slower than 94 cycles, and every unit
while no header has been read is limited to 94 cycles of queued work, about
78 words in flight at one cycle a word. The rate model of ``make rate``
still applies the planned rule, and the rate of this gate is measured by the
full-length rate runs of ``make fullrate``.

Epoch
~~~~~

The epoch register starts at zero in the bitstream and steps by one as each
core reset ends, the reset after configuration included. Host values (S, R,
the egress grant) are taken only when their epoch is the card epoch.

Held values
~~~~~~~~~~~

``link_rx`` holds S, R, the host's egress grant, the host's epoch and its
trained flag in registers that change together after a good frame, and one
``cdc_value`` carries all five to core_clk. The trained flag is kept there
through rx and core resets, is cleared only by the board reset, and is what
``link_tx``, batch control and STATUS see, so that the egress neither trains
nor stops while the ingress retrains. Its core side is held in reset while the
ingress FIFO is flushed, so a value sampled before the flush never arrives
after it. The ingress grant and the card epoch reach ``link_tx``, and the
card epoch and ``rx_next_start`` reach ``link_rx``, each through one
``cdc_value``.

``batch_control`` exports neither ``expected`` nor the oldest unconfirmed
notice, so the core derives both. ``rx_next_start`` is the number after the
batch whose words the core is reading, or after the last batch the parser
ended or dropped when none is being read. A batch still being read counts
because an ingress flush drops it (see Flushes). ``notice_start`` is the
number after the last notice confirmed in core_clk. The crossing that takes
the card epoch and ``rx_next_start`` to rx_sclk is not reset with the rx
domain, because ``link_rx`` loads ``rx_next`` while it is held in reset.

Egress credit
~~~~~~~~~~~~~

The egress builder writes into the egress FIFO only while the host's grant is
at least 5 units ahead of I (``units_written``). I counts only frames that
are closed, and the margin covers the open frame of up to 2 units, a frame
closed in the last cycle and the first words of the next frame. Notice words
wait for the margin too, since the builder's write port takes both kinds.
The host's window must therefore exceed a batch's whole output by the margin,
because the host holds a batch's blocks until its end notice. The words in the
egress FIFO are part of that output. The bound is derived in the interface
specification, section "Egress credit window".

Flushes
~~~~~~~

The ingress FIFO's core side is flushed on the link monitor's rx reset, which
covers a stopped rx clock, and its rx side starts the same handshake at an rx
reset. When a flush begins while a batch is being read, the core puts an
abort marker for that batch with reason link ahead of the FIFO, which is how
``batch_control`` learns to drop it with that reason. The egress FIFO's core side is held in its flush until batch control
raises ``tx_flush_ack``, so the FIFO's handshake and batch control's rewind
of the records complete as one. I is cleared only in the flush of a core
reset.

Model
-----

``formal/link.m`` holds the host, ``link_rx``, the core (credit control, batch
control with both halves and the records) and ``link_tx``, joined by two links
that lose or corrupt frames, with rx, tx and core resets and parser drops. A
message that a state does not expect is an error. ``make model`` runs it
through ``formal/run_models.sh``.

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Model
     - Reason
   * - ingress window
     - 2 units, one a data frame, two frames a batch
     - a batch can fill the window, and a loss can fall inside a batch
   * - egress window
     - 2 units, one data frame a batch
     - both open batches can hold blocks at the host
   * - counts
     - modulo 8
     - more than twice the window, and they wrap every four batches
   * - batch numbers
     - modulo 8
     - comparisons within -2 to +2 need at least 5
   * - epoch
     - modulo 2
     - at most two epochs are ever on the links (see below)
   * - frames in flight
     - one on each link
     - frames still cross, and a lost frame is followed by a later one
   * - ingress FIFO
     - 5 entries
     - window plus three markers, overflow is an error
   * - egress FIFO, records
     - 3 entries, 2 records
     - two notices and a block can be queued
   * - faults
     - at most two a run
     - every case below needs one or two

Two halves, two open batches, two unconfirmed notices and a full window are
the smallest sizes at which each of those resources is contested, and the
counts and numbers wrap within a run.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - How it is checked
   * - ownership
     - a half is filled only when clean, every half in use has an open
       record, no two halves hold one batch, every unconfirmed notice has a
       record
   * - data
     - every block the host receives holds the rows of the batch in its
       header and of a batch the host has open, and arrives once
   * - order
     - notices reach the host in number order, and blocks of a batch before
       its notice
   * - credit
     - ingress FIFO data plus ingress frames in flight never exceed the
       window, and host buffer plus egress frames in flight never exceed the
       egress window
   * - progress
     - from every reachable state, once faults stop, a state is reachable in
       which the host accepts a batch (Rumur ``liveness``)

The deadlock check is the weak one (no rule enabled), which idle frames always
pass, so the liveness property carries the deadlock check. Murphi has no
fairness, so the model shows that acceptance stays possible, not that it is
inevitable.

The model leaves out the following:

* frames of more than one unit, partial units, and blocks spread over several
  frames;
* the latency of the handshakes. Counts pass from ``link_rx`` to the core and
  from the core to ``link_tx`` at once, and the grant is raised as soon as the
  rule allows, which is the worst case for the window because the work gate
  only delays it;
* R and F as separate counters. The model uses the FIFO occupancy, which is
  what R - F equals because they restart together;
* restarting counts at zero at a new epoch. The model lets them run on and
  shifts all counts and batch numbers to a fixed origin after each step,
  which is exact because only differences are used;
* training bursts, frame hunting and the trained flag. Retraining is modelled
  as an rx reset that loses the frames on the link, and egress retraining as
  lost frames;
* idle frames while a frame is already on the link;
* a host that frees egress credit before it closes a batch. The model frees
  it at the close, which can only hold credit back for longer;
* a core reset while a frame of the previous epoch is still on a link. A core
  reset lasts far longer than a frame's flight, and the 4-bit epoch leaves
  wide margin;
* the reasons of parser drops, which the model takes as one nondeterministic
  drop of a filling batch;
* runs with more than two faults;
* the written flag of a half. The model marks a half as holding rows from
  its grant and sweeps every dropped or aborted half. A sweep takes one step
  in the model, so a half freed without a sweep orders the events as one
  whose sweep ends at once. That such a half is all zero is checked by the
  ``egress`` bench and by the core's assertion at each grant.

Cases found by the model
------------------------

Each case below is a counterexample of the model, given with the rule that
it forced. Each is the scenario of the top-level testbench case of the same
name.

``lost_frame_credit``
  The rx resets while the host sends the last frame of batch n and the first
  frame of n + 1, and both frames are lost. When credit is returned only for
  units received, the two lost units never come back, the window of two is
  used up and the host sends nothing more. Rule: the grant is
  ``S + W - (R - F)``, taken from every good header.

``tx_reset_two_batches``
  Batches n and n + 1 are drained and both end notices are in the egress FIFO
  when the tx resets. Without the rewind neither notice is ever sent, the
  card's idle frames still name n, and the host waits for both forever. Rule:
  on a tx reset every unconfirmed end becomes an abort, unconfirmed drops are
  repeated, and notices restart from the oldest unconfirmed one.

``tx_reset_mid_drain``
  The tx resets while batch n is draining. If its half is freed without a
  sweep, the next batch is filled into a half that still holds rows of n.
  Rule: an aborted half is swept before it is freed unless the egress has
  read it whole.

``rx_reset_mid_batch``
  The rx resets while batch n is in progress, and the rest of n arrives after
  retraining, while the core reads nothing. When ``link_rx`` writes a marker
  for every idle frame whose number differs from ``rx_next``, an idle frame
  sent while the host waits for credit in mid-batch names an older batch,
  and the markers overflow the ingress FIFO. Rule: a marker is written only
  when it is ahead of ``rx_next``, and the FIFO keeps room for three markers
  beyond the window. Loading ``rx_next`` from ``expected`` when ``link_rx``
  leaves reset saves the marker that would otherwise follow every rx reset.

``drop_while_sending``
  The first frame of batch n is corrupted and an idle frame follows, so the
  card drops n and its drop notice reaches the host before the host has sent
  the last frame of n. Rule: the host sends nothing more of a closed batch,
  and the card discards frames of a batch it has dropped.

``lost_end_notice``
  The end notice of batch n is lost on the egress link, and the abort notice
  of n + 1 is corrupted. The card's idle frames then name n + 2. Rule: a card
  header whose number is ahead of an open batch closes it as failed, for
  every open batch below that number.

``tx_reset_unconfirmed_notice``
  The end notice of n reaches the host, which accepts n, but the tx resets
  before the confirmation reaches the core, so an abort notice for n follows.
  Rule: a notice one or two behind the host's oldest open batch is a repeat,
  and batch numbers are compared only within -2 to +2.

``notice_confirm_stall``
  Notices go out faster than their confirmations return, and the records of
  unconfirmed notices outgrow the record table. Rule: the egress builder waits
  while two notices are unconfirmed.
