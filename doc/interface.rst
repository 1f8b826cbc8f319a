Interface specification
=======================

The card is seen from outside through two LVDS links, a 25 MHz reference
clock, a board reset and an SPI port to the board controller, with an
interrupt line. The links carry the frames given in the specification. This
chapter gives the pins, the register port and what the host must provide, and
it states the outcome wherever two requests meet on one address or resource.

Pins
----

Banks
~~~~~

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Use
   * - 0
     - top
     - 3.3 V
     - ref_clk
   * - 1
     - top
     - 3.3 V
     - SPI port, irq_n, board_rst_n
   * - 2
     - right
     - 2.5 V
     - egress link, lanes 0 to 6
   * - 3
     - right
     - 2.5 V
     - egress link, forwarded clock and lanes 7 to 15
   * - 4
     - bottom
     - set by the board
     - no ports
   * - 6
     - left
     - 2.5 V
     - ingress link
   * - 7
     - left
     - set by the board
     - no ports
   * - 8
     - bottom
     - 3.3 V
     - configuration flash

The configuration flash is wired to the dedicated master SPI pins of bank 8
(CCLK, AE2 for MOSI, AD2 for MISO and AB2 for the chip select). The image uses
none of the bank 8 pins as user I/O.

Ports
~~~~~

The table below is checked by ``make pins`` against the LPF, the ports of
``c2r_top`` and the Trellis database. "Pin and bank plan" gives the same balls
with the VCCIO and pair counts of every bank. Every LVDS pair is given by its
true ball (the A or C pio of a pair) and its complement. The constraint file locates only the true ball of each pair. The
LVDS inputs use the on-die 100 ohm differential termination. The egress pairs
are A/B pairs, which are the only ones that drive true LVDS.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - Ball
     - Complement
     - Bank
     - Note
   * - rx_clk_p / rx_clk_n
     - in
     - LVDS
     - H2
     - H1
     - 6
     - PCLKT6_0, pair C/D
   * - rx_data_p[0] / rx_data_n[0]
     - in
     - LVDS
     - H3
     - J3
     - 6
     - PCLKT6_1, pair A/B
   * - rx_data_p[1] / rx_data_n[1]
     - in
     - LVDS
     - K2
     - J1
     - 6
     - GR_PCLK6_0, pair A/B
   * - rx_data_p[2] / rx_data_n[2]
     - in
     - LVDS
     - K3
     - L3
     - 6
     - GR_PCLK6_1, pair C/D
   * - rx_data_p[3] / rx_data_n[3]
     - in
     - LVDS
     - L2
     - M1
     - 6
     - pair A/B
   * - rx_data_p[4] / rx_data_n[4]
     - in
     - LVDS
     - K1
     - L1
     - 6
     - pair C/D
   * - rx_data_p[5] / rx_data_n[5]
     - in
     - LVDS
     - N3
     - M3
     - 6
     - pair C/D
   * - rx_data_p[6] / rx_data_n[6]
     - in
     - LVDS
     - P4
     - P5
     - 6
     - pair A/B
   * - rx_data_p[7] / rx_data_n[7]
     - in
     - LVDS
     - P6
     - N4
     - 6
     - pair C/D
   * - rx_data_p[8] / rx_data_n[8]
     - in
     - LVDS
     - R4
     - T5
     - 6
     - pair A/B
   * - rx_data_p[9] / rx_data_n[9]
     - in
     - LVDS
     - R6
     - T4
     - 6
     - pair C/D
   * - rx_data_p[10] / rx_data_n[10]
     - in
     - LVDS
     - V4
     - U5
     - 6
     - pair A/B
   * - rx_data_p[11] / rx_data_n[11]
     - in
     - LVDS
     - U6
     - U4
     - 6
     - pair C/D
   * - rx_data_p[12] / rx_data_n[12]
     - in
     - LVDS
     - W4
     - V6
     - 6
     - pair A/B
   * - rx_data_p[13] / rx_data_n[13]
     - in
     - LVDS
     - W5
     - W6
     - 6
     - pair C/D
   * - rx_data_p[14] / rx_data_n[14]
     - in
     - LVDS
     - T3
     - U3
     - 6
     - pair A/B
   * - rx_data_p[15] / rx_data_n[15]
     - in
     - LVDS
     - R3
     - P3
     - 6
     - pair C/D
   * - tx_clk_p / tx_clk_n
     - out
     - LVDS
     - H24
     - J24
     - 3
     - PCLKT3_1, pair A/B
   * - tx_data_p[0] / tx_data_n[0]
     - out
     - LVDS
     - D23
     - D24
     - 2
     - pair A/B
   * - tx_data_p[1] / tx_data_n[1]
     - out
     - LVDS
     - D25
     - E26
     - 2
     - pair A/B
   * - tx_data_p[2] / tx_data_n[2]
     - out
     - LVDS
     - F25
     - F26
     - 2
     - pair A/B
   * - tx_data_p[3] / tx_data_n[3]
     - out
     - LVDS
     - F22
     - F23
     - 2
     - pair A/B
   * - tx_data_p[4] / tx_data_n[4]
     - out
     - LVDS
     - J21
     - K21
     - 2
     - pair A/B
   * - tx_data_p[5] / tx_data_n[5]
     - out
     - LVDS
     - K22
     - J23
     - 2
     - GR_PCLK2_1, pair A/B
   * - tx_data_p[6] / tx_data_n[6]
     - out
     - LVDS
     - K23
     - L23
     - 2
     - PCLKT2_1, pair A/B
   * - tx_data_p[7] / tx_data_n[7]
     - out
     - LVDS
     - K25
     - J26
     - 3
     - GR_PCLK3_0, pair A/B
   * - tx_data_p[8] / tx_data_n[8]
     - out
     - LVDS
     - L25
     - M26
     - 3
     - pair A/B
   * - tx_data_p[9] / tx_data_n[9]
     - out
     - LVDS
     - P23
     - P22
     - 3
     - pair A/B
   * - tx_data_p[10] / tx_data_n[10]
     - out
     - LVDS
     - R23
     - T22
     - 3
     - pair A/B
   * - tx_data_p[11] / tx_data_n[11]
     - out
     - LVDS
     - V23
     - U22
     - 3
     - pair A/B
   * - tx_data_p[12] / tx_data_n[12]
     - out
     - LVDS
     - W23
     - V21
     - 3
     - pair A/B
   * - tx_data_p[13] / tx_data_n[13]
     - out
     - LVDS
     - T24
     - U24
     - 3
     - pair A/B
   * - tx_data_p[14] / tx_data_n[14]
     - out
     - LVDS
     - P25
     - P26
     - 3
     - pair A/B
   * - tx_data_p[15] / tx_data_n[15]
     - out
     - LVDS
     - V26
     - U25
     - 3
     - pair A/B
   * - ref_clk
     - in
     - LVCMOS33
     - A12
     -
     - 0
     - PCLKT0_0, primary clock input
   * - board_rst_n
     - in
     - LVCMOS33
     - E16
     -
     - 1
     - pull-up
   * - spi_sck
     - in
     - LVCMOS33
     - B13
     -
     - 1
     -
   * - spi_cs_n
     - in
     - LVCMOS33
     - B14
     -
     - 1
     - pull-up
   * - spi_mosi
     - in
     - LVCMOS33
     - A14
     -
     - 1
     -
   * - spi_miso
     - out
     - LVCMOS33
     - A15
     -
     - 1
     - 8 mA, slow slew
   * - irq_n
     - out
     - LVCMOS33
     - D16
     -
     - 1
     - 8 mA, slow slew


The lane order inside the 64-bit link word is given in the specification
(lane L is rx_data or tx_data bit L). ref_clk enters on PCLKT0_0, from where
the primary clock network takes it to the register block and to the CLKI of
both PLLs. board_rst_n and spi_cs_n have the internal pull-up enabled, so a
floating line holds the card in reset and the SPI port idle.

SPI port
--------

Transfers
~~~~~~~~~

The port is an SPI slave in mode 0 (SCK idles low, data are sampled on the
rising edge), most significant bit first. A transfer is exactly 64 SCK cycles
while spi_cs_n is low:

.. list-table::
   :header-rows: 1

   * - Bits
     - Direction
     - Content
   * - 1 to 8
     - MOSI
     - command, ``8'h80`` read or ``8'h00`` write
   * - 9 to 24
     - MOSI
     - register address in bytes, a multiple of 4
   * - 25 to 32
     - MISO
     - status
   * - 33 to 64
     - MOSI for a write, MISO for a read
     - register data

MISO is low outside the status and read data bits. The card is the only slave
on the bus and always drives spi_miso.

.. list-table:: Status byte
   :header-rows: 1

   * - Value
     - Meaning
   * - ``8'hA5``
     - ready. A read returns the register, and a write takes effect when the
       transfer ends.
   * - ``8'hA0``
     - not ready, because the domain of the addressed register is in reset,
       or because the word of a read has not arrived from its domain (see
       below). Read data are zero and a write is ignored.
   * - ``8'h00``
     - not ready, because the reg domain is in reset. MISO stays low for the
       whole transfer.

The port decides the status when it has seen the 28th rising edge, and it
takes the read data at the same moment. A counter, credit state, WORK_QUEUED
or LANE word is taken in its own domain once the port has seen the 23rd rising
edge, by which the address bits that select it have arrived, and it is held
until spi_cs_n rises. A LANE word shows the lane as it was one rx_sclk cycle
before it is taken, since the lane is selected a cycle ahead. The handshake takes about 250 ns against the five SCK
periods (800 ns at 6.25 MHz) before the decision. After a reset of the word's
domain in between, the word is taken again. A read whose word has not arrived
at the decision is answered not ready. This happens when the domain left reset
only a few cycles before the decision, and when its clock has stopped while the
domain is not yet in reset (the first 1 us of a lost forwarded clock). A write
takes effect only when it was answered ready and spi_cs_n rises after exactly
64 cycles with the register's domain still out of reset. A write answered not
ready, or one that finds its domain in reset when spi_cs_n rises, is ignored
and sets the write-ignored bit of the interrupt status. A transfer of any
other length, or with any other command, has no effect, and a read of the
error log in it does not remove an entry.

Timing
~~~~~~

The port samples spi_sck, spi_cs_n and spi_mosi with reg_clk through two-flop
synchronizers. It updates spi_miso after it has seen the rising edge of SCK,
not the falling edge, because the falling edge reaches it 80 to 120 ns late,
which is after the master's next sampling edge at 6.25 MHz. The times below
are derived in "I/O budgets".

.. list-table::
   :header-rows: 1

   * - Parameter
     - Min
     - Max
   * - SCK frequency
     -
     - 6.25 MHz
   * - SCK high time, SCK low time
     - 80 ns
     -
   * - spi_cs_n falling to the first SCK rising edge
     - 80 ns
     -
   * - last SCK falling edge to spi_cs_n rising
     - 80 ns
     -
   * - spi_cs_n high between transfers
     - 400 ns
     -
   * - spi_mosi stable before each SCK rising edge
     - 10 ns
     -
   * - spi_mosi stable after each SCK rising edge
     - 50 ns
     -
   * - spi_miso change after the SCK rising edge
     - 80 ns
     - 130 ns

At 6.25 MHz spi_miso is valid 30 ns before the next rising edge, against an
assumed master setup time of 25 ns.

irq_n is driven low while any enabled bit of the interrupt status is set, and
high otherwise and while the reg domain is in reset.

Registers
---------

Registers are 32 bits wide. The address space is divided between the clock
domains as below, and every access to an address of a domain, used or not, is
answered as not ready while that domain is in reset. Writes to read-only
registers and to unused addresses are ignored, and reads of unused addresses
and of unused bits return zero with ``8'hA5`` while the domain is out of
reset. An unused address inside a domain's range thus follows its domain,
which is how the register block decodes it.

.. list-table:: Address ranges
   :header-rows: 1

   * - Addresses
     - Domain
   * - ``16'h0100`` to ``16'h01FC``, ``16'h0300`` to ``16'h03FC``
     - core
   * - ``16'h0400`` to ``16'h043C``
     - rx
   * - every other address
     - reg

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
   * - ``16'h0000``
     - ID
     - RO
     - ``32'hC2E0_0101``
     - reg
   * - ``16'h0004``
     - CONTROL
     - RW
     - ``32'h0000_0300``
     - reg
   * - ``16'h0008``
     - STATUS
     - RO
     -
     - reg
   * - ``16'h000C``
     - SCRATCH
     - RW
     - ``32'h0000_0000``
     - reg
   * - ``16'h0010``
     - HASH_SEED
     - RO in this image
     - ``32'h0000_0000``
     - reg
   * - ``16'h0014``
     - IRQ_STATUS
     - W1C
     - ``32'h0000_0000``
     - reg
   * - ``16'h0018``
     - IRQ_ENABLE
     - RW
     - ``32'h0000_0000``
     - reg
   * - ``16'h0100`` to ``16'h0164``
     - counters
     - RO
     - zero
     - core
   * - ``16'h0180``
     - COUNTER_CLEAR
     - WO, reads zero
     -
     - core
   * - ``16'h0200``
     - LOG_LEVEL
     - RO
     - ``32'h0000_0000``
     - reg
   * - ``16'h0204``
     - LOG_WORD0
     - RO
     - ``32'h0000_0000``
     - reg
   * - ``16'h0208``
     - LOG_WORD1
     - RO, removes the entry
     - ``32'h0000_0000``
     - reg
   * - ``16'h0300``
     - INGRESS_CREDIT
     - RO
     -
     - core
   * - ``16'h0304``
     - EGRESS_CREDIT
     - RO
     -
     - core
   * - ``16'h0308``
     - WORK_QUEUED
     - RO
     -
     - core
   * - ``16'h0400`` + 4L
     - LANE L (0 to 15)
     - RO
     -
     - rx

ID
~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:16
     - card
     - ``16'hC2E0``
   * - 15:8
     - image format
     - 1 in the shipping image, 2 in the key-hash image
   * - 7:0
     - register map version
     - 1

CONTROL
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - rx_reset
     - 0
     - holds the rx domain in reset while 1
   * - 1
     - tx_reset
     - 0
     - holds the tx domain in reset while 1
   * - 2
     - core_reset
     - 0
     - holds the core domain in reset while 1
   * - 3
     - reg_reset
     - 0
     - writing 1 resets the reg domain from about two reg_clk cycles after
       spi_cs_n rises, for 20 reg_clk cycles, so the port answers again
       about 0.9 us after the write. Reads 0
   * - 8
     - ingress_enable
     - 1
     - when 0, the ingress grant stops advancing, and a batch already
       granted still completes
   * - 9
     - egress_enable
     - 1
     - when 0, the egress starts no new batch and sends idle frames after the
       current batch's notice

A domain held by its reset bit stays in reset for at least 16 cycles of its
clock, however short the bit was set. The automatic rx reset of the failure
detection acts alongside rx_reset.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - rx_clock_present
     - the forwarded clock has run for at least 1 us
   * - 1
     - ingress_trained
     - the card's receiver is trained, 0 while the rx domain is in reset
   * - 2
     - egress_trained
     - the host reports its receiver trained, kept through rx and core resets
   * - 3
     - core_pll_locked
     -
   * - 4
     - tx_pll_locked
     - the tx PLL is locked and the egress gearing has started
   * - 5
     - rx_in_reset
     -
   * - 6
     - tx_in_reset
     -
   * - 7
     - core_in_reset
     -
   * - 8
     - link_failed
     - a failure has been detected and the link has not trained since. A core
       reset clears link_failed and failure_cause.
   * - 10:9
     - failure_cause
     - cause of the last failure, as the detail of log kind 7
   * - 31:16
     - lane_trained
     - bit L of LANE L, so all bits are set once the receiver is aligned,
       and 0 while the rx domain is in reset

HASH_SEED
~~~~~~~~~

The Murmur3 seed of the key-hash image. The address is reserved in the
shipping image, which reads zero and ignores writes. In the key-hash image it
is RW with reset value zero.

IRQ_STATUS and IRQ_ENABLE
~~~~~~~~~~~~~~~~~~~~~~~~~

An event sets its IRQ_STATUS bit, and writing 1 to a bit clears it. IRQ_ENABLE
has the same layout. Bits 0 to 5 are set by the events that enter the error
log, so an event that the core does not log (see the specification's error
log) sets no bit. Bits 6 and 7 are set when the trained flag of their link
rises, and a link that stays trained through a reg reset sets neither. Bit 8
is set in every cycle in which the log holds an entry, and only a write of 1
clears it.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - batch dropped
   * - 1
     - batch aborted
   * - 2
     - ingress frame with a bad CRC word or an illegal header
   * - 3
     - corrected staging error
   * - 4
     - uncorrectable staging error
   * - 5
     - ingress link failure
   * - 6
     - ingress link trained
   * - 7
     - egress link trained
   * - 8
     - error log not empty
   * - 9
     - error log full, an event was lost
   * - 10
     - a register write was ignored because its domain was in reset

Counters
~~~~~~~~

A 64-bit counter is read as its low word at the given address and its high
word at the next. A read of the low word takes both words in the same core_clk
cycle and latches the high word. A read of the high word returns the latched
word as long as the last low word read was that of the same counter, whatever
other registers were read in between, so the low read followed by the high
read gives one value. Otherwise, after the low word of another counter or
after a reg reset, which clears the latch, the high word is returned as it is
when the read takes it. A core reset does not clear the latch, so after a
core reset the low word must be read first. The other counters are 32 bits
wide.

Writing 1 to bit 0 of COUNTER_CLEAR clears every counter and the register
block's own count of lost log events. A read of COUNTER_CLEAR returns zero and
clears nothing. A read returns the counter as it stands in the core_clk cycle
in which its request arrives, and the counters trail their events by one
cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Width
     - Counts
   * - ``16'h0100``
     - 64
     - batches whose end notice was confirmed sent
   * - ``16'h0108``
     - 64
     - rows of those batches
   * - ``16'h0110``
     - 64
     - bytes of batch words read from the ingress FIFO, dropped batches
       included
   * - ``16'h0118``
     - 64
     - bytes of block headers and block words written to the egress FIFO
   * - ``16'h0120``
     - 64
     - good ingress frames
   * - ``16'h0128``
     - 32
     - ingress frames with a bad CRC word, and illegal headers
   * - ``16'h012C``
     - 32
     - ingress header errors (illegal headers and notice frames)
   * - ``16'h0130``
     - 32
     - corrected staging errors
   * - ``16'h0134``
     - 32
     - uncorrectable staging errors
   * - ``16'h0138``
     - 32
     - batches aborted, including those whose end notice was sent but not
       confirmed before a tx reset
   * - ``16'h013C``
     - 32
     - ingress link failures
   * - ``16'h0140`` + 4(r-1)
     - 32
     - batches dropped with reason r, for r from 1 to 9
   * - ``16'h0164``
     - 32
     - log events lost because the core's event queue or the log was full

Error log
~~~~~~~~~

LOG_LEVEL gives the number of entries held (0 to 512) in bits 9:0. LOG_WORD0
and LOG_WORD1 give the oldest entry, and reading LOG_WORD1 removes it. Both
read zero when the log is empty, and an entry reaches them one reg_clk cycle
after LOG_LEVEL counts it, because the log is read from block RAM. The entry
is removed when the read ends, and only when the read found it at the 28th
rising edge, so a read of an empty log removes nothing, not even an entry that
arrives before the read ends. The kinds, details and arguments are given in
the specification's table of log events.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - LOG_WORD0
     - 7:0
     - kind
   * - LOG_WORD0
     - 15:8
     - detail
   * - LOG_WORD0
     - 31:16
     - zero
   * - LOG_WORD1
     - 31:0
     - argument, the sequence in 15:0 or the staging half in 13 and word in
       12:0

Credit state
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - INGRESS_CREDIT
     - 8:0
     - cumulative grant sent to the host
   * - INGRESS_CREDIT
     - 24:16
     - host's last reported sent count
   * - INGRESS_CREDIT
     - 31:28
     - card's epoch
   * - EGRESS_CREDIT
     - 8:0
     - host's last grant
   * - EGRESS_CREDIT
     - 24:16
     - units of frames the egress has cut into the egress FIFO (I)
   * - EGRESS_CREDIT
     - 31:28
     - host's epoch, zero until a host header of the card epoch has arrived
   * - WORK_QUEUED
     - 15:0
     - core work queued behind the ingress FIFO, in core_clk cycles

LANE
~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - DELAYF tap, 0 to 127
   * - 9:8
     - ALIGNWD slips since the rx reset, modulo 4
   * - 12
     - zero, since the word delay of a lane is not visible outside the
       receiver
   * - 16
     - the receiver has aligned all lanes, the same in every LANE register

Host requirements
-----------------

Egress credit window
~~~~~~~~~~~~~~~~~~~~

The egress builder writes a batch's words and notices into the egress FIFO
only while the host's egress grant is at least 5 units
(``EGRESS_MARGIN_UNITS``) ahead of I, the units of the frames it has cut.
The host grants ``S + W - (R - F)`` and frees a batch's units only when the
batch's end notice has arrived, because it accepts no block before it. While
a batch is written, its units in the host's buffer (R - F) and those still in
the FIFO or on the link (I - S) add up to the units written so far, so the
builder stops when these reach W - 5. The end notice is written after the
last block word, so a batch of U units ends only when

``W >= U + 5``

A full batch is 8,192 block words and 256 block headers, 133 frames and
U = 265 units ("Specification", section "Egress credit"), so W must be at
least 270 units. The words in the egress FIFO are part of U, so the FIFO adds
nothing to this bound. To keep the egress link busy while the end notice of a
full batch reaches the host and its new grant returns, the builder must also
be able to write the assumed round trip of 1.3 us of the next batch ahead,
6 units at the payload rate, so the host should grant at least 276 units.
The card compares the grant with I modulo 512 and takes every grant of its
epoch as it comes, so W may be up to 511 units.

The top-level testbench's host uses W = 320 units (``egress_window`` in
``tests/top/tb_top.sv``), which meets both bounds.

Requests that meet
------------------

Where two requests can meet on one address or resource of the card, the
outcome is given below, or that their order is free.

.. list-table:: Register port
   :header-rows: 1

   * - Requests
     - Outcome
   * - an event and a write of 1 to the same IRQ_STATUS bit in one reg_clk
       cycle
     - the bit stays set
   * - a write of 1 to IRQ_STATUS bit 8 while the log holds an entry
     - the bit is set again in the next cycle, since it follows the log level
   * - a counter increment and COUNTER_CLEAR
     - the counter is zero after the clear and counts every event after the
       core_clk cycle in which the clear took effect, while events of that
       cycle and the one before are not counted
   * - two COUNTER_CLEAR writes
     - they cannot meet, because the clear handshake ends within about 0.2 us
       and a transfer lasts at least 10 us
   * - a register read and an update of the word in its own domain (counter,
       credit, WORK_QUEUED, LANE)
     - the read returns the word as it stood when its domain took it, after
       the 23rd rising edge, and a LANE word shows the lane one rx_sclk cycle
       before that
   * - an event entering the error log and a read of LOG_WORD1 that removes an
       entry
     - both take place, the level is unchanged
   * - an event reaching a full log
     - the event is dropped and counted, the log keeps its oldest entries,
       even when a read removes an entry in the same cycle
   * - a read of LOG_WORD0 from an empty log, then an entry, then a read of
       LOG_WORD1
     - LOG_WORD1 returns and removes the new entry, whose kind was never read,
       so software reads LOG_WORD1 only after a LOG_WORD0 with a nonzero kind
   * - two core events in one core_clk cycle
     - the one of higher priority is logged and the other is counted only
       (specification, "Error log and counters")
   * - a core event while the reg domain is in reset
     - it waits in the core's event queue and is logged after the reset, while
       the entries held before the reset are lost
   * - a reg reset during an SPI transfer
     - the transfer is discarded, a write does not take effect and a read of
       LOG_WORD1 removes nothing
   * - a reset of the addressed register's domain between the 23rd and the
       28th rising edge
     - the word is taken again after the reset, and the read is answered not
       ready if it has not arrived by the 28th edge
   * - a reset of the addressed register's domain after the 28th rising edge
     - a read returns the data taken at the 28th edge, and a write that finds
       the domain in reset when the transfer ends is ignored and flagged in
       IRQ_STATUS bit 10
   * - a write answered not ready whose domain leaves reset before the
       transfer ends
     - the write is ignored and flagged in IRQ_STATUS bit 10
   * - a CONTROL write with bit 3 and other bits set
     - the reg reset returns CONTROL to its reset value in the next reg_clk
       cycle, and a domain whose reset bit was written 1 is still reset for at
       least 16 of its cycles (not tested)
   * - a CONTROL write and the failure detection both resetting the rx domain
     - the rx domain stays in reset until both have released it
   * - a CONTROL write that sets a reset bit while traffic flows
     - the domain enters reset two to three reg_clk cycles after spi_cs_n
       rises, with the effects of the specification's table of resets
   * - a CONTROL write that clears ingress_enable while a grant step is due
     - the order is free within the crossing into core_clk (under 0.2 us), and
       a batch already granted completes
   * - a CONTROL write that clears egress_enable while a batch drains
     - the batch and its notice complete, and no new batch starts

.. list-table:: Links
   :header-rows: 1

   * - Requests
     - Outcome
   * - a new (S, R) value from the host and a grant step in one core_clk cycle
     - no step is taken in the cycle after a new value, and the next step uses
       the new target
   * - a change of the host's egress grant while the builder writes a frame
     - the frame is completed, and the builder sees the grant a cycle late,
       which the margin of 5 units covers
   * - a change of the ingress grant, the epoch or the card's trained flag
       while a frame is on the egress link
     - the value goes out in the header of the next frame planned after it
       ("Link", section "Transmitting frames")
   * - two notices ready to leave
     - they leave in batch number order, the second only after the first one's
       confirmation has crossed
   * - a batch dropped while earlier batches drain
     - the draining batches and their end notices leave first, the drop notice
       follows
   * - a frame arriving while the ingress FIFO is flushed
     - the frame is discarded and its units come back with the host's next
       header
   * - a tx reset while a notice confirmation crosses
     - both sides of the notice crossing are reset together, so the
       confirmation is lost rather than repeated, and the notice is handled as
       an unconfirmed one ("Link protocol", section "Epochs and resets")
   * - an uncorrectable staging error in a block whose header has left
     - the block is sent as read and marked in the end notice's bitmap

.. list-table:: Staging memory
   :header-rows: 1

   * - Requests
     - Outcome
   * - two chunks for one staging word in one cycle
     - merged into one write, since their bytes never overlap
   * - two chunks for one staging word in different cycles
     - the order is free, both take effect, because the bytes are written
       under byte enables, the check bit update forwards its own results and
       no byte is written twice in a batch
