Top through global placement and setup repair
=============================================

The top was synthesized with the tiles as black boxes, floorplanned on the die that the
tile abstract gives (1097.28 by 137.16 um), given its grid and placed with timing-driven
global placement, electrical repair, legalization and setup repair at SS, with ideal
clocks, 5% derates and 30 ps of setup uncertainty (``make place-top``).

Two runs decided something. The first, on the RTL before the output FIFO and reset
changes, read::

    worst slack max -537.96
    tns max -43504.12
    worst slack min 24.96

with 199 of the failing endpoints in the output FIFO's storage (``u_output_stage/entries``)
and 36 in its 64:1 read (``out_entry``), then the Givens engine and the APB registers
behind the core reset. The output FIFO then got a banked read (four banks of 16 with
head registers) and each large unit a registered copy of the core reset (commit
d733dc7). The second run, on commit 761ad86, read::

     final |  26 |  735 |  32 |  0 |  32 | +0.0% | -285.405 | -2813.7 | -2335.9 | 25 | u_output_stage/heads\[2\]\[16\]$_SDFF_PN0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -284.95
    tns max -2407.35
    worst slack min 24.46

==========================  ===============  ===============
Figure                      first run        761ad86
==========================  ===============  ===============
WNS at SS (ps)              -538.0           -285.0
TNS at SS (ns)              -43.5            -2.4
failing endpoints           1,167            25
worst hold at SS (ps)       +25.0            +24.5
==========================  ===============  ===============

The top's utilization by the plan's definition was 54.2% at the floorplan of the second
run (14,493 um2 of cells and 14,607 um2 of SRAMs over 53,738 um2 of own area), against
the 54% target, before placement's buffers.

The remaining misses are the bank heads of the output FIFO (19 endpoints), whose 16:1
select is driven from a 2-bit row decode with about 144 loads, five writes into its
storage, the tiles' reset pins at tile 0 and tile 4, and four stream ports gated by the
reset. The first needs a registered, replicated row select; the reset paths need the
register stages next to the tiles that the placement record of the sequencer paths
asks for. None of this is met yet: the goal is WNS no worse than -50 ps.

The placement script stopped after its reports, at the utilization count, because it
read a database handle it had not set (``can't read "block"``), so ``place.odb`` was not
written by either run. The script is fixed in the same landing and has not run since.
The picture ``ulbf_global_place.png`` is the global placement of the second run, drawn
by ``flow/common/layout_picture.py``; the tiles are drawn as boxes, with tiles 0 to 3
inside the switched region's blockage. Clock tree, routing and the power-grid analysis
were not run.
