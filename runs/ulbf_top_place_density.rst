Top placement: scan enables, placement density and the last sequencer stages
============================================================================

Four runs of the top's placement decided its settings. Each ran ``make place-top``
on the commit named, the last two with the global placement line edited as the row
says, with tile views from the placed tile, at SS with ideal clocks, 30 ps of setup
uncertainty and 5% derates. Slack is in picoseconds. Commit 61eebd7 made the third
row's settings the flow's.

==========================================  =======  ========  ===========  =========  ===========
Run                                         Commit   WNS       TNS (ns)     Failing    Utilization
==========================================  =======  ========  ===========  =========  ===========
timing-driven, two rounds, target 0.6       82ad6b2  -1,026.3  -570.8       over 300   57.0%
no timing-driven, target 0.6                16154e6  -364.7    -236.6       2,564      58.1%
no timing-driven, target 0.72, no padding   bb66175  -82.3     -0.10        2          56.0%
same, last stages fixed under tiles 0 to 3  17d0f5a  -0.39     -0.0004      1          56.1%
same, with the routed tile's views          b8c9e2b  -0.40     -0.0005      2          56.0%
==========================================  =======  ========  ===========  =========  ===========

The first run placed the scan enables on scan_en before global placement. That net
has 12,000 pins and its port sits at the middle of the strip, and the run spread
the output stage, the formation and the BIST along the channels between the tiles.
A count of each unit's cells by x read::

    u_output_stage     15422 mean   611.7 min    22.8 max  1096.8
    u_mbist             3097 mean   528.7 min     0.3 max   972.9

The enables now join scan_en after global placement. A run without them still put
the output FIFO west of x = 700 um (2,283 storage flops, all of its heads and row
selects): the east region holds the top's cells at about 68% of its free area,
while the uniform target was 0.6, so the placer had to spill cells into the channels
and the port strip, and the FIFO, which has few nets to the rest, went first. At a
target of 0.72 without cell padding every unit stays east of x = 466 um (the
sequencer's stages) and the FIFO east of 773 um.

Each timing-driven round took about 45 minutes (a stack sample showed it inside the
resizer's rebuffering of the repair estimate), so the mode is off. The third run's
only misses were the reset pins of tiles 0 and 1 (-82.3 and -20.4 ps): the last
register stage of the tiles' reset sat near the middle of the strip, 600 ps of wire
and buffers from tile 0, while its budget into the tile is 385 ps of setup. The
last stages, the tiles' clock gate and the lower synchronizers are now fixed under
tiles 0 to 3 before placement, and the fourth run (commit 17d0f5a, ``make place-top``
unedited) read::

    top utilization 56.1%: 15517 um2 of cells and 14607 um2 of SRAMs over 53738 um2
    worst slack max -0.39
    tns max -0.39
    worst slack min 1.81

which meets the goal of -50 ps at placement. Its one failing endpoint is inside the
estimate accumulator. The first four runs linked the tile's views from its placed
database, whose clock pin carries the unbuffered load of every flop (824 fF). With the
routed tile's views (14 fF, 175 to 230 ps of insertion) the same flow on commit b8c9e2b
read -0.40 ps, TNS -0.52 ps and hold +1.8 ps.

Not checked here: the top's utilization target (56.0% of the top's own area against
54%), which needs a larger strip or a smaller tile outline, and any figure after the
clock tree.
