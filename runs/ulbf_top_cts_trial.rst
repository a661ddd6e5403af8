Top clock tree: first trial
===========================

The placed top of commit b8c9e2b (WNS -0.40 ps with ideal clocks, routed tile's views)
was taken through ``make cts-top`` with the stage as committed: SRAM clock pins off the
tree, ``clock_tree_synthesis`` with LVT BUFx12 at every level, the SRAM pins hung on
their nearest leaf, then setup and hold repair in all six scenes (func, mute and shift at
SS and FF). It failed, and no ``cts.odb`` was written.

The builder made one tree a clock net::

    [INFO CTS-0011]  Clock net "clk" for macros has 6 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 6903 sinks.
    [INFO CTS-0010]  Clock net "u_formation/gated_clk" has 5339 sinks.
    [INFO CTS-0018]     Created 623 clock buffers.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 13.
    [INFO CTS-0018]     Created 492 clock buffers.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 6.

and the register tree, which runs from the stages fixed under tiles 0 to 3 (x 190 um) to
the east edge (x 1097 um), reached its registers about 700 ps after the shorter trees,
such as the one to the tiles' clock gate beside them::

    1003.95 source latency tiles_clk_en_stage[2]$_DFF_P_/CLK ^
    -304.21 target latency u_tiles_clock_gate/u_icg/CLK ^

Before repair every scene read about -230 ps of hold and func read -227 ps of setup.
Hold repair then put 25,218 buffers on 9,896 endpoints, most of them scan links between
flops of different branches, and stopped at -155 ps, and legalization failed on four of
them::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 25218 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

The cause is the tree's structure, not the repair. The gated formation tree is not
balanced against the register tree, and the register tree is stretched over 900 um by a
few registers under tiles 0 to 3. The next run needs the west registers and the tiles'
clock gate on a branch of their own (or driven from a point of the trunk with the same
latency), the gated trees balanced against the register tree, and the scan chains
ordered within one branch where they cross between gated and free registers. None of
this has been tried yet, and routing, extraction and the top's sign-off were not run.
