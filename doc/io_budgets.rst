I/O budgets
===========

Each external interface of the card is budgeted here against the figures it
depends on. A figure marked "assumed" has no source the project has read and
must be confirmed for the board. Figures of the device are cited from
"ECP5 and ECP5-5G Family Data Sheet" and from the technical note "ECP5 and
ECP5-5G High-Speed I/O Interface" by section.

Ingress link
------------

The host sends 16 lanes at 600 Mb/s with a forwarded clock whose edges
coincide with the data edges. The forwarded clock drives the ECLKSYNCB of
bank 6 directly, because nextpnr-ecp5 0.11.1 has no DLLDELD cell and cannot
route a DELAYF output into ECLKSYNCB. The IDDRX2F of each lane therefore
samples at the data edges unless the lane's DELAYF moves the data by about
half a bit. The trainer finds that delay for each lane in its eye search, so
the half-bit offset is spent from the DELAYF range together with the lane's
skew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - bit time (UI)
     - 1,667 ps
     - 600 Mb/s
   * - link word, four bits a lane
     - 6,667 ps
     - rx_sclk at 150 MHz
   * - DELAYF range
     - 128 taps, 0 to 127
     - ``lane_trainer``
   * - DELAYF step
     - 25 ps, so 3,175 ps over the range
     - assumed
   * - half-bit offset of the eye centre from the clock edge
     - 833 ps, 33 taps
     - UI / 2
   * - window the IDDRX2F needs (setup plus hold)
     - 640 ps
     - assumed, from the GDDRX2_RX.ECLK.Centered preference example at
       400 MHz in the technical note, section "Receive Centered Interface",
       while the data sheet's figures (section "External Switching
       Characteristics") were not read
   * - data edges of the host's outputs around its clock
     - within 160 ps
     - assumed, the GDDRX2_TX.Aligned example of the technical note,
       section "Transmit Aligned Interfaces"
   * - jitter of clock and data at the balls, peak to peak
     - 200 ps
     - assumed
   * - duty-cycle distortion of the forwarded clock
     - 100 ps
     - assumed
   * - lane-to-lane skew at the balls, host and board included
     - within one word (6,667 ps) of the forwarded clock
     - assumed
   * - drift of a lane against the clock after training
     - within 150 ps
     - assumed

Static skew
~~~~~~~~~~~

The trainer absorbs the static skew of each lane in three steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Absorbs
     - Limit
   * - DELAYF, eye search and centre
     - the offset inside one bit, the half-bit offset and the difference of
       the card's clock and data paths
     - any offset, since one bit needs at most 67 of the 127 steps
   * - ALIGNWD slips
     - whole bits inside a word
     - 7 slips
   * - word delay after the marker
     - whole words between lanes
     - 3 words (20.0 ns) between the earliest and the latest lane

The assumed lane-to-lane skew of one word uses a third of the word delay. The
DELAYF range (3,175 ps) is 1.9 bits, so at least one whole eye lies inside it
for any offset, with room for an eye opening of up to 1.5 ns.

Eye after training
~~~~~~~~~~~~~~~~~~

The trainer sets each lane once and does not track it. After training, a lane
keeps its place in the eye as long as its drift stays inside what remains of
the bit:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - bit time
     - 1,667
   * - IDDRX2F window (assumed)
     - \- 640
   * - jitter (assumed)
     - \- 200
   * - duty-cycle distortion (assumed)
     - \- 100
   * - centre found to within one step, and the step itself
     - \- 50
   * - left for drift
     - 677, so 338 each side

Against the assumed drift of 150 ps the margin is 188 ps each side. This
drift is what the DLLDELD would have tracked for the card's own clock path,
so the budget depends on the card's edge clock tree and the DELAYF moving
together with temperature and voltage. A lane that drifts out of its eye
fails frames, and three bad frames in a row retrain the link ("Specification",
section "Failure detection").

Testbench
~~~~~~~~~

The top-level testbench delays each lane by a skew drawn once per run between
0 and ``+skew_ps`` (3,000 ps by default) and sends the forwarded clock without
skew. 3 ns is 0.45 of a word, inside the assumed word of skew, and exercises
the slips and word delays as well as the DELAYF. Its host clock runs 90 ppm
off the reference with a wander of 20 ppm, 110 ppm at the peak against the
assumed 100 ppm. Capture is source synchronous, so the offset moves only the
rates and the detection timers. The IDDRX2F model needs a window of 120 ps
(60 ps each side) against the assumed 640 ps, and no lane drifts after
training, so the testbench does not check the eye margin above.

Egress link
-----------

The transmitter sends 16 lanes and ``tx_clk`` from ODDRX2F in banks 2 and 3,
lanes 0 to 6 in bank 2 and the clock and lanes 7 to 15 in bank 3. The tx PLL
output passes ECLKBRIDGECS to one ECLKSYNCB, whose edge clock reaches the
IOLOGIC of both banks. The clock is an ODDRX2F sending 1, 0, 1, 0, so its
edges coincide with the data edges, and the host must centre its own sampling
as the card does.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - data edges of an ODDRX2F output around the forwarded clock, one bank
     - within 160 ps
     - assumed, the GDDRX2_TX.Aligned example of the technical note,
       section "Transmit Aligned Interfaces"
   * - edge clock skew between banks 2 and 3 through the bridge
     - within 150 ps
     - assumed
   * - trace mismatch on the board
     - within 50 ps
     - assumed
   * - output-to-output skew at the host, lanes 7 to 15 against tx_clk
     - within 210 ps
     - sum of the above without the bridge
   * - output-to-output skew at the host, lanes 0 to 6 against tx_clk
     - within 360 ps
     - sum of the above
   * - bit time
     - 1,667 ps
     - 600 Mb/s

The worst lane is off the clock by 22% of a bit, a static offset that the
host's own training absorbs. The tx clocks come from the card's reference,
so the egress runs at the card's rate, within the reference tolerance below.
The testbench's host samples every lane half a bit after each edge of tx_clk
and adds no skew or drift, so this budget is not exercised in simulation.

SPI port
--------

The port samples spi_sck, spi_cs_n and spi_mosi in reg_clk (40 ns) through
two-flop synchronizers and acts on a rising edge of SCK in the cycle after
the second stage shows it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - SCK frequency
     - at most 6.25 MHz, 160 ns period, 80 ns half period
     - interface specification
   * - skew between the routed delays of spi_sck and the other SPI inputs
     - within 10 ns
     - assumed, and ``make pnr`` does not check it
   * - input and output buffer delays, with the board
     - within 10 ns
     - assumed
   * - master's input setup time on spi_miso, board included
     - at most 25 ns
     - assumed

The stages give these times from an SCK rising edge at the ball:

.. list-table::
   :header-rows: 1

   * - Event
     - After the SCK rising edge
   * - first synchronizer stage samples SCK high, and spi_mosi with it
     - 0 to 40 ns (1 reg_clk cycle)
   * - spi_miso register takes its next bit
     - 80 to 120 ns (2 to 3 cycles)
   * - spi_miso changes at the ball
     - 80 to 130 ns
   * - master's next rising edge
     - 160 ns

spi_miso is therefore valid 30 ns before the master samples it, against the
assumed 25 ns of setup, and holds its bit for 80 ns after the master's edge.
A falling edge of SCK would be seen 80 to 120 ns after it, past the master's
next rising edge at 6.25 MHz, which is why the port updates spi_miso from the
rising edge. spi_mosi is sampled by the reg_clk edge that first sees SCK
high, so with the assumed input skew it must be stable from 10 ns before to
50 ns after each rising edge. A mode 0 master changes it on the falling edge,
80 ns after the rising edge. The minimum times of spi_cs_n in the interface
specification cover two reg_clk cycles of synchronizer on each side of a
transfer, and the 400 ns between transfers cover the return of the read
handshakes to the core and the rx domain (about six reg_clk cycles).

Board reset
-----------

board_rst_n is an LVCMOS33 input with the internal pull-up. It resets the
core PLL directly and asserts the reset of every domain at once through the
``reset_sync`` of its generator, even with the domain's clock stopped.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - low time
     - at least 1 us
     - assumed, for the PLL reset ("ECP5 and ECP5-5G Family Data Sheet",
       section "sysCLOCK PLL Timing", not read) and for a clean set of every
       ``reset_sync``
   * - edges
     - monotonic, no pulse shorter than 1 us
     - assumed, since a runt pulse could reset some domains and not others
   * - release
     - asynchronous to every clock, synchronized in each domain
     - ``domain_reset``, three edges then 16 cycles

The domains leave reset in the order of "Clock and reset plan", section
"Resets": reg 0.76 us after board_rst_n rises, core and tx after their PLLs
lock, rx after the forwarded clock has run for 1 us. The SPI port answers
``8'h00`` until the reg domain is out of reset and ``8'hA0`` for a register
whose domain is still in reset, so the board controller can poll ID from the
first microsecond.

Reference clock
---------------

The 25 MHz oscillator drives ``ref_clk`` (ball A12, PCLKT0_0, bank 0,
LVCMOS33). The primary clock network takes it to the register block as
reg_clk and to the CLKI of both PLLs.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - frequency
     - 25 MHz
     - board
   * - tolerance
     - 50 ppm
     - assumed
   * - jitter, peak to peak
     - 100 ps
     - assumed, since the EHXPLLL input jitter limit of the data sheet, section
       "sysCLOCK PLL Timing", was not read
   * - PFD and VCO ranges of the EHXPLLL
     - PFD 3.125 to 400 MHz, VCO 400 to 800 MHz
     - "ECP5 and ECP5-5G Family Data Sheet", section "sysCLOCK PLL Timing",
       as ``scripts/check_plls.py`` holds them
   * - core PLL
     - PFD 6.25 MHz, VCO 562.5 MHz, CLKOP 93.75 MHz
     - ``core_pll``
   * - tx PLL
     - PFD 25 MHz, VCO 600 MHz, CLKOP 300 MHz
     - ``tx_gearing``

Both PLLs run well inside their ranges. The tolerance moves core_clk, the
egress rate and every timer of the failure detection by at most 50 ppm, which
is small against the 5.5% egress margin and the 5.96 us left of the 10 us
detection limit. The host's link clocks are assumed within 100 ppm of the
card's. Every crossing between the host's clock and the card's is
asynchronous, and every rate has a margin of several percent, so this
tolerance too moves only rates and timers.
