Top on the new RTL at the new die
=================================

The top was synthesized again from the present RTL (``make synth-top``: the DR-18 flush,
the DR-20 loader, the copies written once) and taken through the flow at the
1084.32 x 135.54 um die with the tile's signed-off views (commit a894e08). Two causes
found on the trial of the previous session were fixed at their stages first.

Commands, on the flow's pinned thread counts (8 for placement and the tree, 12 for
routing)::

    make synth-top
    make cts-top
    make global-route-top
    make route-top

Channels and fan-out chains
---------------------------

The trial's repair after global routing had stopped in the router::

    [ERROR GRT-0183] Net net10985: heap underflow during 3D maze routing.

A diagnostic run of the same stage (the repair in a ``catch``, then the net's pins read
from the database) found the net between a long-wire buffer in channel 4 to 5 at
(466.6, 19.4) and the scan flop ``iso_chain_stage[1]`` in channel 3 to 4 at
(373.4, 68.6). Neither cell stands on a macro, but the tiles block M2 to M6 and M7 runs
north and south only, so the net has to go down to the port strip and back up, and the
incremental router searches only near the net's box. The placer had 1,328 cells in
channels 4 to 7 above the port strip, most of them long-wire and hold buffers. These
channels now keep no rows above the port strip, like channels 0 to 3, and the floorplan
check has an item for them (it fails the trial's database with 1,328 cells).

The same trial read setup -82.8 ps after global routing on ``active_slot``, which reached
the weight SRAMs' data muxes through seven buffers in series of about 100 loads each
(670 ps). Placement had rebuilt only the chains on paths within 20 ps of failing, and
this one read inside that margin with placement's estimates. Placement now rebuilds
every buffer tree with a series run of four or more buffers, found by its shape, as a
balanced tree of leaves of at most eight loads under branches of at most eight, over as
many levels as it needs. The scan enable's own tree stays.

The tree stage also stopped on the new netlist: the builder's latency balancing had put
``delaybuf_0_clk`` ahead of one of the east roots, where the stage expected only the
port's repair buffers. That buffer now goes with them, since the spine balances the roots
itself.

Results by stage
----------------

=====================================  ====================  ====================
Figure (SS unless named)               Trial, old netlist    New RTL
=====================================  ====================  ====================
placement setup, ideal clocks          -0.96 ps              -0.07 ps
fan-out trees rebuilt                  4                     214
placed utilization                     52.1%                 52.3%
top registers, mean clock arrival      515 ps                517.3 ps
tile clock pins, mean                  284 ps                284.8 ps
top port registers, spread             50.3 ps               43.2 ps
hold buffers of the tree's repair      3,443                 3,000
after the tree's repair, setup / hold  +11.6 / +13.4 ps      +13.3 / +11.8 ps (FF)
global route overflow                  none                  none
global route, before repair            -82.8 ps              -50.2 ps
global route, after repair             stopped (GRT-0183)    +29.9 ps, hold +10.1 ps (FF)
utilization after global route         not reached           53.7%
SLVT share after global route          not reached           31.8%
=====================================  ====================  ====================

(``reports/place.timing.rpt``, ``tree.log``, ``cts.log``, ``reports/route.global*.rpt``
and ``flow/check_floorplan.py`` on the global route's database.) The global route's
repair added 198 buffers for slew and capacitance, 51 for setup and 39 for hold.

Before the tree's repair the stage read -1,023.2 ps at a single endpoint at SS and FF,
as on the trial. Repair removed it, and it was not traced.

The floorplan check on the global route's database fails one item, because that stage
connects no supplies of its new buffers (the route stage does)::

    FAIL  supply connections: 594 supply pins on no net, such as u_formation/u_former/wire10494/VDD

Detailed route
--------------

``make route-top`` on 12 threads took 1 h 40 min and peaked at 34.1 GB. The violations
fell from 46,698 after the first iteration to 36 after the fifth, and then stayed
between 27 and 35 for fifty more; 17 were left, with no antenna violation::

    [INFO DRT-0199]   Number of violations = 17.
    [INFO ANT-0002] Found 0 net violations.

Every one of them lies on M6 at tile 3's east edge (x = 371.57 to 371.76 um), between
tile 3's chain, bus and status pins and either VDD or the tile's own obstruction. There
the core grid's VDD strap on M5 and the ends of its M6 straps stood 0.13 um from the
tile, because that edge faces the grid across the switched region's edge with no macro
halo, while the other tiles' east edges are 0.56 um or more from a strap and routed
clean. The grid now keeps 1 um off that edge on M5 and M6, as it already did off the
west edges of tiles 4 to 7 (commit 18cc8e6): on the same floorplan the nearest M6 strap
is then 2.29 um away, and M5 stands there only in the port strip. The top is being
built again from the grid stage with that change.

Extracted timing of that route
------------------------------

To read the route's timing without its ECO, the final stage's script was run by hand on
a copy of the routed database (``flow/ulbf/final.tcl`` with ``TOP_OUT`` at a scratch
folder holding ``route.odb`` as ``eco.odb``, 6 threads). Extracted, it reads::

    scene       setup_wns  setup_tns   hold_wns   hold_tns
    func_ss         -77.5    -6645.7        2.2        0.0
    func_ff         226.1        0.0       -2.5       -2.5

against +29.9 ps and +10.1 ps at global route. The worst path runs from
``u_apb/u_registers/win_wgt_sel`` into ``u_wgt0``'s write data. It loses 137 ps at an
INVx1 that drives 19 fF at 299 ps of slew, and 235 ps in three buffers in series of 86,
84 and 88 loads under an inverter of the weight port mux, whose last load then arrives
172 ps later. The three buffers were a run too short for placement's test of four, so
placement now also rebuilds a tree in which a net drives a buffer beside eight or more
loads of its own (commit ae8825e). The undersized inverter is left to the ECO stage's
repair, which has not yet run on this die.

Rebuild
-------

The directed test ``join_wait_formation`` found DR-25 while this route ran, and the fix
changes the top's RTL (commit eda6868). The top was therefore synthesized again and is
being built from synthesis with the grid's clearance and the wider fan-out test. The
routed database above is kept in a scratch folder for the checks that do not depend on
the Gram feeder.

``make synth-top global-route-top`` then ``make route-top``, from commit 2a4900f's
sources (114,966 cells of the top's own after synthesis):

=====================================  ====================  ====================
Figure (SS unless named)               Before DR-25          Rebuild
=====================================  ====================  ====================
fan-out trees rebuilt at placement     214                   680
placement setup, ideal clocks          -0.07 ps              +2.35 ps
placed utilization                     52.3%                 52.7%
top registers, mean clock arrival      517.3 ps              520.7 ps
tile clock pins, mean                  284.8 ps              283.6 ps
top port registers, spread             43.2 ps               49.7 ps
hold buffers of the tree's repair      3,000                 2,905
after the tree's repair, setup / hold  +13.3 / +11.8 ps      -5.6 / +1.8 ps (FF)
global route, before repair            -50.2 ps (TNS -2446)  -19.4 ps (TNS -67.9)
global route, after repair             +29.9 / +10.1 ps      +32.1 / +10.3 ps (FF)
utilization after global route         53.7%                 54.0%
SLVT share after global route          31.8%                 34.0%
=====================================  ====================  ====================

The global route had no overflow (1,225,140 um, 13 minutes) and its repair added 289
buffers for slew and capacitance, 30 for setup and 90 for hold. ``make route-top`` then
routed it clean in eight iterations, in 1 h 0 min on 12 threads at a peak of 34.4 GB,
with the grid's clearance at tile 3's east edge::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

against 17 violations left after 55 iterations on the route before the grid change.
The ECO stage was started on this database last in the session. Its first pass
extracted the routed top and, with the extracted parasitics alone, read::

    ECO: removed 29 cells that drive nothing
    ECO: before repair setup -28.6 ps, hold 1.7 ps, 692 slew and capacitance violators

against -77.5 ps on the route before the wider fan-out test, so the pass went on to its
repair, which changed 172 cells and left 308 nets to route again, with no GRT-0183::

    ECO: 172 cells new, resized or moved, 29 removed, 308 nets to route
    scene       setup_wns  setup_tns   hold_wns   hold_tns
    func_ss          10.9        0.0        7.4        0.0
    func_ff         227.8        0.0        5.0        0.0

(global-route estimates on the changed nets, extracted parasitics on the rest). The
pass's detailed route of those nets ended clean after seven iterations (31 min, peak
35.2 GB). The second pass then extracted that database::

    ECO: removed 0 cells that drive nothing
    ECO: before repair setup 11.8 ps, hold 3.0 ps, 37 slew and capacitance violators

so setup is met with its 10 ps margin, and hold (+3.0 ps against a margin of 5 ps) and
37 slew and capacitance violators are left for the second pass's repair, which was
stopped with the session before it ended. No final database was written.

The floorplan check on the rebuild's global route database reads::

    FAIL  utilization: 16440 um2 of cells and 14607 um2 of SRAMs over 57445 um2 outside the tiles, 54.0% (placed: 50% to 54%)
    PASS  SLVT share: 40684 of 119646 cells, 34.0% (at most 35%)

so the rebuilt fan-out trees have taken the top to its utilization target before the
ECO stage adds its buffers, and the routed band of 52% to 54% will likely fail. By
instance names on that database, the fan-out trees rebuilt at placement hold 8,417 leaf
buffers (BUFx4f, 982 um2) and 1,011 branch buffers (177 um2), together 2.0 points of the
top's own area, against 4,179 hold buffers (305 um2) and 1,018 long-wire buffers
(246 um2). Fewer and smaller leaves on nets with slack are the first lever, and the SLVT
share, 1 point under its limit, the second.

Checks on the route before DR-25
--------------------------------

On the final netlist of the scratch copy above (the RTL before DR-25, which differs only
in the Gram feeder and its join test) with the signed-off tile's netlist:

==========================  ======================================================
Run                         Result
==========================  ======================================================
``tests/mbist/run.py``      MBIST PASS, all twelve memories, 2,610 cycles, 6.0 GB
``tests/fourstate/run.py``  FOURSTATE PASS
``tests/muted_symbol``      MUTED SYMBOL PASS: 872 layers, 0 unknown port bits, 0
                            unknown flop states outside tiles 0 to 3, tile 4's
                            clamped inputs zero throughout (31 minutes, 7.7 GB)
==========================  ======================================================

Not run on it: flat timing (the route had no ECO), scan shift and sign-off.

Not run or not checked
----------------------

* The rebuild's ECO stage, final database, GDS, the whole sign-off run, flat timing,
  scan shift and ``make signoff``. The rebuild still has DR-26 in its RTL, so it will be
  superseded by the next synthesis.
* The -997 ps before the tree's repair (one endpoint at SS and FF, again gone after
  repair) was not traced.
* The port registers' spread (49.7 ps) is over the plan's 30 ps.



