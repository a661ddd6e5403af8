"""Gate netlist reading and Icarus runs shared by the scan and four-state tests."""

import os
import re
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
