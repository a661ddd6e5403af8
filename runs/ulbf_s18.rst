Join from stream positions and the exact ENGINES_IDLE
=====================================================

The join of tiles 0 to 3 took the first start of symbol that they stored to be the one at
the heads of tiles 4 to 7, which fails whenever tiles 4 to 7 are held while tiles 0 to 3
drop beats, and its 48-cycle wait re-tested the split case in every cycle after it ended.
A memory-window access granted in the cycle after an estimate beat was accepted met that
beat's memory read. Both are mended at their cause (sections Join rule and Memory window
of the specification), and the top was synthesized again and laid out; its layout is not
finished (below). The tile does not change.

RTL and tests
-------------

The join tracker counts the beats taken at the ports of streams 0 to 3 and 7 from the
release of the clamps, and the scheduler joins a start of symbol only when the first
start of each of streams 0 to 3 lies within 35 beats of stream 7's. ENGINES_IDLE counts an
estimate beat and a formation from the cycle in which they start.

Four directed tests were written from the specification and the issue by an engineer other
than the RTL's author. Each fails on the RTL of commit 730f4cc for the reason the issue
gives, at ``LANES`` 4 and 6::

    join_stall: lyr_tready low from layer subcarrier 21, streams 0 to 3 8 late, 4 to 7 1 31 17
      24: subcarrier of layers 288 to 295 after rst_n combines tiles 0 to 3 on symbol 2
      subcarrier 0, tiles 4 to 7 on symbol 1 subcarrier 0
    join_backlog: backlog, release near subcarrier 2, streams 0 to 3 9 late, 4 to 7 30 3 0 21:
      ... combines tiles 0 to 3 on symbol 13 subcarrier 0, tiles 4 to 7 on symbol 12 subcarrier 0
    join_enable_wait: sequencer back in CLOCK_START 331 cycles after tiles 0 to 3 came up
    window_estimate: slot 0: estimate memory 0 word 00000002 is 5b7c082b7fff90a488a7c6f6ae28e93b,
      the mean of its PRBs is ec83e8bfee7cec5cffac1c7ae8f02128

===========================  =================  =================  =================
Run (directed bench)         RTL of 730f4cc     RTL of aef6a17     RTL of 9eab97f
===========================  =================  =================  =================
``join_stall`` (12 rounds)   FAIL (6 of 12)     PASS               PASS
``join_backlog`` (20)        FAIL (16 of 20)    PASS               PASS
``join_enable_wait`` (2)     FAIL (2 of 2)      PASS               PASS
``window_estimate`` (32)     FAIL (11 of 32)    PASS               PASS
the 16 earlier tests         PASS               PASS               PASS
===========================  =================  =================  =================

Each column holds at ``LANES`` 4 and 6 for the four new tests (the earlier 16 at ``LANES``
4 only). The signoff bench and coverage pass on aef6a17 (16 of 16 bench items).

Mutants
-------

The signoff mutant draw on aef6a17 caught 25 of 30 (83.3%, below the 85% it needs),
with 2 more proved equivalent: survivors 1, 4, 7 and 31 over all modules and 93 and 96
in control as in the previous draws, and a new one, 15, which forces bit 6 of the
tracker's position adder to 1. That mutant changes a position only after 64 beats, and the
bench's only join of tiles 0 to 3 after a mute took a start fewer beats away. The bench's
mute run now releases tiles 0 to 3 96 to 294 beats before the start of symbol 1 of
``data_subband_swap`` and checks that symbol's 32-antenna layers exactly. It passes on the
present RTL and fails on the mutant, put into a copy of the tracker by hand, for seeds 1
to 8 (2,017 errors with seed 2). On commit 270dc08's tree, ``signoff run signoff/ulbf.toml
--only lock,design,bench,mutants,coverage`` passes: the same draw catches 26 of 30 (2 more
proved equivalent) and 18 of 20 in control (1 more), mutant 15 in ``test=mute,seed=2``,
with the same six survivors as before, and coverage reads 97.6% of lines and 95.8% of
branches.

Layout
------

The top was synthesized on the RTL of aef6a17 and placed. That placement missed by 109.05 ps (TNS -2,159.7 ps): the tracker's
taps on the nets of streams 0 to 3 went east with the tracker, about 1000 um from the
ports, and slowed tile 0's ``ant_tuser`` input (-109.05 ps), ``ant0_tready`` (-48.2 ps)
and the tracker's counters (-53.6 ps). The tracker now registers each stream's beat and
start flags first, and global placement fixes those ten registers in the port strip at
the pins of their streams (commit 9eab97f). Synthesized again, the top has 116,404
cells (was 114,413 before this round; the tracker has 1,823).

==========================  ===========  ===========  ========  ========================
Stage (commit 9eab97f)      Setup WNS    Setup TNS    Hold      Notes
==========================  ===========  ===========  ========  ========================
placement                   +1.98        0                      ideal clocks, 52.3%
clock tree and its repair   +6.0         0            +11.9     3,013 hold buffers
global route                -22.3        -125.9       -5.8      no overflow
global route, repaired      +3.3         0            +10.0     53.7%, SLVT 33.8%
detailed route                                                  clean, 13 passes
==========================  ===========  ===========  ========  ========================

After the clock tree the top's registers sit at a mean of 518.5 ps (482.6 to 565.5), the
tile clock pins at 296.8 ps (7.4 ps apart) and the port registers at 500.3 ps, 17.4 ps
under and 25.9 ps over their mean. The global route's repair fixed, among others, a hold
miss of 18.8 ps in shift at SS on the tracker's scan enables, now that ``scan_en`` is
timed in shift. After it the floorplan check reads 16,252 um2 of cells and 40,989 of
121,364 cells in SLVT.

The detailed route took 1 h 18 min on 12 threads with a peak of 34.8 GB and left no
violation after 13 passes (46,543, 7,459, 6,108, 219, 39, 28, 12, 10, 7, 7, 1, 1, 0) and no
antenna violation. ``ulbf_top_s18_route.png`` is that database drawn by
``flow/common/layout_picture.py`` from its DEF with M2 to M7 (width 1200).

Routed database before the ECO stage
------------------------------------

The ECO stage's first pass extracted the routed database and timed it with the tile's
signed-off views: setup -32.5 ps at SS, hold -21.5 ps at FF, and 517 slew and
capacitance violators. Its calibration reads 1.237 on 5,164 nets (1.258 on the previous
RTL). ``flow/flat_timing.tcl`` was run by hand on the same database (netlist written from
it, the pass's SPEF) with the tile's signed-off netlist and SPEF:

=========  ====================  ====================  =========================================
Mode       Setup WNS (TNS)       Hold WNS (TNS)        Worst path
=========  ====================  ====================  =========================================
func SS    -41.9 (-270.9)        +4.0                  ``est_tvalid`` to ``engines_idle``
func FF    +195.3                -21.5 (-102.4)        scan input hops inside the join tracker
=========  ====================  ====================  =========================================

The setup path is the one that the ENGINES_IDLE fix added: from the port (450 ps) through
the input buffer, the accumulator's acceptance gate and its fanout tree to three AND4
cells and the register, whose clock arrives 77 ps before the launch reference. The hold
misses are scan-chain hops between tracker registers on different clock taps.

The first pass's calibrated repair changed 217 cells (158 buffers in 101 nets, 12 resized,
32 hold buffers) and removed 30 that drove nothing, 409 nets to route, and reads +12.3 ps
of setup and +5.0 ps of hold in every scene on its estimates. Its route reported DRT-1231
at 40% of its first iteration, on the scan-enable pins of two output-stage flops
(``entries[43][3]`` and ``entries[47][5]``). Neither flop nor its scan-enable leaf net was
changed, both nets kept their wires, and the nearest new cells are 8.4 and 7.0 um away.
The router carries on to the end of the iteration before it stops, so such an attempt
costs a whole first iteration (about 25 minutes) before the recipe's retry routes those
nets again. A scratch route step on the same repaired database first removed the wires
of the 6,139 signal nets with a pin within a row and 1 um of a changed cell. It reported
DRT-1231 on the same two pins, whose nets that rule did not reach, and was stopped, and the
script was left as it was. The stage's own run had been stopped in its first attempt to give
the machine to that scratch step, so the calibrated repair has no extracted figure yet.

The ECO stage of the previous RTL
---------------------------------

The ECO stage on the previous RTL's routed database (commit 730f4cc's flow) ran again with
the calibrated repair. Its first pass measured extracted over estimated wire capacitance
at 1.258 on 5,153 nets and changed 196 cells and 354 nets. Its route stopped twice on
DRT-1231 at pins that the repair had not touched (a scan-enable pin of the Gram feeder's
FIFO, then a scan input of the APB slave) and was stopped in its third attempt, since the
RTL had changed. No extracted figure of the calibrated repair exists yet.
