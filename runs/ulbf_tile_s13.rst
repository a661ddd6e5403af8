Tile at the 88.56 by 126.36 um outline
======================================

The tile was rebuilt from synthesis at its new outline of 88.56 by 126.36 um (1640 sites
by 468 rows, 11,190 um2, under the specification's goal of 11,200 um2), with port budgets
derived from the top's side and views that carry the tile's own derate. The RTL did not
change. It took three passes through routing: the first missed hold at FF on the bus
inputs, the second missed the tile's share of the static drop along the east edge, and
the third, with the grid's M5 pairs moved to the middle of their pitch, passed every
check of sign-off (commit 72fb26b's flow, run build/signoff/ulbf_tile_s14).

Commands, all on 4 threads::

    make place-tile NUM_CORES=4
    make early-views-tile NUM_CORES=4
    make gds-tile abstract-tile NUM_CORES=4
    signoff run signoff/ulbf_tile.toml --record -j 4 --out build/signoff/ulbf_tile_s13
    signoff run signoff/ulbf_tile.toml --record -j 4 --out build/signoff/ulbf_tile_s14
    make runs/ulbf_tile_final.png

Budgets
-------

The derivation stands in the specification, section Budgets between tile and top. Three
budgets change, all towards the tile. The others already held the top's part, the
clock's derate and skew and the views' 10 ps.

=============================  ==========  ==========
Port budget (max)              Before      Now
=============================  ==========  ==========
``chain_in``, ``status_in``,   260 ps      280 ps
``bus_in``
antenna stream inputs          500 ps      550 ps
``ant_tready``                 510 ps      580 ps
=============================  ==========  ==========

The sum of a hop's budgets needs 1,057 ps, and 800 ps out with 280 ps in leaves 23 ps, of
which 10 ps is kept for the views. In the old tile the worst path from an antenna input
had 42.0 ps at 500 ps (the enable of ``u_input/g_entry[13].u_clock_gate``), so 550 ps
asked repair for about 8 ps there.

Views with the tile's derate
----------------------------

``write_timing_model`` ignores ``set_timing_derate``: the old tile's SS view written in a
session with the constraints' derates and one written with them set to 1.0 were the same
to the byte, because it moves the derating factors aside before it times. Annotated
delays are kept, so ``flow/ulbf_tile/abstract.tcl`` now writes the SDF of the session,
scales every cell and net delay to 0.95 (early) and 1.05 (late), reads it back and writes
the view again. On the old tile's final database the setup arcs grew by 12.2 to 38.6 ps
and the hold arcs by 12.3 to 21.8 ps. The arc that the top's antenna miss went through
(falling ``ant_tuser[0]``) went from 196.1 to 213.2 ps, against the 19.2 ps that the
third pass of the top traced to the missing derate. Only the setup and hold tables are
taken from the derated view, because the top derates a macro's delay arcs itself. A test
netlist with one tile showed the top's 1.05 turning the clock-to-output arc of
``ant_tready`` from 322.4 into 338.5 ps, and leaving the setup arc of ``ant_tvalid`` at
182.8 ps.

The first read of the SDF missed over a thousand pins (``STA-0186``, until the message
limit): ``write_sdf`` escapes the divider in ``u_input\/_5218_``, which ``read_sdf`` then
takes as part of a flat name. Unescaping every divider left 533 pins of the tree
builder's own names (``clkbuf_0_u_control/g_gram[0].gated_clk``) missing, so the script
unescapes a divider only behind a module instance of the database. The view is refused
unless every cell arc is annotated::

    cell arcs                        171580      171580           0

The tile's clock pin drove about 105 um of wire to the two buffers of the tree's root,
13.6 fF in the view, which the top's timing lumps onto its tap. A buffer at the pin now
drives that wire, and the pin reads 1.3 fF. The tree from the pin is about 22 ps longer
for it (the view's ``min_clock_tree_path`` 196.4 against 174.3 ps).

Scan chains by clock leaf
-------------------------

Of the old tile's 4,965 hold buffers, 3,953 sat on scan links. A link between flops on
two leaves of the tree missed shift-mode hold at FF by up to about 10 ps: 33.6 ps of
clock-to-output against 10 ps of uncertainty, a hold time of about 5 ps, and the skew
and derate of the two leaves' clocks below their common buffer. After the tree, ``flow/ulbf_tile/cts.tcl``
now keeps each chain's flops and its snake through its band, but visits them one leaf at
a time::

    scan chain 0: 1388 flops on 188 leaves
    scan chain 1: 1388 flops on 346 leaves
    scan chain 2: 1388 flops on 226 leaves
    scan chain 3: 1387 flops on 179 leaves
    scan links within a leaf: 574 before, 4612 after

Hold repair after the tree then put in 1,127 buffers, against 4,961 in the old tile's
run. Buffers
left without a load are removed through the resizer: destroying them in odb left module
pins behind, on which ``repair_design`` crashed (``Signal 11`` in
``dbModITerm::getParent``, in a trial on the old placement).

Passes
------

======================================  ================  ================  ================
Stage (flow's figures, ps)              First             Second            Third
======================================  ================  ================  ================
placement, ideal clocks, SS             +18.7             same database     +18.7
tree and repair, setup SS               -33.7 (TNS -925)  same database     -38.3 (TNS -1240)
tree and repair, hold FF                +5.8              same database     +5.8
global route, after repair, setup SS    +3.7              -9.0              +2.3
detailed route iterations               5                 7                 4
extracted, setup SS                     +2.8              +2.8              +10.2
extracted, hold FF                      -5.3              +6.5              +4.6
after the ECO's swaps, hold FF          -3.3 (23 swaps)   +6.5 (2 swaps)    +4.6 (0 swaps)
======================================  ================  ================  ================

In the first pass three bus registers missed hold at FF (``bus_in[10]`` into
``u_control/bus_out[10]``, -3.3 ps). The path is the port's input buffer and an AND2
into a register on a late leaf, and it lost 15 ps between the repair on global-route
parasitics and extraction. The ECO had already made both cells RVT, and an RVT register
cost its output path 28 ps at SS (``bus_out[10]`` went to -9.1 ps), so the route stage
now repairs hold with 15 ps more margin on the input ports, and reads the constraints
again before going on. The second pass met hold (+6.5 ps) with 81 hold buffers at that
step.

The second pass's sign-off failed the tile's share of the static drop::

    FAIL  ir           0 of 2 items passed, 1016 s
            fail drop/VDD: 0.49929 % (at most 0.4), 3.49 mV at output5476 (87.237, 44.01)
            fail drop/VSS: 0.44857 % (at most 0.4), 3.14 mV at output5477 (87.237, 44.28)

The drop rose to 2.2 mV at most everywhere west of x = 84 um, and to 3.5 mV in the last
4 um. The M5 pairs stood 0.3 um into their 5.4 um pitch, so the last pair was at
x = 82.5 um and the rails ran 4.9 um past it to the east edge, where the output buffers
of ``chain_out`` sit. The core is 16 pitches wide, and the pairs now stand in the middle
of their pitches, 2.7 um at most from any cell. The placement came out the same
(``HPWL after 151046.8 u``).

The flow's final figures and sign-off's differed by up to 13 ps, because the flow read
the constraints before the parasitics and so took another reference register for the
port budgets. The ECO and final stages now read them again once the parasitics are in,
and then read the SPEF again. On the second pass's database that gave +2.50 ps from
``rst_n`` to the enable of ``u_weights/g_set[2].g_layer[3].u_clock_gate``, where
sign-off read +2.42 ps, against +15.7 ps before. The tree and route stages do the same on
their estimates.

Sign-off
--------

The third pass, ``signoff run signoff/ulbf_tile.toml --record -j 4 --out
build/signoff/ulbf_tile_s14`` on the final database of commit 72fb26b's flow::

    PASS  rtl          5 of 5 items passed, 771 s
    PASS  ir           2 of 2 items passed, 1134 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ulbf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The drop is now 0.282% on VDD and 0.291% on VSS, both at the tree buffer
``clkbuf_4_12_0_clk_regs`` in the middle of the tile, where it was 0.499% and 0.449% at
the east edge. The rtl check proves all 5,722 registers' next states equal to the RTL.

Old tile and new
----------------

======================  ====================  ====================
Figure (sign-off)       Old tile (ba1fbfa)    New tile (s14 run)
======================  ====================  ====================
die area                12,096 um2            11,190 um2
cell area               6,458 um2             6,204 um2
synthesized cells       42,553                42,584
setup slack, SS         +6.6 ps               +10.3 ps
hold slack              +2.0 ps               +4.6 ps
wire length             204,429 um            210,103 um
power (workload, TT)    16.84 mW              16.68 mW
======================  ====================  ====================

Floorplan check
---------------

``flow/check_floorplan.py`` now holds the tile's utilization to a band: 50% to 54% on a
placed database and 55% to 58% on a routed one (a database with signal wires), over
the database's own outline. On the old tile's databases it fails::

    FAIL  outline: 91.80 x 131.76 um
    FAIL  utilization: 6512 um2 of cells over 12096 um2, 53.8% (routed: 55% to 58%)

    FAIL  utilization: 5933 um2 of cells over 12096 um2, 49.0% (placed: 50% to 54%)

and on the new ones it passes (53.0% placed, 55.9% routed).

Wall times
----------

======================================  ==========
Step                                    Time
======================================  ==========
synthesis to placement                  4 min 12 s
early views (three corners and LEF)     1 min 1 s
tree to views, first pass               90 min 45 s
ECO to views again, first pass          2 min 12 s
route to views, second pass             91 min 13 s
sign-off, second pass                   21 min 4 s
grid to views, third pass               not measured (the run spanned two sessions)
sign-off, third pass                    20 min 19 s
======================================  ==========

Not run or not checked
----------------------

* The tile's flat timing in func and shift at SS and FF is run with the top's, on the
  final netlists (runs/README.rst).
* The ECO stage planned no swap, so its database is the routed one, and the final
  stage's figures above (+10.2 ps, +4.6 ps) are read on it.
