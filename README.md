# tetepare-ulbf

tetepare-ulbf is the uplink zero-forcing MIMO combiner of a 32-antenna 5G radio unit. It
takes the frequency-domain samples of 32 antennas on eight AXI4-Stream inputs, forms
eight layers per subcarrier with weights that it computes itself from channel estimates
(Gram matrix through the combiner chain, Givens QR, back-substitution and
`W = G^-1 H^H`), and sends one layer a cycle to the fronthaul packetizer. It is built as
eight identical hardened tiles (`ulbf_tile`, four antennas and four complex lanes each)
chained along a strip, and a top (`ulbf`) with twelve SRAMs, the weight engine, APB
registers, memory BIST and the power sequencer of tiles 0 to 3, which sit on the
switchable supply VDD_SW. The target is ASAP7 at 1.0 GHz at SS, 0.63 V, 100 C.

![Routed strip](runs/ulbf_top_s18_route.png)

The picture is the routed strip of the RTL of commit 9eab97f (the first join tracker): the detailed route database of `make route-top` at commit 9eab97f, before the ECO stage, drawn by `flow/common/layout_picture.py` with M2 to M7 from its DEF (`runs/ulbf_s18.rst`): the eight tiles from the west under the top's M7 straps, and the top's logic and SRAM pairs at the east end. The routed tile is `runs/ulbf_tile_final.png` (M2 to M5 of the final database behind the tile's sign-off run build/signoff/ulbf_tile_s22b, flow of commit 9dcee31; the picture is the same as that of the s16 build). Earlier strips: the scratch final of the previous RTL's ECO pass 1 `runs/ulbf_top_s15_route.png` (flow of commits b178303 and 0e72bfa), the route before DR-25 `runs/ulbf_top_s14_route.png`, the third pass's routed strip on the old die `runs/ulbf_top_final.png` (flow of commit d893bc5), its strip after global route `runs/ulbf_top_global_route.png` (commit 2e6c0c6), the strip after its clock tree in the first pass `runs/ulbf_top_cts.png` (commit 445b905), the placed strip on the earlier, lower die `runs/ulbf_top_place.png` (commit b8c9e2b) and the placed tile `runs/ulbf_tile_place.png` (commit 0f8cafd).

**Status: not signed off.** The present RTL is that of commit 5311155. It holds every
repair of the join of tiles 0 to 3, the realignment of tiles 4 to 7, the memory window and
ENGINES_IDLE, and passes at its ports at `LANES` 4 and 6. Its tile is built, routed and
signed off (the tile's RTL is unchanged since its s16 build); its top is placed with the
routed tile's views and has its clock tree, and is not yet routed. The last finished
layout of the top is its third pass on the old die (whole sign-off run at commit f8496d7,
flow of commit d893bc5), which holds none of these repairs. How far each level came is
below and in `runs/ulbf_s22.rst`.

- RTL (commits f167385, aef6a17, 9eab97f, 27bb305, e7b56ea, fac0ec3, 801a644 and
  5311155): the join tracker counts stream positions from the release of the clamps that
  ends a mute until the join; a start that tiles 4 to 7 have passed (run alone, asked a
  rejoin at, or flushed) or that a reset lost is hidden from tiles 0 to 3, and the join
  waits until the positions place every tile on, ahead of or behind the start of tiles 4
  to 7 (specification, Join rule). The realignment check counts 28 cycles from the first
  full FIFO. A memory-window access beside an estimate beat and a due formation are
  counted by ENGINES_IDLE (specification, Memory window), the estimate beat through the
  accumulator's register.
- Tests on this RTL, run on commit 5311155's tree (`runs/ulbf_s21.rst`): the signoff
  bench 16 of 16, coverage 97.3% of lines and 95.1% of branches, mutants 26 of 30 and 18
  of 20 in control; the whole directed list at `LANES` 4 passes with `realign_reset`
  failing as its listed miss, and the eleven join, realignment and window tests pass at
  `LANES` 6. `pgood_fault` and `pgood_stall` fail at `LANES` 6 on this RTL and on
  801a644's alike (`doc/verification.rst`, known weaknesses). The RTL has not changed
  since.
- Tile: built from synthesis with the flow of commit 9dcee31 (unchanged since), 8
  threads: the route is clean after 8 passes, the ECO stage's two clock gate swaps take
  setup to +8.1 ps at SS with hold +5.0 ps at FF, and the whole sign-off run on the final
  database is SIGNOFF PASS (`build/signoff/ulbf_tile_s22b`). Sign-off's routing
  check, which leaves out the false markers that a bare run of the router's checker
  reports at its tiles' edges, reads no marker, and the drc deck none, so none of the 474
  markers that a bare run found on the same route (`runs/ulbf_s21.rst`) is read by
  sign-off. The repair
  stage written for them, `make drc-repair-tile` (`flow/ulbf_tile/drc_repair.tcl`, commit
  9dcee31), is not needed and stays in the tree outside the flow and CI. Flat timing of
  the tile alone, the floorplan check and scan shift pass on this final database.
- Top: synthesized on 5311155 (120,631 cells, 6,137 of them in the join tracker) and placed
  with the flow of commit 56c95a0, which fixes the gates of each stream's throttle beside
  the stream's pins (without it the placement missed by 316.6 ps): +0.42 ps with ideal
  clocks, 53.3% utilization. After its clock tree and repair (every scene of func, mute and shift at SS and FF) it reads +8.9 ps at SS and hold +13.8 ps at FF, with 3,346 hold buffers, and its 363 port registers sit at 500.9 ps, 24.6 ps under and 23.0 ps over their mean, inside the plan's 30 ps. Not routed: the routes, the ECO stage, the
  final database, the whole sign-off run and the project's checks on it (flat timing with
  the path from `est_tvalid` into ENGINES_IDLE, scan shift with `scan_en` timed in shift,
  four-state, muted symbol, MBIST, the floorplan check, and the port registers' spread on
  the routed tree) are open. The last routed top of a predecessor is 9eab97f's, before
  its ECO stage (`runs/ulbf_s18.rst`).
- The third ECO round's repair scripts of the old die, `flow/ulbf/eco_tree.tcl` and
  `flow/ulbf/eco_fixes.tcl`, are no longer part of the flow or CI; they run with the flow
  of commit d893bc5.

Two items are listed as faults of the sign-off command: the rtl check did not pair
registers that synthesis merged (the copies are now written once; the rtl check passes in
the tile's sign-off run build/signoff/ulbf_tile_s22b, and the top's awaits its final
netlist), and the lvs check counts the tiles' n-wells without their taps (`make
check-wells-top` stands in, and passes on the third pass's GDS: 4,073 n-wells, all
tapped). Neither has been tried again on the present RTL, since both need the top's final
netlist or GDS.

**RTL freeze** is declared at commit 24bb000, whose irq synchronizer was the last RTL
change that the second pass's sign-off run called for. From here an RTL change needs a
reason from a report, a review finding or a failing test; the changes since are listed
above with theirs.

## Targets and measured results

| Target | Specification | Measured | Run (commit) | State |
|---|---|---|---|---|
| Throughput | 8 cycles a subcarrier or fewer (125 M/s, 91.7 M/s needed) | 8.0 cycles a subcarrier | bench, run test=workload (b8c9e2b) | met on RTL |
| Partial sum, tile port to port | 3 cycles at most | 2 cycles, asserted in every bench run | bench (b8c9e2b) | met on RTL |
| Testbench on RTL | every run passes | all 12 runs, 16 of 16 bench items (ulbf) on the present RTL, with the check of the hold of streams 0 to 3 in every run; 5 of 5 (ulbf_tile, whole sign-off run on the final tile) | `signoff run signoff/ulbf.toml --only lock,design,bench,mutants,coverage` on commit 5311155's tree (`runs/ulbf_s21.rst`); tile: its sign-off run build/signoff/ulbf_tile_s22b (`runs/ulbf_s22.rst`) | met on RTL |
| Coverage on RTL | 90% of lines and of branches | top 97.3% lines, 95.1% branches on the present RTL; tile 100% and 100% | the same run on 5311155's tree; tile: its whole `signoff run` build/signoff/ulbf_tile_s22b | met |
| Power-sequencer control coverage | every reachable state and transition | 9 of 9 states, 34 of 34 transitions (realignment and `rejoin` both take JOIN_WAIT to CLOCK_START), and the RTL's transitions equal the interface's table | `tests/sequencer/run.sh` (d54969b) | met on the unit bench |
| Review cases with directed tests | pass, or listed as known misses | 24 tests, one listed as a known miss: `realign_reset` (DR-23) restarts every stream at symbol 0 after its realignment in JOIN_WAIT, which the integration notes no longer allow, and fails on the present RTL. On 5311155's tree the whole list passes at `LANES` 4 but for that miss, and the eleven join, realignment and window tests pass at `LANES` 6; `pgood_fault` and `pgood_stall` fail at `LANES` 6 (a listed weakness). `join_after_alone` and `join_placement_sweep` fail on 801a644's RTL at `LANES` 4 and 6; `join_rejoin_split` and `bist_formation_due` fail on 0dc19c1's. Earlier: `join_stall`, `join_backlog`, `join_enable_wait`, `window_estimate`, DR-27 `join_lag`, DR-28 `realign_backlog` and `realign_short`, DR-29 `scan_mode_checks`, DR-26 `slot_switch_once`, DR-18 `pgood_fault`, `pgood_stall`, `pgood_gram`, DR-20 `pause_after_switch`, `pause_pending`, DR-25 `join_wait_formation` | `tests/directed/run.sh` with `LANES` 4 and 6 on 5311155's tree (`runs/ulbf_s21.rst`); earlier rounds `runs/ulbf_s19.rst`; the whole list at `LANES` 4 in CI | met on RTL with one known miss; weaknesses listed in `doc/verification.rst` |
| LANES 5 and 6 | RTL builds and works | bench runs pass with 5 and 6 | `tb/lanes.sh` (efa5934) | met on RTL |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 on the present RTL (2 and 1 more proved equivalent), with the same survivors as on 801a644's. The draw's numbers moved by one: the new mutant 1 (the tracker's symbol length 4 beats too long) is caught by the bench's hold check in the mute run, and the survivors are 2, 5, 8 and 31, and 93 and 96 in control, the same mutants as the earlier draws' 1, 4, 7, 31, 93 and 96. Of those, the earlier 1, 7, 93 and 96 were proved unobservable (`tests/givens/prove_mutant1.sh`, `tests/gram_feeder/prove_mutant5.sh`, `tests/givens_params/prove_mutant92.sh` and `prove_mutant96.sh`, f463926), 31 is caught at LANES 5 (`tests/merge_mutant/run.sh`), and the earlier 4 (the weight loader's `other_slot_busy` stuck at 0) is neither caught nor proved: scratch runs show it starts a formation 1 or 3 cycles early after a flush or a pause, with every port trace equal | `signoff run --only lock,design,bench,mutants,coverage` on 5311155's tree (`runs/ulbf_s21.rst`); earlier on the trees of e7b56ea, fac0ec3 and 801a644 (`runs/ulbf_s19.rst`) | met |
| Core clock, tile | 1.0 GHz at SS, setup uncertainty 30 ps, hold 10 ps | at the antenna budgets of 560 and 592 ps, routed and extracted: setup +8.1 ps at SS, hold +5.0 ps at FF, after the ECO stage's two clock gate swaps; flat timing of the tile alone passes func and shift at SS and FF on the same final netlist | whole tile sign-off run build/signoff/ulbf_tile_s22b (SIGNOFF PASS, flow of 9dcee31 on 5311155's tree), `runs/ulbf_s22.rst`; `flow/flat_timing.tcl` on its final netlist | met |
| Core clock, top | 1.0 GHz at SS; -50 ps at placement | present RTL (5311155), flow of 56c95a0 with the routed tile's views: placement +0.42 ps with ideal clocks (-316.6 ps with the flow of 9dcee31, whose placer left the throttle's gates 650 um from their registers), clock tree +8.9 ps at SS after repair, hold +13.8 ps at FF; not yet routed. RTL of 801a644: clock tree +1.6 ps (hold +12.8 ps). RTL of 9eab97f: routed clean, extracted -32.5 ps (hold -21.5 ps) before the ECO stage. Last signed-off figure: the third pass on the old die, sign-off +13.7 ps at SS, hold +2.3 ps (flat timing -35.8 ps) | `make cts-top` (56c95a0 on 5311155's netlist), `runs/ulbf_s22.rst`; `runs/ulbf_s19.rst`, `runs/ulbf_s18.rst`; third pass: whole `signoff run` (f8496d7), `runs/ulbf_top_pass3.rst` | met at the clock tree; open: the present RTL has no routed or final database |
| Clock insertion at SS | short and balanced at every register; the plan's section Clocking derives about 515 ps for this strip (about 400 ps was the first estimate) | present RTL after the clock tree and its repair: top's registers 501.5 ps mean (459.6 to 545.7), tile pins 298.4 ps (7.0 ps apart), tiles' registers 519.6 ps (pin plus the view's 221.1 ps), 3,346 hold buffers; port registers 500.9 ps mean, 24.6 ps under and 23.0 ps over it, inside the plan's 30 ps | clock tree stage (56c95a0 on 5311155's netlist), `runs/ulbf_s22.rst` | met at the clock tree; not yet read on a routed database |
| Tile utilization | 58% (band 50 to 54% placed, 55 to 58% routed, `doc/floorplan.rst`) | 55.9% routed (6,251 um2 of 11,190 um2) | `flow/check_floorplan.py` on the final database behind build/signoff/ulbf_tile_s22b; placed: in `make ci` | met |
| Outline, tile and die | tile 11,200 um2 at most, die 148,000 um2 at most, 8:1 | tile 88.56 x 126.36 um (11,190 um2); die 1084.32 x 135.54 um (146,969 um2) | tile sign-off's goals check passes (build/signoff/ulbf_tile_s22b); die: floorplan of 4b286a9, not yet signed off | tile met; die open |
| Top utilization (die less tile outlines) | 54% (band 50 to 54% placed, 52 to 54% routed) | present RTL: 53.3% placed (16,021 um2 of cells and 14,607 um2 of SRAMs over 57,445 um2); the RTL of the first join tracker: 53.7% after global route | the place stage of 56c95a0's flow; global route of 9eab97f | within the band so far; not yet read on a routed final database |
| Channels between tiles | 12 um at most | 5.4 um | `flow/check_floorplan.py` | met |
| SLVT share | 35% of cells at most | tile 19.3% routed (8,760 of 45,410 cells); top 33.8% after global route on the RTL of the join tracker (40,989 of 121,364 cells) | `flow/check_floorplan.py` (tile: final database behind build/signoff/ulbf_tile_s22b; top: global route of 9eab97f) | tile met; top open on the present RTL |
| Cells, tile | 42,600 planned (corrected from the first estimate of 26,000 after the first synthesis), locked ceiling 78,000 | 42,584 after synthesis | tile sign-off run (build/signoff/ulbf_tile_s22b) | within ceiling |
| Cells, top's own | 103,000 planned (corrected from the first estimate of 17,000 after the first synthesis at LANES 4, the smallest accepted), locked ceiling 206,000 | 120,631 after synthesis of the present RTL (6,137 of them in the join tracker; 121,669 and 5,894 at 801a644) | `make synth-top` (5311155, `runs/ulbf_s21.rst`) | within ceiling |
| Port budgets | antennas and estimates 450 ps, layers 400 ps, APB 4.5 ns; scan ports and `scan_en` 1 ns in shift | tile ports met in its sign-off run at the re-derived budgets (antenna inputs 560 ps, `ant_tready` 592 ps); top: sdc, constrained and exceptions passed on the third pass's final databases, before `scan_en` was timed in shift | tile sign-off run (build/signoff/ulbf_tile_s22b); top: whole runs (7796b56, b24457e, f8496d7), `signoff run --only` (d893bc5) | tile met; top open on the present constraints |
| Static IR drop | 3% per rail at 1.25 times peak (2.0% top, 0.4% tile at workload power) | tile 0.29% at the workload's 16.68 mW; top after the third pass's fourth ECO round, at the workload's 245.6 mW: VDD 1.64%, VDD_SW 1.01%, VSS 1.52% (SRAM power an estimate) | tile sign-off run (build/signoff/ulbf_tile_s22b); top: whole run (f8496d7), `signoff run --only` (d893bc5) | tile met; top open on the present RTL |
| DRC, LVS, antennas | clean | tile: routing 0 markers (sign-off's check, which leaves out the false markers of a bare checker run at its tiles' edges), drc 0 violations in 36 of 117 windows, LVS 7 of 7 (the kit has no antenna rules); top: router and antenna check clean after every ECO round of the third pass on the old die; on its fourth round's GDS drc finds no marker (339 of 1,695 windows) and the routing check passes 6 of 6; LVS reports the tiles' 1,920 n-well bands as untapped, a fault of the check (the own wells check passes on the fourth round's GDS: 4,073 n-wells, all tapped); the present RTL's top is not routed | tile: whole sign-off run build/signoff/ulbf_tile_s22b (flow of 9dcee31, `runs/ulbf_s22.rst`); top: whole run (f8496d7), `signoff run --only drc` and `--only routing,lvs` (d893bc5), `make check-wells-top` | tile met; top DRC and routing met on the old die and open on the present RTL, LVS wells open ('tool:') |
| Scan shift through every chain | data through unchanged | tile: 4 chains of 1,387 to 1,388 flops (5,551) on the final netlist behind build/signoff/ulbf_tile_s22b; top: 36 chains (56,695 flops) on the final top after the fourth ECO round with the routed tile's netlist | `tests/scan/run.py` on the tile's final netlist (flow of 9dcee31, `runs/ulbf_s22.rst`); `make scan-shift-top` in Verilator on the final database of d893bc5's flow | tile met; top open on the present RTL |
| Four-state run: no control output unknown after reset | none unknown | FOURSTATE PASS on the route before DR-25 at the new die (scratch final netlist, no ECO) with the signed-off tile; the third pass's final netlist passed too | `tests/fourstate/run.py` (bf0d31e's route, `runs/ulbf_top_s14.rst`) | met on that netlist; the present RTL's final netlist is not built |
| Flat timing across the hierarchy | every mode, SS and FF, no negative slack or unconstrained endpoint | tile alone, final netlist of this round's build: func SS +8.1 ps (hold +26.4 ps), func FF +86.5 ps (hold +5.0 ps), shift SS and FF pass (hold +26.4 and +5.0 ps), FLAT PASS in all four; top: not run on the present RTL, whose top is not routed; on the RTL of the first join tracker (9eab97f), routed database before the ECO stage: func at SS failed on setup -41.9 ps (TNS -270.9 ps) from `est_tvalid` into ENGINES_IDLE, func at FF on hold -21.5 ps (TNS -102.4 ps) on scan hops inside the join tracker; third pass on the old die after its fourth ECO round: func and mute at SS failed on setup -35.8 ps through the tile's abstract | `flow/flat_timing.tcl` by hand (tile: final database behind build/signoff/ulbf_tile_s22b, `runs/ulbf_s22.rst`; top: route of 9eab97f with the ECO stage's extraction, `runs/ulbf_s18.rst`; third pass: flow of d893bc5) | tile met; top open, in `signoff/pending` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC from the Makefile | all built: the top's abstract LEF and Liberty models at SS, TT and FF (functional mode, nominal delay, inputs driven ideally) from the fourth round's final database; final netlists, SPEF and GDS of both levels; the tile's views, built again on the present RTL's tree | `make abstract-top` (1e34f4b), `make final-top gds-top` (third pass, old die); tile: `make gds-tile abstract-tile` (flow of 9dcee31, `runs/ulbf_s22.rst`) | met for the tile; the top's set is of the third pass, not of the present RTL; the Liberty models carry no on-chip-variation derate (`doc/integration.rst`) |
| MBIST on the final netlist | pass | `make mbist`'s test (March C- through APB on all twelve memories): MBIST PASS on the route before DR-25 at the new die (2,610 cycles) and on the third pass's final netlist; a stuck bit in ws1 or wgt3 fails it; sign-off's gatesim `test=bist` reaches all twelve as well (22 of 22 on the third pass) | `tests/mbist/run.py` (57d889f; bf0d31e's route), whole `signoff run` (f8496d7) | met on those netlists; the present RTL's final netlist is not built |
| Muted symbol on the final netlist | with tiles 0 to 3 off and their outputs unknown, one 16-antenna symbol matches the model with no unknown in always-on flops; power-up restores 32 antennas | passes on the route before DR-25 at the new die (872 layers, 0 unknown port bits or flop states outside tiles 0 to 3, tile 4's clamped inputs zero, then 32 antennas) and on the third pass's final netlists; a copy with one partial-sum clamp bypassed fails | `tests/muted_symbol/run.py` (bf0d31e's route; 5837746 on the third pass) | met on those netlists; the present RTL's final netlist is not built |

## Using the repository

Tools that the project needs and does not install: `signoff` (the sign-off command,
from its own installation), OpenROAD-flow-scripts with its ASAP7 platform at
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and
Python 3 with NumPy. `.ci/run` installs the Debian packages it needs and checks for the
rest.

| Command | What it does |
|---|---|
| `make ci` | the landing check: see below |
| `make bench` | `signoff run signoff/ulbf.toml --only lock,design,bench,mutants,coverage` |
| `make tile` | tile synthesis, floorplan, grid and placement into `build/ulbf_tile/` |
| `make gds-tile abstract-tile` | tile clock tree, routing, final database, GDS, and LEF and Liberty views a corner |
| `make abstract-top` | the top's hand-off views for the SoC: abstract LEF and a Liberty model at SS, TT and FF in the functional mode, one corner a session (`flow/ulbf/abstract.tcl`) |
| `make drc-repair-tile` | a stage outside the flow and CI, written at commit 9dcee31 and not needed by the present route, whose sign-off routing and drc checks read no marker: the router's checker run bare over the routed tile, and every signal net of its markers routed again with the marker blocked (`flow/ulbf_tile/drc_repair.tcl`); it has not finished a run |
| `tests/drc_markers/run.sh` | the reader of the router's checker reports (`flow/ulbf_tile/drc_markers.tcl`) on the cases in `tests/cases/drc_markers`: a good report gives its markers, a malformed or missing one stops it |
| `make early-views-tile check-tile early-tile` | tile views from placement, floorplan check, early sign-off |
| `make synth-top`, `make place-top`, `make cts-top`, `make global-route-top`, `make route-top`, `make eco-top`, `make final-top`, `make gds-top` | the top with the tiles as macros, stage by stage into `build/ulbf/`, at fixed thread counts (8, and 12 for routing and the ECO stage); detailed routing and each ECO pass's route need about 38 GB and the machine alone. A target that depends on the final database (pictures, `flat-timing`, `scan-shift-top`, `check-wells-top`) first brings every stage before it up to date |
| `python3 tests/merged/run.py` | proves on the RTL that each group of flops listed in `tests/merged/groups.txt` always holds one value; the list is empty since the RTL writes every such copy once, and the script fails on an empty list, so it is not in `make ci` |
| `make eco-route-top ECO_PASS=N` | restart pass N of the ECO stage's detailed route from its repair database |
| `make signoff` | both levels from the checkout to GDS, the sign-off command on each and the project's own checks on the final databases, one line an item (many hours; not in CI) |
| `make mbist` | March C- on all twelve memories through APB on the final netlists, four-state in Icarus (`MBIST_STUCK=MEMORY:ADDRESS:BIT` makes one bit stuck, and the run must fail) |
| `make handoff` | the hand-off set of both levels into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, a self-contained SDC a mode checked in plain sta, the UPF and a manifest with checksums and the commit |
| `make check-wells-top` | every n-well of the top's GDS holds a tap, at any level (stands in for sign-off's wells item) |
| `signoff run signoff/ulbf_tile.toml` | the tile's full sign-off |
| `python3 tests/gen_cases.py` | regenerates the vectors in `tests/cases/` from the model |
| `python3 tests/test_model.py` | model self-tests |
| `tests/sequencer/run.sh` | sequencer unit bench and its state and transition coverage |
| `tests/directed/run.sh` | directed bench of the review cases, with its list of known misses |
| `python3 tests/scan/run.py NETLIST... --out DIR` | scan shift through every chain of a gate netlist (Icarus, or Verilator with `--simulator verilator`) |
| `make scan-shift-top` | the same through every chain of the top and its tiles, in Verilator |
| `python3 tests/fourstate/run.py NETLIST... --out DIR` | four-state run after reset (Icarus) |
| `make flat-timing` | flat timing across the hierarchy in sta, every mode at SS and FF, from each level's final netlist and SPEF (`flow/flat_timing.tcl`; run by hand, `REPORT_TO=pins` expands one path, and `VIEW_CONDITIONS=1` times the tile alone as its abstract's session does) |
| `tb/lanes.sh` | the testbench on builds with LANES 5 and 6 |
| `tests/givens_params/run.sh`, `tests/givens_params/prove_mutant92.sh` | the Givens parameter unit's testbench (in `make ci`), and the k-induction proof (SymbiYosys, about 7 minutes, by hand) that sign-off's mutant 92 changes no output |
| `tests/givens/prove_mutant1.sh`, `tests/gram_feeder/prove_mutant5.sh`, `tests/givens_params/prove_mutant96.sh`, `tests/scheduler/prove_mutant93.sh` | k-induction on miters of sign-off's survivors 1 (proved, about 4 minutes), 5 (proved again with the DR-18 flush modelled, about 4 s; survivor 7 of the draw on the new RTL), 96 (proved, about 30 s) and the older draw's 93 (not equivalent: the script fails and names the step of a legal replay where the scheduler's outputs differ; `+test=enable_pause` catches it), by hand |
| `tests/merge_mutant/run.sh` | the layer merge's surviving mutant, caught by the bench at LANES 5 (fails with `LANES=4`, where the mutant cannot show) |

The test command is `make ci`. It runs signoff's lock, design and bench checks on both
levels, with the mutants and coverage at the top, the model self-tests, the sequencer
coverage, the directed bench, the layer merge's mutant at LANES 5, the Givens parameter unit's testbench, the reader of
the router's checker reports, the tile's flow through placement with its log checks,
the floorplan check and `signoff run --early` on the placed tile, and `signoff run
--early` on the top's synthesized netlist linked with the placed tile's views.

`build/` is not part of the repository. Make it a link to a scratch folder before a long
run if the checkout sits on a small disk.

## Documents

- `doc/plan.rst`: the specification (data flow, formats, timing, memories, modes,
  floorplan and clocking), with `doc/formation.rst` for the weight formation arithmetic.
- `doc/interface.rst`: ports, stream sidebands, registers, power sequencer, resets.
- `doc/design_review.rst`: review findings and what covers each.
- `doc/floorplan.rst`, `doc/integration.rst`, `doc/verification.rst`.
- `runs/`: the table of runs and a record of each run that decided something.
