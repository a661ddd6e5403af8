#!/usr/bin/env python3
"""State and transition coverage of the power sequencer's control machine.

We extract the machine from the RTL: the states of its enum, the reset state, and for
every state the if/else chain of its next-state case item. Counter compares and other
multi-bit tests become free conditions (a counter is abstracted to its done condition),
and one-bit signals are free inputs. Enumerating the conditions gives every transition
that each state can take. Reset is an input too, so every reachable state has a
transition to the reset state. SCM and TCM then follow the usual definitions:

    SCM = states visited / reachable states
    TCM = transitions traversed / reachable transitions

Transitions are grouped by current and next state. The sequencer's outputs are
registered functions of the next state, so two transitions with the same pair also
drive the same outputs.

The extracted machine must also take exactly the transitions of the table in
tetepare-ulbf interface, section Transitions. A transition that the RTL lacks would
otherwise leave the reachable set, and the coverage, without notice.

The trace holds one line "STATE <code>" per clock cycle, the state before the edge.
"""

import argparse
import itertools
import re
import sys


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def number(text):
    """Value of a Verilog literal such as 4'd7, 'h3 or 12."""
    match = re.fullmatch(r"\s*(?:\d+)?'[sS]?([bdhoBDHO])([0-9a-fA-F_xXzZ]+)\s*", text)
    if match:
        base = {"b": 2, "d": 10, "h": 16, "o": 8}[match[1].lower()]
        return int(match[2].replace("_", ""), base)
    return int(text.replace("_", ""))


def block_after(text, start, opening, closing):
    """Text from start to the keyword that closes the block opened at start."""
    depth = 0
    for match in re.compile(rf"\b(?:{opening})\b|\b(?:{closing})\b").finditer(text, start):
        if re.fullmatch(opening, match[0]):
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                return text[start:match.end()]
    raise ValueError("unbalanced %s at offset %d" % (opening, start))


class Machine:
    def __init__(self, path):
        text = strip_comments(open(path).read())
        self.states = self.parse_enum(text)
        self.names = {code: name for name, code in self.states.items()}
        self.widths = self.parse_widths(text)
        self.assigns = dict(re.findall(r"\bassign\s+(\w+)\s*=\s*([^;]+);", text))
        self.state_reg, self.next_reg, self.reset = self.parse_register(text)
        self.items = self.parse_case(text)

    @staticmethod
    def parse_enum(text):
        match = re.search(r"typedef\s+enum\b[^{]*\{([^}]*)\}\s*(\w+)\s*;", text)
        if not match:
            raise ValueError("no state enum")
        states = {}
        code = 0
        for entry in match[1].split(","):
            parts = entry.split("=")
            name = parts[0].strip()
            if len(parts) > 1:
                code = number(parts[1])
            states[name] = code
            code += 1
        return states

    @staticmethod
    def parse_widths(text):
        widths = {}
        for declaration in re.finditer(r"\b(?:logic|wire|reg)\b\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*([\w\s,]+?)\s*[;,)=]", text):
            width = abs(int(declaration[1]) - int(declaration[2])) + 1 if declaration[1] else 1
            for name in declaration[3].split(","):
                if name.strip():
                    widths[name.strip().split()[-1]] = width
        return widths

    def parse_register(self, text):
        """The state register, the next-state signal and the state it takes in reset."""
        for block in re.finditer(r"always_ff\s*@\([^)]*\)\s*begin", text):
            body = block_after(text, block.start() + len("always_ff"), "begin", "end")
            reset = re.search(r"if\s*\(\s*!\s*\w+\s*\)\s*begin(.*?)\bend\b\s*else", body, re.S)
            if not reset:
                continue
            for register, value in re.findall(r"(\w+)\s*<=\s*(\w+)\s*;", reset[1]):
                if value in self.states:
                    loaded = re.search(rf"\b{register}\s*<=\s*(\w+)\s*;", body[reset.end():])
                    if loaded:
                        return register, loaded[1], value
        raise ValueError("no state register with a reset to a state")

    def parse_case(self, text):
        """{state: [(condition or None, target)]} of the next-state case."""
        for block in re.finditer(r"always_comb\s*begin", text):
            body = block_after(text, block.start() + len("always_comb"), "begin", "end")
            if not re.search(rf"\bcase\s*\(\s*{self.state_reg}\s*\)", body):
                continue
            case = block_after(body, body.index("case"), "case", "endcase")
            items = {}
            pattern = re.compile(r"\b(\w+)\s*:\s*begin\b")
            position = 0
            while True:
                match = pattern.search(case, position)
                if not match:
                    break
                item = block_after(case, match.end() - len("begin"), "begin", "end")
                items[match[1]] = self.parse_chain(item[len("begin"):-len("end")])
                position = match.end() - len("begin") + len(item)
            return items
        raise ValueError("no next-state case")

    def parse_chain(self, body):
        """Branches of an if / else if / else chain that set the next state."""
        branches = []
        assignment = re.compile(rf"\b{self.next_reg}\s*=\s*(\w+)\s*;")
        position = 0
        body = body.strip()
        if not body.startswith("if"):
            target = assignment.search(body)
            return [(None, target[1])] if target else []
        while position < len(body):
            rest = body[position:].lstrip()
            offset = len(body) - len(rest)
            head = re.match(r"(?:else\s+)?if\s*\(", rest)
            if head:
                depth, index = 1, head.end()
                while depth:
                    depth += {"(": 1, ")": -1}.get(rest[index], 0)
                    index += 1
                condition = rest[head.end():index - 1]
                block = block_after(rest, index, "begin", "end")
                branches.append((condition, assignment.search(block)[1]))
                position = offset + index + len(block) + (len(rest[index:]) - len(rest[index:].lstrip()))
                continue
            tail = re.match(r"else\s*", rest)
            if tail:
                block = block_after(rest, tail.end(), "begin", "end")
                branches.append((None, assignment.search(block)[1]))
            break
        return branches

    def expand(self, condition):
        """Condition with one-bit assigns substituted, multi-bit compares as atoms."""
        for _ in range(8):
            changed = False
            for name, value in self.assigns.items():
                if name in self.widths and self.widths[name] == 1 and re.search(rf"\b{name}\b", condition):
                    condition = re.sub(rf"\b{name}\b", "(" + value.strip() + ")", condition)
                    changed = True
            if not changed:
                break
        operand = r"(?:\w+'\([^()]*\)|\w+(?:'[sS]?[bdhoBDHO][0-9a-fA-F_]+)?)"
        compare = re.compile(rf"({operand})\s*(>=|<=|==|!=|>|<)\s*({operand})")
        return compare.sub(lambda match: self.atom(" ".join(match.groups())), condition)

    def atom(self, text):
        atoms = self.__dict__.setdefault("atoms", {})
        return atoms.setdefault(text, "atom%d" % len(atoms))

    def transitions(self):
        """{(state, next)} over every valuation of the free conditions, and the reset."""
        found = set()
        for state in self.states:
            branches = self.items.get(state, self.items.get("default", []))
            expanded = [(self.expand(condition) if condition else None, target) for condition, target in branches]
            free = sorted({name for condition, _ in expanded if condition
                           for name in re.findall(r"(?<!')\b[A-Za-z_]\w*", condition)})
            for values in itertools.product((False, True), repeat=len(free)):
                scope = dict(zip(free, values))
                target = state
                for condition, goal in expanded:
                    if condition is None or evaluate(condition, scope):
                        target = goal
                        break
                found.add((state, target))
            found.add((state, self.reset))
        return found

    def reachable(self):
        edges = self.transitions()
        states = {self.reset}
        frontier = [self.reset]
        while frontier:
            state = frontier.pop()
            for source, target in edges:
                if source == state and target not in states:
                    states.add(target)
                    frontier.append(target)
        return states, {edge for edge in edges if edge[0] in states}


def evaluate(condition, scope):
    """Value of a condition built from ?:, ||, &&, !, parentheses, names and 1'b0/1'b1."""
    tokens = re.findall(r"\|\||&&|[!?:()]|1'b[01]|[A-Za-z_]\w*", condition)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected and token != expected:
            raise ValueError("expected %s in %r" % (expected, condition))
        position += 1
        return token

    def ternary():
        value = either()
        if peek() == "?":
            take("?")
            first = ternary()
            take(":")
            second = ternary()
            return first if value else second
        return value

    def either():
        value = both()
        while peek() == "||":
            take()
            value = both() or value
        return value

    def both():
        value = unary()
        while peek() == "&&":
            take()
            value = unary() and value
        return value

    def unary():
        token = take()
        if token == "!":
            return not unary()
        if token == "(":
            value = ternary()
            take(")")
            return value
        if token.startswith("1'b"):
            return token.endswith("1")
        return scope[token]

    value = ternary()
    if peek() is not None:
        raise ValueError("cannot read %r" % condition)
    return bool(value)


def specified_transitions(path, states):
    """(state, next) pairs of the interface document's transition table, "any" expanded."""
    lines = open(path).read().splitlines()
    heading = next((n for n in range(len(lines) - 1)
                    if lines[n].strip() == "Transitions" and re.fullmatch(r"~+", lines[n + 1].strip())), None)
    if heading is None:
        raise ValueError("no section Transitions in %s" % path)
    rules = [n for n in range(heading + 2, len(lines)) if re.fullmatch(r"=+( +=+)+\s*", lines[n])][:3]
    if len(rules) < 3:
        raise ValueError("no table in section Transitions of %s" % path)
    columns = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    found = set()
    for line in lines[rules[1] + 1:rules[2]]:
        source = line[slice(*columns[0])].strip()
        target = line[slice(*columns[1])].strip()
        if not source:
            continue
        if target not in states or (source != "any" and source not in states):
            raise ValueError("unknown state in the transition table: %r" % line)
        for state in (states if source == "any" else [source]):
            if state != target:
                found.add((state, target))
    if not found:
        raise ValueError("empty transition table in %s" % path)
    return found


def read_trace(path, machine):
    visited = []
    for line in open(path):
        match = re.match(r"\s*STATE\s+(\d+)\s*$", line)
        if match:
            code = int(match[1])
            visited.append(machine.names.get(code, "code %d" % code))
    return visited


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--rtl", default="rtl/ulbf_power_sequencer.sv")
    parser.add_argument("--spec", default="doc/interface.rst")
    parser.add_argument("trace")
    arguments = parser.parse_args()

    machine = Machine(arguments.rtl)
    states, transitions = machine.reachable()
    specified = specified_transitions(arguments.spec, list(machine.states))
    extracted = {(source, target) for source, target in machine.transitions() if source != target}
    trace = read_trace(arguments.trace, machine)
    if not trace:
        print("FAIL: the trace %s holds no STATE lines" % arguments.trace)
        return 1

    seen_states = set(trace)
    seen = set(zip(trace, trace[1:]))
    strange = sorted((seen - transitions) | {(state, state) for state in seen_states - states})
    covered_states = seen_states & states
    covered = seen & transitions
    scm = 100.0 * len(covered_states) / len(states)
    tcm = 100.0 * len(covered) / len(transitions)

    print("machine: %d states, %d reachable from %s; %d reachable transitions"
          % (len(machine.states), len(states), machine.reset, len(transitions)))
    print("specification: %d transitions between states, RTL: %d" % (len(specified), len(extracted)))
    for source, target in sorted(specified - extracted):
        print("transition of the specification missing from the RTL: %s -> %s" % (source, target))
    for source, target in sorted(extracted - specified):
        print("transition of the RTL missing from the specification: %s -> %s" % (source, target))
    print("trace: %d cycles" % len(trace))
    print("SCM %.1f%% (%d of %d states)" % (scm, len(covered_states), len(states)))
    print("TCM %.1f%% (%d of %d transitions)" % (tcm, len(covered), len(transitions)))
    for state in sorted(states - covered_states):
        print("uncovered state: %s" % state)
    for source, target in sorted(transitions - covered):
        print("uncovered transition: %s -> %s" % (source, target))
    for source, target in strange:
        print("transition outside the extracted machine: %s -> %s" % (source, target))

    if scm < 100.0 or tcm < 100.0 or strange or specified != extracted:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
