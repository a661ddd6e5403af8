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

![Global placement of the strip](runs/ulbf_global_place.png)

The picture is the strip after global placement (commit 761ad86, `make place-top`): the eight tiles from the west, tiles 0 to 3 in the switched region, and the top with its SRAM pairs at the east end. The placed tile is in `runs/ulbf_tile_place.png`.

**Status: not signed off.** The RTL, the testbench and both levels' flows through placement
exist. The top misses timing at placement, nothing is routed, and no full `signoff run`
has been made. Open items are in `signoff/pending` and in the table below.

## Targets and measured results

| Target | Specification | Measured | Run (commit) | State |
|---|---|---|---|---|
| Throughput | 8 cycles a subcarrier or fewer (125 M/s, 91.7 M/s needed) | 8.0 cycles a subcarrier | bench, run test=workload (be2dd4e) | met on RTL |
| Partial sum, tile port to port | 3 cycles at most | 2 cycles, asserted in every bench run | bench (be2dd4e) | met on RTL |
| Testbench on RTL | every run passes | 10 of 10 runs (ulbf), 4 of 4 (ulbf_tile) | `signoff run --only lock,design,bench` (be2dd4e) | met |
| Power-sequencer control coverage | every reachable state and transition | 9 of 9 states, 32 of 32 transitions | `tests/sequencer/run.sh` (be2dd4e) | met on the unit bench |
| LANES 5 and 6 | RTL builds and works | bench runs pass with 5 and 6 | `tb/lanes.sh` (be2dd4e) | met on RTL |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 17 of 20 | `signoff run --only mutants` (be2dd4e) | missed by one, listed in `signoff/pending` |
| Core clock, tile | 1.0 GHz at SS, setup uncertainty 30 ps, hold 10 ps | WNS -6.1 ps at SS, ideal clocks, after placement | `make tile` (0f7aea3, clean checkout) | open: no clock tree, routing or extraction yet |
| Core clock, top | 1.0 GHz at SS | WNS -285 ps, TNS -2.4 ns, 25 endpoints, ideal clocks, after setup repair | `make place-top` (761ad86), `runs/ulbf_top_place.rst` | open: output FIFO bank heads and reset paths |
| Tile utilization | 58% | 48.0% of 91.80 by 131.76 um | `make check-tile` (0f7aea3) | met at placement |
| Top utilization (die less tile outlines) | 54% | 54.2% at the floorplan | `make place-top` (761ad86) | missed by 0.2 points |
| Channels between tiles | 12 um at most | 5.4 um (floorplan) | floorplan script | met by construction |
| SLVT share | 35% of cells at most | tile 18.4%, top not measured | `make check-tile` (0f7aea3) | tile met at placement |
| Cells, tile | 26,000 planned, locked ceiling 78,000 | 42,830 after synthesis | `make synth-tile` (commit af81d17) | within ceiling |
| Cells, top's own | 17,000 planned, locked ceiling 51,000 | 117,466 after synthesis | `make synth-top` (commit af81d17) | missed, listed in `signoff/pending` |
| Port budgets | antennas and estimates 450 ps, layers 400 ps, APB 4.5 ns | in the SDCs, not yet judged after routing | `signoff run --early` | open |
| Static IR drop | 3% per rail at 1.25 times peak (2.0% top, 0.4% tile at workload power) | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |
| MBIST and muted symbol on the final netlist | pass | not run (both pass on RTL) | | open |

## Using the repository

Tools that the project needs and does not install: `signoff` (the sign-off command,
from its own installation), OpenROAD-flow-scripts with its ASAP7 platform at
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and
Python 3 with NumPy. `.ci/run` installs the Debian packages it needs and checks for the
rest.

| Command | What it does |
|---|---|
| `make ci` | the landing check: see below |
| `make bench` | `signoff run signoff/ulbf.toml --only lock,design,bench,mutants` |
| `make tile` | tile synthesis, floorplan, grid and placement into `build/ulbf_tile/` |
| `make abstract-tile check-tile early-tile` | tile LEF and Liberty views, floorplan check, early sign-off |
| `make synth-top`, `make place-top` | top synthesis with the tiles as black boxes, then its stages into `build/ulbf/` |
| `python3 tests/gen_cases.py` | regenerates the vectors in `tests/cases/` from the model |
| `python3 tests/test_model.py` | model self-tests |
| `tests/sequencer/run.sh` | sequencer unit bench and its state and transition coverage |
| `tb/lanes.sh` | the testbench on builds with LANES 5 and 6 |

The test command is `make ci`. It runs signoff's lock, design and bench checks on both
levels and the mutants at the top (about 27 minutes in all from a clean checkout), the model self-tests and the sequencer coverage, the tile's flow through
placement with its log checks, the floorplan check and `signoff run --early` on the
placed tile, and `signoff run --early` on the top's synthesized netlist.

`build/` is not part of the repository. Make it a link to a scratch folder before a long
run if the checkout sits on a small disk.

## Documents

- `doc/plan.rst`: the specification (data flow, formats, timing, memories, modes,
  floorplan and clocking), with `doc/formation.rst` for the weight formation arithmetic.
- `doc/interface.rst`: ports, stream sidebands, registers, power sequencer, resets.
- `doc/design_review.rst`: review findings and what covers each.
- `doc/floorplan.rst`, `doc/integration.rst`, `doc/verification.rst`.
- `runs/`: the table of runs and a record of each run that decided something.
