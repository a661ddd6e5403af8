#!/usr/bin/env python3
"""Four-state reset simulation of a gate netlist in Icarus."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import gatesim  # noqa: E402

HERE = Path(__file__).resolve().parent
SRAM_MODELS = ("fakeram_256x128", "fakeregfile_128x64")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="gate netlists, the top's first when it has several")
    parser.add_argument("--out", required=True, help="work folder under build/")
    parser.add_argument("--unknown", help="input port left unknown, to see what it reaches")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    modules = gatesim.read_netlists(args.netlists)
    top = gatesim.top_module(modules)
    testbench = HERE / f"{top}_fourstate_tb.sv"
    if not testbench.exists():
        print(f"FOURSTATE FAIL: no testbench for {top}")
        return 1

    views = gatesim.simulation_views(args.netlists, out)
    cells = {cell for module in modules.values() for cell, _, _ in module.instances}
    views += [gatesim.REPOSITORY / "tb/models" / f"{name}.v" for name in SRAM_MODELS if name in cells]
    plusargs = [f"+unknown={args.unknown}"] if args.unknown else []
    output = gatesim.run_icarus(out, [testbench, *views, *gatesim.cell_models()],
                                f"{top}_fourstate_tb", plusargs)
    print(output, end="")
    return 0 if "FOURSTATE PASS" in output.splitlines() else 1


if __name__ == "__main__":
    sys.exit(main())
