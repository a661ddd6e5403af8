#!/usr/bin/env python3
"""Scan shift simulation of a gate netlist through every chain (Icarus or Verilator)."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import gatesim  # noqa: E402

HERE = Path(__file__).resolve().parent

SCAN_FLOP = re.compile(r"^SDF[HL]x")
FOLLOWER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
# Clamps on a chain pass it in scan mode, so their side inputs are taken as non-controlling.
CLAMP = re.compile(r"^(AND|OR)\dx")
INVERTING_CLAMP = re.compile(r"^(NAND|NOR)\dx")
CLAMPS_A_HOP = 2
CLOCK_CELL = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
TESTBENCH_SIGNALS = ("clk", "rst_n", "scan_en", "scan_mode", "scan_in", "scan_out")


def stage(flat, net):
    """Nets reached from one net through buffers, inverters and clamps, with their parity."""
    reached = {flat.find(net): (0, 0)}
    queue = [flat.find(net)]
    while queue:
        current = queue.pop(0)
        parity, clamps = reached[current]
        for index, pin in flat.loads.get(current, []):
            cell, _, pins = flat.cells[index]
            if pin == "Y" or "Y" not in pins:
                continue
            if FOLLOWER.match(cell) or CLAMP.match(cell):
                flip = 0
            elif INVERTER.match(cell) or INVERTING_CLAMP.match(cell):
                flip = 1
            else:
                continue
            through_clamp = 0 if FOLLOWER.match(cell) or INVERTER.match(cell) else 1
            if clamps + through_clamp > CLAMPS_A_HOP:
                continue
            output = flat.find(pins["Y"][0])
            if output not in reached:
                reached[output] = (parity ^ flip, clamps + through_clamp)
                queue.append(output)
    return reached


def clock_ports(flat, module):
    """Input ports whose clock tree, through buffers, inverters and clock gates, reaches a scan flop."""
    found = []
    for port in module.ports:
        if module.directions[port] != "input" or port in module.ranges:
            continue
        queue = [flat.find(flat.ports[port])]
        seen = set(queue)
        while queue and port not in found:
            for index, pin in flat.loads.get(queue.pop(), []):
                cell, _, pins = flat.cells[index]
                if SCAN_FLOP.match(cell) and pin == "CLK":
                    found.append(port)
                    break
                output = pins.get("GCLK" if cell.startswith("ICG") else "Y")
                if CLOCK_CELL.match(cell) and pin in ("A", "CLK") and output:
                    net = flat.find(output[0])
                    if net not in seen:
                        seen.add(net)
                        queue.append(net)
    return found


def trace(flat, chain, taken):
    """Follow one chain from its scan_in bit to its scan_out bit."""
    net = flat.ports[f"scan_in[{chain}]"]
    end = flat.find(flat.ports[f"scan_out[{chain}]"])
    parity = 0
    flops = []
    while True:
        reached = stage(flat, net)
        loads = [(index, reached[n][0]) for n in reached for index, pin in flat.loads.get(n, [])
                 if pin == "SI" and SCAN_FLOP.match(flat.cells[index][0])]
        fresh = [(i, p) for i, p in loads if i not in taken]
        if len(fresh) == 1:
            index, flip = fresh[0]
            taken.add(index)
            flops.append(flat.cells[index][1])
            parity ^= flip ^ 1
            net = flat.cells[index][2]["QN"][0]
            continue
        if not fresh and end in reached:
            return len(flops), parity ^ reached[end][0], None
        where = flops[-1] if flops else f"scan_in[{chain}]"
        problem = (f"{len(fresh)} scan flops load the chain after {where}" if fresh else
                   f"chain ends after {len(flops)} flops at {where} without reaching scan_out[{chain}]")
        return len(flops), parity, problem


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="gate netlists, the top's first when it has several")
    parser.add_argument("--top", help="top module, found from the hierarchy when not given")
    parser.add_argument("--out", required=True, help="work folder under build/")
    parser.add_argument("--models", nargs="*", default=[],
                        help="behavioural models of macros (SRAMs), simulated but not traced")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus",
                        help="Verilator for the full top, which Icarus cannot finish")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    modules = gatesim.read_netlists(args.netlists)
    top = gatesim.top_module(modules, args.top)
    flat = gatesim.Flat(modules, top)
    chains = sorted(int(b[8:-1]) for b in flat.ports if b.startswith("scan_in["))
    if not chains or any(f"scan_out[{c}]" not in flat.ports for c in chains):
        print(f"SCAN FAIL: {top} has no matching scan_in and scan_out ports")
        return 1

    # Chains from the netlist
    taken = set()
    lengths, parities, problems = {}, {}, []
    for chain in chains:
        length, parity, problem = trace(flat, chain, taken)
        lengths[chain], parities[chain] = length, parity
        print(f"chain {chain}: traced {length} flops, {'inverting' if parity else 'non-inverting'}")
        if problem:
            problems.append(f"chain {chain}: {problem}")
    flops = sum(1 for cell, _, _ in flat.cells if SCAN_FLOP.match(cell))
    print(f"{top}: {len(chains)} chains, {flops} scan flops, {flops - len(taken)} on no chain")
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems or flops != len(taken):
        print("SCAN FAIL: the chains do not trace")
        return 1

    # Shift simulation
    # Every other clock of the chains (pclk at the top) runs in phase with clk, as the
    # shift mode's constraints define them.
    clocks = clock_ports(flat, modules[top])
    print(f"{top}: scan flops clocked from {', '.join(clocks)}")
    if "clk" not in clocks:
        print("SCAN FAIL: no scan flop is clocked from clk")
        return 1
    others = [c for c in clocks if c != "clk"]
    declarations = "".join(f"wire {c} = clk;\n" for c in others)
    declarations += gatesim.port_declarations(modules[top], TESTBENCH_SIGNALS + tuple(others))
    (out / "scan_dut.svh").write_text(declarations)
    views = gatesim.simulation_views(args.netlists, out)
    plusargs = [f"+length{c}={lengths[c]}" for c in chains] + [f"+invert{c}={parities[c]}" for c in chains]
    sources = [HERE / "scan_shift_tb.sv", *views, *args.models]
    defines = [f"CHAINS={max(chains) + 1}"]
    if args.simulator == "verilator":
        sources += gatesim.verilator_cell_models(out)
        output = gatesim.run_verilator(out, sources, "scan_shift_tb", plusargs, defines)
    else:
        sources += gatesim.cell_models()
        output = gatesim.run_icarus(out, sources, "scan_shift_tb", plusargs, defines)
    print(output, end="")
    return 0 if "SCAN PASS" in output.splitlines() else 1


if __name__ == "__main__":
    sys.exit(main())
