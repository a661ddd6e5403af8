#!/usr/bin/env python3
"""One muted symbol on the gate netlists in Icarus, with tiles 0 to 3 unknown while off."""

import argparse
import re
import resource
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import gatesim  # noqa: E402

HERE = Path(__file__).resolve().parent
TESTBENCH = "ulbf_muted_symbol_tb"
SWITCHED_TILES = ("u_tile0", "u_tile1", "u_tile2", "u_tile3")
STATE_PRIMITIVE = re.compile(r"^\s*(altos_(?:dff|dff_sr_0|latch))\s*\((\w+),\s*notifier,\s*(\w+),\s*(\w+)",
                             re.MULTILINE)

# Hooks added to every sequential cell model. Every flop starts from a random value, as
# in silicon with both supplies on, so that only an unknown arriving later counts. In
# tiles 0 to 3 a change of the notifier makes the kit's primitive unknown, which is how
# the run takes the supply away and brings it back with unknown state.
HOOKS = """
	// Muted-symbol run
	string muted_path;
	reg muted_switched;
	reg muted_seed;
	initial begin
		muted_path = $sformatf("%m");
		muted_switched = {switched};
		if ({seed}) begin
			muted_seed = $random;
			#0.01;
			force {data} = muted_seed;
			force {clock} = 1'b0;
			#0.01 force {clock} = 1'b1;
			#0.01 release {clock};
			release {data};
		end
	end

	always @({bench}.supply_off)
		if (muted_switched) begin
			notifier = (notifier === 1'b0);
			if ({bench}.supply_off) force {state} = 1'bx;
			else release {state};
			#0.01;
			if ({state} !== 1'b0 && {state} !== 1'b1)
				{bench}.switched_unknown[{latch}] = {bench}.switched_unknown[{latch}] + 1;
		end

	initial begin
		#0.1;
		if (!muted_switched) begin
			wait ({bench}.checking);
			forever begin
				if ({state} !== 1'b0 && {state} !== 1'b1)
					{bench}.flop_unknown($sformatf("%m"));
				@({state});
			end
		end
	end
"""


def hooked_models(out):
    """The kit's cell models, the sequential ones with the run's hooks, in out/cells."""
    folder = out / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    prefixes = [f"{TESTBENCH}.dut.{tile}." for tile in SWITCHED_TILES]
    switched = " || ".join(f'muted_path.substr(0, {len(p) - 1}) == "{p}"' for p in prefixes)
    views = []
    hooked = 0
    for model in gatesim.cell_models():
        text = model.read_text()
        if "_SEQ_" in model.name:
            chunks = re.split(r"(?<=\bendmodule)", text)
            for index, chunk in enumerate(chunks):
                found = STATE_PRIMITIVE.search(chunk)
                if not found or not chunk.rstrip().endswith("endmodule"):
                    continue
                primitive, state, clock, data = found.groups()
                hooks = HOOKS.format(switched=switched, seed="1" if primitive == "altos_dff" else "0",
                                     latch="1" if primitive == "altos_latch" else "0",
                                     data=data, clock=clock, state=state, bench=TESTBENCH)
                chunks[index] = chunk.rstrip()[:-len("endmodule")] + hooks + "endmodule"
                hooked += 1
            text = "".join(chunks)
        view = folder / model.name
        view.write_text(text)
        views.append(view)
    if hooked < 20:
        raise RuntimeError(f"only {hooked} sequential cell models found to hook")
    return views


def switched_cells(modules):
    """Flops and latches (clock gates) in tiles 0 to 3, which the run must see unknown."""
    cells = [cell for cell, _, _ in modules["ulbf_tile"].instances]
    flops = sum(1 for cell in cells if re.match(r"(?:DFF|SDF|ASYNC)", cell))
    latches = sum(1 for cell in cells if re.match(r"(?:DHL|DLL|ICG)", cell))
    if flops == 0:
        raise RuntimeError("no flops found in the tile's netlist")
    return len(SWITCHED_TILES) * flops, len(SWITCHED_TILES) * latches


def bit_name(module, bit):
    """A net bit as Verilog text: a select of a declared vector, else an escaped name."""
    name, _, index = bit.partition("[")
    if index and name in module.ranges:
        return bit
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", bit):
        return bit
    return "\\" + bit + " "


def bypass_clamp(view, target):
    """Ties one clamp gate's output to its data input in a copy of the top's view.

    target is chain:BIT (tile 3's chain into tile 4) or status:BIT (tile 3's status
    vector into tile 4). The gate must take tile 3's output bit directly and drive
    tile 4's input bit directly.
    """
    kind, _, number = target.partition(":")
    ports = {"chain": ("chain_out", "chain_in", 108), "status": ("status_out", "status_in", 32)}
    if kind not in ports or not number.isdigit() or int(number) >= ports[kind][2]:
        raise ValueError(f"--bypass-clamp takes chain:BIT or status:BIT, not {target}")
    source_pin, load_pin, width = ports[kind]
    text = view.read_text()
    module = gatesim.Parser(text).modules()["ulbf"]
    instances = {name: pins for _, name, pins in module.instances}
    source = instances["u_tile3"][source_pin][width - 1 - int(number)]
    load = instances["u_tile4"][load_pin][width - 1 - int(number)]
    gates = [(cell, name, pins) for cell, name, pins in module.instances
             if name not in ("u_tile3", "u_tile4")
             and any(load in nets for pin, nets in pins.items() if pin in ("Y", "Z"))
             and any(source in nets for pin, nets in pins.items() if pin not in ("Y", "Z"))]
    if len(gates) != 1:
        raise RuntimeError(f"no single clamp gate from {source} to {load}: {[g[1] for g in gates]}")
    cell, name, _ = gates[0]
    declaration = re.compile(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(bit_name(module, name).rstrip())
                             + r"\s*\(.*?\);\n", re.MULTILINE | re.DOTALL)
    text, count = declaration.subn("", text, count=1)
    if count != 1:
        raise RuntimeError(f"cannot find the instance {name} in {view}")
    tie = f"  assign {bit_name(module, load)} = {bit_name(module, source)};\n"
    text = re.sub(r"\bendmodule\b", lambda _: tie + "endmodule", text, count=1)
    copy = view.with_name("bypassed_" + view.name)
    copy.write_text(text)
    print(f"clamp {cell} {name} bypassed: {load} tied to {source}")
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="gate netlist of ulbf")
    parser.add_argument("tile", help="gate netlist of ulbf_tile")
    parser.add_argument("--out", required=True, help="work folder under build/")
    parser.add_argument("--bypass-clamp", metavar="chain:BIT|status:BIT",
                        help="run on a copy of the top in which this clamp passes tile 3's output")
    parser.add_argument("--timeout", type=int, default=14400, help="seconds for the compile and for the run")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    views = gatesim.simulation_views([args.top, args.tile], out)
    flops, latches = switched_cells(gatesim.read_netlists([args.tile]))
    if args.bypass_clamp:
        views[0] = bypass_clamp(views[0], args.bypass_clamp)
    sources = [HERE / f"{TESTBENCH}.sv", gatesim.REPOSITORY / "tb/ulbf_tb_power_manager.sv", *views,
               HERE / "memory_models.v", *hooked_models(out)]

    declared = re.search(r"^\s*output\s*\[(\d+):0\]\s*lyr_tuser\s*;", views[0].read_text(), re.MULTILINE)
    if not declared:
        print(f"MUTED SYMBOL FAIL: no lyr_tuser port in {args.top}")
        return 1
    binary = out / f"{TESTBENCH}.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", TESTBENCH,
               f"-DLYR_TUSER_BITS={int(declared[1]) + 1}", *map(str, sources)]
    compile_log = out / "iverilog.log"
    status = gatesim.run_logged(command, compile_log, args.timeout)
    if status != 0:
        errors = [line for line in compile_log.read_text().splitlines() if "sorry: ifnone" not in line]
        print("\n".join(errors[:20]))
        print(f"MUTED SYMBOL FAIL: iverilog exited with {status}, see {compile_log}")
        return 1
    compiled = time.monotonic()

    log = out / "vvp.log"
    case = gatesim.REPOSITORY / "tests/cases/muted_symbol"
    status = gatesim.run_logged(["vvp", "-n", str(binary), f"+case={case}", f"+switched_flops={flops}",
                                 f"+switched_latches={latches}"],
                                log, args.timeout)
    finished = time.monotonic()
    output = log.read_text()
    lines = [line for line in output.splitlines() if "Not enough words" not in line and "$finish" not in line]
    print("\n".join(lines))
    memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    print(f"compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s, "
          f"largest process {memory:.1f} GB")
    if status != 0:
        print(f"MUTED SYMBOL FAIL: vvp exited with {status}, see {log}")
        return 1
    return 0 if "MUTED SYMBOL PASS" in output.splitlines() else 1


if __name__ == "__main__":
    sys.exit(main())
