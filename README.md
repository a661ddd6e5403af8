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

The picture is the routed strip of the top's second pass (commit 4b6384a's databases with the final stage of commit 6dbeb4f, `make runs/ulbf_top_final.png`, drawn by `flow/common/layout_picture.py` from the final DEF): the eight tiles from the west, tiles 0 to 3 in the switched region, and the top's logic, filled to the rows' ends, with its SRAM pairs at the east end. The same strip after global route is in `runs/ulbf_top_global_route.png` (commit 944a877 with the stage of a77604c), after its clock tree in the first pass in `runs/ulbf_top_cts.png` (commit 445b905), the placed strip on the earlier, lower die in `runs/ulbf_top_place.png` (commit b8c9e2b) and the placed tile in `runs/ulbf_tile_place.png` (commit 0f8cafd).

**Status: not signed off.** The tile (`ulbf_tile`) is routed to GDS and its full `signoff run`
gives SIGNOFF PASS on its database of commit 3b5fe1b, again at commit 4b6384a
(`runs/ulbf_tile_signoff.rst`). Commit 17aad03 then changed the tile's RTL: its checks
wait for a first reset, which the top's gate-level runs called for. A scratch synthesis
of that RTL gives 42,584 cells against 42,553, so the tile is to be rebuilt and signed
off again. The top's second pass is routed to GDS (commit 4b6384a with the final stage of
commit 6dbeb4f). Detailed routing leaves 54 spacing violations at the west edges of
tiles 4 to 7, where the core grid's straps reach the tiles' pins. Extracted setup is
-79.0 ps at SS. The top's first full `signoff run` fails structure, equiv, gatesim, rtl, crossings,
lvs, electrical, slack, clocks, sdc and ir, and was stopped at the session's end before
its routing, levels, goals and record checks reported. Every failed check is listed in
`signoff/pending` with its figure (`runs/ulbf_top_pass2.rst`). Fixes
for several of them are committed and wait for the next pass: the final stage removes
cells that drive nothing, inserted scan and reserved inputs are declared, and the tile's
checks wait for reset. RTL freeze is not declared. Open items are in `signoff/pending`
and in the table below.

## Targets and measured results

| Target | Specification | Measured | Run (commit) | State |
|---|---|---|---|---|
| Throughput | 8 cycles a subcarrier or fewer (125 M/s, 91.7 M/s needed) | 8.0 cycles a subcarrier | bench, run test=workload (b8c9e2b) | met on RTL |
| Partial sum, tile port to port | 3 cycles at most | 2 cycles, asserted in every bench run | bench (b8c9e2b) | met on RTL |
| Testbench on RTL | every run passes | 11 of 11 runs (ulbf), 2 of 2 (ulbf_tile) | `signoff run --only lock,design,bench,coverage` (saturation run commit) | met |
| Coverage on RTL | 90% of lines and of branches | top 98.2% lines, 96.7% branches; tile 100% and 100%; the top's figures again at 5f9de42 | same, and `signoff run --only lock,design,bench,coverage` at 5f9de42 | met |
| Power-sequencer control coverage | every reachable state and transition | 9 of 9 states, 32 of 32 transitions | `tests/sequencer/run.sh` (efa5934) | met on the unit bench |
| Review cases with directed tests | pass, or listed as known misses | 4 pass, 1 known miss (DR-18) | `tests/directed/run.sh` (31f3e31) | DR-18 open |
| LANES 5 and 6 | RTL builds and works | bench runs pass with 5 and 6 | `tb/lanes.sh` (efa5934) | met on RTL |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 (again at 5f9de42) | `signoff run --only mutants` (efa5934, 5f9de42) | met |
| Core clock, tile | 1.0 GHz at SS, setup uncertainty 30 ps, hold 10 ps | routed, ECO and extracted: setup +6.6 ps at SS, hold +2.0 ps | full `signoff run` on the tile (3b5fe1b, and again at 4b6384a), `runs/ulbf_tile_signoff.rst` | met, SIGNOFF PASS on the RTL before commit 17aad03; rebuild due |
| Core clock, top | 1.0 GHz at SS; -50 ps at placement | first pass: after global route -271.3 ps (76c2862); second pass: placement -1.3 ps, clock tree -3.9 ps, global route +4.2 ps and hold +5.0 ps (c3e2ba8 stage); routed and extracted: setup -79.0 ps at SS (93 endpoints, TNS -1,257 ps), hold -3.0 ps at SS, -1.5 ps at FF on tile inputs | full `signoff run` on the routed second pass (4b6384a databases, final stage 6dbeb4f); `runs/ulbf_top_route.rst`, `runs/ulbf_top_pass2.rst` | missed, in `signoff/pending` |
| Tile utilization | 58% | 48.9% placed, 53.8% routed (6,507 um2 of 12,096 um2) | tile flow (d5b799e) | below target: the outline is larger than the cells need |
| Top utilization (die less tile outlines) | 54% | 48.6% after placement in the second pass (15,585 um2 of cells and 14,607 um2 of SRAMs over 62,148 um2) | `make place-top` (944a877) | met at placement; routed figure open |
| Channels between tiles | 12 um at most | 5.4 um | `flow/check_floorplan.py` | met |
| SLVT share | 35% of cells at most | tile 18.4% placed; top 31.6% after the clock tree and repair in the second pass (40,831 of 129,306 cells; 36.5% of synthesized cells before repair) | `flow/check_floorplan.py` (4d48fac; top on 944a877's `cts.odb`) | met up to the clock tree; routed figure open |
| Cells, tile | 26,000 planned, locked ceiling 78,000 | 42,553 after synthesis | full `signoff run` on the tile (3b5fe1b) | within ceiling |
| Cells, top's own | 17,000 planned, locked ceiling 51,000 | 114,504 after synthesis (116,152 before the BIST change) | `make synth-top` (944a877) | missed, listed in `signoff/pending` |
| Port budgets | antennas and estimates 450 ps, layers 400 ps, APB 4.5 ns | tile ports met in its sign-off run; top judged with ideal clocks only | as above | top open |
| Static IR drop | 3% per rail at 1.25 times peak (2.0% top, 0.4% tile at workload power) | tile within its 0.4% at the workload's 16.8 mW; top 2.62% on VDD, 2.52% on VSS at the workload's power (SRAM power an estimate) | full `signoff run` on each level (tile 3b5fe1b; top 4b6384a databases) | tile met; top missed, in `signoff/pending` |
| DRC, LVS, antennas | clean | tile passes sign-off's DRC and LVS (the kit has no antenna rules); top passes DRC on 339 of 1,695 windows and fails LVS on 1,920 n-wells without a tap; the router leaves 54 spacing violations at tiles 4 to 7 | same | tile met; top open |
| Scan shift through every chain | data through unchanged | tile: 4 chains of 1,387 to 1,388 flops; top: 36 chains (56,729 flops) on the routed top with the routed tile's netlist | `tests/scan/run.py` on the placed tile (4d48fac); `make scan-shift-top` on the routed top in Verilator (a9704a4) | met |
| Four-state run: no control output unknown after reset | none unknown | none unknown in 2,000 cycles after reset on the routed top's final netlist with the routed tile's netlist | `tests/fourstate/run.py` on `build/ulbf/final.v` (a9704a4) | met |
| Flat timing across the hierarchy | every mode, SS and FF, no negative slack or unconstrained endpoint | tile passes in func and shift; top: setup -79.0 ps at SS, hold -11.5 ps at FF on a port path, and the pgood synchronizers' first stages counted as unconstrained | `make flat-timing` (a9704a4) | tile met; top missed, in `signoff/pending` |
| MBIST and muted symbol on the final netlist | pass | the top's full run failed gatesim in all 22 runs on a tile assertion at the first edge; with the tile's checks waiting for reset (17aad03) all 22 runs pass on the synthesized and final netlists, `test=bist` and `test=mute` among them | `signoff run --only design,bench,gatesim` (17aad03) | met on the routed top's netlists; tile rebuild due |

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
| `make synth-top`, `make place-top`, `make cts-top`, `make route-top`, `make final-top` | the top with the tiles as macros, stage by stage into `build/ulbf/` |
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
coverage and the directed bench, the tile's flow through placement with its log checks,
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
