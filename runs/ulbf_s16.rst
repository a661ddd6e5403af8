Join, realignment and the tile at its re-derived budgets
=========================================================

The scheduler's join rule and the alignment check of tiles 4 to 7 took a split of the
streams from time windows that skew, source rate and backlog could defeat. Both now wait
for bounds that the specification derives (sections Join rule and Alignment of tiles 4 to
7), and a split among tiles 0 to 3 at the join resets them again without a flush. The
functional checks of the tiles and of the top are off in ``scan_mode``, ``scan_en`` is
timed in the top's shift mode, and the tile's antenna budgets follow the present clock
plan. The tile was rebuilt from synthesis on a new machine and signed off. The top was
synthesized again and its flow started; its layout is not finished (below).

RTL and tests
-------------

Four directed tests were written from the specification and the issue, and each fails
on the RTL of commit 4d44f45 for the reason the issue gives::

    join_lag: round 2 (a beat every 4.0 cycles, streams 0 to 3 16 cycles behind): subcarrier of
      layers 1440 to 1447 after rst_n combines tiles 0 to 3 on symbol 4 subcarrier 0, tiles 4 to 7
      on symbol 5 subcarrier 0
    realign_backlog: full rate, 4 PRBs, fall 2 cycles after the trigger: ... combines tile 4 on
      symbol 6 subcarrier 0, tiles 5 to 7 on symbol 5 subcarrier 0
    realign_short: tile 4 26 cycles ahead, fall 2 cycles after the trigger: ... combines tile 4 on
      symbol 6 subcarrier 0, tiles 5 to 7 on symbol 5 subcarrier 0
    scan_mode_checks (seed 8): Assertion failed in ulbf_directed_tb.dut.u_tile4.slot0_latency

A first mend counted subcarriers only (16 cycles after a full FIFO). ``join_lag`` failed
it with sources that send a symbol at one beat a cycle: with 24 cycles of lag the block
realigned 109 times and never joined, and with 32 it joined different symbols, because
a stream 32 cycles behind is then 16 subcarriers behind. The mend that landed waits 48
cycles at the heads' start of symbol for the join and 28 cycles after the first full
FIFO for the alignment check, and adds ``rejoin``. ``scan_mode_checks`` then found the
tile control's job checks and the chain receiver's queue check firing in
``scan_mode``, so every functional check of the tiles and the top is off there.

=================================  =================  =================
Run (directed bench)               RTL of 4d44f45     RTL of d54969b
=================================  =================  =================
``join_lag`` (14 rounds)           FAIL               PASS
``realign_backlog`` (28 rounds)    FAIL (14 rounds)   PASS
``realign_short`` (9 rounds)       FAIL (9 rounds)    PASS
``scan_mode_checks`` (12 runs)     FAIL (5 runs)      PASS
the other 12 directed tests        PASS               PASS
=================================  =================  =================

On commit d54969b the sequencer bench passes with the rejoin cases (34 of 34
transitions), ``prove_mutant93.sh --unmutated`` and ``prove_mutant5.sh`` pass, and
``signoff run signoff/ulbf.toml --only lock,design,bench,mutants,coverage``
(build/signoff/bench_s16b) passes with 26 of 30 mutants and the same six survivors as
before. A clean-checkout ``.ci/run`` of commit b287171 passed. The restored check
``token_after_job_end`` was seen to fail in a scratch bench on a token in job cycle 2
with head mode steady, and on a rise of head mode that no reset follows.

Tile
----

The tile was built from synthesis with the antenna budgets of 560 and 592 ps, on 8
threads (``make gds-tile abstract-tile NUM_CORES=8``), and its routed database missed
setup by 0.5 ps at the enable of a weight set's clock gate, from ``rst_n``::

    u_weights/_4755_/Y (AO21x2_ASAP7_75t_SL)          31.11  999.92
    u_weights/g_set[2].g_layer[3].u_clock_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
    library setup time                                -72.86
    slack (VIOLATED)                                   -0.48

The ECO's flavour swaps leave clock gates alone, so the ECO stage now gives a gate whose
enable misses the 5 ps margin its faster flavour while no scene gets worse (commit
1e45394 of ``flow/ulbf_tile/eco.tcl``). Two gates went from R to L.

=================================  =======================  ===========================
Stage (SS unless stated)           Setup WNS / TNS          Hold (worst of SS and FF)
=================================  =======================  ===========================
clock tree, repair                 -38.3 / -1,240 ps        +5.8 ps
global route, repair               -8.3 / -43 ps            +7.4 ps
detailed route (1 h 05 min)        0 violations, 8 passes
ECO, before                        -0.5 / -0.5 ps           +5.0 ps
ECO, two clock gates R to L        +8.1 ps                  +5.0 ps
sign-off (ulbf_tile_s16)           +8.1 ps                  +5.0 ps
=================================  =======================  ===========================

``signoff run signoff/ulbf_tile.toml --record -j 4 --out build/signoff/ulbf_tile_s16``
gives SIGNOFF PASS (27 checks), with 6,204 um2 of cells, a static drop of 0.282% on VDD
and 0.290% on VSS (limit 0.4%), 16.68 mW and 210,151 um of wire. The tile's own flat
timing passes func and shift at SS and FF (setup +8.1 ps, hold +5.0 ps at FF), scan
shift passes through its four chains (1,387 to 1,388 flops), and the floorplan check
passes at 55.9% routed with 19.3% SLVT.

Top
---

The top was synthesized again on the final RTL (114,413 cells, was 114,742) and its flow
started with the new tile views (``make gds-top abstract-top``, flow of commit 1e45394,
the thread counts of ``flow/top.mk``).

==================================  ==============================  =========================
Stage (SS, estimated parasitics)    Setup                           Hold, utilization
==================================  ==============================  =========================
placement (ideal clocks)            -1.17 ps                        51.9%, SLVT 34.9%
clock tree and repair               -8.7 ps (TNS -8.7)              +11.9 ps (FF)
global route, before repair         -18.2 ps (TNS -86.2)            +2.6 ps (FF)
global route, after repair          +11.3 ps                        +10.0 ps (FF), 53.4%
==================================  ==============================  =========================

The global route had no overflow after 14 extra iterations (13 min 12 s), and its repair
added 23 buffers and 67 hold buffers; SLVT is at 33.9% of 119,973 cells. The detailed
route from that database (``make route-top``, 12 threads) was clean after ten passes
(violations 46,949, 7,499, 6,099, 206, 25, 10, 10, 1, 1, 0) in 1 h 08 min of detailed
routing at a peak of 34.7 GB, with no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

A first start had been stopped after three passes with the same counts; the previous
rebuild's passes had run 46,921, 7,400 and 6,661 (clean after twelve in 68 minutes), so
the route was not slower: its first three passes take about 20 minutes each. The 6,099
violations after the third pass lay almost all in the east end, x = 800 to 1,050 um
(the formation unit's cells and the weight SRAMs' pins): end-of-line keep-out on M2
(1,812), spacing on M3 (1,349) and the rest spread over M2 to M6.

The clock tree puts the top's registers at 517.0 ps mean (479.0 to 574.9), the tile pins
at 283.6 ps (4.1 ps apart) and the tiles' registers at 504.8 ps, with 3,369 hold
buffers. The 349 port registers sit at 498.2 ps mean, 15.3 ps under and 27.6 ps over it,
inside the plan's 30 ps for the first time (44.3 ps over in the previous rebuild).

For the flat-timing miss of the previous rebuild, the registers that each budgeted input
reaches in one cycle were listed on the tree database (a scratch script, with placement
estimates)::

    lyr_tready: 552 registers, clock 484.7 to 500.8 ps, mean 494.6 ps
    est_tvalid: 447 registers, clock 495.5 to 522.0 ps, mean 504.4 ps

So the output stage's registers are balanced among themselves within 16 ps, but about
24 ps ahead of the top's mean of 518.3 ps, against which the port's budget is counted.
The previous rebuild's failing register had 433.8 ps with the early derate on the final
database, so most of that miss arose after the tree stage. This run has not reached a
routed database on which to compare.

Flat timing of the routed database, before the ECO stage
--------------------------------------------------------

``flow/flat_timing.tcl`` was run by hand on a netlist written from ``route.odb`` (the
final stage's ``write_verilog`` command, physical cells removed) and the ECO stage's
extraction of that database, with the signed-off tile's netlist and SPEF, and with an
extra SDC that reports the paths from ``lyr_tready``::

    ulbf func SS: setup WNS -37.6 TNS -920.0, hold WNS 6.6 TNS 0.0 ps
    ulbf func FF: setup WNS 225.8 TNS 0.0, hold WNS -1.9 TNS -3.0 ps

Both worst paths are the top's own, with the same slack as the ECO stage's first
extraction below (-37.6 ps into ``u_formation/u_former/wm_wdata[203]``, -1.9 ps at FF),
which is what the ECO stage repairs. From ``lyr_tready`` the worst setup path now has
+65.7 ps at SS: the input through ``input731`` and five gates to
``u_output_stage/row_select[0][16]``, whose clock arrives at 425.7 ps with the early
derate against the reference register's 524.9 ps with the late derate. Its worst hold
path has +94.7 ps at SS and +28.4 ps at FF (into ``u_output_stage/lyr_tvalid``). The
previous rebuild's flat miss on this port (-21.2 ps) came after its ECO stage had put
two hold buffers on the shared input net; here the port's hold has margin at both
corners. The flat run on the final database has not been made.

Detailed route and the ECO stage
--------------------------------

``make gds-top abstract-top`` started the ECO stage on the routed database. Its first
pass's extraction read::

    ECO: removed 29 cells that drive nothing
    ECO: before repair setup -37.6 ps, hold -1.9 ps, 631 slew and capacitance violators

and its setup repair then stopped in its first iteration::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The repair's first move is the removal of a buffer, which merges the global routes of
two nets in the router's incremental mode, and the merge found no segment at a pin. The
setup repair of the ECO stage now removes no buffer (``-skip_buffer_removal``, commit
359474c). With that the first pass repaired 91 nets for slew (108 buffers, 13 cells
resized), resized 13 cells (7 of them to a faster threshold flavour), swapped pins on 3 and added 2 buffers for setup, and added 12 hold buffers
(147 cells new, resized or moved, 285 nets to route), and read on its estimates::

    func_ss          10.4        0.0        5.0        0.0
    func_ff         247.9        0.0        5.1        0.0

Its detailed route stopped twice on a pin without an access point (DRT-1231, on
``u_gram_feeder/u_fifo/entries[3][95]``'s SE and ``u_apb/u_slave/state[0]``'s SI, nets
the repair had not touched); the recipe routed those nets again, and the third attempt
was clean after seven passes (4,654, 576, 254, 22, 8, 8, 0), with no antenna violation.

The second pass's extraction of that database read::

    ECO: removed 0 cells that drive nothing
    ECO: before repair setup -24.0 ps, hold 3.6 ps, 27 slew and capacitance violators

so the first pass's repair, +10.4 ps on its estimates, gave -24.0 ps extracted. The worst
path is the one the first pass had worked on (-36.8 ps before it): from
``u_formation/u_givens/state[2]`` through the weight port multiplexer's fan-out tree to
``u_wgt1/u_macro/wd_in[120]``. A diagnostic session on the first pass's database timed
it with placement estimates on every net at +32.8 ps, against -24.0 ps extracted: on its
twelve nets the extracted wire capacitance is 0.9 to 1.9 times the placement estimate,
about 1.3 times on the long ones (``fanout_leaf_net_8876`` 12.1 against 17.9 fF,
``u_weight_port_mux/_0051_`` 22.3 against 28.7 fF). The repair estimates every net it
touches from placement, so its figures are optimistic by about that much on such paths.
The second pass repaired 17 cells and 57 nets (``func_ss`` +10.0 ps, hold +5.5 ps on its
estimates); its detailed route was stopped in its first optimization pass once the
calibration below had changed the stage's script, so this rebuild has no final database
yet.

The repair now calibrates its estimates (commit 9886e60): before it repairs, it sums the
extracted and the placement-estimated wire capacitance over the signal nets whose
estimate is 5 fF or more, and scales the signal wires' capacitance per micron by their
ratio; resistance is not calibrated. A scratch session of the repair step on the
second pass's input (``eco_p1.odb`` and its extraction), run on 12 threads once the
uncalibrated route had been stopped, read::

    ECO: extracted over estimated wire capacitance 1.256 on 5208 nets; signal wires at 0.2177 fF/um

It then buffered 17 nets for slew (11 buffers, 2 cells resized), resized 10 cells for 37
setup endpoints and added 2 hold buffers: 25 cells new or resized and 71 nets to route,
against 17 and 57 without the calibration, and ``func_ss`` +10.0 ps with hold +5.5 ps on
its calibrated estimates. It was not routed or extracted, so what the calibration gains
on the routed database has not been seen. The change alters the ECO stage's script, so
the stage runs again from the routed database (both passes) in the next run of
``make gds-top``.

Not run or open
---------------

* The top's layout, its sign-off and the project's checks on its final netlist.
* The known weaknesses of the join and alignment windows (specification, sections Join
  rule and Alignment of tiles 4 to 7), listed in the verification plan.
* The worst antenna-port slacks of the tile at 560 and 592 ps were not listed port by
  port; the tile's sign-off times every port at those budgets and passes.
