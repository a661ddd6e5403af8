Second pass of the top: one BIST operation, fixed sequencer stages, a wider former channel
==========================================================================================

The second pass takes the top from synthesis with three changes that the first pass's
reports called for (``ulbf_top_route.rst``), on the tile's views of commit 3b5fe1b:

* commit 5f9de42: the BIST drives one copy of its memory operation and the top makes the
  copies for the memories, so that synthesis keeps no replicated outputs (the 1,527-pin
  net of tie cells and buffers);
* commit e9f7e82: the sequencer's output stages before the last are fixed in the port
  strip at even steps from the sequencer, instead of where wirelength put them;
* commit 944a877: the weight former's channel gets a share of 0.20 of the spare width
  (29.2 um) and the output stage's 0.20 (29.2 um), where they had 0.10 and 0.30.

It also uses the global route stage of commit a77604c (resistance-aware layer
assignment and hold repair). It ran at commit 944a877 in a second worktree, with the
stages started by ``make synth-top NUM_CORES=8``, ``make cts-top TOP_THREADS=12`` and
``make global-route-top TOP_THREADS=12`` (the tile's views held with ``make -o``).
Slack is in picoseconds.

Synthesis and placement
-----------------------

The top has 114,504 cells with its submodules (the tiles counted as eight), against
116,152 at commit 539ccd3, and 14,278 um2 of cells at the floorplan (14,395 before).
The floorplan's channels, in um::

    channels output 29.214 weight_a 16.308 weight_b 16.308 former 29.214 engine 32.994 accumulator 34.506 east 15.552

The stages before the last are fixed at thirds (tiles 0 to 3) and at the half (head mode
and chain clamps) of the way from the sequencer::

    tiles_rst_n_stage[0], tiles_clk_en_stage[0], iso_io_stage[0]   x = 708.8 to 710.9, y = 2.16
    tiles_rst_n_stage[1], tiles_clk_en_stage[1], iso_io_stage[1]   x = 450.5 to 452.6, y = 2.16
    head4_stage[0], iso_chain_stage[0]                              x = 676.8 to 677.9, y = 2.16

After placement and setup repair with ideal clocks: top utilization 48.6% (15,585 um2 of
cells and 14,607 um2 of SRAMs over 62,148 um2), worst slack -1.34 ps at SS.

Clock tree
----------

Before repair the built tree gave setup -93.7 ps at func SS and hold -92.1 ps at SS,
-62.5 ps at FF (6,812 hold endpoints; 7,069 in the first pass). Repair inserted 10,240
hold buffers (11,222 in the first pass)::

    scene       setup_wns  setup_tns   hold_wns   hold_tns
    func_ss          -3.9      -19.1       15.4        0.0
    func_ff         193.8        0.0       12.2        0.0
    mute_ss          -3.9      -19.1       15.4        0.0
    mute_ff         196.3        0.0       12.2        0.0
    shift_ss       7876.6        0.0       15.4        0.0
    shift_ff       8073.6        0.0       12.2        0.0

The first pass ended this stage at -30.6 ps, from a constraint error since fixed.

``flow/check_floorplan.py --level ulbf`` on this stage's database passes every item: 50.4%
utilization outside the tiles (16,718 um2 of cells and 14,607 um2 of SRAMs over 62,148
um2, at most 54%), channels of 5.40 um between tiles, 12,321 scan flops in chains of
4,076, 4,076, 4,074 and 95, and an SLVT share of 31.6% (40,831 of 129,306 cells, at most
35%).

Global route
------------

The stage of commit a77604c took 51 minutes on 12 threads, the first route 18:02 min
with no overflow after 11 congestion iterations (1,406,449 um, against 1,461,584 um
in the first pass), at 26.0% usage::

    M2   Horizontal  1268229   372030   29.33%
    M3   Vertical    1537873   560030   36.42%
    M4   Horizontal  1232810   270528   21.94%
    M5   Vertical    1399340   360177   25.74%
    M6   Horizontal  1132278   306340   27.06%
    M7   Vertical    1258356   169067   13.44%

Before repair (``route.global.rpt``) and after it (``route.global_repair.rpt``), with
306 buffers in 186 nets from repair_design and 187 hold buffers::

    scene       setup_wns  setup_tns   hold_wns   hold_tns
    func_ss         -10.4      -50.8      -17.7     -816.6     before
    func_ff         226.5        0.0        0.9        0.0     before
    func_ss           5.3        0.0       -1.4       -1.4     after
    func_ff         226.6        0.0      -22.1     -545.3     after
    mute_ss           5.3        0.0       -1.4       -1.4     after
    mute_ff         226.6        0.0      -22.1     -545.3     after
    shift_ss       8114.8        0.0       -1.4       -1.4     after
    shift_ff       8292.7        0.0      -22.1     -545.3     after

Setup is met in every mode and corner at global route. Hold is not: the repair ran on
the SS misses (187 endpoints, the tiles' antenna inputs as in the trial of
``ulbf_top_route.rst``), and FF, which read +0.9 ps before it, reads -22.1 ps after the
incremental route. In the trial, the same repair on a database whose setup buffers
were already routed left +4.0 ps at FF; here the setup repair's 306 buffers and the hold
buffers are routed together at the end. A session on this database with global-route parasitics
lists the FF misses: all 30 worst are scan hops (the SI pins of
``u_weight_loader/row_buffer`` and ``u_mbist/sram_mismatch`` flops, -22.06 ps and
better), and shift_ff shows the same figure.

The picture ``ulbf_top_global_route.png`` is this stage's database (``make
runs/ulbf_top_global_route.png``, drawn by ``flow/common/layout_picture.py`` from a DEF
of ``build/ulbf/global_route.odb`` with the tile's LEF).

What follows
------------

* Detailed routing of this database (``make route-top TOP_THREADS=12``), which the
  session's time did not leave room for: its first two passes took 65 minutes in the
  first pass's database.
* The hold misses at FF: commit c3e2ba8 repairs hold in an incremental round of its
  own, after the setup repair's nets are routed (next section).
* Then the final stage, GDS, the top's full sign-off run and its own checks.

Global route with hold in a round of its own
--------------------------------------------

The stage of commit c3e2ba8 ran on the same clock-tree database (``make
global-route-top TOP_THREADS=12``, 53 minutes, the first route again 18:01 min with no
overflow). The setup repair (306 buffers in 186 nets, 69 cells resized) was routed first
(``route.global_setup.rpt``), then 198 hold buffers in a round of their own
(``route.global_repair.rpt``)::

    scene       setup_wns  setup_tns   hold_wns   hold_tns
    func_ss           4.2        0.0      -18.6     -872.1     setup routed
    func_ff         224.4        0.0       -0.8       -0.8     setup routed
    func_ss           4.2        0.0        5.0        0.0     hold routed
    func_ff         224.4        0.0        5.0        0.0     hold routed
    mute_ss           4.2        0.0        5.0        0.0     hold routed
    mute_ff         224.4        0.0        5.0        0.0     hold routed
    shift_ss       8113.2        0.0        5.0        0.0     hold routed
    shift_ff       8290.9        0.0        5.0        0.0     hold routed

Setup and hold are met in every mode and corner at global route. This database is the
one in ``build/ulbf/global_route.odb`` for detailed routing; the layout picture above
is of the previous run's database, whose placement differs only by the hold buffers.


Detailed route
--------------

``make route-top TOP_THREADS=12`` on that database (the stage of commit ab2ca17, run
at commit 4b6384a) took 2 h 59 min and peaked at 36.4 GB. The router's count after
each of its 64 passes fell from 53,959 to 10,495, 8,904, 945 and 109 by the eleventh,
and then stayed between 54 and 97 to the end::

    [INFO DRT-0199]   Number of violations = 54.
    [INFO DRT-0267] cpu time = 28:36:09, elapsed time = 02:59:36, memory = 29537.47 (MB), peak = 36363.83 (MB)
    Total wire length = 1158215 um.
    Total number of vias = 1639157.

The first pass of the top's first database had left 21,667 after its second pass,
against 10,495 here. Antennas: 0 net and 0 pin violations. All 54 that remain are
metal spacing, on the west edges of tiles 4 to 7 (x = 389.3, 486.5, 583.7 and
680.9 um), 13 or 14 at each: 44 on M4 between a net that reaches a tile's M4 pin and
the tile's obstruction, and 10 on M6 between a net that reaches a tile's M6 pin and a
VDD strap, such as::

    violation type: Metal Spacing
      srcs: net:tile3_chain_clamped\[41\] net:VDD
      bbox = ( 389.1090, 52.7670 ) - ( 389.1600, 52.8000 ) on Layer M6

The tiles' pins are the same on every copy. Tiles 0 to 3 have none of these, and
their channels have no M5 or M6 straps: the core grid is built with the switched
region blocked on M5 to M9 (``flow/ulbf/pdn.tcl``). In the channels west of tiles
4 to 7 the core grid's M5 straps (2.16 um pitch) and M6 straps (4.32 um pitch) run up
to the tiles' edges and leave the pins there too little room to be reached cleanly.
The grid is to keep its M5 and M6 straps clear of the tiles' pin edges, as it is in
the switched region; that changes the grid stage and so everything after it.

Final stage
-----------

The final stage stopped at first on a command that this OpenROAD does not have
(``find_physical_only_masters``, fixed in commit 6dbeb4f). Then, with extracted
parasitics in every scene (``final.slack.rpt``)::

    scene       setup_wns  setup_tns   hold_wns   hold_tns
    func_ss         -79.0    -1257.4        4.2        0.0
    func_ff         234.6        0.0        0.4        0.0
    mute_ss         -79.0    -1257.4        4.2        0.0
    mute_ff         234.6        0.0        0.4        0.0
    shift_ss       8102.8        0.0        4.2        0.0
    shift_ff       8276.9        0.0        0.4        0.0

Global route had read +4.2 ps. The worst path runs from
``u_slot_control/active_slot`` through the weight port multiplexer's buffers into
``u_formation/u_givens/load2_data[41]``, and loses most of its time on one AO21x1 in
the Givens engine that drives 18.5 fF with a 288 ps slew (162 ps of delay): the
routed wire is longer than the global route's estimate in the crowded former and
engine channels. ``make gds-top`` then wrote ``build/ulbf/final.gds``, and
``make runs/ulbf_top_final.png`` the picture of the routed top.

Full sign-off run
-----------------

``signoff run signoff/ulbf.toml`` ran at commit 6dbeb4f on these databases, after the
tile's own full run had passed again at commit 4b6384a (``build/signoff/ulbf_tile``;
an earlier attempt beside the router was stopped by the kernel for memory). The top's
verdict lines, as the command printed them::

    OPEN  size         1 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    FAIL  structure    4 of 6 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  equiv        4 of 6 items passed
    FAIL  gatesim      0 of 22 items passed
    FAIL  rtl          3 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  grid         9 of 9 items passed
    PASS  power        4 of 4 items passed
    FAIL  lvs          6 of 7 items passed
    FAIL  electrical   9 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        52 of 63 items passed
    PASS  corners      14 of 14 items passed
    FAIL  ir           1 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  drc          3 of 3 items passed
    FAIL  crossings    5 of 7 items passed
    PASS  macros       15 of 15 items passed
    FAIL  clocks       21 of 24 items passed
    PASS  constrained  26 of 26 items passed
    PASS  exceptions   3 of 3 items passed
    FAIL  sdc          28 of 30 items passed

The run was stopped at the session's end, two hours in, before its routing, levels,
goals and record checks reported.

What each failure is, and what follows:

* structure: ``scan_out[32]`` to ``[35]`` have two drivers in the netlist. Synthesis
  buffered each of these constant ports from one tie cell; the placement script
  connects the ports to the top's four chains and removes a tie cell only where it
  drove the port itself, so the buffers stayed, driving nets that keep the ports'
  names. The same four buffers, driven by one tie cell across the strip, give the
  worst slews (2.55 ns). Commit 7454fe9 removes buffers and tie cells that drive
  nothing at the final stage: a scratch run of that stage on this routed database
  removed 294 cells and placed 771 fillers, left every scene's slack as it was, and
  wrote a netlist in which each of those ports has one driver. ``est_tuser[7:5]``,
  which the interface specifies as zero, is declared unread in commit 7df86d5.
* equiv and rtl: the configuration did not declare the scan that the placement
  script inserts. With it declared (commit 7df86d5), ``signoff run --only
  equiv,rtl,structure`` on the same netlists passes equiv (6 of 6). rtl still fails:
  917 of 12,310 registers' next states and 14 of 4,578 macro inputs differ from the
  RTL over random cycles, and 527 RTL registers have no partner in the netlist. This is
  not yet explained; the bench passes on both netlists (below).
* gatesim: every run stopped at the first clock edge on the tile's slot assertion
  (``ulbf_tile_sum.sv`` line 179). The tile's reset comes from a register of the top,
  which starts at a random value in these runs and may start released, while the
  assertion checked only that reset was high. Commit 17aad03 makes the tile's checks
  wait for a first reset, as the weight formation's already did; ``signoff run
  --only design,bench,gatesim`` then passes all 22 runs on the synthesized and final
  netlists, ``test=bist`` and ``test=mute`` among them. A scratch synthesis of the tile
  from that RTL gives 42,584 cells against 42,553, so the tile is to be rebuilt.
* lvs: 1,920 n-wells reach no tap, the first at x = 726.84 um, y = 107.19 to
  112.05 um; not yet located.
* electrical: 300 pins over the 320 ps slew limit at SS (7 at TT, 4 at FF): the four
  buffers above, then routed nets in the former, the weight port multiplexer and the
  bus driver up to 414 ps. 36 ``scan_out`` ports meet an AND gate with no port
  buffer.
* slack: setup -79.0 ps at SS in func and mute on the path above (93 endpoints, TNS
  -1,257 ps); hold -3.0 ps at SS, -2.2 ps at TT and -1.5 ps at FF on inputs that go
  straight to a tile (``ant5_tdata[16]``, ``scan_in[29]``, ``ant7_tdata[9]``). These
  call for a timing ECO on the routed database.
* crossings: 86 crossings between clk and pclk in func and mute have no entry: the
  APB bridge's request and acknowledge toggles, the APB reset stage, the request's
  address, data, strobe and write bits, the response's data and error, and irq to its
  port. Sign-off wrote drafts, which are to be checked against the bridge's RTL and
  listed with their reasons.
* clocks: clock slew 74.9 ps at TT, against 60 ps, at 7 of 12,339 clock pins (the
  worst at ``u_estimate_accumulator/stage3_addr[6]``).
* sdc: ``scan_in[35]``, timed on pclk, has an input delay of 0 to 0.1 ns in func and
  mute, where sign-off asks for at least 1 ns.
* constrained passes: sign-off accepts the pgood synchronizers' first stages, bounded
  by ``set_max_delay`` alone, which the project's flat timing script counts as
  unconstrained (below).
* ir: 2.62% on VDD and 2.52% on VSS at the workload's power, against 2%, with the
  SRAMs' power an estimate.

The project's own checks on the routed top
------------------------------------------

At commit a9704a4, on ``build/ulbf/final.v`` and ``final.spef`` with the routed tile's:

* ``make scan-shift-top``: all 36 chains (56,729 scan flops, none off a chain) shift
  alternating data through unchanged in Verilator (``SCAN PASS``).
* ``tests/fourstate/run.py``: 2,000 cycles after resets of 160 ns, no unknown control
  bit (``FOURSTATE PASS``).
* ``make flat-timing``: the tile passes in func and shift at SS and FF (setup +6.6 ps,
  hold +2.0 ps). The top fails in every mode. Setup is -79.0 ps at SS, as in sign-off.
  Hold is -11.5 ps at FF on ``lyr_tready`` into the output stage's counters, because
  the flat view counts that port's budget from the mean arrival of all registers, the
  tiles' included (370 ps, against 456 ps at those flops). Two endpoints are counted
  as unconstrained: the first stages of the two ``pm_sw_pgood`` synchronizers, which
  the SDC bounds by ``set_max_delay`` with hold cut; ``pm_sw_off_req`` is a third in
  shift mode. The make target's first run had stopped with no result, since top.mk
  exports ``TOP_NETLIST`` into the tile's runs and the top's runs failed on
  ``get_full_name`` of a list. Commit a9704a4 fixes both.

What follows
------------

* The grid: keep the core grid's M5 and M6 straps clear of the tiles' pin edges, as in
  the switched region, so that detailed routing can close at the tiles.
* The tile rebuilt from the RTL of commit 17aad03 and signed off again, then the top
  on the new tile's views, with the final stage of commit 7454fe9.
* Port buffers on the scan outputs, and a timing ECO on the routed database for the
  setup paths through the former's channel, the slews, and the hold misses at the
  tiles' inputs.
* The rtl check's register mismatches, the n-wells without taps, and the IR drop.
