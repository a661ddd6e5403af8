Top rebuild with the DR-26 fix and smaller fan-out leaves
=========================================================

The directed test ``slot_switch_once`` had shown DR-26 at the ports: the scheduler marked
the slot end on every job of a marked symbol, so the unmarked symbol after it decided the
slot switch again. The plan's Slot switch section now states that only the first job of a
marked symbol marks the slot end, and the scheduler does so (commit 9dd4147). The
directed bench then passes 12 of 12 with an empty known-miss list, the sequencer bench
and ``tests/gram_feeder/prove_mutant5.sh`` pass, ``tests/scheduler/prove_mutant93.sh
--unmutated`` proves the new scheduler equal to itself, and a clean-clone ``.ci/run`` at
commit b178303 passed in 21 minutes with the same survivors as before (1, 4, 7, 30, 93
and 96; 26 of 30, 18 of 20 in control).

The rebuild of the previous session read 54.0% after global route, the upper edge of the
top's band. Its fan-out trees, rebuilt at placement, held 8,417 BUFx4f leaves (982 um2,
1.7 points of the top's own area). Leaves now start at BUFx2 (0.073 um2 against
0.117 um2) and the repair that follows sizes them (commit b178303).

Commands, on the flow's pinned thread counts (8 for placement and the tree, 12 for
routing)::

    make synth-top
    make global-route-top
    make route-top

Results by stage
----------------

Both columns are at SS unless named, with the tile's signed-off views.

=====================================  ====================  ====================
Figure                                 Previous rebuild      This rebuild
=====================================  ====================  ====================
cells of the top after synthesis       114,966               114,742
fan-out trees rebuilt at placement     680                   680
placement setup, ideal clocks          +2.35 ps              +1.20 ps
placed utilization                     52.7%                 52.0%
utilization after the tree's repair    not recorded          53.3%
top registers, mean clock arrival      520.7 ps              521.5 ps
tile clock pins, mean                  283.6 ps              283.7 ps
top port registers, mean (range)       (479.2 to 528.9)      500.8 (482.2 to 545.1)
hold buffers of the tree's repair      2,905                 2,986
after the tree's repair, setup / hold  -5.6 / +1.8 ps (FF)   -14.7 / +9.9 ps (FF)
global route, before repair            -19.4 ps (TNS -67.9)  -18.8 ps (TNS -46.1)
global route, after repair             +32.1 / +10.3 ps      +28.7 / +10.0 ps (FF)
utilization after global route         54.0%                 53.4%
SLVT share after global route          34.0%                 33.9%
=====================================  ====================  ====================

The global route had no overflow (1,216,835 um, 11 min 50 s)::

    Total          7099733       1722712           24.26%             0 /  0 /  0

and its repair inserted 189 buffers in 118 nets for slew and capacitance, 29 for setup
and 46 for hold. The floorplan check on the global route database passes every item but
one::

    PASS  utilization: 16061 um2 of cells and 14607 um2 of SRAMs over 57445 um2 outside the tiles, 53.4% (placed: 50% to 54%)
    PASS  SLVT share: 40594 of 119691 cells, 33.9% (at most 35%)
    FAIL  supply connections: 530 supply pins on no net, such as u_formation/u_former/wire10414/VDD

The supply item fails on this stage's database because the buffers of the global route's
repair get their supply connections in the route stage (``global_connect`` ahead of its
``write_db``); it is read again on the routed and final databases.

The port registers' arrivals lie 18.6 ps under and 44.3 ps over their mean, within
sign-off's 50 ps about the mean (its clocks check reads "at most 0.05" ns at every
corner), but further out than the plan's aim of 30 ps.

The endpoint before the tree's repair
-------------------------------------

The tree stage's report before its repair read -989.6 ps at SS and -889.8 ps at FF on a
single endpoint (TNS -889.8 ps at FF), as on the previous rebuild (-997 ps), and the
repair cleared it. A diagnostic session on this rebuild's ``tree.odb`` (the tree stage's
scenes, placement parasitics) traced it::

    Startpoint: scan_in[32] (input port clocked by clk)
    Endpoint: iso_io_stage[2]$_DFF_P_
    Corner: func_ff
         2  137.8   74.3 1311.8 1794.5 v scan_in[32] (in)
                  3839.8    0.0 1794.5 v iso_io_stage[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                            -889.8   slack (VIOLATED)

The port ``scan_in[32]`` drives 137.8 fF of wire unbuffered in the tree stage's database,
a slew of 3.84 ns, and the tree stage's ``repair_design`` buffers it. The flow leaves the
scan enable free in func, so this shift path is timed there. It is a placement-stage
slew that the next repair removes, not a timing miss of the layout.

Detailed route and the ECO stage
--------------------------------

``make route-top`` routed the global route's database clean in twelve iterations
(violations 46,921, 7,400, 6,661, 299, 23, 16, 13, 13, 8, 7, 7, 0), in 1 h 08 min of
detailed routing on 12 threads at a peak of 34.4 GB, with no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The ECO stage (``make gds-top abstract-top``, two passes at most) then extracted the
routed top and, with the extracted parasitics alone, read::

    ECO: removed 30 cells that drive nothing
    ECO: before repair setup -27.1 ps, hold -9.8 ps, 701 slew and capacitance violators

against -28.6 ps and +1.7 ps on the previous rebuild's route.

Its repair then changed 204 cells (29 hold buffers among them) and left 371 nets to route
again, but the incremental global route of those nets stopped the pass::

    ECO: 204 cells new, resized or moved, 30 removed, 371 nets to route
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental route now allows congestion and leaves its resolution to the detailed
route of the changed nets, which must end with no violation. Run again, the pass ended its repair at::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    ECO: incremental global route left 0 congested gcells
    scene       setup_wns  setup_tns   hold_wns   hold_tns
    func_ss          12.1        0.0       13.0        0.0
    func_ff         205.5        0.0        5.0        0.0

(global-route estimates on the changed nets, extracted parasitics on the rest). The count
of congested gcells is wrong there: the router wrote no congestion report in its
incremental mode, and the script counted the missing report as zero (the warning itself
shows that the incremental route left some overflow). The script now says that no report
was written and counts nothing in that case. The pass's detailed route of the changed nets
ended clean after nine iterations (violations 5,152, 553, 248, 27, 15, 4, 3, 3, 0) in
40 min 48 s at a peak of 35.2 GB, with no antenna violation.

The second pass extracted that database and read::

    ECO: removed 0 cells that drive nothing
    ECO: before repair setup 1.3 ps, hold 4.9 ps, 25 slew and capacitance violators

so setup is met but under its 10 ps margin, hold is 0.1 ps under its 5 ps margin, and 25
slew and capacitance violators remain. Its repair then stopped in the resizer::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_formation/u_former/_11194_/Y' and net 'u_formation/u_former/_05626_' at grid (876375, 117705): found route to 6 pins, expected 7
    Error: eco.tcl, 136 RSZ-0074

The second pass's full global route of the routed top, on which its estimates rest, gave
that net a route that reaches six of its seven pins, and ``repair_design`` stops on it.
No final database was written by the flow.

Scratch final of the first pass
-------------------------------

So that the new netlist could be checked before the ECO stage is mended, the final
stage's script (``flow/ulbf/final.tcl``) was run by hand on a copy of the first pass's
database (``eco_p1.odb``, routed clean) in a scratch folder (build/ulbf_s15p1). This is
not the flow's final database: the ECO stage did not finish, and setup (+1.3 ps) and
hold (+4.9 ps at FF, extracted) are under the stage's margins with 25 slew and
capacitance violators left. Its first session loaded a stale copy of the tile's views
(build/ulbf/tile_views, written before the tile's s14 sign-off run), and its timing
report is not used: it read hold -13.2 ps at SS on the antenna inputs of tile 7 because
that copy's hold arc at SS is 173.3 ps against the signed-off view's 147.3 ps. The
database, netlist and SPEF do not depend on the Liberty views.

The floorplan check on that scratch final database passes every item::

    PASS  utilization: 16087 um2 of cells and 14607 um2 of SRAMs over 57445 um2 outside the tiles, 53.4% (routed: 52% to 54%)
    PASS  supply connections: 0 supply pins on no net
    PASS  SLVT share: 40597 of 119843 cells, 33.9% (at most 35%)
    ulbf: PASS (0 failed)

so the BUFx2 leaves hold the routed top inside its band, 0.6 points under its target.

Run again in a second scratch folder (build/ulbf_s15p1b) with the signed-off tile views
that the flow reads (build/ulbf_tile/ulbf_tile_SS.lib and its LEF), the final stage's own
report equals the ECO stage's extracted figures::

    scene       setup_wns  setup_tns   hold_wns   hold_tns
    func_ss           1.3        0.0       12.9        0.0
    func_ff         205.8        0.0        4.9        0.0

The project's functional checks on the scratch final netlist (the present RTL, with the
DR-26 fix) with the signed-off tile's netlist:

==============================  ==========================================================
Run                             Result
==============================  ==========================================================
``tests/mbist/run.py``          MBIST PASS: all twelve memories March C-, BIST_RESULT 0,
                                2,610 clk cycles from START to irq, 6.0 GB
``tests/fourstate/run.py``      FOURSTATE PASS: 2,000 cycles after resets of 160 ns, 0
                                unknown control bits
``make scan-shift-top``         SCAN PASS: 36 chains (the top's four and the tiles' 32),
                                0 wrong bits
``tests/muted_symbol/run.py``   MUTED SYMBOL PASS: 872 layers checked, 0 unknown port
                                bits, 0 unknown flop states outside tiles 0 to 3, tile
                                4's clamped inputs zero throughout, 16,263 clk cycles
                                (simulation 1,890 s, 7.7 GB)
==============================  ==========================================================

These runs are on a scratch netlist that the flow's ECO stage would still change; they
show the new RTL's netlist works in four-state simulation, shifts every chain, passes
March C- and the muted symbol, and are to be repeated on the flow's final netlist.

The second pass's stop
----------------------

A diagnostic session of the second pass's repair on the same database (4 threads, the
same global route settings) stopped the same way on another net::

    [WARNING EST-0026] Missing route to pin u_apb/u_registers/_5918_/B2 in net wgt_rdata\[318\].
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_wgt2/u_macro/rd_out[62]' and net 'wgt_rdata\[318\]' at grid (877515, 41895): found route to 4 pins, expected 5

so the full global route of the ECO-routed database leaves some nets with a pin unreached,
and which net depends on the run. The ECO script now estimates the nets that the repair
changes from placement instead of from those routes, and keeps the extracted parasitics
on every other net. That pass's repair step, run with the change in a scratch session on
the first pass's database, ended without the error::

    ECO: before repair setup 1.3 ps, hold 4.9 ps, 25 slew and capacitance violators
    ECO: 7 cells new, resized or moved, 0 removed, 17 nets to route
    mute_ss          11.4        0.0       12.9        0.0
    func_ff         205.8        0.0        5.0        0.0

Its route of those 17 nets, and a first pass with the change, have not been run.

Flat timing of the scratch final
--------------------------------

``flow/flat_timing.tcl`` on the scratch final netlist and SPEF of the first pass with the
signed-off tile's netlist and SPEF::

    ulbf func SS: setup WNS -21.2 TNS -35.8, hold WNS 13.1 TNS 0.0 ps
    ulbf mute SS: setup WNS -21.2 TNS -35.8, hold WNS 13.1 TNS 0.0 ps
    ulbf shift SS: setup WNS 7587.4 TNS 0.0, hold WNS 13.1 TNS 0.0 ps
    ulbf func FF: setup WNS 219.6 TNS 0.0, hold WNS 4.6 TNS 0.0 ps
    ulbf mute FF: setup WNS 219.6 TNS 0.0, hold WNS 4.6 TNS 0.0 ps
    ulbf shift FF: setup WNS 7973.5 TNS 0.0, hold WNS 4.6 TNS 0.0 ps

so every mode passes at FF and shift passes at SS.

The worst path runs from ``lyr_tready`` (input delay 400 ps after the reference's late
clock, 533.9 ps) through two hold buffers of about 40 ps each on the shared input net
(``hold10833``, ``u_output_stage/hold10834``) to ``u_output_stage/row_select[0][16]``,
whose clock arrives at 433.8 ps with the early derate, about 100 ps before the
reference's late clock. The hold buffers serve registers on the same input whose clocks are
late, and the same net must reach this early register in time. The likely cause is the
spread of the clocks at the registers that ``lyr_tready`` reaches, which has not yet
been listed register by register: the tree stage's port registers spread 18.6 ps under
and 44.3 ps over their mean (SS, nominal), against the plan's 30 ps, and this register's
433.8 ps (early derate) lies under that range, so it may not be in the set that the tree
stage balances. The next step is to list the arrivals at every register that the port
reaches and balance them at the tree stage; the ECO stage cannot remove it.

``ulbf_top_s15_route.png`` is this scratch final database drawn by
``flow/common/layout_picture.py`` from its DEF with M2 to M7 (width 1200): the eight
tiles under the top's M7 straps, and the top's logic and SRAMs at the east end.
