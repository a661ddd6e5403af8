Layout of the present RTL, second attempt: the tile signed off, the top placed
==============================================================================

This round goes on with the layout of the RTL of commit 5311155. The machine started
without the build folder again, so the tile was built once more from synthesis with the
unchanged flow on 8 threads (Intel Xeon at 2.0 GHz, 15 cores, 47 GB), and the top was
synthesized again and placed with the placed tile's views while the tile was routed.

Commands::

    make NUM_CORES=8 final-tile
    make synth-top
    make -o build/ulbf_tile/place.odb early-views-tile
    make -o build/ulbf_tile/place.odb -o build/ulbf/synth.v TOP_DIR=build/ulbf_early \
      TOP_NETLIST=build/ulbf/synth.v TILE_LEF=build/ulbf_tile/early/ulbf_tile.lef \
      TILE_LIB=build/ulbf_tile/early/ulbf_tile_SS.lib cts-top
    make NUM_CORES=8 gds-tile abstract-tile
    signoff run signoff/ulbf_tile.toml --record -j 6 --out build/signoff/ulbf_tile_s22

Top synthesis
-------------

``make synth-top`` on 5311155 gives 120,631 cells in 11 minutes, as in the last round.

Top placement with the placed tile's views
------------------------------------------

The top's floorplan reads the tile's abstract, and the tile's final views come only
after its detailed route, so the top was placed and given its clock tree in a folder of
its own (``build/ulbf_early``) with the views that ``make early-views-tile`` writes from
the placed tile. These figures judge the top's own logic; the paths into the tiles and
the tree's balance against the tiles depend on the views, and the early views carry
neither the routed tile's clock latency nor its pin loads.

The first placement (flow of commit 9dcee31) missed by 316.6 ps (TNS -905.2 ps), all in
the join tracker's throttle of streams 0 to 3 and the position counts::

    u_join_tracker/lower_throttle[0]$_SDFF_PN0_/D       945.81 1262.37 -316.56 (VIOLATED)
    u_join_tracker/lower_beat_qq[0]$_DFF_P_/D           829.70 1093.40 -263.71 (VIOLATED)
    u_join_tracker/lower_throttle[1]$_SDFF_PN0_/D       945.79 1193.74 -247.96 (VIOLATED)
    u_join_tracker/next_position[0][14]$_SDFFCE_PN0P_/D 942.08  991.17  -49.09 (VIOLATED)

The flow fixes each stream's beat samples and throttle register beside the stream's pins
(x = 88 to 373 um), but the gates that pick the throttle's limit bit by the two samples,
and the inverter of the first sample, were placed with the tracker at x = 728 to 741 um:
each sample crossed the strip and came back within one cycle, through ten buffers on the
way back. The second sample's input came from the same inverter, 650 um away. Commit
56c95a0 fixes beside each stream's pins the gates that feed only the throttle and the
second sample, and those driven only by the stream's registers in the port strip (12 a
stream, printed by the stage), so that only the three limit bits cross the strip. With it:

=========================  ===========  ===========  ==========  ====================================
Stage (build/ulbf_early)   Setup WNS    Setup TNS    Hold WNS    Notes
=========================  ===========  ===========  ==========  ====================================
placement, 9dcee31's flow  -316.6       -905.2       +27.8       throttle gates 650 um east
placement, 56c95a0         +0.42        0            +19.1       53.3% utilization
clock tree and repair      -8.2         -22.7        -13.3       8,311 hold buffers; misses at tiles
=========================  ===========  ===========  ==========  ====================================

After the repair the worst paths of func at SS run from ``ant7_tuser[0]`` and
``ant3_tuser[0]`` into the tiles, whose early view gives a setup time of 290 ps and a clock
pin of 825 fF; at FF the hold misses (-13.3 ps, TNS -27.2 ps) are the tiles' inputs too.
No path inside the top's own logic misses. The top's 12,538 registers sit at a mean of
501.7 ps (467.1 to 545.9), and its 363 port registers at 501.2 ps (476.5 to 524.1 ps):
24.7 ps under and 22.9 ps over their mean, inside the plan's 30 ps. The tile clock pins
stand at 548.7 ps, where the routed tile's views put them near 300 ps (801a644's tree,
``runs/ulbf_s19.rst``), so the tree's balance and the 8,311 hold buffers (4,020 on
801a644 with the final views) are not those of the final layout. This folder was not
routed.

Top placement with the routed tile's views
------------------------------------------

Once the tile's views were written, the top was placed again in ``build/ulbf`` from the
same netlist with the final views (``make -o`` on the tile's views, final database and
the top's netlist, then ``make cts-top``). The tile's final LEF equals the early one byte
for byte. Placement reads +0.42 ps (TNS 0) with ideal clocks, hold +19.1 ps, at 53.3%
utilization (16,021 um2 of cells and 14,607 um2 of SRAMs over 57,445 um2), the same as
with the early views; the worst path runs inside the tracker, from
``start7_position[4]`` into ``skip_early[3]``.

The clock tree stage then balanced the tile clock pins at 298.4 ps (7.0 ps apart; the
tiles' registers at 519.6 ps with the view's 221.1 ps) against the top's registers at
501.5 ps (459.6 to 545.7 ps). Its repair, over every scene of func, mute and shift at SS
and FF, took setup from -83.4 ps to +10.0 ps and added 3,195 hold buffers (3,346 in all,
against 8,311 with the early views)::

    scene       setup_wns  setup_tns   hold_wns   hold_tns
    func_ss           8.9        0.0       14.0        0.0
    func_ff         188.8        0.0       13.8        0.0
    mute_ss           8.9        0.0       14.0        0.0
    mute_ff         188.8        0.0       13.8        0.0
    shift_ss       7346.7        0.0       14.0        0.0
    shift_ff       7794.4        0.0       13.8        0.0

The 363 port registers sit at 500.9 ps, 24.6 ps under and 23.0 ps over their mean (476.3
to 523.9 ps), inside the plan's 30 ps; 801a644's tree had them 35.3 ps under. The shift
scenes time ``scan_en`` as an input on clk; they pass here, and which of their paths
start at ``scan_en`` was not read. This is a reading before routing: the routed spread,
the routed timing and every check on a final database are open. The global route of this
database (``make global-route-top``, 12 threads) was started at 11:46 and stopped
unfinished at 12:21 so that the round could land; its log had reported nothing past the
router's set-up by then.

Tile
----

The tile's RTL and flow are unchanged since its s16 build. Its detailed route repeated
the last round's on this machine at 8 threads, pass for pass: 10,939, 1,404, 699, 38, 9,
7, 7 and 0 violations; the whole route stage, global route and its repair included,
took 3 h 1 min. The ECO stage's plan read
-0.5 ps at SS before and +8.1 ps after its two clock gate swaps from R to L
(``u_weights/g_set[1].g_layer[3]`` and ``g_set[2].g_layer[3]``, ``u_clock_gate/u_icg``),
and the final stage read func_ss +8.2 ps (hold +26.4 ps), func_ff hold +5.0 ps and 0
router markers. ``make gds-tile abstract-tile`` wrote the GDS and the LEF and the three
Liberty views, one corner a session.

The first whole sign-off run (``build/signoff/ulbf_tile_s22``) passed every item of
routing and drc and failed both only because the pending rows ``ulbf_tile:routing`` and
``ulbf_tile:drc`` had nothing left under them: the router's checker, which sign-off runs
in strips and without the false markers that a bare ``drt::check_drc`` reports at its
tiles' edges (the command's help, routing), found no marker, and the deck found none in
its 36 of 117 windows. The 474 markers of the bare check on the last round's identical
route lie in columns at regular steps, which agrees with those tile edges; they were not
compared one by one. The rows were removed and the whole run made again
(``build/signoff/ulbf_tile_s22b``), below.

Figures of the first run: setup +8.1 ps at SS, +60.3 ps at TT, +86.5 ps at FF; hold
+5.0 ps at FF, +13.9 ps at TT, +26.4 ps at SS (func and shift alike); clock skew
50.2 ps; 0 router violations; 0 drc violations (11,966 markers in the 14 rules that
stock blocks break too, which sign-off does not judge); power 16.68 mW; IR drop 0.29%;
wire length 210,151 um; mutants 93.3%, control 85%; coverage 100% of lines and branches.

Project checks on the tile's final database:

* ``flow/check_floorplan.py --level ulbf_tile`` on ``final.odb``: PASS, 55.9%
  utilization (6,251 um2 over 11,190 um2), 19.3% SLVT (8,760 of 45,410 cells), four
  chains of 1,388, 1,388, 1,388 and 1,387 flops.
* ``flow/flat_timing.tcl`` on the tile's final netlist and SPEF: func SS setup +8.1 ps,
  hold +26.4 ps; func FF setup +86.5 ps, hold +5.0 ps; shift SS setup +2,600.1 ps, hold
  +26.4 ps; shift FF setup +3,476.4 ps, hold +5.0 ps; FLAT PASS in all four.
* ``tests/scan/run.py build/ulbf_tile/final.v`` (Icarus): SCAN PASS, 4 chains, 5,551
  flops, 0 wrong bits.

The layout picture ``runs/ulbf_tile_final.png``, drawn again from this build's final DEF,
is byte for byte the picture of the s16 build.

The repair stage ``make drc-repair-tile`` (``flow/ulbf_tile/drc_repair.tcl``, commit
9dcee31) is not needed by this route; it stays in the tree, outside the flow and CI.

The second whole run, ``signoff run signoff/ulbf_tile.toml --record -j 6 --out
build/signoff/ulbf_tile_s22b`` on the same final database with the two rows removed,
ends ``SIGNOFF PASS ulbf_tile: 27 passed`` (not applicable: frozen, macros, antenna,
rebuilt, levels, faults, record), with the figures of the first run: setup +8.1 ps,
hold +5.0 ps, 0 router and 0 drc violations (36 of 117 windows), 16.68 mW, 0.29% IR
drop, 6,204 um2 of cells, 42,584 cells after synthesis. Its figures are in
``runs/signoff.csv``.
