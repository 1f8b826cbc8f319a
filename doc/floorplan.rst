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
``C2R_REGIONS=1`` it runs ``flow/floorplan/units.py``, which creates the
regions of ``flow/floorplan/regions.py``, constrains each unit's logic to
its region, fixes each unit's block RAMs and multipliers at sites inside
its region and checks the fill. ``C2R_REGIONS=sites`` fixes the block RAM
and multiplier sites only and leaves the logic to the placer.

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
unit uses the block RAMs on them, which is how the front region reaches
its block RAMs on row 82 and the staging region the first columns of the
staging banks.

.. list-table::
   :header-rows: 1

   * - Region
     - Rectangles
     - Units
   * - ingress
     - (2, 71, 34, 81), (2, 83, 34, 93), (2, 82, 11, 82)
     - rx gearing, receiver, ingress FIFO, link monitor, lane status
   * - front
     - (2, 2, 34, 70), (35, 2, 89, 19), (12, 82, 34, 82) and the columns
       35 to 44 between the EBR rows from y 20 to 93
     - parser, row groups, metadata lanes, chunker
   * - scatter
     - (45, 20, 89, 93) and the EBR rows from x 35 to 44
     - scatter lanes, crossbar, staging banks and their decoders
   * - cursors
     - (90, 16, 115, 57)
     - cursor engine with its base table copies
   * - control
     - (90, 58, 115, 93)
     - batch control, egress builder, write watermark, block table queues,
       credit control
   * - egress
     - (116, 23, 124, 93)
     - egress FIFO, transmitter, tx gearing and the tx crossings
   * - registers
     - (90, 2, 124, 15), (116, 16, 124, 22)
     - register block, status counters

The sizes below are from the pre-place script's report on the netlist of
``afe55e5``. LUTs count every packed LUT of the region's cells, with two for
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
     - 4,014
     - 5,808
     - 69%
     - 2,342
     - 4 of 4
     - 0 of 0
   * - front
     - 21,161
     - 29,552
     - 72%
     - 7,202
     - 44 of 52
     - 3 of 76
   * - scatter
     - 14,718
     - 24,480
     - 60%
     - 9,317
     - 96 of 96
     - 0 of 38
   * - cursors
     - 5,999
     - 8,112
     - 74%
     - 2,059
     - 16 of 22
     - 0 of 12
   * - control
     - 5,198
     - 6,864
     - 76%
     - 2,851
     - 10 of 22
     - 3 of 12
   * - egress
     - 2,059
     - 4,752
     - 43%
     - 1,096
     - 4 of 9
     - 0 of 4
   * - registers
     - 2,695
     - 4,072
     - 66%
     - 1,645
     - 2 of 3
     - 0 of 14

1,523 logic cells belong to no unit and are left to the placer.

Sizing rules
------------

A region is filled to at most 80% of its LUT sites at the present size.
Every unit can then grow by a tenth and stay below 90%, which covers the
pipeline registers still being added at the unit boundaries (those add
flip-flops, of which every region has more than half free).

The field upgrade grows the image by at most a tenth, about 5,600 LUTs of
the packed 55,650, in the metadata lanes and the cursor engine. The front
and cursors regions together must hold their present cells and the whole
tenth at 90% or less. They hold 27,160 LUTs in 37,664 sites, 87% with the
upgrade. The upgrade's Murmur3 mixers need 48 MULT18X18D inside the lanes'
region. The front region holds 76 sites in MULT18 rows 10, 34 and 58, of
which the parser and chunker use 3.

Block RAM budget
----------------

The staging banks take sites 14 to 37 of every EBR row (x 35 to 89), which
leaves 14 sites at each end of each row, 56 on the left and 56 on the
right. The ingress FIFO (4) and the metadata lanes (44) need 48 of the left
sites, so the cursor engine's store (16) cannot also sit on the left. It
takes rows 22 and 46 at x 91 to 114, and its region touches the top of the
front region at x 89 and 90, where the lanes hand it partition IDs and row
sizes. The right sites also hold the block table queues and the egress
table (10), the egress FIFO (4) and the error log (2), 32 of 56.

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
     - rows 22, 46 and 70 at x 4 to 33, then row 82 at x 13 to 33
     - lanes in order, along the rows in a serpentine
   * - cursor store
     - rows 22 and 46, x 91 to 114
     - serpentine
   * - block table queues, egress table
     - rows 70 and 82, x 91 to 114
     - serpentine
   * - ingress FIFO
     - row 82, x 4 to 10
     - nearest the ingress pins
   * - egress FIFO
     - rows 70 and 82, x 116 to 120
     - nearest the egress pins
   * - error log
     - row 22, x 116 and 118
     - serpentine
   * - parser, chunker and credit MULT18
     - nearest (16, 58), (35, 34) and (90, 58)
     - nearest first
   * - tx PLL
     - X124/Y94
     - beside bank 3 and its edge clock

The core PLL is placed by nextpnr at X1/Y4 next to the reference clock's
path.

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

The static placer ignores regions while it spreads the cells and applies
them only in strict legalisation, where each cell searches outwards from
its spread position for a legal site inside its region.
