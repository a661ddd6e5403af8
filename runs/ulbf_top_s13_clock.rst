Top at the new outline: clock distribution for short insertion
==============================================================

The top was taken from the third pass's synthesized netlist (``build/ulbf_pass3/synth.v``)
through floorplan, grid, placement, clock tree and repair at the new die of 1084.32 x
135.54 um, to design the floorplan and the clock before the RTL changes. The runs used
the tile's first views at its new outline (88.56 x 126.36 um). Figures are at SS with
placement parasitics unless a line says otherwise, in picoseconds. Arrivals are the
middle of the early and late arrival, as the port budgets count them.

Before and after
----------------

The third pass's tree padded the east region's root to wait for tiles 0 to 3, whose clock
ran west along the spine to their gate at x = 196 um and back east. The new tree reaches
the eight tile pins over an H-tree of equal branches, puts the tiles' clock gate at the
node of tiles 0 to 3, feeds the east region's tree from an arm of the same spine, and
pads nothing but the taps of the 25 registers in the port strip. The tile's registers
are taken as the pin's arrival plus the tile's own latency from its view (202.3 ps in
the third pass's view, 226.0 ps in the new tile's), not timed inside the tile.

=======================================  ================  ================  ==============
Figure                                   Pass 3, tree      Pass 3, final     New tree
                                         (``cts.odb``)     (extracted)       (``cts.odb``)
=======================================  ================  ================  ==============
top's registers, mean                    731.6             683.4             515.4
top's registers, largest                 786.4             780.7             556.5
top's registers, spread                  82.6              129.8             81.6
tile clock pins, mean                    527.8             502.2             283.7
tile clock pins, largest                 535.9             520.6             285.0
tile clock pins, spread                  14.9              43.5              4.1
tile registers (pin + view), mean        730.1             704.4             509.7
tile registers (pin + view), largest     738.1             722.8             511.0
top's port registers, range              705.1 to 740.6    653.4 to 727.6    475.4 to 525.7
hold buffers after the tree's repair     9,461 (12,137)                      3,443 (4,921)
=======================================  ================  ================  ==============

The hold buffers are those named ``hold`` in the database after the clock tree stage,
with the count that the repair printed in brackets. The third pass added 625 more at
global route and 244 in its ECO rounds. The port registers are the top's own registers
that the antenna, estimate and layer ports reach without a register between.

The register mean fell by 216 ps, the tile pins by 244 ps, and the tiles' registers now
sit 6 ps before the top's mean where they sat 2 ps before it at 730 ps. At 5% derate the
port paths lose 25.8 ps to the insertion, against 36.6 ps. The spread of the top's port
registers grew from 35.5 to 50.3 ps: it is the east tree's own skew (its registers span
81.6 ps), and the plan's 30 ps is met by neither tree. The first targets of about
200 ps at the tile pins and 400 ps at the registers are not met: the specification's
section Clocking derives what this strip allows with clock wires estimated on M5, about
285 and 515 ps, and why.

Clock pin at the middle, and the early view
-------------------------------------------

The first new tree kept clk at the middle of the strip (x = 542 um). On the tile's early
view, written from its placement, the tile pins read 1,673 ps: the view's clock pin is
the tile's unbuffered clock net, 824.4 fF, and its clock tree paths are 0 and 390 ps.
With that pin replaced in a run-time copy by the routed tile's (13.6 fF), the pins read::

    gate counterpart BUFx4_ASAP7_75t_SL: tiles 0 to 3 at 319.1 ps, 4 to 7 at 318.3 ps

and the top's registers a mean of 459 ps, so the tiles' registers stood 60 ps after the
top's. The tile side takes about 0.4 ps a micron of trunk, and the two sides balance with
the pin near x = 470 um: clk, rst_n, scan_en and scan_mode now enter in the channel
between tiles 4 and 5. The pair buffers, which drove two tile pins each over 47 um, gave
the pins 95 to 105 ps of slew at SS, and the leaf check split them, which broke the
H-tree's balance (spread 51 ps); every pin now has a buffer beside it.

On the early view the clock tree stage then found 7,078 hold endpoints, the worst
-164.3 ps at FF from ``u_tile7`` into ``u_chain_receiver/chain_q[35]``: the view's
clock-to-output of ``chain_out[35]`` is 57.6 ps with no tile tree in it. The run was
stopped and the top run again from its placement with the tile's first routed views
(written from its final database at the new outline: clock pin 1.31 fF, tree paths 196.4
and 255.7 ps at SS), copied into ``build/ulbf/tile_views`` so that the tile's later
rebuilds could not change them under a run.

Hold repair and the scan chains
-------------------------------

On the routed views the tree stage placed the tile pins at 284.8 ps (spread 5.0 ps) and
the top's registers at a mean of 492.6 ps, and the repair inserted 9,690 hold buffers,
5,764 of them on scan inputs. Two causes were found:

* The top's chains, stitched by location at global placement, crossed from one clock leaf to
  another at 11,194 of their 12,283 hops, and a scan hop has almost no data delay to
  cover the two leaves' skew and derate. The tree stage now puts each chain in order of
  leaf::

      scan hops between clock leaves: 11190 before, 1087 after; 27 buffers left without loads removed

* A level-6 buffer of the east tree stood at (910.5, 58.6), 90 um from its 14 leaves
  under the weight SRAMs, so those leaves arrived 121.7 ps after their parent at FF. Tree
  buffers more than 20 um from the centre of their loads now go back to it (86 moved).

With both, the repair found 3,293 hold endpoints instead of 7,202 and inserted 3,113 hold
buffers. Moving the tree buffers raised the registers' mean from 492.6 to 516.3 ps, as
the upper levels' wires grew.

Tile pitch
----------

The first global route on that database stopped in pin access::

    [ERROR DRT-0073] No access point for u_tile1/ant_tdata[0] (ulbf_tile).

on tiles 1, 3, 5 and 7 only. With 5.40 um channels the pitch was 93.96 um, half an M5
track pitch off a multiple of 0.048 um, so the odd tiles' south pins fell between the
top's tracks (the 97.2 um pitch of the previous tile was a multiple). The floorplan now
rounds the pitch up to a multiple of 0.432 um, where the site and the M5 tracks both
repeat: 94.176 um, with channels of 5.616 um. The whole flow ran again from the
floorplan on the same netlist and views, and the figures above are from that run:

=================  ===========  ===========  ===========  ===========
Stage              Setup SS     Setup FF     Hold SS      Hold FF
=================  ===========  ===========  ===========  ===========
placement (ideal)  -0.96
tree, before       -1,009.5     -901.8       -46.1        -55.2
after repair       +11.6        +237.8       +14.3        +13.4
=================  ===========  ===========  ===========  ===========

(``reports/place.timing.rpt``, ``cts.before_repair.rpt`` and ``cts.slack.rpt``; mute as
func, shift passes setup by 7.9 ns.) The repair found 3,515 hold endpoints and left
3,443 hold buffers. The -1,009.5 ps before repair has a single endpoint at FF and was
gone after repair_design; it was not traced, and a scan hop between two leaf groups
that the chain order put far apart is the likely net.

Global route
------------

``make global-route-top`` with ``TOP_OPENROAD_ROUTE`` set to 8 threads on the make command
line, on the clock tree database above. The router needed 17 extra iterations and left
no overflow::

    Total          7071987       1520774           21.50%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1087383 um
    [INFO GRT-0303] Global routing runtime = 00:13:45

against 1,409,980 um and 14 iterations on the third pass. Before repair it read setup
-82.8 ps at SS (TNS -10,467 ps) and +181.9 ps at FF, hold +1.0 ps at SS and +4.5 ps at FF
(the third pass: setup -13.5 ps, hold -13.5 and -1.5 ps). The setup paths were not read.
The repair then stopped in repair_design, which routes the nets that it makes::

    [ERROR GRT-0183] Net net10985: heap underflow during 3D maze routing.

Two more runs of the stage, with its script changed, stopped the same way: with the tree
builder's non-default rules (12 root nets) taken off, the workaround that served this
error on a clock net elsewhere (on ``net10993``, after the same route), and with the
incremental round opened before the repair. Neither is kept, the stage script is as it
was, and the stage has no database. The route itself took 13 to 16 minutes on 8 threads
and the stage at most 7.0 GB.

Fixes moved from the ECO rounds
-------------------------------

The fixes of the last pass's ECO scripts now stand where their causes lie:

* Fan-out chains. Global placement removes every buffer of synthesis (13,228), whose
  fan-out buffering came as series chains of ten loads each. Placement's repair_design
  builds the trees again on placed loads, but also strings some nets as series runs
  (``u_estimate_accumulator/stage2_factor[13]`` over six buffers), so placement rebuilds
  every tree that holds a run of four buffers on a path within 20 ps of failing, with
  leaves of at most eight loads under branches of at most eight (4 trees, 58 buffers out;
  the formation's and the accumulator's resets, 3,460 and 795 loads, stay).
* Scan enable. Placement hangs the scan flops' enables on leaf buffers of at most 16
  flops close together (768 leaves), and repair builds the tree above them, since no
  later repair sees a constant net.
* Clock leaves. The tree stage sizes up, or splits, every clock leaf whose worst sink is
  over 72 ps of slew at SS (8 leaves), and each SRAM clock pin gets a buffer of its own.

With the chains rebuilt, placement read setup -0.96 ps (TNS -1.8 ps) at 52.1%. The first
trial at the new outline, with the buffers of synthesis removed but repair_design's own
chains left, read -39.6 ps at 89 endpoints. Gain-based buffering (``repair_design
-buffer_gain 4``) was tried on that trial's database: 20,067 buffers, 55.6% and -20.2 ps,
so it was not taken.

Utilization
-----------

``flow/check_floorplan.py`` on the placed database reads 52.1% (15,339 um2 of cells and
14,607 um2 of SRAMs over 57,445 um2), on the clock tree's 53.5% (16,131 um2, SLVT 30.9%
of cells, four chains of 4,065, 4,065, 4,063 and 94 flops), both inside the placed band
of 50 to 54%. On the third pass's final database it fails::

    FAIL  utilization: 17047 um2 of cells and 14607 um2 of SRAMs over 62148 um2 outside the tiles, 50.9% (routed: 52% to 54%)

Wall times and memory
---------------------

On 8 threads: floorplan 1 min, grid 36 s, global placement 3 min, placement 4 min, the
tree stage 15 min and its repair 11 min, at most 5.0 GB; global route 30 minutes to its
stop, at most 7.0 GB.

Not done
--------

* The port skew: the top's port registers span 50.3 ps (475.4 to 525.7 ps) around a mean
  of 515.4 ps, inside sign-off's 5% of the period but not the plan's 30 ps.
* Global route's repair stopped (GRT-0183, above); its setup of -82.8 ps and the
  -1,009.5 ps before the clock tree's repair were not traced. Detailed routing was not
  started.
* The clock slew at TT, sign-off's checks and flat timing were not run.
* A placement stage was lost when its script was edited while it ran: openroad reads the
  script as it goes, and went on in the edited text.
