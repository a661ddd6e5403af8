Layout of the present RTL, first attempt on a slower machine
============================================================

This round lays out and signs off the RTL of commit 5311155, which holds every repair of
the join of tiles 0 to 3, the realignment of tiles 4 to 7, the memory window and
ENGINES_IDLE, and no finished layout of which existed. The machine started without the
build folder, so both levels were built again from synthesis. It is slower than the last
round's: the tile's detailed route alone took 2 h 50 min on 8 threads (Intel Xeon at
2.0 GHz), and the round landed before the tile was signed off or the top placed.

Commands::

    make NUM_CORES=8 drc-repair-tile
    make NUM_CORES=4 synth-top
    signoff run signoff/ulbf.toml --only lock,design,bench,mutants,coverage -j 4 --out /var/cache/sig_bench_s21
    LANES=4 sh tests/directed/run.sh
    LANES=6 sh tests/directed/run.sh join_lag join_stall join_backlog join_enable_wait \
      join_rejoin_split join_after_alone join_placement_sweep realign_short \
      realign_backlog window_estimate bist_formation_due

The two directed runs ran on copies of the tree of commit 5311155 (with this round's
uncommitted flow files, which no test reads).

Function on the RTL of 5311155
------------------------------

* signoff bench, coverage and mutants: lock 2 of 2, design 14 of 14, bench 16 of 16,
  coverage 97.3% of lines (2,632 of 2,706) and 95.1% of branches (931 of 979), mutants
  26 of 30 (86.7%, 2 more proved equivalent) and 18 of 20 in control (90%, 1 more). The
  survivors are 2, 5, 8 and 31, and 93 and 96 in control, the same as on 801a644's tree.
* Directed list at ``LANES`` 4: 23 of 24 pass and ``realign_reset`` fails as its listed
  miss; ``scan_mode_checks`` passes on its 12 seeds.
* At ``LANES`` 6 the eleven tests above pass, ``join_placement_sweep`` in all its 56
  rounds. ``pgood_fault`` and ``pgood_stall`` were not run at ``LANES`` 6 this round; they
  fail there on this RTL and on 801a644's alike (known weaknesses in the verification plan).

Top synthesis
-------------

``make synth-top`` on 5311155: 120,631 cells (10 min 19 s), of which 6,137 in the join
tracker (5,894 at 801a644). The netlist was not placed: the top's floorplan reads the
tile's abstract, which waits for the tile's final database.

Tile
----

The tile's RTL and flow are those of its s16 and s19 builds, with the new repair stage
between the route and the ECO stage (below).

Commands for the tile (8 threads)::

    make NUM_CORES=8 drc-repair-tile    # stopped in its repair (below)
    make NUM_CORES=8 final-tile         # the ECO stage on the routed database, then final

The detailed route took 2 h 50 min at a peak of 16.7 GB, in 8 passes: 10,939, 1,404, 699,
38, 9, 7, 7 and 0 violations. The s19 and s20 builds of the same flow and netlist, on
another machine at the same thread count, took 7 passes (11,158, 1,344, 758, 19, 7, 7 and
0). A route therefore repeats on one machine, not from one machine to another.

The s19 build's M4 violation between VDD and ``u_lanes/_16100_`` at (63.328, 2.445) um
belongs to that route. The repair stage started here with a list that named that net and a
box on M4 (the uncommitted stage of the last round). It destroyed the net's wire, blocked
the box, ran the global route again over the whole tile and then the detailed route
without pin access. The detailed route's first pass ended with 428 violations, and its
second pass still held 423 at half way, 40 minutes in, so the run was stopped.

``drt::check_drc`` run on its own over the whole routed database (8 threads, 4 min, a peak
of 38.1 GB; a first run beside the repair was killed for memory) reads 474 markers where
the router's report has none: 264 on M2, 170 on M3, 25 on M4 and 15 on M5; 84 metal
spacing, 319 end-of-line keep-out, 36 spacing at line ends, 25 corner spacing and 10
minimum width. 441 of them name a single net and none names a supply. They gather in
columns near x = 8.0, 27.9, 31.9, 51.8, 55.9, 75.8 and 79.8 um. The same check over the
box of 4 um around the s19 violation reads none, and the same netlist's s19 build had one
marker in sign-off's routing check, so these columns are probably not what sign-off reads;
that is not shown yet. The repair stage, rewritten to take its markers from this check
instead of a list written by hand (``flow/ulbf_tile/drc_repair.tcl`` with the report reader
``flow/ulbf_tile/drc_markers.tcl`` and its test ``tests/drc_markers/run.sh``), has not run,
and it is kept out of the flow: the ECO stage reads the routed database as before.

The ECO stage, final database, GDS, views and sign-off run of this build were started
on the routed database when this record was first written; their results follow in the
commit that records them.
