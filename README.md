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

![Routed strip](runs/ulbf_top_final.png)

The picture is the routed strip of the top's third pass (the routed and first-ECO databases of commit eee26cb's flow, final stage of the same commit; drawn by `flow/common/layout_picture.py` from `build/ulbf/final.def`, as `make runs/ulbf_top_final.png` does): the eight tiles from the west, tiles 0 to 3 in the switched region, and the top's logic, filled to the rows' ends, with its SRAM pairs at the east end. The third pass's strip after global route is in `runs/ulbf_top_global_route.png` (commit 2e6c0c6), the strip after its clock tree in the first pass in `runs/ulbf_top_cts.png` (commit 445b905), the placed strip on the earlier, lower die in `runs/ulbf_top_place.png` (commit b8c9e2b) and the placed tile in `runs/ulbf_tile_place.png` (commit 0f8cafd).

**Status: not signed off.** The tile (`ulbf_tile`) was rebuilt on the RTL of commit
17aad03, whose checks wait for a first reset, and its full `signoff run` gives SIGNOFF
PASS at commit ba1fbfa (`runs/ulbf_tile_signoff.rst`). The top's third pass
(`runs/ulbf_top_pass3.rst`) is routed with no router violation, through a first ECO
round, to its final database and GDS (commit eee26cb's flow). Its checks were run in
four `signoff run --only` runs side by side, not yet as one whole run. What fails there:
setup -58.1 ps at SS (93 endpoints), on a reset fan-out where the ECO's estimate was
65 ps optimistic; slew up to 609 ps on one scan-enable net, which repair_design skips as constant under
case analysis; clock slew 66.7 ps at TT (at most 60) at 23 clock pins; 11 M1 minimum-area
violations on the input nets of cells that the final stage removed after routing; and
the size, rtl and lvs items listed before. Hold, IR (1.64% at most), port budgets, power, grid,
crossings, equiv, gatesim, bench, coverage and mutants pass. A second ECO round at a
30 ps setup margin, which also removes the unloaded cells before its route, is in the
flow (commits b79c5cf, b605c87) and has not run. Every failure is in `signoff/pending`.
Two items are listed as faults of the sign-off command, each with a check of the
project's own standing in: the rtl check does not pair registers that synthesis merged
(`tests/merged/run.py` proves each merge on the RTL), and the lvs check counts the tiles'
n-wells without their taps (`make check-wells-top` stands in). Both were tried again on
signoff 1.6d on the third pass and fail as before.

**RTL freeze** is declared at commit 24bb000, whose irq synchronizer was the last RTL
change that the second pass's sign-off run called for. From here an RTL change needs a
reason from a report, a review finding or a failing test. DR-18 (no flush after an
unrequested fall of power-good) stays a listed miss of the directed bench: the
specification asks for rst_n after IRQ_STATUS.PGOOD_LOST.

## Targets and measured results

| Target | Specification | Measured | Run (commit) | State |
|---|---|---|---|---|
| Throughput | 8 cycles a subcarrier or fewer (125 M/s, 91.7 M/s needed) | 8.0 cycles a subcarrier | bench, run test=workload (b8c9e2b) | met on RTL |
| Partial sum, tile port to port | 3 cycles at most | 2 cycles, asserted in every bench run | bench (b8c9e2b) | met on RTL |
| Testbench on RTL | every run passes | 15 of 15 runs (ulbf), 2 of 2 (ulbf_tile) | `make bench` (24bb000); tile: full `signoff run` (ba1fbfa) | met |
| Coverage on RTL | 90% of lines and of branches | top 98.2% lines, 96.7% branches; tile 100% and 100% | `make bench` (24bb000); tile: full `signoff run` (ba1fbfa) | met |
| Power-sequencer control coverage | every reachable state and transition | 9 of 9 states, 32 of 32 transitions | `tests/sequencer/run.sh` (efa5934) | met on the unit bench |
| Review cases with directed tests | pass, or listed as known misses | 4 pass, 1 known miss (DR-18) | `tests/directed/run.sh` (31f3e31) | DR-18 open |
| LANES 5 and 6 | RTL builds and works | bench runs pass with 5 and 6 | `tb/lanes.sh` (efa5934) | met on RTL |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 (again at 24bb000) | `signoff run --only mutants` (efa5934), `make bench` (24bb000) | met |
| Core clock, tile | 1.0 GHz at SS, setup uncertainty 30 ps, hold 10 ps | routed, ECO and extracted: setup +13.9 ps at SS, hold +1.2 ps | full `signoff run` on the tile (ba1fbfa), `runs/ulbf_tile_signoff.rst` | met, SIGNOFF PASS |
| Core clock, top | 1.0 GHz at SS; -50 ps at placement | third pass: placement -29.9 ps with ideal clocks, clock tree +5.3 ps, global route +10.9 ps; routed and extracted -79.0 ps; after the first ECO round and the final stage -58.1 ps at SS in func and mute (93 endpoints, TNS -1,547 ps), hold +7.7 ps SS, +2.7 ps FF; sign-off's slack check gives the same setup and passes every hold item | third pass `make route-top`, `make eco-top`, `make final-top` (flow of eee26cb); `signoff run --only timing` (eee26cb); `runs/ulbf_top_pass3.rst` | missed, in `signoff/pending` |
| Tile utilization | 58% | 48.9% placed, 53.8% routed (6,507 um2 of 12,096 um2) | tile flow (d5b799e) | below target: the outline is larger than the cells need |
| Top utilization (die less tile outlines) | 54% | 50.6% after the clock tree and repair in the third pass | `flow/check_floorplan.py` on the third pass's `cts.odb` (2e6c0c6) | met up to the clock tree; routed figure open |
| Channels between tiles | 12 um at most | 5.4 um | `flow/check_floorplan.py` | met |
| SLVT share | 35% of cells at most | tile 18.4% placed; top 32.8% after the clock tree and repair in the third pass (43,090 of 131,427 cells) | `flow/check_floorplan.py` (4d48fac; top on 2e6c0c6's `cts.odb`) | met up to the clock tree; routed figure open |
| Cells, tile | 26,000 planned, locked ceiling 78,000 | 42,584 after synthesis | full `signoff run` on the tile (ba1fbfa) | within ceiling |
| Cells, top's own | 17,000 planned, locked ceiling 51,000 | 115,565 after synthesis (114,504 before flop arrays were mapped a word at a time) | `make synth-top` (4d57d50) | missed, listed in `signoff/pending` |
| Port budgets | antennas and estimates 450 ps, layers 400 ps, APB 4.5 ns | tile ports met in its sign-off run; top: sdc (30 of 30), constrained and exceptions pass on the third pass's final database with its built tree | full `signoff run` on the tile (ba1fbfa); top `signoff run --only timing` (eee26cb) | met |
| Static IR drop | 3% per rail at 1.25 times peak (2.0% top, 0.4% tile at workload power) | tile within its 0.4% at the workload's 16.9 mW; top, third pass at the workload's 245.6 mW: VDD 1.64%, VDD_SW 1.01%, VSS 1.51% (SRAM power an estimate) | full `signoff run` on the tile (ba1fbfa); top: `signoff run --only layout` on the third pass's final database (eee26cb) | met |
| DRC, LVS, antennas | clean | tile passes sign-off's DRC and LVS (the kit has no antenna rules); top, third pass: router and antenna check clean, sign-off's routing check finds 11 M1 minimum-area violations (the final stage's removal of unloaded cells after routing), LVS reports the tiles' 1,920 n-well bands as untapped, a fault of the check (the own wells check passed on the second pass: 4,073 n-wells, all tapped); sign-off's DRC was stopped unfinished | full `signoff run` on the tile; top: `signoff run --only layout` and `--only decks,levels` (eee26cb, b79c5cf) | tile met; top open |
| Scan shift through every chain | data through unchanged | tile: 4 chains of 1,387 to 1,388 flops; top: 36 chains (56,729 flops) on the routed top with the routed tile's netlist | `tests/scan/run.py` on the placed tile (4d48fac); `make scan-shift-top` on the second pass's routed top in Verilator (a9704a4) | met on the second pass; third pass not run |
| Four-state run: no control output unknown after reset | none unknown | none unknown in 2,000 cycles after reset on the third pass's final netlist with the routed tile's netlist | `tests/fourstate/run.py` on `build/ulbf/final.v` (flow of eee26cb, run at 352c031) | met |
| Flat timing across the hierarchy | every mode, SS and FF, no negative slack or unconstrained endpoint | third pass: tile passes func and shift at SS and FF; top func FF passes (setup +200.5 ps, hold +2.7 ps), func SS fails on setup -58.1 ps (hold +13.9 ps), shift FF fails on pm_sw_off_req, an output held constant that the script counts as unconstrained; mute and shift SS not run | `flow/flat_timing.tcl` by hand on the final netlists (flow of eee26cb, script of 5bd572c) | tile met; top missed, in `signoff/pending` |
| MBIST and muted symbol on the final netlist | pass | all 22 gatesim runs pass on the third pass's synthesized and final netlists, `test=bist` and `test=mute` among them; the tile's own gatesim passes at ba1fbfa | `signoff run --only logic,function` (eee26cb); tile full run (ba1fbfa) | met |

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
| `make early-views-tile check-tile early-tile` | tile views from placement, floorplan check, early sign-off |
| `make synth-top`, `make place-top`, `make cts-top`, `make global-route-top`, `make route-top`, `make eco-top`, `make eco2-top`, `make final-top`, `make gds-top` | the top with the tiles as macros, stage by stage into `build/ulbf/`, at fixed thread counts (8, and 12 for routing and the ECO rounds); detailed routing and each ECO round's route need about 38 GB and the machine alone. A target that depends on the final database (pictures, `flat-timing`, `scan-shift-top`, `check-wells-top`) first brings every stage before it up to date |
| `python3 tests/merged/run.py` | proves on the RTL that each group of flops that synthesis merges always holds one value (stands in for sign-off's rtl check on those registers) |
| `make eco-route-top`, `make eco2-route-top` | restart an ECO round's detailed route from its repair database |
| `make check-wells-top` | every n-well of the top's GDS holds a tap, at any level (stands in for sign-off's wells item) |
| `signoff run signoff/ulbf_tile.toml` | the tile's full sign-off |
| `python3 tests/gen_cases.py` | regenerates the vectors in `tests/cases/` from the model |
| `python3 tests/test_model.py` | model self-tests |
| `tests/sequencer/run.sh` | sequencer unit bench and its state and transition coverage |
| `tests/directed/run.sh` | directed bench of the review cases, with its list of known misses |
| `python3 tests/scan/run.py NETLIST... --out DIR` | scan shift through every chain of a gate netlist (Icarus, or Verilator with `--simulator verilator`) |
| `make scan-shift-top` | the same through every chain of the top and its tiles, in Verilator |
| `python3 tests/fourstate/run.py NETLIST... --out DIR` | four-state run after reset (Icarus) |
| `make flat-timing` | flat timing across the hierarchy in sta, every mode at SS and FF, from each level's final netlist and SPEF (`flow/flat_timing.tcl`) |
| `tb/lanes.sh` | the testbench on builds with LANES 5 and 6 |

The test command is `make ci`. It runs signoff's lock, design and bench checks on both
levels, with the mutants and coverage at the top, the model self-tests, the sequencer
coverage, the directed bench, the proofs of the merged flops, the tile's flow through placement with its log checks,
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
