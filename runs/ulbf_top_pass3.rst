Top, third pass
===============

The third pass takes the top from synthesis again on the rebuilt tile (commit ba1fbfa,
SIGNOFF PASS, ``runs/ulbf_tile_signoff.rst``), with the fixes that the second pass's
sign-off run called for. Each is listed with the report behind it.

Changes and their reasons
-------------------------

=================================  ==========  ==============================================
Change                             Commit      Report behind it
=================================  ==========  ==============================================
irq synchronized to pclk           24bb000     crossings: irq, a clk register, reached a port
                                               that the SDC and the integration guide put on
                                               pclk
APB bridge crossings listed        24bb000     crossings: 86 unlisted crossings in func and
                                               mute
chain 35's port budget 1 ns        24bb000     sdc: scan_in[35] at 0.1 ns on pclk
tile hold by threshold swaps       ba1fbfa     the rebuilt tile's hold, -1.9 ps at FF
grid: pin clearance, mesh, bumps   9588b00     routing: 54 spacing violations at tiles 4 to
                                               7; ir: 2.62% and 2.52% against 2.0%
synchronizers out of scan          a6ed1ac     the plan's Scan section
scan output buffers                a6ed1ac     electrical: 36 scan_out ports with no buffer
flop arrays mapped a word a time   4d57d50     rtl: 917 registers differing by name
clock clusters, repair margins     2e6c0c6     clocks: 74.9 ps of clock slew at TT;
                                               slack: -79.0 ps extracted after +4.2 ps
ECO stage on the routed top        ef9d2f4     slack and electrical after extraction
GDS merge without doubled cells    ef9d2f4     lvs memory (kit cells held twice)
own wells check                    ef9d2f4     lvs: 1,920 untapped n-wells, all the tiles'
=================================  ==========  ==============================================

Grid and IR
-----------

The worst VDD point of the second pass (2.62%) was the row rail under the first
estimate SRAM pair, left without M5 vias over 33 um by the SRAM grid's halo. Runs with M8
and M9 made ideal took VDD to 1.30%, so most of the rest was the mesh. The VSS bumps
landed 1.9 to 2.1 um along M9 from any VSS M8, and the VSS M9 under the switched region
stopped 1 um short of the switched mesh. With the new grid built on the second pass's
routed database (the grid commands of commit 9588b00 in place of its supply wiring),
sign-off's ir check read:

=======  ==================  ===================
Rail     Second pass         New grid, same top
=======  ==================  ===================
VDD      2.62%               1.64%
VDD_SW   1.92%               1.01%
VSS      2.52%               1.53%
=======  ==================  ===================

The M7 pitch is halved, so straps take 9.3% of M7's tracks against 4.7%. A detailed
route of tiles 4 and 5 with their 283 nets gave 15 violations at the west edge of tile 5
on the old grid and none on the new.

LVS wells
---------

The 1,920 n-wells that sign-off's lvs reported without a tap are the tiles' own n-well
bands, 240 in each tile, each holding tile taps. Counted with taps at every level of
the GDS, none of the 4,073 merged n-wells lacks a tap; counted with the top's own taps
only, exactly the tiles' 1,920 do. The check notes that it traces the tiles to their
pins and does not check inside them, yet counts their wells, so the item is listed as a
fault of the sign-off command, and ``make check-wells-top`` stands in:

::

    check_wells: PASS 4073 n-wells, every one tapped

It fails on a copy of the GDS whose tile cell has no taps (1,944 untapped) and on one
whose tap cell is empty (2,224).

ECO stage, tried on the second pass
-----------------------------------

The ECO stage (``flow/ulbf/eco.tcl``) ran on the second pass's routed database with the
second pass's tile views and constraints. Its repair session, on the extracted
parasitics with global-route estimates for the nets that it changed, gave:

==========  ==============  ==============
Scene       Before          After repair
==========  ==============  ==============
func SS     -79.0 / +4.2    +1.2 / +5.3
func FF     +234.6 / +0.4   +233.8 / +5.1
==========  ==============  ==============

(setup / hold in ps). It inserted 132 buffers for 102 slew violations, resized 39 cells
and added 20 hold buffers: 210 cells new or resized and 388 nets to route, in 16
minutes at 12 GB. The first attempt stopped with EST-0104 (inconsistent parasitics
state), because the fillers were removed between the estimate and the repair; they are
now removed first. The route session read every routed net into the router and reached
33 GB in its first pass, where the kernel killed it for memory beside other runs. It
must run alone, and it has not yet finished once.

Second pass, the checks that were not reached
---------------------------------------------

The routing, levels, goals and record checks, which the second pass's full run had not
reached, ran on their own on its databases with its tile views. routing ended in error:
its rule check was killed by the kernel for memory (exit -9) beside other runs. levels
was open on the tile's RTL change. goals needs the bench's figures of a whole run, and
record needs a first row for the top in ``runs/signoff.csv``, written by a run with
``--record``.

Third pass
----------

Synthesis (commit 4d57d50's flow) gave 115,565 cells against 114,504. Placement read
setup -29.9 ps with ideal clocks, from the output isolation stage to ``ant0_tready``.
On the placed database, sign-off's crossings check passed every crossing, irq among
them, equiv passed 6 of 6, and rtl still failed 259 of 12,480 registers and 6 macro
inputs, all from registers that synthesis merged.

The clock tree with clusters of 12 sinks within 40 um made 574 register clusters
(561 in the second pass). Before repair it read setup -46.6 ps and hold -101.4 ps at SS;
repair inserted 12,137 hold buffers (10,240 in the second pass) and left setup +5.3 ps,
hold +13.3 ps at SS and +6.9 ps at FF (``reports/cts.slack.rpt``). The floorplan check
on that database (``flow/check_floorplan.py``) passes: 50.6% utilization outside the
tiles (at most 54%), channels of 5.4 um, 32.8% SLVT (43,090 of 131,427 cells), four
chains of 4,065, 4,065, 4,063 and 94 flops, and no plain flop outside the
synchronizers. That last item first failed, because the check still knew only the
bridge's and the reset synchronizers by name; it now takes both stages of every
synchronizer, as the placement script does.

sign-off's bench and gatesim checks, run on the third pass's synthesized netlist and
its clock-tree database's netlist (commit c407b1a, ``--only design,bench,gatesim``),
pass: 15 of 15 bench runs and 22 of 22 gate-level runs, with irq through its
synchronizer and the synchronizers out of scan.

Global route (``make global-route-top TOP_THREADS=12``) needed 14 extra iterations to
clear overflow, which the second pass had not, and ended with none: 1,409,979 um of
wire, M7 at 12.9% of its tracks. Before repair it read setup -13.5 ps and hold -13.5 ps
at SS, -1.5 ps at FF. Repair at the new margins inserted 385 buffers for 215 slew
violations and resized 126 cells for setup, then 625 hold buffers:

==========  =========  =========
Scene       Setup      Hold
==========  =========  =========
func SS     +10.9      +10.0
func FF     +224.2     +4.9
shift SS    +8,116.7   +10.0
shift FF    +8,293.4   +4.9
==========  =========  =========

(``reports/route.global_repair.rpt``; mute as func). The second pass read +4.2 and
+5.0 ps here. Detailed routing, the ECO stage, the final stage and the full sign-off
run of the third pass are still to come. The route took 3 hours on 12 threads in the
second pass and the ECO's route needs about 35 GB alone, so neither was started in a
session that could not see them end.

``signoff run --early`` on the third pass's global-route database passes sdc (30 of
30 items), constrained and exceptions in every mode, so chain 35's port budget of 1 ns
meets the sdc check that the second pass failed.

Third pass, detailed route, ECO and final stage
-----------------------------------------------

Detailed routing (``make route-top``, 12 threads, the flow of commit 8d1f366) ended
after 12 iterations with no violation, in 1 h 35 min of routing and a peak of 37 GB:
55,679 violations after the first iteration, 9,873, 9,226, 1,037, 271, then 14 and 0.
The second pass had needed 64 iterations and kept 54. The antenna check found nothing.

The first ECO round (commit ef9d2f4's repair, commit eee26cb's route) read the routed
top's own extraction before repair:

==========  =========  ===========  =========
Scene       Setup      Setup TNS    Hold
==========  =========  ===========  =========
func SS     -79.0      -5,762.6     -8.1
func FF     +229.2     0            -15.6
shift SS    +8,155.2   0            -8.1
shift FF    +8,340.6   0            -15.6
==========  =========  ===========  =========

(``reports/eco.before.rpt``; mute as func). The worst setup path ran from
``u_weight_loader/word[1]`` into ``u_bus_driver/item_data[76]``, launched 211 ps later
than it was captured: its leaf buffer ``clkbuf_leaf_39_clk_regs`` hangs on a 60.7 fF
net of 14 leaf buffers whose routed wire adds about 130 ps. The repair inserted 162
buffers on 110 slew violations, resized 24 cells for 257 setup endpoints and inserted
243 hold buffers (507 cells new, resized or moved, 967 nets to route), and read setup
+6.9 ps and hold +3.5 ps at FF with the changed nets estimated.

Its detailed route stopped ten minutes in with DRT-1231, no access point for the SE
pin of ``u_estimate_accumulator/product_part[3][10]``, on a scan-enable net that the
repair had not touched. The route step now routes again the nets of such pins and the
recipe retries (commit eee26cb); the second attempt ended after 8 iterations with no
violation (53 min, peak 38.5 GB).

The final stage (commit eee26cb) removed 294 cells that drive nothing and extracted:

==========  =========  ===========  =========
Scene       Setup      Setup TNS    Hold
==========  =========  ===========  =========
func SS     -58.1      -1,547.0     +7.7
func FF     +229.1     0            +2.7
shift SS    +8,154.3   0            +7.7
shift FF    +8,338.1   0            +2.7
==========  =========  ===========  =========

(``reports/final.slack.rpt``; mute as func; router markers 0). The repair's estimate
was 65 ps optimistic: the worst path now runs from ``u_formation_reset_stage/rst_n_stage``
through the reset fan-out into ``u_formation/u_givens/load2_data[36]``, where the
resized ``u_givens/_19294_`` (AND3x2) drives a routed 24.6 fF net at a slew of 204 ps.
A second ECO round from this round's database, at a setup margin of 30 ps, is in the
flow since commit b79c5cf and has not run.

Sign-off on the third pass's final database
-------------------------------------------

The final database and GDS were first judged in four ``signoff run --only ... --record``
runs side by side (commit eee26cb's configuration and constraints, each with its own
``--out``), and then in the top's first whole run, ``signoff run signoff/ulbf.toml
--record -j 14`` at commit 7796b56 (2 h 10 min; the routing check's strips took the last
hour). The whole run gave the same figures as the partial runs where both ran, and ended
SIGNOFF FAIL on two items that the pending list did not yet hold: drc (11 M1.A.1 markers)
and levels, which passed and so had to lose its pending row. Both are fixed in
``signoff/pending`` since commit 4d9ab3d. The table gives the whole run's results.

==============  ==========  =====================================================
Check           Result      Figure
==============  ==========  =====================================================
design          PASS        14 of 14
bench           PASS        15 of 15; 8.0 cycles a subcarrier
coverage        PASS        98.2% of lines, 96.7% of branches
mutants         PASS        86.7% (at least 85), control 85.0% (at least 70)
gatesim         PASS        22 of 22 on the synthesized and final netlists
equiv           PASS        6 of 6
crossings       PASS        13 of 13 items, 106 crossings
structure       PASS        7 of 7
size            open        102,270 cells against 51,000 (pending row)
rtl             open        259 of 12,480 registers and 6 macro inputs, all from
                            merged or renamed registers ('tool:' row)
grid            PASS        9 of 9
placement       PASS        4 of 4
power           PASS        245.6 mW at the workload
ir              PASS        3 of 3: VDD 11.5 mV (1.64%), VDD_SW 7.1 mV
                            (1.01%), VSS 10.6 mV (1.51%), at most 2%
macros          PASS        15 of 15
routing         open        11 M1 minimum-area violations on _086_ and two
                            multiplier nets, the input nets of cells that the
                            final stage removed from the routed database
antenna         N/A         the kit has no antenna rules
lvs             open        1,920 untapped n-wells, all the tiles' ('tool:' row)
parasitics      PASS        3 of 3
corners         PASS        14 of 14
slack           open        setup -58.1 ps at SS in func and mute, 93 of 28,762
                            endpoints, 1.547 ns in all; every hold item passes
electrical      open        slew over 320 ps at 16 to 18 pins in each mode and
                            corner, worst 609 ps at SS (644 ps at FF) on the SE
                            pins of 15 u_estimate_accumulator flops
clocks          open        clock slew 66.7 ps at TT (at most 60) at 23 of 12,311
                            clock pins, worst u_estimate_accumulator/beat[1]; 21 of
                            24 items pass
sdc             PASS        30 of 30
constrained     PASS        26 of 26
exceptions      PASS        3 of 3
drc             FAIL        11 M1.A.1 minimum-area markers at the same stubs as
                            routing's, in 339 of 1,695 windows (row added since)
levels          FAIL        its item passes (the tile's whole run passes on this
                            GDS and RTL), but the pending row was stale (removed)
goals           PASS        8 cycles a subcarrier
faults          N/A         no [[fault]] is listed
==============  ==========  =====================================================

A four-state run of the final netlist with the routed tile's (``tests/fourstate/run.py``)
passes: no control output unknown in 2,000 cycles after reset.

The slew misses sit on one scan-enable net (``net1901``, 17 pins, 30.6 fF, driven by
``wire1901``, a BUFx16f 40 um west of its loads), whose extracted segments add up to
8.7 kOhm. The net was over the limit before the ECO (645 ps). repair_design leaves it
alone: OpenROAD's repair loop skips every net whose driver is constant, and scan_en is
held by case analysis in every scene of the flow (0 in func and mute, 1 in shift), so
the whole scan-enable tree is constant to it. The second ECO round does not yet repair
such nets. The M1 minimum-area
violations come from the final stage's removal of 294 unloaded buffers and tie cells
after routing; since commit b605c87 the second ECO round removes them before its route.

Second ECO round and its final stage
------------------------------------

The second round (``make eco2-top``, flow of commit dd46917) starts from the first
round's database with a 30 ps setup margin. Two of its first starts stopped and were
fixed in the flow before the run recorded here:

* the removal of unloaded cells sat between the estimate and repair_design, which
  stopped with EST-0104 (inconsistent parasitics state); it now comes before the
  global route and the estimate (commit 4d9ab3d);
* repair_design stopped with RSZ-0074 (a net's global route reaching 1 of its 5 pins)
  on a net of ``u_estimate_accumulator``, as it had on another net of that block in a
  scratch session on the final database; the round now estimates the nets that it
  changes from Steiner trees (``ECO_ESTIMATE=placement``, commit dd46917), and the
  global route still guides their detailed route.

Before its repair the round makes the fixes of ``flow/ulbf/eco_fixes.tcl``, timed on
the extracted SPEF (``reports/eco2.split.rpt``, ``reports/eco2.clock_leaves.rpt``):

* 294 unloaded buffers and tie cells removed, their input nets routed again;
* ``net1901``, the scan-enable net that repair_design skips as constant, split: its 16
  loads under three BUFx4 buffers; ``bus_word[95]``, whose INVx1 driver's own output was
  over the limit, driven by an INVx4;
* the three clock leaves that hold SRAM clock pins and passed 85 ps in the flow's
  scenes given larger buffers: ``clkbuf_leaf_414`` and ``clkbuf_leaf_430`` BUFx12 to
  BUFx24 (114.4 and 115.7 ps to 99.5 and 101.1 ps at their worst sink, the SRAM pin),
  ``clkbuf_leaf_408`` to BUFx12f (86.0 to 84.0 ps).

``rsz::repair_net_cmd`` (one net, without repair_design's exception for constant
drivers) and ``insert_buffer -location`` were tried first in scratch sessions and both
stopped on a floating-point exception in OpenROAD 26Q2, so the split's buffers are made
in the database. With those fixes no pin was over its slew limit on the SPEF. The repair
then read setup -58.1 ps at SS and reached +20.0 ps on its estimate (66 cells resized,
11 buffers, 4 pin swaps; 6 endpoints within the margin), hold +0.4 ps at FF (one hold
buffer): 70 cells new, resized or moved, 294 removed, 160 nets to route.

Its detailed route (``make eco2-route-top``) finished on the first attempt: 1,570
violations after the first pass, then 107, 48, 2, 2 and 0, in 34 min at a peak of
39.6 GB; antenna check clean. The final stage found no unloaded cell left to remove.

==========================  ==============================================================
Figure                      Final stage after the second round (flow of commit dd46917)
==========================  ==============================================================
setup, SS, func and mute    -6.4 ps, 2 endpoints, TNS -12.2 ps (first round: -58.1 ps)
hold                        +8.5 ps SS, +1.1 ps FF
router markers              0
utilization                 50.9% outside the tiles (``flow/check_floorplan.py``)
==========================  ==============================================================

The repair's estimate was 26 ps optimistic. Both failing paths run from
``u_estimate_accumulator/stage2_factor[8]`` through a chain of eleven buffers in series,
each with a fan-out of ten (``_23400_`` to ``_23452_``, about 500 ps), into
``product_part[7][41]`` and ``product_part[6][41]``; the chain wants a tree, which no
ECO round builds yet.

Sign-off on the second round's final database
---------------------------------------------

One ``signoff run signoff/ulbf.toml --only timing,drc,equiv,structure,placement,power,ir
--record -j 8 --out build/signoff/ulbf_eco2`` at commit dd46917 (1 h 19 min). Its
verdict was SIGNOFF FAIL only because two pending rows had nothing left under them
(electrical, drc); both rows are removed since.

=============  ==========  =====================================================
Check          Result      Figure
=============  ==========  =====================================================
structure      PASS        7 of 7
equiv          PASS        6 of 6
placement      PASS        4 of 4
parasitics     PASS        3 of 3
corners        PASS        14 of 14
electrical     PASS        every slew, capacitance and port item (the row was
                            stale)
slack          open        setup -6.4 ps at SS in func and mute, 2 of 28,762
                            endpoints, 12.2 ps in all; hold +2.1 ps at FF, every
                            hold item passes
clocks         open        clock slew 73.6 ps at TT (at most 60) at 6 of 12,311
                            pins, worst u_mbist/address[2]; 21 of 24 items pass
constrained    PASS        26 of 26
exceptions     PASS        3 of 3
sdc            PASS        30 of 30
power          PASS        245.6 mW at the workload
ir             PASS        VDD 1.64%, VDD_SW 1.01%, VSS 1.52% (at most 2%)
drc            PASS        no marker in 339 of 1,695 windows (the row was stale)
=============  ==========  =====================================================

The own checks on the same database and GDS: ``make scan-shift-top`` passes (36 chains,
56,695 scan flops, none off a chain); ``tests/fourstate/run.py`` passes (no control bit
unknown in 2,000 cycles after reset); ``make check-wells-top`` passes (4,073 n-wells,
all tapped); ``flow/check_floorplan.py`` passes (utilization 50.9%, SLVT 32.5%, channels
5.4 um, routing layers up to M7). ``flow/flat_timing.tcl`` by hand on the final
netlists and SPEF: func at FF passes (setup +203.4 ps, hold +2.6 ps), shift at FF and
SS pass, func and mute at SS fail on setup -37.9 ps (TNS -694.9 ps) from
``ant2_tuser[0]`` into the enable of ``u_tile2/u_input/g_entry[13].u_clock_gate``: the
port's budget counts from the top registers' mean clock arrival (730.9 ps) and the clock
gate's clock arrives at 528.8 ps; sign-off leaves that path to the tile's abstract.
mute at FF was not run.

Whole sign-off run on the second round's final database
--------------------------------------------------------

``signoff run signoff/ulbf.toml --record -j 10`` at commit b24457e on the final database
and GDS of the second round (flow of commit dd46917): 1 h 45 min, 19.4 GB at most. It
ended SIGNOFF FAIL ulbf with 23 items passed, size, rtl, lvs, slack and clocks open under
their rows, and routing failed only because its row (the first round's M1 minimum-area
stubs) had nothing left under it; that row is removed. The routing check itself passed
on this database, as drc, levels, crossings, macros, grid, gatesim, bench, coverage and
mutants did.

=============  ==========  =====================================================
Check          Result      Figure
=============  ==========  =====================================================
size           open        102,270 cells of the top's own (at most 51,000)
rtl            open        259 of 12,480 registers and 6 of 4,578 macro inputs
                            unpaired after merges ('tool:' row)
lvs            open        1,920 n-wells of the tiles counted untapped ('tool:'
                            row); 6 of 7 items pass
slack          open        setup -6.4 ps at SS in func and mute, 2 endpoints;
                            hold +2.1 ps
clocks         open        clock slew 73.6 ps at TT at 6 of 12,311 pins
routing        FAIL        only on the stale row; 6 of 7 items pass
power          PASS        245.6 mW
ir             PASS        3 of 3 (VDD, VDD_SW, VSS)
=============  ==========  =====================================================

The two 'tool:' items were tried again in this run (signoff 1.6d) and fail as before.
``flow/flat_timing.tcl`` in mute at FF on the same netlists passes (setup +203.4 ps,
hold +2.6 ps), and in shift at FF with ``tests/cases/flat_unbounded_output.sdc`` fails
as it should, counting apb_prdata[0].

Third ECO round: fan-out chains rebuilt as trees
------------------------------------------------

``make eco3-top`` (flow of commit 68776b8; its extraction and repair first run by hand
with the same settings, then ``make eco3-route-top``). The repair session
(``flow/ulbf/eco_tree.tcl``) looks for series runs of four or more buffers on setup
paths under 30 ps in every scene, takes out the buffer tree above each (up to 512
loads), and hangs its loads on new BUFx4f buffers, eight loads each, under BUFx8
branches, placed at their loads' centres; it then resizes or splits register clock
leaves over 72 ps in the flow's slow scenes.

A first start read the paths of the command scene only (shift at SS) and picked the
formation's reset tree (3,460 loads, 395 buffers); it was stopped before its global
route, and the round now reads every scene and leaves trees over 512 loads alone. The
second start rebuilt six trees in the estimate accumulator, all below stage2_factor
bits: 146 buffers out, 191 in (166 leaf, 24 branch and one clock buffer), 1,297 loads
moved. The u_mbist leaf (93.6 ps in the flow's slow scenes) went from BUFx12f to BUFx24
and was split, seven sinks to a second buffer. After repair the Steiner estimate read
+19.2 ps at SS and hold +8.5/+1.1 ps; 214 cells changed, 244 nets routed again, in 3
optimization passes to 0 violations (36.5 min, 38.9 GB), antenna check clean.

=========================  ==============================================================
Figure                     Final stage after the third round (flow of commit 68776b8)
=========================  ==============================================================
setup, SS, func and mute   -109.3 ps, TNS -2,233.1 ps (second round: -6.4 ps)
hold                       +8.1 ps SS, +0.7 ps FF
router markers             0
=========================  ==============================================================

The round made setup worse. The worst path starts at
``u_estimate_accumulator/stage2_factor[3]``, whose QN pin (SDFHx1; scan flops are kept
out of resizing) now drives five BUFx8 branches spread over the accumulator: 22.6 fF
routed, 290 ps of slew and 174 ps of delay at the flop, against the estimate's +19.2 ps
slack. The Steiner estimate of a long new net that a weak flop drives was about 130 ps
optimistic, against 26 ps in the second round and 65 ps in the first. The trees want a
strong buffer beside the flop, sized on the routed net.

Fourth ECO round: repair on the routed trees
--------------------------------------------

``make eco4-top final-top gds-top`` (flow of commit d893bc5), 1 h 7 min in all at a
peak of 38.7 GB: the same repair session on the third round's routed and extracted
database, with no tree rebuilt (its chain search found only the formation's reset tree
and one tree of 186 loads, both left alone). Before repair it read -109.3 ps at SS, as
the third round's final stage did; repair_timing resized 66 cells (the third round's
tree buffers on the worst paths among them, BUFx8 and BUFx4f to BUFx10 and BUFx12f),
inserted 6 buffers and swapped pins on 27, for +19.7 ps on the estimate, short of its 30 ps margin (RSZ-0062), and hold
+8.1/+0.6 ps with 4 endpoints under the 5 ps margin (RSZ-0064). 50 cells changed and
172 nets were routed again: 516 violations after the first pass, then 39, 36, 4, 4 and
0, in 38.8 min; antenna check clean.

=========================  ==============================================================
Figure                     Final stage after the fourth round (flow of commit d893bc5)
=========================  ==============================================================
setup, SS, func and mute   +19.9 ps, TNS 0 (second round: -6.4 ps; third: -109.3 ps)
hold                       +7.9 ps SS, +0.6 ps FF
router markers             0
utilization                50.9% outside the tiles, SLVT 32.6% of cells
                           (``flow/check_floorplan.py``: PASS, channels 5.4 um,
                           nothing above M7)
=========================  ==============================================================

Here the repair's estimate was within 0.2 ps of the routed result (pessimistic); the
round mostly resized cells (66) and added few nets (6 buffers), where the third round
had built 191 new nets on Steiner estimates.

Sign-off on the fourth round's final database
---------------------------------------------

Two runs at commit d893bc5 on the fourth round's final database and GDS, side by side:
``signoff run signoff/ulbf.toml --only timing,drc,equiv,structure,placement,power,ir
--record -j 12 --out build/signoff/ulbf_eco4`` and ``signoff run signoff/ulbf.toml
--only routing,lvs -j 2 --out build/signoff/ulbf_eco4_routing`` (30 min). The first took
1 h 18 min and ended SIGNOFF FAIL on slack and clocks, each only because its pending row
had nothing left under it; both rows are removed.

=============  ==========  =====================================================
Check          Result      Figure
=============  ==========  =====================================================
structure      PASS        7 of 7
equiv          PASS        6 of 6
placement      PASS        4 of 4
parasitics     PASS        3 of 3
corners        PASS        14 of 14
electrical     PASS        19 of 19
slack          FAIL        only on its row, now stale: every one of the 63
                            timing items passes; setup +13.7 ps at SS, hold
                            +2.3 ps at FF (worst of func, mute and shift)
power          PASS        4 of 4
drc            PASS        no marker in 339 of 1,695 windows
routing        PASS        6 of 6
lvs            open        6 of 7; the wells item ('tool:' row) as before
clocks         FAIL        only on its row, now stale: all 24 clock items pass,
                            the clock slew at TT among them
constrained    PASS        26 of 26
exceptions     PASS        3 of 3
sdc            PASS        30 of 30
ir             PASS        VDD 1.64%, VDD_SW 1.01%, VSS 1.52%
=============  ==========  =====================================================

The own checks on the same database and GDS: ``make scan-shift-top`` passes (36 chains,
56,695 scan flops, none off a chain); ``tests/fourstate/run.py`` passes (no control bit
unknown in 2,000 cycles after reset); ``make check-wells-top`` passes (4,073 n-wells,
all tapped); ``flow/check_floorplan.py`` passes (utilization 50.9%, SLVT 32.6%, channels
5.4 um, routing layers up to M7). ``flow/flat_timing.tcl`` by hand on the final
netlists and SPEF: func and mute at FF pass (setup +204.0 ps, hold +2.4 ps), shift at
FF (hold +2.4 ps) and at SS (hold +13.8 ps) pass, and func and mute at SS fail on setup
-35.8 ps (TNS -550.9 ps), from ``ant2_tuser[0]`` into the enable of
``u_tile2/u_input/g_entry[13].u_clock_gate`` as before.

Whole sign-off run on the fourth round's final database
-------------------------------------------------------

``signoff run signoff/ulbf.toml --record -j 10 --out build/signoff/ulbf_whole5`` at
commit f8496d7 (flow and design as at commit d893bc5) on the fourth round's final
database and GDS: about 1 h 40 min, signoff 1.6d. It ended SIGNOFF OPEN ulbf (not
signed off) with 26 checks passed and size, rtl and lvs open, each failing item under its
row in ``signoff/pending``; nothing failed outside a row. The pending row that stood for
this missing run (top_signoff) is removed.

=============  ==========  =====================================================
Check          Result      Figure
=============  ==========  =====================================================
size           open        102,270 cells of the top's own (at most 51,000)
rtl            open        260 of 12,476 registers and 6 of 4,578 macro inputs
                            unpaired or differing ('tool:' row); ports, outputs
                            (82 of 82) and clocks pass
lvs            open        1,920 n-wells of the tiles counted untapped ('tool:'
                            row); 6 of 7 items pass
bench          PASS        15 of 15
coverage       PASS        lines 98.2%, branches 96.7%
mutants        PASS        26 of 30, 17 of 20 in control
gatesim        PASS        22 of 22 on the final netlist
equiv          PASS        6 of 6 (12,312 registers equal to the synthesized
                            netlist's)
slack          PASS        63 of 63; setup +13.7 ps at SS, hold +2.3 ps at FF
clocks         PASS        24 of 24
drc            PASS        no marker in 339 of 1,695 windows
routing        PASS        6 of 6
crossings      PASS        13 of 13
macros, grid   PASS        15 of 15, 9 of 9
ir             PASS        3 of 3 (VDD, VDD_SW, VSS)
power          PASS        245.6 mW
=============  ==========  =====================================================

The other checks that ran passed too: structure, design, placement, parasitics,
electrical, corners, constrained, exceptions, sdc, levels and goals. The 'tool:' items
were tried again here and fail as before. The rtl check differs from the whole run at
commit b24457e by one group, u_formation.u_givens.stage1_shift, which it left unpaired
this time although the RTL and the final netlist both carry the name; it also leaves 89
registers undecided (multiplier partial products and squares), which the gate-level runs
check against the model and no proof covers.

Flat timing at SS: the antenna-port miss traced
-----------------------------------------------

``flow/flat_timing.tcl`` with ``REPORT_TO`` (commit of this section), func at SS, on the
fourth round's final netlists and SPEF, once flat
(``REPORT_TO=u_tile2/u_input/g_entry[13].u_clock_gate/u_icg/ENA``: -35.8 ps, as before)
and once on the tile alone as its abstract's session times it (``VIEW_CONDITIONS=1``,
``REPORT_TO=u_input/g_entry[13].u_clock_gate/u_icg/ENA``: +44.4 ps, the tile's worst
setup +16.2 ps elsewhere). Both read the same path: the port's input buffer in the tile,
NOR2, AND4, a BUFx2 (65.0 ps into 17.3 fF) and an AND3x1 in RVT (91.8 ps) into the
gate's enable, 241.4 ps alone and 243.5 ps flat, with a setup time of 77.3 ps. The gate
sits on a short branch of the tile's tree: alone, its clock arrives early at 105.5 ps,
106.9 ps before the register that the tile's budget counts from (212.4 ps, late). The
80.2 ps between the two:

==========  ================================================================
ps          Part
==========  ================================================================
-61.3       the top's clock path to tile 2's pin: at capture it is early
            (tap_27 at 437.5 ps), against 498.8 ps late: the early and late
            derates (0.95, 1.05) on that tree and the slews they carry, with
            no common path to credit, since the launch is the port's budget
-17.6       tile 2's pin clocked late at 498.8 ps, against 516.4 ps (the top
            registers' mean, 728.8 ps, less the tile's own reference
            latency, 212.4 ps in the view's session)
-14.2       the gate's branch inside the tile: 91.3 ps early flat, 105.5 ps
            alone
-2.1        the data path inside the tile (input slew)
+15.0       the top's port path: 35.0 ps (a hold buffer and the input
            buffer) of the 50 ps that the tile's budget allows
==========  ================================================================

Sign-off's timing of the top reads this pin through the tile's abstract, at +13.7 ps
(``timing/func/SS/setup.rpt`` of the run at commit d893bc5), 49.5 ps over flat. The
view's setup arc for a falling ant_tuser[0], 196.1 ps, is the tile's path at nominal
delay (229.9 ps of data, 77.3 ps of setup, less 111.1 ps of clock), so
``write_timing_model`` leaves out the tile's own derate: 13.6 ps on the data and 5.6 ps
on the clock. Sign-off then lumps the tile's clock net on tap_27 as the pin's 14.5 fF
(40.5 ps, against 24.2 ps flat) and adds the view's internal clock from an ideal pin,
which puts the gate's clock 33.0 ps later than flat. The top's port path reads 2.7 ps
slower there. The tile's abstract is thus optimistic at its input pins by the tile's
derate and by its clock pin's model, and flat timing is the check that sees it.

What would close the miss: about 80 ps of margin on the tile's antenna inputs, for the
top's clock derate and the tile's placement on the top's tree, in the tile's timing
repair (this path has an RVT AND3x1 and two BUFx2 to swap or size), and views written
with the tile's derate. Either changes the tile's Liberty, which every top stage from
global placement reads, so the top runs again from there. Neither was started.
