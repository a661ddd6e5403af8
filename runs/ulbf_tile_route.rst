Tile clock tree and routing at 1.0 GHz
======================================

The placed tile (``place.odb``, -6.1 ps at SS with ideal clocks) was taken through the
clock tree, timing repair, global and detailed routing with ``flow/ulbf_tile/cts.tcl``
and ``route.tcl`` on 8 threads. Both modes were loaded at once, each at SS and FF, so
repair saw the functional paths and the shift mode's hold and scan enable together.
Slack below is in picoseconds with propagated clocks, 5% derates and placement or
global-route parasitics.

Scan enable
-----------

The placement repair had left ``scan_en`` unbuffered, because the functional mode holds
it by case analysis. Timed in shift mode it reached its 5,551 flops after 23 ns. The
first repair after the tree buffered it::

    [INFO RSZ-0038] Inserted 327 buffers in 1 nets.

Port paths after the tree
-------------------------

With the first tree (LVT BUFx12 at every level) repair stopped at -30 ps, and every
failing path ran from ``head_mode`` into the chain adders (``u_sum/add_i``,
``u_sum/add_q``)::

    500.00  802.59 v input external delay
    ...
    17.20    0.04 1248.47 v u_sum/add_i[20]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
    ...
                 16.90    0.19 1267.65 ^ u_sum/add_i[20]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                        -30.17   slack (VIOLATED)

The input's budget counts from the mean clock arrival (303 ps, late), and the capture
register's clock arrives at 268 ps (early). With no common clock path, the 5% derates act
on the whole insertion delay, which cost about 35 ps against the ideal-clock figure. The
logic after the port (zeroing of the west operand and the 25-bit carry) is 446 ps, so
only a shorter tree and a later clock at the adders could recover it. The tree was
rebuilt from SLVT BUFx12, and a buffer was put ahead of the adder registers on each of
their 16 leaf nets.

=========================================  ========  ========  =========  ============
Tree and adder clock                       WNS SS    TNS SS    Hold FF    Hold buffers
=========================================  ========  ========  =========  ============
LVT BUFx12, no skew, hold margin 15 ps     -30.2     -189.3    +10.1      7,955
SLVT BUFx12, BUFx12 SLVT at the adders     -17.5     -94.5     +4.2       5,296
SLVT BUFx12, BUFx4 LVT at the adders       -6.4      -6.4      +4.2       1,145
=========================================  ========  ========  =========  ============

The last two rows have a hold margin of 10 ps. The last row is the flow. Its adder
registers arrive about 28 to 47 ps after the mean at SS and 16 to 30 ps at FF (late
arrivals less half the derate, measured on ``cts.odb``). At SS that is beyond 30 ps,
which the tile's constraints take as the allowed skew of port registers, and sign-off's
clock check has not judged it yet.

After the tree and repair, with placement parasitics:

==========  ==========  ==========  ==========  ==========
Scene       setup WNS   setup TNS   hold WNS    hold TNS
==========  ==========  ==========  ==========  ==========
func SS     -6.4        -6.4        +27.9       0
func FF     +90.9       0           +4.2        0
shift SS    +8,745      0           +31.4       0
shift FF    +9,137      0           +4.4        0
==========  ==========  ==========  ==========  ==========

Cell area grew to 6,512 um2 (56% of the core) and 50,517 instances. The stage took
3 min 41 s.

Global route
------------

Global routing on M2 to M6 ended without overflow (M3 36% used, M6 3%) and
272,959 um of wire. Global-route parasitics moved the worst setup to -41.7 ps
(``u_control/bus_out[124]``), and a second repair brought it back to -15.5 ps::

    0* |  ... | -46.133 | ... | u_control/bus_out\[124\]$_SDFF_PN0_/D
    final | ... | -13.502 | ... | u_sum/add_i\[20\]$_SDFF_PN0_/D

==========  ==========  ==========  ==========
Scene       setup WNS   setup TNS   hold WNS
==========  ==========  ==========  ==========
func SS     -15.5       -142.3      +25.0
func FF     +89.4       0           +6.9
shift SS    +8,715      0           +33.4
shift FF    +9,105      0           +8.6
==========  ==========  ==========  ==========

Detailed route and final views
------------------------------

Detailed routing on M2 to M6 ended clean after the fourth iteration (10,933 markers,
then 1,381, 5 and 0), and 181,224 filler cells were placed. Antenna checks found
nothing, as ASAP7 has no antenna rules. The merged GDS matched every cell. With the
parasitics that OpenRCX extracts from the routed database:

==========  ==========  ==========  ==========
Scene       setup WNS   setup TNS   hold WNS
==========  ==========  ==========  ==========
func SS     -4.1        -4.1        +22.9
func FF     +97.9       0           +4.9
shift SS    +8,730      0           +31.8
shift FF    +9,105      0           +7.3
==========  ==========  ==========  ==========

=========================  ============
Figure                     Value
=========================  ============
cell area                  6,528 um2
utilization of the core    56%
router markers             0
global-route overflow      0
=========================  ============

Run times on 8 threads: clock tree and repair 3 min 41 s, routing 46 min 21 s (36 min of
it in detailed routing, 16.8 GB at peak), final views, GDS and the three Liberty views
3 min 5 s.

The one failing endpoint is still ``head_mode`` into ``u_sum/add_i[20]``. Selecting
the west operand after the add, instead of zeroing it ahead of the carry, would take the
input off the carry path. Not run: sign-off (timing, clocks, layout and decks), which
also has to judge the adder registers' skew against the mean.
