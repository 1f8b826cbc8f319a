Floorplan
=========

The units are laid out on the LFE5U-85F in the order the data passes
through them. The ingress link sits at the lower left beside bank 6, which
holds the ingress LVDS pairs. The parser, the four metadata lanes and the
chunker fill the left third of the device and the top of the centre
columns. The sixteen staging banks occupy the middle of all four EBR rows,
with the crossbar and the scatter lanes between them. Batch control, the
egress builder, the block table queues and the credit control sit to the
right of the staging banks, and the egress FIFO and transmitter along the
right edge beside banks 2 and 3. The cursor engine and its base table
copies sit at the upper right, beside the top of the front region, and the
register block at the top right near bank 1.

The floorplan is applied by the nextpnr pre-place script
``flow/floorplan.py``. It fixes the staging EBR
(``flow/floorplan/staging_banks.py``) and the tx PLL, and with
``C2R_REGIONS=1`` it runs ``flow/floorplan/units.py``. That script creates
the regions of ``flow/floorplan/regions.py``, fixes every unit's block RAMs
and multipliers at sites inside its region, checks the fill and constrains
the logic of the ingress, cursors, control and egress regions
(``LOGIC_REGIONS``). The logic of the front, scatter and registers regions
is left to the placer and is drawn to its region by the block RAMs and
multipliers fixed there (see Placement). ``C2R_REGIONS=sites`` fixes the
sites of every region and constrains no logic.

Device grid
-----------

Coordinates are nextpnr's tile grid of 127 by 96 tiles, x to the right and
y downwards, as given by the chip database.

.. list-table::
   :header-rows: 1

   * - Resource
     - Sites
   * - logic tiles (8 LUT4 and 8 flip-flops each)
     - x 2 to 124, every y from 2 to 93 except the EBR and MULT18 rows, 680
       LUT4 a column and 83,640 in all
   * - EBR rows
     - y 22, 46, 70 and 82, 52 sites each at x 4 to 120
   * - MULT18 rows
     - y 10, 34 and 58, 52 sites each at x 4 to 119
   * - PLLs
     - X1/Y4, X125/Y4, X2/Y94 and X124/Y94
   * - ingress pins (bank 6)
     - x 0, y 47 to 83
   * - egress pins (banks 2 and 3)
     - x 126, y 14 to 89
   * - SPI port and ``ref_clk``
     - y 0, x 65 to 80

A carry chain runs along a row, four CCU2C to a tile, so a region must be
at least as wide as its longest chain. The longest chain of the design (a
counter of the error log) spans 9 tiles.

Regions
-------

Each region is a union of rectangles (x0, y0, x1, y1, inclusive). No two
regions share a site. Rows that hold only EBR are given to the region whose
unit uses the block RAMs on them, which is how the staging region reaches the first
columns of the staging banks.

.. list-table::
   :header-rows: 1

   * - Region
     - Rectangles
     - Units
   * - ingress
     - (2, 71, 30, 93)
     - rx gearing, receiver, ingress FIFO, link monitor, lane status
   * - front
     - (2, 2, 34, 70), (35, 2, 89, 19), (31, 71, 34, 93) and the columns
       35 to 44 between the EBR rows from y 20 to 93
     - parser, row groups, metadata lanes, chunker
   * - scatter
     - (45, 20, 89, 93) and the EBR rows from x 35 to 44
     - scatter lanes, crossbar, staging banks and their decoders
   * - cursors
     - (90, 16, 115, 52)
     - cursor engine with its base table copies
   * - control
     - (90, 53, 115, 93)
     - batch control, egress builder, write watermark, block table queues,
       credit control
   * - egress
     - (116, 23, 124, 93)
     - egress FIFO, transmitter, tx gearing and the tx crossings
   * - registers
     - (90, 2, 124, 15), (116, 16, 124, 22)
     - register block, status counters

The sizes below are from the pre-place script's report on the netlist of
``8067bec`` (``make synth``, then nextpnr with ``C2R_REGIONS=1`` stopped after
the script). LUTs count every packed LUT of the region's cells, with two for
each LUT RAM write port, which takes the LUTs of its slice.

.. list-table::
   :header-rows: 1

   * - Region
     - LUTs
     - LUT sites
     - Fill
     - Flip-flops
     - EBR used of sites
     - MULT18 used of sites
   * - ingress
     - 4,068
     - 5,104
     - 80%
     - 2,432
     - 4 of 12
     - 0 of 0
   * - front
     - 21,052
     - 30,256
     - 70%
     - 7,608
     - 44 of 44
     - 2 of 76
   * - scatter
     - 28,132
     - 24,480
     - 115%
     - 11,397
     - 96 of 96
     - 0 of 38
   * - cursors
     - 3,682
     - 7,072
     - 52%
     - 2,037
     - 16 of 22
     - 0 of 12
   * - control
     - 6,648
     - 7,904
     - 84%
     - 3,655
     - 16 of 22
     - 4 of 12
   * - egress
     - 2,051
     - 4,752
     - 43%
     - 1,162
     - 4 of 9
     - 0 of 4
   * - registers
     - 2,751
     - 4,072
     - 68%
     - 1,768
     - 2 of 3
     - 0 of 14

3,038 logic cells belong to no unit and are left to the placer.

The scatter and control regions are above the fill limit below, so the
script stops a run with the regions on. ``make pnr`` and ``make seeds`` keep
them off (see Results).

Sizing rules
------------

A region is filled to at most 80% of its LUT sites at the present size.
Every unit can then grow by a tenth and stay below 90%, which covers the
pipeline registers still being added at the unit boundaries (those add
flip-flops, of which every region has more than half free).

The field upgrade grows the image by at most a tenth, about 6,840 LUTs of
the 68,384 in the regions, in the metadata lanes and the cursor engine. The
front and cursors regions together must hold their present cells and the
whole tenth at 90% or less. They hold 24,734 LUTs in 37,328 sites, 85% with
the upgrade. The upgrade's Murmur3 mixers need 48 MULT18X18D inside the lanes'
region. The front region holds 76 sites in MULT18 rows 10, 34 and 58, of
which the parser and the chunker use 2.

Block RAM budget
----------------

The staging banks take sites 14 to 37 of every EBR row (x 35 to 89), which
leaves 14 sites at each end of each row, 56 on the left and 56 on the
right. The ingress FIFO (4) and the metadata lanes (44) need 48 of the left
sites, and the ingress region's rectangle holds 8 more that it does not
use, so the cursor engine's store (16) cannot also sit on the left. It
takes rows 22 and 46 at x 91 to 114, and its region touches the top of the
front region at x 89 and 90, where the lanes hand it partition IDs and row
sizes. The right sites also hold the block table queues and the egress
table (16), the egress FIFO (4) and the error log (2), 38 of 56.

Fixed sites
-----------

.. list-table::
   :header-rows: 1

   * - Cells
     - Sites
     - Rule
   * - staging banks
     - EBR rows 22, 46, 70, 82, x 35 to 89
     - banks 0 to 3 on row 22, 4 to 7 on row 46, 8 to 11 on row 70, 12 to
       15 on row 82, set by ``staging_banks.py``
   * - metadata lane stores
     - rows 22, 46 and 70 at x 4 to 33, then row 82 at x 31 and 33
     - lanes in order, along the rows in a serpentine
   * - cursor store
     - row 22 at x 91 to 114, then row 46 at x 105 to 114
     - serpentine
   * - block table queues, egress table
     - row 70 at x 91 to 114, then row 82 at x 105 to 114
     - serpentine
   * - ingress FIFO
     - row 82, x 4 to 10
     - nearest (2, 76)
   * - egress FIFO
     - rows 70 and 82, x 118 and 120
     - nearest (124, 76)
   * - error log
     - row 22, x 116 and 118
     - serpentine
   * - MULT18
     - row 58 at x 17 (parser), row 34 at x 35 (chunker), row 58 at x 91
       to 97 (credit control, four)
     - nearest (16, 58), (35, 34) and (90, 58) first
   * - tx PLL
     - X124/Y94
     - beside bank 3 and its edge clock

The core PLL is left to nextpnr, which placed it at X1/Y4 in every run.

Unit patterns
-------------

A unit is matched by the instance path of its module (for example
``core.front.chunker.``), never by a register name, so registers added
inside a unit follow it. Registers added in the core or at the top level,
the reset trees and most synchronizers match no unit and are left to the
placer, which puts them between the units they join.

Yosys names a LUT after any of its nets, often the input from another
unit, so a LUT's name does not tell its unit. nextpnr places a carry chain,
a LUT with the flip-flop on its output and a LUT RAM with its write port as
one piece, and such a piece split between two regions has no legal site.
The script therefore joins the cells of each piece and gives the piece to
the region of most of its flip-flops, whose names follow their registers.
A multiplier is also named after an input. The parser's ``work_cost``
multiplier feeds the credit control, so each multiplier goes to the unit
that takes most of its product bits.

Checks
------

The pre-place script stops the run before placement when any of these
fails. Every region is reported first.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
   * - regions share no site
     - none shared
   * - every unit pattern matches a cell
     - at least one
   * - a unit's block RAMs and multipliers fit its region's free sites
     - all fixed
   * - region fill
     - 80%
   * - longest carry chain against the widest rectangle of its region
     - fits
   * - front and cursors with the upgrade's tenth
     - 90%
   * - spare MULT18 sites in the front region
     - 48
   * - logic cells that match no unit
     - 6% of the logic cells

The fill check was seen to stop the first layout (ingress 82% full, and the
upgrade at 91%), and a renamed pattern stops it with the unit named.

Placement
---------

The static placer spreads the cells without regard to regions and applies
them only in strict legalisation, where each cell searches outwards from
its spread position for a legal site in its region. The regions of the
ingress, cursor engine, control and egress legalise together in seconds.
With the front, scatter and registers regions added, strict legalisation
did not finish in 25 minutes, and with any region made of several
rectangles the refinement that follows stopped after its first iteration.
Those three regions therefore fix only their block RAMs and multipliers
(``runs/floorplan.md``, attempts 3 to 6). The heap placer stopped at once
on carry chain and LUT RAM clusters that it could not bring into their
regions.

Results
-------

The table compares the routed runs with regions (``C2R_REGIONS=1``, run 9
of ``runs/floorplan.md`` at ``b7a6d6b``) with run 39 (``make seeds`` at
``29efba6``, ``runs/pnr-38.md``), both on the same RTL. Frequencies are in
MHz after routing. Late inputs are core_clk inputs later than 10.67 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk
     - rx_sclk
     - tx_sclk
     - reg_clk
     - Late inputs
     - Router1
   * - run 39, seed 1
     - 67.61
     - 159.46
     - 150.40
     - 122.97
     - 715
     - 2,581 s
   * - run 9, seed 1
     - 69.22
     - 160.64
     - 160.59
     - 111.06
     - 400
     - 440 s
   * - run 39, seed 2
     - 77.60
     - 158.55
     - 159.90
     - 118.23
     - 292
     - 625 s
   * - run 9, seed 2
     - 72.79
     - 149.32
     - 163.80
     - 115.74
     - 365
     - 443 s

On seed 2 core_clk is slower and rx_sclk misses, so ``make pnr`` and
``make seeds`` keep the regions off (``REGIONS ?= 0``). With the write queues
the scatter region is filled above its limit of 80%, and the netlist of
``bacfa87`` meets every clock on seeds 1 and 2 without regions
(``runs/pnr-40.md``, run 42). The worst core_clk
path on both seeds is the combinational batch drop handshake between the
parser in the front region and batch control in the control region, about
50 columns apart, and the worst rx_sclk paths run from the receiver to the
register block's lane selection and the status counters at the right.

.. figure:: ../runs/pnr-55-placement.png

   Placement of ``make seeds`` at ``8067bec``, seed 2, the committed seed
   (run 55, ``runs/pnr-55.md``), which meets every clock with the regions
   off. Each tile has the colour of the unit with most cells in it. The
   outlines are the floorplan's regions, drawn for comparison and not
   applied in this run.
