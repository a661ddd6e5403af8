Rejoin from continuous stream positions and a due formation in ENGINES_IDLE
===========================================================================

A rejoin reset all of tiles 0 to 3 and the join tracker counted their streams anew from
its release. When the tiles had stored starts of two symbols, their streams stayed a
whole symbol apart after the reset, while the new counts made them look aligned, so the
joining job paired two symbols. ENGINES_IDLE left out a formation that was due but
waiting for its slot, so BIST could start and the formation then ran during BIST. Both
are mended at their cause (sections Join rule and Memory window of the specification).
This machine started without the build folder, so the tile was built again from
synthesis, and the top was synthesized again; its layout is not finished (below).

RTL
---

* The tracker counts from the release of the clamps that ends a mute and goes on
  through every rejoin and realignment until the join. It has a reset stage of its own,
  without the flush, since the realignment's flush had reset it as well.
* While tiles 0 to 3 wait, each of their streams is held one symbol and 34 beats past
  stream 7's last start (symbol length from CARRIER). A start of theirs then belongs to
  stream 7's last symbol, the next one or an earlier one, which the tracker tells apart
  with a gap of 5 beats at each edge of its window.
* At each rejoin or realignment the tracker notes the latest symbol that any of tiles 0
  to 3 had stored, and hides from the tiles every later start of that symbol or an
  earlier one (``ant_tuser[0]`` gated at the tile's pin), so all four store the next
  symbol's start. A start of a symbol earlier than stream 7's last is hidden in any case.
* A formation counts for ENGINES_IDLE from the cycle its estimates are held with FORM_EN
  set, so BIST_CTRL.START and the memory window are refused while it is due. The
  estimate beat reaches ENGINES_IDLE through the accumulator's register of it, which
  keeps the ``est_tvalid`` port out of that path (the flat -41.9 ps of the last round).

The first placement of this RTL missed by 1,026 ps. The throttle and skip registers sit
at the west ports, and each took the port sample, an add and two 21-bit compares through
the tracker and back::

    u_join_tracker/lower_skip[0]$_SDFF_PP0_/D       947.03 1973.10 -1026.07 (VIOLATED)
    u_join_tracker/lower_throttle[0]$_SDFF_PP0_/D   947.08 1805.37  -858.29 (VIOLATED)

The compares now run from the counts alone into registers of the tracker, three of them
for the throttle, and the port register picks the one that the two port samples since
then call for (commit fac0ec3).

Tests
-----

Two directed tests were written from the specification and the issue by an engineer
other than the RTL's author. On the RTL of commit 0dc19c1 they fail in the issue's way::

    join_rejoin_split: rejoin split, streams 0 to 3 released 1 2 3 0 beats past the start
      of symbol: subcarrier of layers 1728 to 1735 after rst_n combines tiles 0 to 2 on
      symbol 7 subcarrier 0, tiles 3 to 7 on symbol 6 subcarrier 0
    bist_formation_due: STATUS 00018440: ENGINES_IDLE reads 1 while formation B is due
    bist_formation_due: BIST_CTRL.START completed without apb_pslverr while formation B is due

=============================  ===============  ===============
Directed test                  RTL of 0dc19c1   RTL of 801a644
=============================  ===============  ===============
``join_rejoin_split``          FAIL             PASS
``bist_formation_due``         FAIL             PASS
``join_stall``, ``join_lag``,  PASS             PASS
``join_backlog``,
``join_enable_wait``
``realign_backlog``,           PASS             PASS
``realign_short``,
``window_estimate``
``realign_reset``              PASS             FAIL (known miss)
=============================  ===============  ===============

The 801a644 column holds at ``LANES`` 4 and 6 for the first four rows, from builds at
``-O0`` (``realign_backlog``, ``realign_short`` and ``window_estimate`` at ``LANES`` 4
only). Nine other directed tests passed at ``LANES`` 4 on commit 27bb305, whose tracker
differs only in the registers that the later commits added, and ``pgood_fault`` again on
fac0ec3. ``scan_mode_checks`` was not run by hand; CI runs the whole list. ``realign_reset``
restarts every stream at symbol 0 after its realignment in JOIN_WAIT, which the
integration notes no longer allow, and the tracker, which keeps its positions through the
realignment, then lets the join take a start of tiles 0 to 3 that it places 25 beats after
stream 7's; the first five subcarriers after the join differ from the reference. It is
listed in ``tests/directed/known_misses.txt``.

A first version of the throttle held streams 0 to 3 at 34 beats past stream 7's next
beat, which kept them from dropping to the next symbol's start while tiles 4 to 7 were
held, and ``join_enable_wait`` failed on it (tile 0 took 0 starts while tiles 4 to 7
waited). The limit now lies one symbol past stream 7's last start.

The signoff mutant draw on the first RTL of this round caught 25 of 30: the earlier
survivors (now numbered 2, 5, 8 and 31, and 93 and 96 in control) and a new one, 1, which
makes the tracker's symbol length 4 beats too long. The bench now checks every beat of
streams 0 to 3 while they wait against the hold limit, and the mute run's join places one
stream 24 beats late so that it reaches the limit. On a copy with that mutant the mute run
fails for seeds 2, 7 and 11::

    ERROR 263994.500 ns: stream 0 took a beat at position 378 while waiting to join, past
      the hold bound 377 (stream 7 last start at -160, symbol 504 beats)

and a copy whose limit is 4 beats short fails its check that the late stream reaches the
limit. ``signoff run signoff/ulbf.toml --only lock,design,bench,mutants,coverage`` then
catches 26 of 30 (2 more proved equivalent) and 18 of 20 in control (1 more), mutant 1 in
``test=mute,seed=2``, on the trees of commits e7b56ea, fac0ec3 and 801a644. On 801a644 the
bench passes 16 of 16 items and coverage reads 97.3% of lines and 95.1% of branches.

Tile built again
----------------

The tile's RTL and flow are those of its s16 sign-off. This machine had no build folder,
so ``make gds-tile abstract-tile`` (8 threads) built it again from synthesis. The run did
not repeat the s16 build exactly: the detailed route took 7 passes (11,158, 1,344, 758,
19, 7, 7 and 0 violations, the last a stubborn-tiles pass of about 40 minutes) where s16
took 8, and the ECO stage made the same two clock-gate swaps from R to L. ``signoff run signoff/ulbf_tile.toml --record -j 4 --out
build/signoff/ulbf_tile_s19`` passes 25 checks (setup +6.3 ps, hold +4.9 ps, 16.68 mW)
and fails two on one violation that the router's own report does not list::

    fail rules/Lef58EolKeepOut/M4: 1 ...: VDD and u_lanes/_16100_ at 63.328 2.445 um
    fail rules/Metal_Spacing/M4: 1 ...: VDD and u_lanes/_16100_ at 63.328 2.445 um
    fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (63.33, 2.45)

The run's figures are in ``runs/signoff.csv``. A repair of that wire on the routed
database, as a scripted stage of the tile's flow, is open, and the top below uses this
build's views.

Top
---

The top was synthesized on each of the round's RTL commits with the rebuilt tile's
views. The placement of fac0ec3 missed by 101.2 ps (TNS -1,242.8 ps), all inside the
tracker, where the classification, the record of lost symbols and the hold compares each
began with the subtraction of stream 7's counts::

    u_join_tracker/past_limit[0][0]$_SDFF_PP0_/D    941.38 1042.57 -101.19 (VIOLATED)
    u_join_tracker/lost[0]$_SDFF_PP0_/D             942.01 1038.57  -96.55 (VIOLATED)
    u_join_tracker/lower_same[0]$_SDFF_PP0_/D       937.77 1022.46  -84.68 (VIOLATED)

The last start's position now has a register that follows both counts, and the hold
limit, which never falls, is registered too (commit 801a644). A scratch copy that compared
the new register with the subtraction in every cycle ran seven directed join tests
without a difference.

=========================  ===========  ===========  ==========  =========================
Stage                      Setup WNS    Setup TNS    Cells       Notes
=========================  ===========  ===========  ==========  =========================
placement, e7b56ea         -1,026.1     -6,081.1     121,244     throttle and skip at ports
placement, fac0ec3         -101.2       -1,242.8     121,876     tracker compares
placement, 801a644         +0.68        0            121,669     53.4% utilization
clock tree, repair         +1.6         0                        hold +12.8 ps, 4,020 buffers
=========================  ===========  ===========  ==========  =========================

After the clock tree and its repair (commit 801a644, every scene of func, mute and shift
at SS and FF) the top's 12,542 registers sit at a mean of 505.1 ps (464.0 to 537.2), the
tile clock pins at 298.5 ps (9.1 ps apart) and the 363 port registers at 501.6 ps, 35.3 ps
under and 21.1 ps over their mean: the low side is outside the plan's 30 ps and inside the
50 ps that sign-off allows.

The join tracker has 5,894 cells at 801a644 (1,823 in the last round), mostly its 20-bit
positions and their compares. The global route was running when this record was
written; the routes, the ECO stage, the final database and every check on it have not
been run on this RTL.
