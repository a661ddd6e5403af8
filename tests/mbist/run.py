#!/usr/bin/env python3
"""March C- BIST of every memory on the gate netlists, through APB, in Icarus."""

import argparse
import re
import resource
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import gatesim  # noqa: E402

HERE = Path(__file__).resolve().parent
TESTBENCH = "ulbf_mbist_tb"
MODELS = [gatesim.REPOSITORY / "tb/models/fakeram_256x128.v",
          gatesim.REPOSITORY / "tb/models/fakeregfile_128x64.v"]

# Memories in the order of BIST_RESULT: estimates, weights, workspaces
MEMORIES = [f"est{n}" for n in range(4)] + [f"wgt{n}" for n in range(6)] + ["ws0", "ws1"]
SRAM = "fakeram_256x128"
REGFILE = "fakeregfile_128x64"
WORDS = {SRAM: 256, REGFILE: 128}
WIDTH = {SRAM: 128, REGFILE: 64}
INSTANCE = re.compile(r"^\s*(" + SRAM + "|" + REGFILE + r")\s+(\\\S+\s|\w+)\s*\(", re.MULTILINE)

# A stuck cell reads its stuck value whatever was written. The model under it is the
# project's own, so only the read word changes.
STUCK_SRAM = """// {cell} with bit {bit} of word {address} stuck at {value}
module {cell}_stuck (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  wire [127:0] word;
  reg [7:0] read_address;

  {cell} u_model (.rd_out(word), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));

  always @(posedge clk)
    if (ce_in) read_address <= addr_in;

  assign rd_out = read_address == 8'd{address} ? {stuck} : word;
endmodule
"""

STUCK_REGFILE = """// {cell} with bit {bit} of word {address} stuck at {value}
module {cell}_stuck (rclk, ren_in, raddr_in, rdata_out, wclk, wen_in, waddr_in, wdata_in, wmask_in);
  input rclk;
  input ren_in;
  input [6:0] raddr_in;
  output [63:0] rdata_out;
  input wclk;
  input wen_in;
  input [6:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;

  wire [63:0] word;
  reg [6:0] read_address;

  {cell} u_model (.rclk(rclk), .ren_in(ren_in), .raddr_in(raddr_in), .rdata_out(word), .wclk(wclk),
    .wen_in(wen_in), .waddr_in(waddr_in), .wdata_in(wdata_in), .wmask_in(wmask_in));

  always @(posedge rclk)
    if (ren_in) read_address <= raddr_in;

  assign rdata_out = read_address == 7'd{address} ? {stuck} : word;
endmodule
"""


def memory_instances(text):
    """{memory: (cell, instance name)} of the SRAM macros in the top's netlist."""
    found = {}
    for cell, name in INSTANCE.findall(text):
        name = name.strip().lstrip("\\")
        match = re.fullmatch(r"u_(est\d|wgt\d|ws\d)[/.]u_macro", name)
        if not match or match[1] not in MEMORIES:
            raise RuntimeError(f"{cell} {name} is none of the specified memories")
        if match[1] in found:
            raise RuntimeError(f"memory {match[1]} is instantiated twice")
        found[match[1]] = (cell, name)
    missing = [m for m in MEMORIES if m not in found]
    if missing:
        raise RuntimeError(f"memories missing from the netlist: {', '.join(missing)}")
    for memory, (cell, _) in found.items():
        expected = REGFILE if memory.startswith("ws") else SRAM
        if cell != expected:
            raise RuntimeError(f"memory {memory} is a {cell}, expected {expected}")
    return found


def reference(name):
    """Hierarchical name of an instance under the testbench's dut, escaped if needed."""
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"dut.{name}"
    return f"dut.\\{name} "


def memory_probes(instances):
    """The testbench's include: names, result bits, sizes, strobes and addresses."""
    lines = ["initial begin"]
    for index, memory in enumerate(MEMORIES):
        cell, _ = instances[memory]
        lines.append(f'  memory_name[{index}] = "{memory}";')
        lines.append(f"  memory_bit[{index}] = {index};")
        lines.append(f"  memory_words[{index}] = {WORDS[cell]};")
    lines.append("end")
    lines.append("")
    for index, memory in enumerate(MEMORIES):
        cell, name = instances[memory]
        pin = reference(name) + "."
        if cell == SRAM:
            lines += [f"assign memory_read[{index}] = {pin}ce_in & ~{pin}we_in;",
                      f"assign memory_write[{index}] = {pin}ce_in & {pin}we_in;",
                      f"assign memory_read_address[{index}] = {pin}addr_in;",
                      f"assign memory_write_address[{index}] = {pin}addr_in;"]
        else:
            lines += [f"assign memory_read[{index}] = {pin}ren_in;",
                      f"assign memory_write[{index}] = {pin}wen_in;",
                      f"assign memory_read_address[{index}] = {{1'b0, {pin}raddr_in}};",
                      f"assign memory_write_address[{index}] = {{1'b0, {pin}waddr_in}};"]
    return "\n".join(lines) + "\n"


def stuck_fault(text, instances, option, out):
    """A copy of the top's view whose named memory uses a model with one stuck bit."""
    parts = option.split(":")
    if len(parts) not in (3, 4) or not parts[0] or not all(p.isdigit() for p in parts[1:]):
        raise ValueError(f"--stuck takes MEMORY:ADDRESS:BIT[:VALUE], not {option}")
    memory = parts[0]
    if memory.isdigit() and int(memory) < len(MEMORIES):
        memory = MEMORIES[int(memory)]
    if memory not in instances:
        raise ValueError(f"--stuck: {parts[0]} is none of {', '.join(MEMORIES)}")
    address, bit = int(parts[1]), int(parts[2])
    value = int(parts[3]) if len(parts) == 4 else 0
    cell, name = instances[memory]
    if address >= WORDS[cell] or bit >= WIDTH[cell] or value not in (0, 1):
        raise ValueError(f"--stuck: {memory} has {WORDS[cell]} words of {WIDTH[cell]} bits, and a bit sticks at 0 or 1")

    template = STUCK_SRAM if cell == SRAM else STUCK_REGFILE
    mask = f"({WIDTH[cell]}'d1 << {bit})"
    stuck = f"word | {mask}" if value else f"word & ~{mask}"
    model = out / f"{cell}_stuck.v"
    model.write_text(template.format(cell=cell, address=address, bit=bit, value=value, stuck=stuck))

    escaped = re.escape(name) if re.fullmatch(r"\w+", name) else re.escape("\\" + name) + r"\s"
    pattern = re.compile(r"^(\s*)" + cell + r"(\s+" + escaped + ")", re.MULTILINE)
    text, count = pattern.subn(lambda m: m[1] + cell + "_stuck" + m[2], text, count=1)
    if count != 1:
        raise RuntimeError(f"cannot find {cell} {name} to replace")
    print(f"stuck bit: {memory} ({name}) word {address} bit {bit} at {value}, model {model.name}")
    return text, model, memory


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="gate netlist of ulbf")
    parser.add_argument("tile", help="gate netlist of ulbf_tile")
    parser.add_argument("--out", required=True, help="work folder under build/")
    parser.add_argument("--stuck", metavar="MEMORY:ADDRESS:BIT[:VALUE]",
                        help="run with one bit of one memory stuck (at 0 unless VALUE is 1); "
                             f"MEMORY is one of {', '.join(MEMORIES)} or its BIST_RESULT bit")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for the compile and for the run")
    args = parser.parse_args()

    for path in [args.top, args.tile, *MODELS]:
        if not Path(path).is_file():
            print(f"MBIST FAIL: {path} is missing")
            return 1

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        views = gatesim.simulation_views([args.top, args.tile], out)
        text = views[0].read_text()
        instances = memory_instances(text)
        extra = []
        stuck_memory = None
        if args.stuck:
            text, model, stuck_memory = stuck_fault(text, instances, args.stuck, out)
            views[0].write_text(text)
            extra.append(model)
        (out / "mbist_memories.svh").write_text(memory_probes(instances))
        cells = gatesim.cell_models()
    except (OSError, RuntimeError, ValueError) as error:
        print(f"MBIST FAIL: {error}")
        return 1

    declared = re.search(r"^\s*output\s*\[(\d+):0\]\s*lyr_tuser\s*;", text, re.MULTILINE)
    if not declared:
        print(f"MBIST FAIL: no lyr_tuser port in {args.top}")
        return 1

    # Compile
    binary = out / f"{TESTBENCH}.vvp"
    sources = [HERE / f"{TESTBENCH}.sv", *views, *MODELS, *extra, *cells]
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", TESTBENCH, "-I", str(out),
               f"-DLYR_TUSER_BITS={int(declared[1]) + 1}", *map(str, sources)]
    compile_log = out / "iverilog.log"
    try:
        status = gatesim.run_logged(command, compile_log, args.timeout)
    except (OSError, RuntimeError) as error:
        print(f"MBIST FAIL: {error}")
        return 1
    if status != 0:
        errors = [line for line in compile_log.read_text().splitlines() if "sorry: ifnone" not in line]
        print("\n".join(errors[:20]))
        print(f"MBIST FAIL: iverilog exited with {status}, see {compile_log}")
        return 1
    compiled = time.monotonic()

    # Simulate
    log = out / "vvp.log"
    try:
        status = gatesim.run_logged(["vvp", "-n", str(binary)], log, args.timeout)
    except (OSError, RuntimeError) as error:
        print(f"MBIST FAIL: {error}")
        return 1
    finished = time.monotonic()
    lines = [line for line in log.read_text().splitlines() if "$finish" not in line]
    verdicts = [line for line in lines if line.startswith("MBIST ")]
    print("\n".join(line for line in lines if not line.startswith("MBIST ")))
    memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    print(f"compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s, "
          f"largest process {memory:.1f} GB")

    if stuck_memory:
        rows = [line.split() for line in lines]
        flagged = [row[0] for row in rows if len(row) > 2 and row[0] in MEMORIES and row[2] != "pass"]
        print(f"stuck bit in {stuck_memory}; memories flagged: {', '.join(flagged) or 'none'}")

    if status != 0:
        print(f"MBIST FAIL: vvp exited with {status}, see {log}")
        return 1
    if len(verdicts) != 1:
        print(f"MBIST FAIL: the testbench gave {len(verdicts)} verdicts, see {log}")
        return 1
    print(verdicts[0])
    return 0 if verdicts[0] == "MBIST PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
