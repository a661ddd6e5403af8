Top clock tree and first global route
=====================================

The top was taken from synthesis through its new clock tree stage on commit 445b905
(``make global-route-top NUM_CORES=4 TOP_THREADS=8``), with the views of the rebuilt
tile before its ECO stage (the three threshold-voltage swaps inside the tile leave its
pins and timing arcs as they were within a picosecond). Slack is in picoseconds.

Floorplan and placement
-----------------------

The taller port strip of commit 6493a1f gives a die of 1127.52 x 140.94 um with the
tiles at y = 8.64 um. The placement read::

    top utilization 48.5%: 15526 um2 of cells and 14607 um2 of SRAMs over 62148 um2
    worst slack max -8.48

against 56.0% and -0.40 ps on the 137.16 um die. The one failing endpoint is a port
path into a tile, whose budget the clock tree then sets.

Clock tree
----------

``flow/ulbf/tree.tcl`` builds the register tree of the east region alone (6,878 sinks,
eight buffers deep, and the formation's gated tree of 5,339 sinks), puts the eight tile
clock pins, the tiles' clock gate and the 25 registers of the strip on a spine of BUFx12
along the port strip, and then pads each tap with BUFx2 until the tile pins arrive at
the registers' mean less the tile's insertion delay (202 ps at SS) and the strip's
registers at the mean. The gated tiles 0 to 3 arrived last, 526 ps against a target of
315 ps, so the first rounds padded the east tree's root instead, and the taps then
followed::

    round 1 tap_net_25     tile      arrival  531.1 target  315.2 ps
    round 1: the strip is 215.9 ps late; 10 buffers at the east root
    ...
    round 6 tap_net_13     tile      arrival  520.9 target  517.1 ps
    round 6 tap_net_16     registers arrival  721.6 target  719.4 ps
    round 6 tap_net_29     tile      arrival  521.6 target  517.1 ps

Every tap ends within 10 ps of its target, against 700 ps between the trees in the first
trial (``ulbf_top_cts_trial.rst``). The price is the insertion delay: the mean arrival
rose from 517 ps to 719 ps, and 270 delay buffers were added. The path from the port to
tiles 0 to 3 runs west along the spine to the clock gate at x = 196 um and back east to
tile 3, so tile 3 arrives last although it is the nearest.

Repair after the tree
---------------------

==============  ===========  ===========  ==========
Repair          Setup WNS    Setup TNS    Hold WNS
==============  ===========  ===========  ==========
before          -50.9        -2,144.6     -67.4
after           -50.7        -414.1       +12.6
==============  ===========  ===========  ==========

Hold closed. The setup misses left are all port paths, whose budgets count from the
registers' mean arrival, now about 800 ps late at SS with the late derate::

    -50.70 scan_in[35] -> u_apb/u_slave/prdata_q[25] (clk to pclk, max_delay 1000)
    -29.67 ant6_tvalid -> u_tile6
    -2.84  est_tvalid -> u_estimate_accumulator/stage1_data[45]

The antenna ports (17 endpoints, -12 to -30 ps) reach the tiles' pins, whose clock
arrives over the spine with no path in common with the east tree, so the full 5% derate
of both insertion delays stands against their 450 ps budget. ``scan_in[35]`` starts the
pclk chain and meets its 1000 ps max_delay only if the mean arrival stays under about
850 ps. Both call for a shorter insertion delay, so the next tree should bring the
gated tiles in earlier (the gate nearer tile 3 and a faster spine) instead of padding
the east root.

Global route
------------

Pin access first stopped on the tiles' south pins::

    [ERROR DRT-0073] No access point for u_tile0/ant_tdata[0] (ulbf_tile).

and warned that no M5 track crossed any of the 656 south pins. The tiles stand 0.54 um
east of the M5 track origin, so their pins, on the tile's own tracks, lie half a pitch
off the top's. For this run the global route stage moved the top's M5 tracks to start at
0.024 um, after which pin access found every pin; from commit e1c07f3 the floorplan
makes them so.

The router then listed two nets that no repair had buffered::

    [WARNING GRT-0281] Net scan_en has a large fanout of 12330 terminals.
    [WARNING GRT-0281] Net u_mbist/_1572_ has a large fanout of 1527 terminals.

scan_en is constant in every mode's constraints (0 in func and mute, 1 in shift), so
repair_design never saw its net. The placement now frees scan_en and scan_mode for its
electrical repair, as the tile's does.

Second run
----------

The same flow on commit e1c07f3, with the M5 tracks made in the floorplan and scan_en
and scan_mode freed for the placement's electrical repair, the rebuilt tile's views
after its ECO, and the same make command, read:

====================  ===========  ===========  ==========  ============
Stage                 Setup WNS    Setup TNS    Hold WNS    Utilization
====================  ===========  ===========  ==========  ============
placement             +0.24        0                        48.7%
tree, before repair   -63.1        -250.7       -71.5
after repair          -30.6        -30.6        +10.6
====================  ===========  ===========  ==========  ============

The placement's repair put 1,172 buffers on 358 nets, the scan enable's tree among
them. Latency matching stopped at its sixth round with every tap between 16 ps early
and 7 ps late. The antenna port paths now meet their budgets, and the one miss left
is the start of the pclk chain::

    -30.56 scan_in[35] -> u_apb/u_slave/u_sync/q[0] (clk to pclk, max_delay 1000)

Global route of the first run
-----------------------------

With the M5 tracks fixed, the first run's database went through global routing. Its
maze rounds took about 3.5 minutes each and all 50 congestion iterations ran, and the
router stopped on the overflow left, as the script asks::

    Layer   Resource   Demand    Usage   Max H / Max V / Total Overflow
    M2      1270978    434548    34.19%  1 / 0 / 7
    M4      1235204    361369    29.26%  2 / 0 / 12
    M6       991730    291703    29.41%  2 / 0 / 57
    M7      1097569    197873    18.03%  1 / 1 / 2
    Total   7370518    2367955   32.13%  6 / 1 / 78
    [INFO GRT-0018] Total wirelength: 1634592 um
    [ERROR GRT-0116] Global routing finished with congestion.

The strip as a whole uses a third of its tracks. Of the 25 congestion regions, 23 stand
in one column of gcells at x = 946.8 um, y 39 to 73 um, which is the east pin edge of
the third weight SRAM pair where it faces the former's channel, and the other two are
beside it (x = 897.2 and 969.0 um). Every region is horizontal, with an overflow of one
or two tracks, and its nets are weight read data bits from all six weight SRAMs, APB
register and Givens engine nets. The next floorplan should give that edge room (a wider
former channel, or the weight read data leaving the pairs on their west edges). No
detailed routing was started.

Weaknesses seen and not yet fixed
---------------------------------

- The second run's router still lists ``u_mbist/_1572_`` with 1,527 terminals. A query of
  its clock tree database shows one TIELOx1 in ``u_mbist`` driving 1,526 BUFx2 inputs,
  and the six buffers read drive nets with no load. Where synthesis made them has not
  been traced.
- The registers' mean arrival is about 740 ps at SS, because the gated tiles 0 to 3
  arrive last over the spine and the east tree's root is padded to meet them.
- The first run used the tile's views from before its ECO stage, the second those after.
- The second run's global route (scan_en buffered, so the router no longer lists it) was
  stopped in its fortieth congestion iteration when the session ended, so it has no
  overflow figure.
