tetepare-ulbf floorplan
=======================

The die is a strip eight times as long as it is tall. The eight tiles stand side by
side from the west end, with the antenna front end below them, and the top region fills
the east end. Everything here follows from the tile outline and the top's own area,
and the floorplan script (``flow/ulbf/floorplan.tcl``) derives the die from the tile
abstract, so a new tile outline moves the whole floorplan with it.

Outline
-------

A tile is ``W`` by ``H`` um. Below the tiles runs the port strip (y 0 to 8.10), then a
gap of two rows, and one row pair stays free above them, so the die is ``H + 9.18`` um
tall and eight times that wide. Tile ``t`` sits at x = 0.54 + ``P t``, y = 8.64. The
tiles' south edge at 8.64 um is the least height that is a multiple of both the row pair
(0.54 um) and the common pitch of the M4 and M6 tracks (0.192 um), so the tiles' edge
pins, which stand on the tile's own tracks, also land on the top's. In the same way the
pitch ``P`` is ``W`` + 5.40 um rounded up to a multiple of 0.432 um, the least common
multiple of the site (0.054 um) and the M5 track pitch (0.048 um), so that every tile's
south pins land on the top's M5 tracks. With 5.40 um channels the pitch was 93.96 um, and
pin access found no track on the odd tiles' antenna pins. The channels are 5.616 um (the
limit is 12 um).

Two targets fix the outline. A tile holds its cells at 58%, and the top's own area (the
die less the eight tile outlines, so the port strip and the channels count) holds the
top's cells and SRAMs at 54%. With the tile area ``A_t`` and the top's cells and SRAMs
``A_top``, the die height ``D`` follows from

.. math::

   8 D^2 = 8 A_t + A_{top} / 0.54

The tile's area is set by its own cells, so the top's target decides the tile's aspect:
the taller the tile, the wider the strip and the larger the top's own area. For the
top's 17,047 um2 of cells on the last routed database and its 14,607 um2 of SRAMs, with
tiles of 11,190 um2, this gives a die of about 135.5 um, and the tile is drawn at
88.56 x 126.36 um:

=========================  =====================  ================
Quantity                   Figure                 Note
=========================  =====================  ================
tile outline               88.56 x 126.36 um      468 rows
tile pitch                 94.176 um              5.616 um channels
die                        1084.32 x 135.54 um    8:1
die area                   146,969 um2            at most 148,000
tile outlines              89,524 um2             eight tiles
top's own area             57,445 um2
SRAMs                      14,607 um2             25.4% of it
top's cells at 54%         16,414 um2
=========================  =====================  ================

The top's own area is 4,703 um2 smaller than on the previous die (1127.52 x 140.94 um),
so the cells of the last routed database would fill it to 55.1%. The top's cells must
therefore come down by about 630 um2 from that database. On the same synthesized
netlist, the placement now holds 15,339 um2 of cells (52.1%), as it builds the fan-out
trees that synthesis left as buffer chains, and the clock tree stage 16,131 um2 (53.5%),
with 3,443 hold buffers (251 um2) where the long tree of the third pass needed 9,461
(690 um2). These figures rest on the tile's views and typical-only SRAM models.

The floorplan check (``flow/check_floorplan.py``) holds the top to a band below its
target, because a top well under 54% stands in a larger die than it needs. One row pair
of tile height (0.54 um) moves the die by 16 ``D`` x 0.54 = 1,171 um2 of the top's own
area, 2.0%, which is 1.1 points of utilization at 54%. The flow adds cells after
placement: 1.4 points at the clock tree on the new outline (52.1% placed, 53.5% after the
tree's repair and 3,443 hold buffers) and 0.4 points from the clock tree to the final
database on the third pass. The specification's 54% binds at every stage, so the bands
are:

===============  ==========  =====================================================
Database         Band        Reason
===============  ==========  =====================================================
placed           50% to 54%  about two points of growth still to come
routed           52% to 54%  below 52% the die could be a row pair of tile height
                             smaller, with a point to spare, and still hold the top
===============  ==========  =====================================================

A database with signal wires counts as routed, any other as placed, the clock tree
stage's included. The third pass's final database (50.9% of its 62,148 um2) fails the
routed band.

Regions
-------

======================  =============================================  ==============================
Region                  Place                                          Contents
======================  =============================================  ==============================
port strip              y 0 to 8.10 under the tiles                    antenna port buffers, tready
                                                                       clamps, clock spine, the
                                                                       sequencer's register stages,
                                                                       reset copies of tiles 4 to 7
                                                                       (VDD)
switched region         x 0 to the east edge of tile 3, y 8.64 up      tiles 0 to 3 only, no rows
channel 3 to 4          between tiles 3 and 4                          partial-sum and status clamps
                                                                       (VDD rows, 3.46 um wide)
channels 4 to 7         between tiles 4 and 7 and the top              no rows above the port strip
top region              x 753.95 to the east edge, full height         top logic and the SRAMs
======================  =============================================  ==============================

Channels 0 to 3 lie inside the switched region, which keeps no rows, so no cell can be
placed there. Channels 4 to 7 keep no rows above the port strip either. The tiles block
M2 to M6, and M7 runs north and south only, so a net from one channel to the next has to
run down to the port strip and back up. The placer does not know this and had put
long-wire buffers and a scan flop at mid-height in these channels, where the repair after
global routing stopped in the router (GRT-0183) on such a net. Every cell east of tile 3
now stands in the port strip, in channel 3 to 4 or in the top region, and the floorplan
check fails a database with a cell in channels 0 to 3 or 4 to 7.

Top region
----------

From west to east the top region holds the output logic (chain receiver, scheduler, bus
driver and output stage), three pairs of weight SRAMs, the former channel, the column of
the two workspaces, the engine channel (Givens engine, APB, BIST and sequencer), a pair
of estimate SRAMs, the accumulator channel and the second estimate pair. The SRAMs are
84 um tall and are centred in the 135.54 um height on a 2.16 um grid, where both the
rows (0.27 um) and the M4 tracks (0.048 um) repeat, so their pins land on tracks. They
stand from y = 23.76 um, which leaves 15 um of rows above the port strip and 27.8 um
below the north edge.

The SRAMs of a pair stand back to back. The west one keeps its pins on its west edge
(R0) and the east one is mirrored (MY), so every pin faces a logic channel. Weight pair
``p`` holds bits 128p + 127 to 128p of both weight slots, so the slot select for those
bits sits right beside it. The workspaces are mirrored to face the Givens engine.

The region is 330.37 um wide. Its SRAM columns take 175.56 um (ten SRAMs of 16.72 um and
the workspace column of 8.36 um) and its seven logic channels at least 14 um each, which
leaves 56.81 um. That is shared by the area of the units in each channel, with the
former's and the engine's channels favoured, because detailed routing of the second pass
left half of its violations there at 64 to 75% of local density:

============  ==========  ======  =======================================
Channel       Width (um)  Share   Units
============  ==========  ======  =======================================
output        25.38       0.20    chain receiver, scheduler, output stage
weight a      15.71       0.03    weight loader and slot select
weight b      15.71       0.03    slot select
former        25.38       0.20    weight former, Gram feeder
engine        28.24       0.25    Givens engine, APB, BIST, sequencer
accumulator   29.38       0.27    estimate accumulator
east          15.05       rest    estimate port mux, east pins of est3
============  ==========  ======  =======================================

Pins
----

The antenna streams and each tile's scan chains stand on the south edge over their own
tile. The estimate stream and the top's own chains are south below the estimate SRAMs.
clk, rst_n, scan_en and scan_mode enter in the channel between tiles 4 and 5
(x = 467.9 to 469.3 um), 0.48 um apart, where the clock's paths to the tile pins and to
the east region take equal time (tetepare-ulbf specification, section Clocking). The layer stream is north above the output logic, and APB and the handshake
are north above the engine channel. Pins are on M5 with at least two tracks (0.096 um)
between them.

=====================  =====  =======  =========  ===========
Group                  Edge   Pins     Span (um)  Pins per um
=====================  =====  =======  =========  ===========
antennas and scan, t   south  77 each  86.6 each  0.89
estimates, top scan    south  147      110.3      1.33
clock, reset, scan     south  4        1.5
layers                 north  38       58.3       0.65
APB, irq, handshake    north  90       62.0       1.45
=====================  =====  =======  =========  ===========

At two M5 tracks a pin the edges hold 10.4 pins per um, so the densest group uses a
seventh of its span.

Power grid
----------

The grid is built by ``flow/ulbf/pdn.tcl`` on two domains. The core grid (VDD, VSS)
has rails on M1 and M2, straps on M5 (2.16 um pitch) and M6 (4.32 um) for the rows, M7
straps at one tenth of the tile pitch and a mesh on M8 and M9. The M7 pitch puts one VDD
and one VSS strap at the middle of every channel between tiles and one close to the
middle of each tile, where the tile's current is drawn from its M6 pins. The switched
grid (VDD_SW, VSS) covers the switched region with M7, M8 and M9 only. The tiles join
their M6 pins from M7. The SRAMs join their M4 pins from M5 straps over them, at twice
the density over the two workspaces, which draw more current for their area.

======  ==========  ===========  ==========
Layer   Width (um)  Pitch (um)   Direction
======  ==========  ===========  ==========
M5      0.12        2.16         vertical
M6      0.288       4.32         horizontal
M7      0.288       9.418        vertical
M8      1.7         5.4          horizontal
M9      1.7         5.4          vertical
======  ==========  ===========  ==========

M8 and M9 need the 1.0 um spacing of wide metal, so 1.7 um is the widest pair of VDD and
VSS straps in each 5.4 um pitch. Two VDD straps and a VSS strap fit in the port strip,
where they carry the supplies under the switched region. The core grid is built first
with the switched region blocked, then the switched grid, and the two VSS meshes are
joined across the region's east edge on M8 and its south edge on M9. While the core grid
is built, M5 and M6 are also kept 1.0 um clear of the west edges of tiles 4 to 7, where
the chain and bus inputs arrive on M4 and M6 and need room for their last via. Under
each bump, the M8 row nearest to it belongs to the bump's net for 25 um either side, so
that each bump meets its own net on M8 as well as on M9.

The specification allows 3% of static drop per rail at 1.25 times peak power, which is
2.4% at the workload's power. It is shared as 2.0% for the top, from the bumps to the
tile pins, and 0.4% inside a tile, since the two drops add. The third pass's grid, with
the same straps and bumps on the 1127.52 um die, read 1.64% on VDD (14 bumps), 1.01% on
VDD_SW (8 bumps) and 1.52% on VSS (22 bumps). The smaller die keeps the bump rows and the
mesh, so each rail's drop scales with the current a bump carries: about 1.53% on VDD
(15 bumps), 1.15% on VDD_SW (7 bumps, for four tiles of slightly less area) and 1.5% on
VSS. These are estimates until sign-off's ir check has run on the new die.

Bumps
-----

Bumps stand on a 50 um pitch in two rows, at y = 43.58 and 93.58 um (centred on the
first, 137.16 um die and kept there, 42.0 um from the north edge now), in columns at
x = 25 + 50 ``k`` um, 22 of them on the 1084.32 um die. VDD and VSS alternate along each
row and between the rows. Each bump feeds the M9 straps of its net under its 16 um pad,
three straps a bump. Over tiles 0 to 3 (x below 371.63 um) the power bumps are VDD_SW.
The column at x = 375 um stands over the channel between tiles 3 and 4: its power bump is
VDD and its pad covers only two straps of each net, the third being the switched grid's.

=======  =======  ==========================
Rail     Bumps    Columns
=======  =======  ==========================
VDD_SW   7        x = 25 to 325 um
VDD      15       x = 375 to 1075 um
VSS      22       every column
=======  =======  ==========================

These figures rest on the first views of the tile at its new outline and typical-only
SRAM models, so they are estimates until the routed top is measured.
