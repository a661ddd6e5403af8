"""Gate netlist reading and simulator runs shared by the scan and four-state tests."""

import os
import re
import signal
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
MODULE_NAME = re.compile(r"^\s*module\s+\\?([^\s(;]+)", re.MULTILINE)

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
    """, re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read netlist text {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup == "escaped":
            yield match.group()[1:]
        elif match.lastgroup != "space":
            yield match.group()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise ValueError(f"expected {expected!r}, found {item!r} at token {self.index}")
        self.index += 1
        return item

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while (word := self.take()) != "endmodule":
            if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
                bounds = self.bounds()
                names = [self.take()]
                while self.take() == ",":
                    names.append(self.take())
                for name in names:
                    if bounds:
                        module.ranges[name] = bounds
                    if word in ("input", "output", "inout"):
                        module.ports.append(name)
                        module.directions[name] = word
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                module.instances.append(self.instance(module, word))
        return module

    def bounds(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def instance(self, module, cell):
        if self.peek() == "#":
            raise ValueError(f"parameterized instance of {cell} is not a gate netlist")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return cell, name, pins

    def expression(self, module):
        item = self.take()
        if item == "{":
            bits = self.expression(module)
            while self.take() == ",":
                bits += self.expression(module)
            return bits
        if item[0].isdigit():
            return constant_bits(item)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{item}[{i}]" for i in range(high, low + step, step)]
        return module.bits(item)


def constant_bits(text):
    if "'" not in text:
        return [f"'{b}" for b in format(int(text), "032b")]
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if per_digit == 0:
        bits = format(int(digits), "b")
    else:
        bits = "".join(c * per_digit if c in "xz" else format(int(c, 16), f"0{per_digit}b") for c in digits)
    width = int(width) if width else len(bits)
    return [f"'{b}" for b in bits.rjust(width, "0")[-width:]]


def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(Path(path).read_text()).modules())
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise ValueError(f"module {name} is not in the netlists")
        return name
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [m for m in modules if m not in used]
    if len(tops) != 1:
        raise ValueError(f"top module is not unique: {sorted(tops)}")
    return tops[0]


class Flat:
    """Every leaf cell of a hierarchy, its pins joined on numbered nets."""

    def __init__(self, modules, top):
        self.parent = []
        self.cells = []
        self.ports = {}
        self.modules = modules
        names = {}
        for port in modules[top].ports:
            for bit in modules[top].bits(port):
                names[bit] = self.new_net()
                self.ports[bit] = names[bit]
        self.expand(modules[top], "", names)
        self.loads = {}
        for index, (_, _, pins) in enumerate(self.cells):
            for pin, nets in pins.items():
                for net in nets:
                    self.loads.setdefault(self.find(net), []).append((index, pin))

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def net(self, names, bit):
        if bit not in names:
            names[bit] = self.new_net()
        return names[bit]

    def expand(self, module, path, names):
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(self.net(names, target), self.net(names, source))
        for cell, name, pins in module.instances:
            full_name = path + name
            if cell in self.modules:
                child = self.modules[cell]
                inner = {}
                for pin, bits in pins.items():
                    for inner_bit, outer_bit in zip(child.bits(pin), bits):
                        inner[inner_bit] = self.net(names, outer_bit)
                self.expand(child, full_name + "/", inner)
            else:
                self.cells.append((cell, full_name, {pin: [self.net(names, b) for b in bits]
                                                     for pin, bits in pins.items()}))


def simulation_views(netlists, out):
    """Copies of the netlists in which every cell names its RVT model.

    The kit has models of the RVT cells only, and the flavours differ in timing alone.
    A module that a later netlist defines again (a black box of the tile in the top's
    netlist) is left out of the earlier one.
    """
    texts = [Path(n).read_text() for n in netlists]
    views = []
    for index, (netlist, text) in enumerate(zip(netlists, texts)):
        later = {name for other in texts[index + 1:] for name in MODULE_NAME.findall(other)}
        chunks = re.split(r"(?<=\bendmodule)", text)
        kept = [c for c in chunks if not any(n in later for n in MODULE_NAME.findall(c))]
        view = out / f"view{index}_{Path(netlist).name}"
        view.write_text(re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", "".join(kept)))
        views.append(view)
    return views


def cell_models():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    missing = [str(f) for f in files if not f.exists()]
    if missing or len(files) < 6:
        raise FileNotFoundError(f"ASAP7 cell models missing in {folder}: {missing}")
    return files


# Behavioural stand-ins for the kit's UDPs, with the same pin order
UDP_MODULES = """
module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule

module altos_dff_r (output reg q, input v, input clk, input d, input r, input xcr);
  always @(posedge clk or posedge r)
    if (r) q <= 1'b0;
    else q <= d;
endmodule

module altos_dff_s (output reg q, input v, input clk, input d, input s, input xcr);
  always @(posedge clk or posedge s)
    if (s) q <= 1'b1;
    else q <= d;
endmodule

module altos_dff_sr_0 (output reg q, input v, input clk, input d, input s, input r, input xcr);
  always @(posedge clk or posedge s or posedge r)
    if (r) q <= 1'b0;
    else if (s) q <= 1'b1;
    else q <= d;
endmodule

module altos_dff_sr_1 (output reg q, input v, input clk, input d, input s, input r, input xcr);
  always @(posedge clk or posedge s or posedge r)
    if (s) q <= 1'b1;
    else if (r) q <= 1'b0;
    else q <= d;
endmodule

module altos_latch (output reg q, input v, input clk, input d);
  always_latch if (clk) q = d;
endmodule

module altos_latch_r (output reg q, input v, input clk, input d, input r);
  always_latch
    if (r) q = 1'b0;
    else if (clk) q = d;
endmodule

module altos_latch_s (output reg q, input v, input clk, input d, input s);
  always_latch
    if (s) q = 1'b1;
    else if (clk) q = d;
endmodule

module altos_latch_sr_0 (output reg q, input v, input clk, input d, input s, input r);
  always_latch
    if (r) q = 1'b0;
    else if (s) q = 1'b1;
    else if (clk) q = d;
endmodule

module altos_latch_sr_1 (output reg q, input v, input clk, input d, input s, input r);
  always_latch
    if (s) q = 1'b1;
    else if (r) q = 1'b0;
    else if (clk) q = d;
endmodule

// The X checkers only flag unknown clocks, which a two-state run never has
module altos_dff_err (output q, input clk, input d);
  assign q = 1'b0;
endmodule

module altos_dff_r_err (output q, input clk, input d, input r);
  assign q = 1'b0;
endmodule

module altos_dff_s_err (output q, input clk, input d, input s);
  assign q = 1'b0;
endmodule

module altos_dff_sr_err (output q, input clk, input d, input s, input r);
  assign q = 1'b0;
endmodule
"""


def verilator_cell_models(out):
    """The kit's cell models rewritten for Verilator, in out/cells.

    Verilator evaluates a sequential UDP as a level-sensitive block, so a flop behind a
    clock gate can take its neighbour's new value in the same edge. The UDPs are replaced
    by modules with nonblocking flops, and the specify blocks, which drive the delayed_
    copies of the pins, by plain assigns.
    """
    folder = out / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "udp_modules.v").write_text(UDP_MODULES.lstrip())
    views = [folder / "udp_modules.v"]
    for model in cell_models():
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", model.read_text(), flags=re.DOTALL)
        modules = []
        for chunk in re.split(r"(?<=\bendmodule)", text):
            header = re.search(r"\bmodule\s+\w+\s*\(([^)]*)\)", chunk)
            pins = re.findall(r"\w+", header[1]) if header else []
            delayed = [pin for pin in pins if re.search(rf"\bdelayed_{pin}\b", chunk)]
            assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
            chunk = re.sub(r"\bspecify\b.*?\bendspecify\b", lambda _: assigns, chunk, flags=re.DOTALL)
            count = iter(range(1 << 20))
            chunk = re.sub(r"^(\s*)(altos_\w+)\s*\(", lambda m: f"{m[1]}{m[2]} udp{next(count)} (",
                           chunk, flags=re.MULTILINE)
            modules.append(chunk)
        view = folder / model.name
        view.write_text("".join(modules))
        views.append(view)
    return views


def run_icarus(out, sources, top, plusargs=(), defines=(), timeout=7200):
    """Compile and run with iverilog and vvp, returning the simulation's output."""
    binary = out / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top, "-I", str(out)]
    command += [f"-D{d}" for d in defines] + [str(s) for s in sources]
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    errors = [line for line in compiled.stderr.splitlines() if "sorry: ifnone" not in line]
    (out / "iverilog.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print("\n".join(errors[:20]), file=sys.stderr)
        raise RuntimeError(f"iverilog failed ({compiled.returncode}), see {out / 'iverilog.log'}")
    ran = subprocess.run(["vvp", "-n", str(binary), *plusargs], capture_output=True, text=True, timeout=timeout)
    (out / "vvp.log").write_text(ran.stdout + ran.stderr)
    if ran.returncode != 0:
        raise RuntimeError(f"vvp failed ({ran.returncode}), see {out / 'vvp.log'}")
    return ran.stdout


def run_logged(command, log, timeout):
    """Run a command into a log, killing its whole process group on time-out."""
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise RuntimeError(f"{command[0]} ran past {timeout} s, see {log}")


def run_verilator(out, sources, top, plusargs=(), defines=(), timeout=7200, threads=1):
    """Build a Verilator binary and run it, returning the simulation's output.

    Verilator is two-state, so every flop and memory word starts from a random value
    (fixed seed) rather than X.
    """
    folder = out / "verilator"
    command = ["verilator", "--binary", "-j", "4", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--threads", str(threads), "--Mdir", str(folder), "--top-module", top, "-o", top,
               "-I" + str(out)]
    command += [f"-D{d}" for d in defines] + [str(s) for s in sources]
    built = run_logged(command, out / "verilator.log", timeout)
    if built != 0:
        errors = [line for line in (out / "verilator.log").read_text().splitlines() if "%Error" in line]
        print("\n".join(errors[:20]), file=sys.stderr)
        raise RuntimeError(f"verilator failed ({built}), see {out / 'verilator.log'}")
    ran = run_logged([str(folder / top), "+verilator+rand+reset+2", "+verilator+seed+1", *plusargs],
                     out / "simulation.log", timeout)
    output = (out / "simulation.log").read_text()
    if ran != 0:
        raise RuntimeError(f"{top} failed ({ran}), see {out / 'simulation.log'}")
    return output


def port_declarations(module, skip):
    """Testbench signals for every port of a module, inputs driven low, and the instance."""
    lines = []
    for port in module.ports:
        if port in skip:
            continue
        bounds = module.ranges.get(port)
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if module.directions[port] == "input":
            lines.append(f"logic {width}{port} = '0;")
        else:
            lines.append(f"wire {width}{port};")
    lines.append(f"{module.name} dut (.*);")
    return "\n".join(lines) + "\n"
