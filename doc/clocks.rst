Clock and reset plan
====================

The card has two clock sources. The 25 MHz board oscillator enters on
``ref_clk`` and feeds the register block directly and two PLLs, one for the
core and one for the egress link. The host's forwarded clock enters on
``rx_clk`` and clocks the ingress link. The egress clocks never depend on the
ingress clock, so sealed batches keep draining while the ingress link is down.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Drives
   * - reg_clk
     - ``ref_clk`` ball A12 (PCLKT0_0) on the primary clock network, no PLL
     - 25 MHz
     - ``register_block`` (SPI port, registers, error log), the reg reset
   * - core_clk
     - core PLL (``core_pll``) from ``ref_clk``
     - 93.75 MHz
     - ``c2r_core``, the read side of the ingress FIFO, the write side of the
       egress FIFO, ``credit_control``, ``link_monitor``, ``core_status``,
       the core side of ``register_block``, the start-up sequences of both
       gearing wrappers
   * - tx_eclk
     - tx PLL in ``tx_gearing`` from ``ref_clk``, ECLKBRIDGECS, one ECLKSYNCB
     - 300 MHz
     - the ODDRX2F of ``tx_clk`` and of the 16 lanes in banks 2 and 3
   * - tx_sclk
     - CLKDIVF of tx_eclk, divide by 2
     - 150 MHz
     - ``link_tx``, the read side of the egress FIFO, the tx reset
   * - rx_eclk
     - ``rx_clk`` ball H2 (PCLKT6_0) into the ECLKSYNCB of bank 6
     - 300 MHz, the host's clock
     - the IDDRX2F of the 16 lanes in bank 6
   * - rx_sclk
     - CLKDIVF of rx_eclk, divide by 2
     - 150 MHz, the host's clock
     - ``link_rx`` with ``lane_trainer``, the write side of the ingress FIFO,
       the rx side of ``credit_control`` and ``core_status``,
       ``lane_status``, the LANE side of ``register_block``, the rx reset

.. list-table:: PLL settings
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - CLKOP_DIV
     - Feedback
     - PFD
     - VCO
     - CLKOP
   * - core
     - 4
     - 15
     - 6
     - CLKOP
     - 6.25 MHz
     - 562.5 MHz
     - 93.75 MHz
   * - tx
     - 1
     - 12
     - 2
     - CLKOP
     - 25 MHz
     - 600 MHz
     - 300 MHz

Both settings give the nominal frequencies exactly, and ``scripts/check_plls.py``
checks them against the EHXPLLL ranges. The tx PLL is placed on the right
side beside the egress banks, as "Floorplan" gives it. Its output enters ECLKBRIDGECS ahead of the
ECLKSYNCB, because nextpnr-ecp5 routes the bridge only from a PLL, and the
one bridged edge clock serves the IOLOGIC of banks 2 and 3.

The forwarded clock drives the receiver's ECLKSYNCB directly, with no DLLDELD
or DDRDLLA, because nextpnr-ecp5 0.11.1 has no DLLDELD cell and cannot route
a DELAYF output into ECLKSYNCB. The edge clock therefore falls on the edges of
the edge-aligned data, and each lane's eye search moves its DELAYF by about
half a bit as well as by the lane's skew ("I/O budgets").

Every logic port on a gearing boundary is clocked by the sclk of its own
CLKDIVF. The gearing start-up runs in core_clk: it stops the edge clock,
releases CLKDIVF and restarts the edge clock, so that sclk starts in a known
phase of eclk ("Link", section "Gearing").

The LPF sets 25 MHz on ``ref_clk`` and 300 MHz on ``rx_clk_p``, and names
``rx_gear.eclk`` (300 MHz) and ``rx_sclk`` (150 MHz) because nextpnr derives
no clock through the receiver's edge clock primitives. ``flow/check_timing.py``
holds the target of every clock (``CLOCKS``). nextpnr-ecp5 0.11.1 does not
report the two 300 MHz edge clocks, so the script passes them only on the
netlist check of ``flow/check_edge_clocks.py``, which shows that their only
loads are the gearing primitives.

Clock crossings
---------------

Every crossing goes through one of the primitives described in "Link"
(``sync_bit``, ``cdc_value``, ``cdc_event``, ``flush_handshake``,
``activity_monitor``, ``reset_sync``) or through the Gray pointers of a FIFO.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Carries
     - Synchronizer
   * - rx_sclk
     - core_clk
     - frame payload, pair tags and abort markers, and the committed pointer
     - ingress FIFO, words in EBR, Gray pointer
   * - rx_sclk
     - core_clk
     - host's sent count, units received, host's grant, epoch and trained
       flag
     - ``cdc_value``, core side held in reset through an ingress flush
   * - rx_sclk
     - core_clk
     - frame counts, and the host's sent count at the last bad frame and at
       the last overrun, for counters and log
     - ``cdc_value``, rx side cleared after configuration only, not by an rx
       reset
   * - rx_sclk
     - core_clk
     - ``lane_failed``, good-frame toggle, receiver trained, rx domain in
       reset
     - ``sync_bit``
   * - rx_sclk
     - core_clk
     - clock activity
     - ``activity_monitor``, toggle every eighth source cycle
   * - rx_sclk
     - core_clk
     - acknowledge of the ingress flush
     - ``flush_handshake``
   * - core_clk
     - rx_sclk
     - card epoch, ``rx_next_start``
     - ``cdc_value``
   * - core_clk
     - rx_sclk
     - request of the ingress flush
     - ``flush_handshake``
   * - core_clk
     - rx_sclk
     - read pointer of the ingress FIFO
     - Gray pointer, ``sync_bit`` a bit
   * - core_clk
     - tx_sclk
     - block words, notices and frame descriptors, and the write pointers
     - egress FIFO, words in EBR and descriptors in LUT RAM, Gray pointers
   * - core_clk
     - tx_sclk
     - ingress grant and card epoch, and separately ``notice_start``
     - ``cdc_value``, one each
   * - core_clk
     - tx_sclk
     - host's trained flag
     - ``sync_bit``
   * - core_clk
     - tx_sclk
     - request of the egress flush, unit count at the flush (``start_sent``)
     - ``flush_handshake``, count held while flushing
   * - tx_sclk
     - core_clk
     - notice sent, with its batch number
     - ``cdc_event``, one event at a time
   * - tx_sclk
     - core_clk
     - read pointers of the egress FIFO (words and descriptors)
     - Gray pointers, ``sync_bit`` a bit
   * - tx_sclk
     - core_clk
     - acknowledge of the egress flush
     - ``flush_handshake``
   * - rx_sclk
     - tx_sclk
     - receiver trained and rx domain in reset, for the trained flag of the
       card's headers
     - ``sync_bit`` each
   * - reg_clk
     - core_clk
     - ``ingress_enable``, ``egress_enable``
     - ``cdc_value``
   * - reg_clk
     - core_clk
     - counter clear
     - level under a four-phase handshake, ``sync_bit`` each way
   * - reg_clk
     - core_clk, rx_sclk
     - word index of a register read, and its request
     - index held from before the request until spi_cs_n rises, request
       through ``sync_bit``
   * - core_clk
     - reg_clk
     - the counter, credit or work word addressed by a read, with the high
       word of its 64-bit counter
     - word held under a four-phase handshake, ``sync_bit`` each way
   * - core_clk
     - reg_clk
     - forwarded clock present, link failure and its cause, for STATUS
     - ``cdc_value``
   * - core_clk
     - reg_clk
     - log events
     - four-phase handshake, entry held
   * - core_clk
     - reg_clk
     - tx PLL locked and egress gearing started (``tx_ready``), and the
       host's trained flag
     - ``sync_bit``
   * - rx_sclk
     - reg_clk
     - the LANE word addressed by a read
     - word held under a four-phase handshake, ``sync_bit`` each way
   * - rx_sclk
     - reg_clk
     - trained flags of the receiver and every lane
     - ``cdc_value``, read only after an update that follows the rx reset
   * - rx_sclk, tx_sclk, core_clk
     - reg_clk
     - domain in reset
     - ``sync_bit``
   * - reg_clk, core_clk, tx_sclk
     - every domain
     - soft resets, PLL lock, gearing ready, link monitor's rx reset, the
       resets of the notice crossing
     - ``reset_sync`` (asynchronous assertion)
   * - core_clk
     - gearing
     - edge clock stop, CLKDIVF reset, and ``starting``, which sets the
       IOLOGIC reset registers
     - applied while the sclk concerned is stopped or held
   * - core PLL lock output
     - reg_clk, core_clk
     - lock, for STATUS and the core and gearing resets
     - ``sync_bit``, ``reset_sync``
   * - pins
     - reg_clk
     - board_rst_n, spi_sck, spi_cs_n, spi_mosi
     - ``sync_bit``, board_rst_n through ``reset_sync``

Bounds
~~~~~~

nextpnr does not honour false paths, so every path between two clocks is
timed as a normal path and ends up in the routed report. ``make pnr`` reads
the worst path of every clock pair from that report and
``flow/check_timing.py`` fails the run when its routed delay, from the source
flip-flop to the first destination flip-flop, exceeds the shorter of the two
periods, or when one of the pairs in ``CROSSINGS`` has no path. For a Gray
pointer the bound keeps the bits of one pointer value arriving in the order
they were launched. For a held value it lets the data settle before the
synchronized request selects it. The asynchronous set of a ``reset_sync``
is reached through a timed path as well, so its pair is bounded the same way.
FIFO storage needs only two destination periods, and the shorter period is
applied to it too.

The 11 pairs below are the pairs of the table above that lie between two
clocks of ``CLOCKS``, and they are exactly the pairs of ``CROSSINGS``. The
delays are the routed figures of run 39 (``make seeds`` at ``29efba6``,
``runs/pnr-38.md``), all four seeds, worst first.

.. list-table::
   :header-rows: 1

   * - Pair
     - Bound
     - Run 39, seeds 1 to 4
   * - core_clk to reg_clk
     - 10.67 ns
     - 5.59, 5.63, 5.77, 5.96 ns
   * - core_clk to rx_sclk
     - 6.67 ns
     - 3.65, 4.07, 4.20, 3.81 ns
   * - core_clk to tx_sclk
     - 6.67 ns
     - 3.13, 2.97, 2.81, 3.71 ns
   * - reg_clk to core_clk
     - 10.67 ns
     - 1.25, 1.63, 1.64, 1.63 ns
   * - reg_clk to rx_sclk
     - 6.67 ns
     - 1.87, 1.73, 2.03, 1.71 ns
   * - reg_clk to tx_sclk
     - 6.67 ns
     - 1.47, 1.64, 1.57, 1.63 ns
   * - rx_sclk to core_clk
     - 6.67 ns
     - 1.40, 1.51, 1.54, 1.36 ns
   * - rx_sclk to reg_clk
     - 6.67 ns
     - 4.57, 4.06, 4.10, 3.92 ns
   * - rx_sclk to tx_sclk
     - 6.67 ns
     - 1.38, 1.19, 0.76, 0.93 ns
   * - tx_sclk to core_clk
     - 6.67 ns
     - 1.79, 1.69, 1.46, 1.67 ns
   * - tx_sclk to reg_clk
     - 6.67 ns
     - 1.12, 0.91, 0.91, 0.91 ns

reg_clk reaches tx_sclk only through the tx soft reset into its
``reset_sync``, and tx_sclk reaches reg_clk only through the tx domain's
in-reset flag. ``CROSSINGS`` lacked these two pairs until ``9e9d15a``, so a
routed run without them would have passed, although run 39 bounded both.

The following crossings are not bounded by the script:

* the SPI inputs, which must reach their synchronizers within 10 ns of each
  other so that each is sampled in the same reg_clk cycle as spi_sck (a bound
  assumed in "I/O budgets" that no run checks),
* board_rst_n and the PLL lock outputs, which come from no clock,
* the gearing controls from core_clk, which change only while the sclk they
  reach is stopped or its logic is held in reset.

The activity toggle changes every eighth rx_sclk cycle (9.375 MHz), well
below half of core_clk, because a toggle at the full 75 MHz would be seen by
core_clk only as its alias. tx_sclk has no activity monitor, since it comes
from the card's own PLL, whose loss of lock resets the tx domain.

Resets
------

Each domain has one reset generator (``domain_reset``). A request asserts the
reset at once through a ``reset_sync``, even with the clock stopped, and the
reset is released on the third clock edge after the request has gone and 16
further cycles later. The domain reset then drives only a register for each
unit of the domain (``reset_tree``), set at once and released one cycle after
it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Requested by
     - Copies
   * - ``reg_rst``
     - reg_clk
     - board_rst_n low, CONTROL bit 3
     - none, the register block takes it directly
   * - ``gearing_rst``
     - core_clk
     - board_rst_n low, core PLL not locked
     - none, the start-up sequences of both gearing wrappers
   * - ``core_rst``
     - core_clk
     - board_rst_n low, core PLL not locked, CONTROL bit 2
     - 7 in ``c2r_top`` and the core's own
   * - ``tx_rst``
     - tx_sclk
     - board_rst_n low, tx gearing not ready (tx PLL not locked or start-up
       not complete), CONTROL bit 1
     - 6
   * - ``rx_rst``
     - rx_sclk
     - board_rst_n low, rx gearing not ready, ``link_monitor`` (clock not yet
       run for 1 us, or a failure), CONTROL bit 0
     - 6
   * - core PLL reset
     - \-
     - board_rst_n low
     - \-
   * - tx PLL reset
     - core_clk
     - the first 32 cycles of the tx start-up sequence, which
       ``gearing_rst`` and a loss of tx PLL lock restart
     - \-

After board_rst_n rises, the resets are released in this order:

#. reg, 19 reg_clk cycles after board_rst_n (0.76 us), since it needs no PLL,
#. core and gearing, 19 core_clk cycles after the core PLL locks,
#. tx, once the tx start-up sequence (32 cycles of PLL reset, the lock, then
   24 cycles to stop, divide and start the edge clock) has raised
   ``ready``, 19 tx_sclk cycles later,
#. rx, once the forwarded clock has run for 94 core_clk cycles (1.0 us) and
   the rx start-up sequence has raised ``ready``, 19 rx_sclk cycles later.

Every copy of a domain reset is released one cycle after the domain reset,
and the IOLOGIC reset registers of the gearing one cycle after that. What a
reset of one domain does at the ports is given in the specification, section
"Resets".
