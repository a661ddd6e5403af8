Tile through placement at 1.0 GHz
=================================

The tile was taken from the first synthesis through the floorplan, the grid and
placement, with scan flops, the RTL's clock gates, 5% derates on cells and nets and 30 ps
of setup uncertainty, timed at SS and FF with ideal clocks and placement parasitics.

Outline
-------

The plan's outline of 54.0 by 91.8 um holds 2,875 um2 at 58%. Synthesis gave 5,416 um2,
and global placement reported after the scan swap::

    [INFO GPL-1011] Original area (um^2): 6100.20
    [INFO GPL-1014] Final placement area: 6237.28 (+2.25%)

The first placement attempt in 91.8 by 118.8 um left only a 59% minimum feasible density
(``GPL-1004``), with the clock tree and hold buffers still to come. The outline was set to
91.8 by 131.76 um (12,096 um2, 488 rows), which holds 7,000 um2 at 58%. The die, the tile
positions and the top's area follow from it and are not yet in the plan.

Scan
----

All 5,551 flops were rebuilt as SDFH of the same drive and flavour, with SE on
``scan_en``, and stitched by place into four chains::

    scan chain 0: 1388 flops
    scan chain 1: 1388 flops
    scan chain 2: 1388 flops
    scan chain 3: 1387 flops

The chains are not simulated yet.

Timing
------

Repair after global placement brought the setup slack from -95 ps to -3.6 ps::

       0* |  ... |  -95.307 |    -3240.1 |    -1960.9 |    106 | u_sum/add_i\[23\]$_SDFF_PN0_/D
    final |  ... |   -3.610 |    -3123.6 |       -4.5 |      9 | u_sum/add_i\[20\]$_SDFF_PN0_/D

After detailed placement:

==========  ==========  ==========  ==========
Corner      WNS (ps)    TNS (ps)    hold (ps)
==========  ==========  ==========  ==========
SS          -6.1        -6.7        -0.8
FF          +96.6       0           -7.0
==========  ==========  ==========  ==========

Two endpoints miss setup, both from ``head_mode`` through the zeroing of the partial-sum
input and the 24-bit add into ``u_sum/add_i[20]`` and ``u_sum/add_q[18]``. The path holds
430 ps of logic after the 500 ps input budget of ``head_mode``. Hold misses are on
inputs straight into flops (``scan_in[3]`` into ``u_lanes/g_lane[0].ii_high[16]``,
``ant_tdata`` into the input FIFO) and wait for hold repair after the clock tree.

Area and checks
---------------

=========================  ==========
Figure                     Value
=========================  ==========
cell area                  5,810 um2
utilization of outline     48.0%
SLVT share                 18.4%
cells                      41,947
=========================  ==========

The floorplan check passed every item, and ``signoff run --early`` on ``place.odb``
ended in SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passed. The first early run failed sdc because the tile's configuration gave no port
budgets, and the budgets of the constraints were added to it.

The CI target (tile synthesis, floorplan, grid, placement, log checks, floorplan check
and the early run) took 12 min 7 s from a clean checkout on 7 threads, and gave the same
placement (``HPWL after 149405.3 u``).

Not run: clock tree, routing, hold repair, extraction, the abstract's views after the
clock tree.
