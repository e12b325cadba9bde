#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_netlist.py: metal-only ECO netlist from a patched synthesis
# ----------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import heapq
import operator
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path
from types import SimpleNamespace

# The imports below would leave a bytecode folder in scripts/
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_changes  # noqa: E402
from rst_table import simple_table  # noqa: E402

WIDTH = 2048
MASK = (1 << WIDTH) - 1

# Local proofs: cone nodes, free inputs of a cut and variables at most, the
# variables tried at once (512 kB a node) and the bit operations of a proof
PROOF_NODES = 4000
PROOF_INPUTS = 20
PROOF_VARIABLES = 30
PROOF_AT_ONCE = 22
PROOF_WORK = 1 << 33
EQUAL, APART, LARGE = "equal", "apart", "large"

# A changed register may keep its released D and take one gate more: its new
# D is the released one with a net of PATCHED's cone (or its complement)
FORMS = (("OR", "o", operator.or_), ("AND", "a", operator.and_), ("XOR", "x", operator.xor))

# The RTL ties the scan outputs low and the layout stitches them. Only
# scan_en is held: with scan_mode at 0 as well, a cone took the reset
# synchronizer's flop in place of its scan bypass, which the proof rejects.
STITCHED_PORTS = re.compile(r"^scan_out(\[\d+\])?$")
HELD_LOW = {"scan_en"}
SCAN_PINS = {"SE": "1'b0", "SI": "1'b0"}

SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+?)(\d*)$")
CLONE = re.compile(r"(_clone\d+)?(_part\d+)?$")
PREFIX = "eco_"
CONE_SOURCE = "eco_cone.sv"
CONE_NETLIST = "eco_cone_mapped.v"


class EcoError(Exception):
    pass


def fail(message):
    print(f"eco_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def log(message):
    print(f"eco_netlist: {message}", flush=True)


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

# Trees: (v, pin), (c, value), (n, x), and (a, xs), (o, xs), (x, xs) for
# and, or and exclusive or
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])?|[01]|[!'()*&+|^]")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise EcoError(f"cannot read the function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def grouped(kind, items):
        flat = []
        for item in items:
            flat.extend(item[1] if item[0] == kind else [item])
        return flat[0] if len(flat) == 1 else (kind, tuple(flat))

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return grouped("o", terms)

    # Juxtaposition is an and as well
    def both():
        factors = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return grouped("a", factors)

    def exclusive():
        left = unary()
        while peek() == "^":
            take()
            left = ("x", (left, unary()))
        return left

    def unary():
        if peek() == "!":
            take()
            return ("n", unary())
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise EcoError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            inner = ("c", int(token))
        elif re.match(r"[A-Za-z_]", token):
            inner = ("v", token)
        else:
            raise EcoError(f"cannot read the function '{text}'")
        while peek() == "'":
            take()
            inner = ("n", inner)
        return inner

    tree = either()
    if position != len(tokens):
        raise EcoError(f"cannot read the function '{text}'")
    return tree


def evaluate(tree, values, mask=1):
    kind, body = tree
    if kind == "v":
        return values[body]
    if kind == "c":
        return mask if body else 0
    if kind == "n":
        return evaluate(body, values, mask) ^ mask
    results = [evaluate(item, values, mask) for item in body]
    total = results[0]
    for result in results[1:]:
        total = total & result if kind == "a" else total | result if kind == "o" else total ^ result
    return total


def verilog(tree, names):
    kind, body = tree
    if kind == "v":
        return names[body]
    if kind == "c":
        return f"1'b{body}"
    if kind == "n":
        return "~" + verilog(body, names)
    operator = {"a": " & ", "o": " | ", "x": " ^ "}[kind]
    return "(" + operator.join(verilog(item, names) for item in body) + ")"


def pins_of(tree):
    kind, body = tree
    if kind == "v":
        return {body}
    if kind == "c":
        return set()
    if kind == "n":
        return pins_of(body)
    return set().union(*(pins_of(item) for item in body))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
KEPT = {"direction", "function", "next_state", "clocked_on", "clear", "preset", "clock",
        "clock_gating_integrated_cell", "clock_gate_enable_pin", "clock_gate_clock_pin"}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        try:
            handle = opener(path, "rt")
        except OSError as error:
            raise EcoError(f"cannot read {path}: {error}") from None
        kinds, targets = [], []
        with handle:
            for line in handle:
                if "{" in line:
                    match = GROUP.match(line)
                    kind, name = (match.group(1), match.group(2).strip().strip('"')) if match else ("", "")
                    target = None
                    if kind == "cell" and len(kinds) == 1:
                        target = cells.setdefault(name, {"pins": {}, "groups": {}})
                    elif len(kinds) == 2 and targets[-1] is not None:
                        if kind in ("pin", "bus"):
                            target = targets[-1]["pins"].setdefault(name, {"bus": kind == "bus"})
                        elif kind in ("ff", "latch", "statetable"):
                            target = targets[-1]["groups"].setdefault(kind, {"variables": name})
                    kinds.append(kind)
                    targets.append(target)
                    continue
                if "}" in line:
                    for _ in range(line.count("}")):
                        kinds.pop()
                        targets.pop()
                    continue
                if targets and targets[-1] is not None and ":" in line:
                    match = ATTRIBUTE.match(line)
                    if match and match.group(1) in KEPT:
                        targets[-1][match.group(1)] = match.group(2).strip()
    return cells


class Flop:
    def __init__(self, cell, group):
        names = [name.strip() for name in group["variables"].split(",")]
        if len(names) != 2 or "next_state" not in group or "clocked_on" not in group:
            raise EcoError(f"{cell}: cannot read its ff group")
        self.state, self.complement = names
        self.next = parse_function(group["next_state"])
        self.clock = parse_function(group["clocked_on"])
        if self.clock[0] != "v":
            raise EcoError(f"{cell} is clocked on {group['clocked_on']}, not on the rising edge of a pin")
        self.controls = {key: parse_function(group[key]) for key in ("clear", "preset") if key in group}
        if "D" not in pins_of(self.next):
            raise EcoError(f"{cell}: next state {group['next_state']} has no D")

        # The state variable holds the captured D or its complement
        values = {pin: 0 for pin in pins_of(self.next)}
        values["D"] = 1
        self.inverted = evaluate(self.next, values) == 0


class CellType:
    def __init__(self, name, raw):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.buses = {}
        self.clock_pins = set()
        self.enable_pin = None
        for pin, attributes in raw["pins"].items():
            direction = attributes.get("direction", "")
            if attributes.get("bus"):
                self.buses[pin] = direction
            elif direction == "input":
                self.inputs.add(pin)
            elif direction == "output":
                function = attributes.get("function")
                self.outputs[pin] = parse_function(function) if function else None
            if attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true":
                self.clock_pins.add(pin)
            if attributes.get("clock_gate_enable_pin") == "true":
                self.enable_pin = pin
        groups = raw["groups"]
        self.flop = None
        if "ff" in groups:
            self.kind = "flop"
            self.flop = Flop(name, groups["ff"])
            self.clock_pins |= pins_of(self.flop.clock)
        elif "clock_gating_integrated_cell" in raw:
            self.kind = "gate"
        elif groups:
            self.kind = "latch"
        elif self.buses or any(tree is None for tree in self.outputs.values()):
            self.kind = "macro"
        else:
            self.kind = "logic"

    def direction(self, pin):
        if pin in self.inputs:
            return "input"
        if pin in self.outputs:
            return "output"
        if pin.split("[")[0] in self.buses:
            return self.buses[pin.split("[")[0]]
        raise EcoError(f"{self.name} has no pin {pin}")

    def constant(self):
        trees = list(self.outputs.values())
        if self.kind == "logic" and len(trees) == 1 and trees[0][0] == "c":
            return trees[0][1]
        return None

    def passes(self):
        """0 for a buffer, 1 for an inverter, else None."""
        trees = list(self.outputs.values())
        if self.kind != "logic" or len(trees) != 1 or len(self.inputs) != 1:
            return None
        if trees[0][0] == "v":
            return 0
        if trees[0][0] == "n" and trees[0][1][0] == "v":
            return 1
        return None


class Library:
    def __init__(self, paths):
        self.raw = read_liberty(paths)
        self.types = {}

    def cell(self, master):
        if master not in self.types:
            if master not in self.raw:
                raise EcoError(f"no Liberty cell {master} in the files given")
            self.types[master] = CellType(master, self.raw[master])
        return self.types[master]


# ----------------------------------------------------------------------------
# Shared and-inverter graph
# ----------------------------------------------------------------------------

def random_value(name):
    return int.from_bytes(hashlib.shake_256(name.encode()).digest(WIDTH // 8), "little")


class Graph:
    """Both netlists in one graph, so that equal structure is one node.
    A literal is 2 * node + complement, and node 0 is the constant 0. Each
    node carries its value over WIDTH random patterns of the variables."""

    def __init__(self):
        self.left = [0]
        self.right = [0]
        self.values = [0]
        self.table = {}
        self.variables = {}
        self.merged = {}

    def variable(self, name):
        literal = self.variables.get(name)
        if literal is None:
            literal = 2 * len(self.left)
            self.left.append(-1)
            self.right.append(-1)
            self.values.append(random_value(name))
            self.variables[name] = literal
        return literal

    def is_variable(self, node):
        return self.left[node] < 0

    def value(self, literal):
        value = self.values[literal >> 1]
        return value ^ MASK if literal & 1 else value

    def conjunction(self, first, second):
        if first > second:
            first, second = second, first
        if first == 0 or first == second ^ 1:
            return 0
        if first == 1 or first == second:
            return second

        # One level of absorption, so that a scan flop with SE at 0 reads as D
        for one, other in ((first, second), (second, first)):
            node = other >> 1
            if self.left[node] <= 0:
                continue
            inner = (self.left[node], self.right[node])
            if not other & 1:
                if one in inner:
                    return other
                if one ^ 1 in inner:
                    return 0
            elif one ^ 1 in inner:
                return one
            elif one == inner[0]:
                return self.conjunction(one, inner[1] ^ 1)
            elif one == inner[1]:
                return self.conjunction(one, inner[0] ^ 1)

        key = (first, second)
        node = self.table.get(key)
        if node is None:
            node = len(self.left)
            self.left.append(first)
            self.right.append(second)
            self.values.append(self.value(first) & self.value(second))
            self.table[key] = node
        return 2 * node

    def build(self, tree, pins):
        kind, body = tree
        if kind == "v":
            return pins[body]
        if kind == "c":
            return body
        if kind == "n":
            return self.build(body, pins) ^ 1
        if kind == "x":
            first, second = (self.build(item, pins) for item in body)
            return self.conjunction(self.conjunction(first, second ^ 1) ^ 1,
                                    self.conjunction(first ^ 1, second) ^ 1) ^ 1
        flip = 1 if kind == "o" else 0
        result = 1
        for literal in sorted({self.build(item, pins) ^ flip for item in body}):
            result = self.conjunction(result, literal)
        return result ^ flip

    # Proved and simulated equalities join nodes. The older node stands for
    # both, so that every child stays older than its parent.
    def find(self, literal):
        target = self.merged.get(literal >> 1)
        if target is None:
            return literal
        root = self.find(target)
        self.merged[literal >> 1] = root
        return root ^ (literal & 1)

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first >> 1 == second >> 1:
            return None
        low, high = (first, second) if first >> 1 < second >> 1 else (second, first)
        self.merged[high >> 1] = low ^ (high & 1)
        return high, low

    def children(self, node):
        return {self.find(self.left[node]) >> 1, self.find(self.right[node]) >> 1}

    def prove(self, first, second):
        """EQUAL, APART or LARGE. The cones are cut where they meet, then
        along the widest cut of PROOF_INPUTS nodes, and the cut nodes taken
        as free inputs: equal there is equal everywhere. A difference there
        may lie in values that the cut never takes together, so only the
        variables behind both cones, where few enough, tell them APART.
        Cones that none of these settles are LARGE, equal in simulation."""
        first, second = self.find(first), self.find(second)
        if first == second:
            return EQUAL
        if first == second ^ 1 or self.value(first) != self.value(second):
            return APART
        inner, inputs = self.meeting(first, second)
        if inner is not None and len(inputs) <= PROOF_INPUTS and self.exhaustive(first, second, inner, inputs):
            return EQUAL
        inner, inputs = self.window(first, second)
        if self.exhaustive(first, second, inner, inputs):
            return EQUAL
        inner, inputs = self.support(first, second)
        if inner is None:
            return LARGE
        return EQUAL if self.exhaustive(first, second, inner, inputs) else APART

    def meeting(self, first, second):
        flags = {}
        heap = []
        for literal, flag in ((first, 1), (second, 2)):
            node = literal >> 1
            if node not in flags:
                heapq.heappush(heap, -node)
            flags[node] = flags.get(node, 0) | flag
        inner, inputs = [], []
        while heap:
            node = -heapq.heappop(heap)
            flag = flags[node]
            if flag == 3 or node == 0 or self.is_variable(node):
                if node:
                    inputs.append(node)
                continue
            inner.append(node)
            if len(inner) > PROOF_NODES:
                return None, None
            for child in self.children(node):
                if child not in flags:
                    heapq.heappush(heap, -child)
                    flags[child] = flag
                else:
                    flags[child] |= flag
        return inner, inputs

    def window(self, first, second):
        inputs = {first >> 1, second >> 1} - {0}
        heap = [-node for node in inputs]
        heapq.heapify(heap)
        inner = []
        while heap and len(inner) < PROOF_NODES:
            node = -heapq.heappop(heap)
            if self.is_variable(node):
                continue
            added = self.children(node) - {0} - inputs
            if len(inputs) + len(added) - 1 > PROOF_INPUTS:
                continue
            inputs.discard(node)
            inner.append(node)
            for child in added:
                inputs.add(child)
                heapq.heappush(heap, -child)
        return inner, sorted(inputs)

    def support(self, first, second):
        inner, inputs = [], []
        seen = set()
        pending = [first >> 1, second >> 1]
        while pending:
            node = pending.pop()
            if node in seen or node == 0:
                continue
            seen.add(node)
            if self.is_variable(node):
                inputs.append(node)
                if len(inputs) > PROOF_VARIABLES:
                    return None, None
                continue
            inner.append(node)
            if len(inner) > PROOF_NODES:
                return None, None
            pending.extend(self.children(node))
        if len(inner) << len(inputs) > PROOF_WORK:
            return None, None
        return inner, inputs

    def exhaustive(self, first, second, inner, inputs):
        # Independent random inputs first, which part most differences at once
        trial = {node: random_value(f"free:{node}") for node in inputs}
        if not self.same_under(first, second, inner, trial, MASK):
            return False

        # PROOF_AT_ONCE inputs side by side, the others one value at a time
        together, apart = inputs[:PROOF_AT_ONCE], inputs[PROOF_AT_ONCE:]
        size = 1 << len(together)
        full = (1 << size) - 1
        patterns = {}
        for index, node in enumerate(together):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            span = 2 * block
            while span < size:
                pattern |= pattern << span
                span *= 2
            patterns[node] = pattern & full
        for case in range(1 << len(apart)):
            patterns.update({node: full if case >> index & 1 else 0 for index, node in enumerate(apart)})
            if not self.same_under(first, second, inner, patterns, full):
                return False
        return True

    def same_under(self, first, second, inner, inputs, full):
        values = dict(inputs)
        values[0] = 0
        find, left, right = self.find, self.left, self.right
        for node in sorted(inner):
            one, other = find(left[node]), find(right[node])
            value = values[one >> 1] ^ full if one & 1 else values[one >> 1]
            values[node] = value & (values[other >> 1] ^ full if other & 1 else values[other >> 1])
        first, second = find(first), find(second)
        return (values[first >> 1] ^ (full if first & 1 else 0)) == (values[second >> 1] ^ (full if second & 1 else 0))


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S",
                   re.S)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def written(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?|1'b[01]", name):
        return name
    return "\\" + name + " "


def constant_of(net):
    match = re.fullmatch(r"1'b([01])", net)
    return int(match.group(1)) if match else None


class Instance:
    __slots__ = ("master", "name", "token", "pins", "spans", "start", "end", "close", "name_span")

    def __init__(self, master, name, token):
        self.master = master
        self.name = name
        self.token = token
        self.pins = {}
        self.spans = {}


class Netlist:
    """One flat module, with the place of every statement and connection."""

    def __init__(self, path, allow_assign=False):
        self.path = path
        try:
            self.text = Path(path).read_text()
        except OSError as error:
            raise EcoError(f"cannot read {path}: {error}") from None
        self.inputs, self.outputs = [], []
        self.instances = {}
        self.wires = {}
        self.tokens = {}
        self.assigns = {}
        self.allow_assign = allow_assign
        self.modules = 0
        self.end = None
        statement = []
        for match in TOKEN.finditer(self.text):
            token = match.group()
            if token.startswith("//") or token.startswith("/*"):
                continue
            if token == "endmodule":
                self.end = match.start()
                statement = []
                continue
            statement.append((token, match.start(), match.end()))
            if token == ";":
                self.statement(statement)
                statement = []
        if self.modules != 1 or self.end is None:
            raise EcoError(f"{path} is not one flat module")

    def fail(self, message):
        raise EcoError(f"{self.path}: {message}")

    def name(self, token):
        name = plain(token)
        self.tokens.setdefault(name, token)
        return name

    def token(self, name):
        """A net as Verilog text: as the netlist writes it, or escaped if need be."""
        token = self.tokens.get(name)
        if token is None:
            return written(name)
        return token + " " if token.startswith("\\") else token

    def declared(self, words):
        bits, names, index = None, [], 0
        while index < len(words):
            if words[index] == "[":
                high, low = int(words[index + 1]), int(words[index + 3])
                step = 1 if low <= high else -1
                bits = list(range(low, high + step, step))
                index += 5
                continue
            if words[index] != ",":
                names.extend([f"{plain(words[index])}[{bit}]" for bit in bits] if bits else [plain(words[index])])
            index += 1
        return names

    def statement(self, words):
        first = words[0][0]
        texts = [word[0] for word in words[:-1]]
        if first == "module":
            self.modules += 1
        elif first in ("input", "output", "inout"):
            (self.inputs if first == "input" else self.outputs).extend(self.declared(texts[1:]))
        elif first == "wire":
            for name in self.declared(texts[1:]):
                self.wires[name] = (words[0][1], words[-1][2])
        elif first == "assign":
            if not self.allow_assign or len(texts) != 4 or texts[2] != "=":
                self.fail(f"cannot read '{' '.join(texts)}'")
            self.assigns[self.name(texts[1])] = self.connection(texts[3])
        else:
            self.instance(words)

    def instance(self, words):
        if len(words) < 4 or words[2][0] != "(" or words[-2][0] != ")":
            self.fail(f"cannot read the statement at '{' '.join(word[0] for word in words[:6])}'")
        item = Instance(words[0][0], plain(words[1][0]), words[1][0])
        item.name_span = (words[1][1], words[1][2])
        if item.name in self.instances:
            self.fail(f"instance {item.name} stands twice")
        item.start, item.end, item.close = words[0][1], words[-1][2], words[-2][1]
        index, last = 3, len(words) - 2
        while index < last:
            if words[index][0] == ",":
                index += 1
                continue
            if words[index][0] != "." or words[index + 2][0] != "(":
                self.fail(f"instance {item.name}: pins must be named")
            pin = words[index + 1][0]
            depth, close = 0, index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(words[close][0], 0)
                if depth == 0:
                    break
                close += 1
            inside = [word[0] for word in words[index + 3:close]]
            item.spans[pin] = (words[index + 2][2], words[close][1])
            if inside and inside[0] == "{":
                bits = [word for word in inside[1:-1] if word != ","]
                for bit, token in zip(range(len(bits) - 1, -1, -1), bits):
                    item.pins[f"{pin}[{bit}]"] = self.connection(token)
            elif len(inside) == 1:
                item.pins[pin] = self.connection(inside[0])
            elif inside:
                self.fail(f"instance {item.name} pin {pin}: cannot read {' '.join(inside)}")
            index = close + 1
        self.instances[item.name] = item

    def connection(self, token):
        match = re.fullmatch(r"1'[bB]([01])", token)
        if match:
            return f"1'b{match.group(1)}"
        if re.match(r"\d", token):
            self.fail(f"only nets and one-bit constants may connect, not {token}")
        return self.name(token)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

class Design:
    """A netlist on the shared graph: a literal for every net, the next
    state of every register and the enable of every clock gate."""

    def __init__(self, netlist, library, graph, label, aliases=None):
        self.netlist = netlist
        self.graph = graph
        self.label = label
        self.aliases = aliases or {}
        self.types = {}
        self.drivers = {}
        self.loads = {}
        for item in netlist.instances.values():
            cell = library.cell(item.master)
            self.types[item.name] = cell
            for pin, net in item.pins.items():
                if constant_of(net) is not None:
                    continue
                if cell.direction(pin) == "output":
                    if net in self.drivers:
                        raise EcoError(f"{label}: net {net} has two drivers, {self.drivers[net][0]} and {item.name}")
                    self.drivers[net] = (item.name, pin)
                else:
                    self.loads.setdefault(net, []).append((item.name, pin))
        self.input_ports = set(netlist.inputs)
        self.output_ports = set(netlist.outputs)
        for port in self.input_ports & set(self.drivers):
            raise EcoError(f"{label}: input port {port} is driven by {self.drivers[port][0]}")
        self.literals = {}
        self.registers = {}
        self.gates = {}
        self.sources()
        for net in sorted(set(self.drivers) | set(self.loads) | self.output_ports):
            self.literal(net)
        self.sequential()

    def pin_literal(self, item, pin):
        net = item.pins.get(pin)
        if net is None:
            # An open input stays on its cluster's low tie in the layout
            return 0
        value = constant_of(net)
        return value if value is not None else self.literals[net]

    def state(self, name):
        """The first variable of a flip-flop's ff group, by its alias if it
        has one, and the complement."""
        flop = self.types[name].flop
        state = self.graph.variable("state:" + self.aliases.get(name, name)) ^ int(flop.inverted)
        return {flop.state: state, flop.complement: state ^ 1}

    def sources(self):
        graph = self.graph
        for port in self.input_ports:
            self.literals[port] = 0 if port in HELD_LOW else graph.variable("port:" + port)
        for name, item in self.netlist.instances.items():
            cell = self.types[name]
            if cell.kind == "flop":
                values = self.state(name)
                for pin, tree in cell.outputs.items():
                    if pin in item.pins:
                        self.literals[item.pins[pin]] = graph.build(tree, values)
            elif cell.kind in ("gate", "macro"):
                stem = CLONE.sub("", name) if cell.kind == "gate" else name
                for pin, net in item.pins.items():
                    if cell.direction(pin) == "output" and constant_of(net) is None:
                        self.literals[net] = graph.variable(f"{cell.kind}:{stem}/{pin}")
            elif cell.kind == "latch":
                raise EcoError(f"{self.label}: {name} is a latch ({item.master}), which the simulation does not model")

    def literal(self, start):
        stack = [start]
        active = set()
        while stack:
            net = stack[-1]
            if net in self.literals:
                stack.pop()
                continue
            driver = self.drivers.get(net)
            if driver is None:
                raise EcoError(f"{self.label}: net {net} is read by {len(self.loads.get(net, []))} pins "
                               f"but has no driver")
            item = self.netlist.instances[driver[0]]
            cell = self.types[item.name]
            waiting = [net_in for pin, net_in in item.pins.items()
                       if cell.direction(pin) == "input" and net_in not in self.literals
                       and constant_of(net_in) is None]
            if waiting:
                if net in active:
                    raise EcoError(f"{self.label}: combinational loop through {item.name}")
                active.add(net)
                stack.extend(waiting)
                continue
            values = {pin: self.pin_literal(item, pin) for pin in cell.inputs}
            for pin, tree in cell.outputs.items():
                if pin in item.pins and constant_of(item.pins[pin]) is None:
                    self.literals[item.pins[pin]] = self.graph.build(tree, values)
            active.discard(net)
            stack.pop()

    def sequential(self):
        for name, item in self.netlist.instances.items():
            cell = self.types[name]
            if cell.kind == "flop":
                flop = cell.flop
                values = {pin: self.pin_literal(item, pin) for pin in cell.inputs}
                self.registers[name] = SimpleNamespace(
                    next=self.graph.build(flop.next, values) ^ int(flop.inverted),
                    controls={key: self.graph.build(tree, values) for key, tree in flop.controls.items()},
                    clock=item.pins.get(flop.clock[1]),
                    data=item.pins.get("D"),
                    scan_enable=values.get("SE", 0))
            elif cell.kind == "gate":
                if cell.enable_pin is None:
                    raise EcoError(f"{item.master} names no enable pin")
                self.gates[name] = self.pin_literal(item, cell.enable_pin)

    def clock_network(self):
        """Nets and cells between the clock ports and the clock pins."""
        nets, cells = set(), set()
        pending = []
        for name, item in self.netlist.instances.items():
            for pin in self.types[name].clock_pins:
                if pin in item.pins and constant_of(item.pins[pin]) is None:
                    pending.append(item.pins[pin])
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                continue
            item = self.netlist.instances[driver[0]]
            cell = self.types[item.name]
            if cell.kind == "logic":
                cells.add(item.name)
                pending.extend(net_in for pin, net_in in item.pins.items()
                               if cell.direction(pin) == "input" and constant_of(net_in) is None)
            elif cell.kind == "gate":
                cells.add(item.name)
                pending.extend(item.pins[pin] for pin in cell.clock_pins if pin in item.pins)
        return nets, cells


# ----------------------------------------------------------------------------
# Matching
# ----------------------------------------------------------------------------

class Matcher:
    """BASE nets by graph node, joined with PATCHED's as proofs allow."""

    def __init__(self, graph, base, excluded):
        self.graph = graph
        self.by_node = {}
        self.by_value = {}
        for net, literal in base.literals.items():
            if net not in excluded and literal > 1:
                self.by_node.setdefault(literal >> 1, []).append((net, literal & 1))
        for node in self.by_node:
            self.by_value.setdefault(graph.values[node], []).append(node)
        self.verdicts = {EQUAL: 0, APART: 0, LARGE: 0}

    def nets(self, literal):
        literal = self.graph.find(literal)
        return [(net, polarity ^ (literal & 1)) for net, polarity in self.by_node.get(literal >> 1, [])]

    def judge(self, first, second):
        """The graph's verdict. Equal and large cones are joined, the latter
        on their simulated values alone."""
        graph = self.graph
        if graph.find(first) == graph.find(second):
            return EQUAL
        verdict = graph.prove(first, second)
        self.verdicts[verdict] += 1
        if verdict in (EQUAL, LARGE):
            joined = graph.union(first, second)
            if joined:
                high, low = joined
                flip = (low & 1) ^ (high & 1)
                for net, polarity in self.by_node.pop(high >> 1, []):
                    self.by_node.setdefault(low >> 1, []).append((net, polarity ^ flip))
        return verdict

    def sweep(self, patched):
        """Each PATCHED net joined to a BASE net of the same value, in the
        order of the graph, so that later proofs meet early."""
        graph = self.graph
        for node in sorted({graph.find(literal) >> 1 for literal in patched.literals.values()}):
            literal = graph.find(2 * node)
            if literal <= 1 or literal >> 1 in self.by_node:
                continue
            value = graph.value(literal)
            candidates = [2 * other for other in self.by_value.get(value, [])]
            candidates += [2 * other + 1 for other in self.by_value.get(value ^ MASK, [])]
            for candidate in candidates[:3]:
                if self.judge(literal, candidate) != APART:
                    break


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def stem(name):
    return name.rsplit("$_", 1)[0]


def compare(base, patched, matcher):
    """Changed and new registers, or a stop at what the method cannot change."""

    # Registers by name, or by name without the cell ending where that changed
    pairs, new, renamed = {}, [], {}
    unmatched = set(base.registers) - set(patched.registers)
    by_stem = {}
    for name in unmatched:
        by_stem.setdefault(stem(name), []).append(name)
    for name in sorted(patched.registers):
        if name in base.registers:
            pairs[name] = name
        elif len(by_stem.get(stem(name), [])) == 1:
            pairs[name] = renamed[name] = by_stem[stem(name)][0]
            unmatched.discard(renamed[name])
        else:
            new.append(name)
    missing = sorted(name for name in unmatched if not SPARE.match(name))
    if missing:
        raise EcoError(f"{len(missing)} registers of BASE are not in PATCHED, such as {missing[0]}; "
                       f"a removed register is no metal-only change")

    def same(first, second):
        return matcher.judge(first, second) != APART

    changed, verdicts = [], {}
    for name, base_name in sorted(pairs.items()):
        ours, theirs = patched.registers[name], base.registers[base_name]
        for key in set(ours.controls) | set(theirs.controls):
            if key not in ours.controls or key not in theirs.controls or \
                    not same(ours.controls[key], theirs.controls[key]):
                raise EcoError(f"the {key} of register {name} changed, which only a new flip-flop could carry")
        if theirs.scan_enable != 0:
            raise EcoError(f"register {base_name} of BASE has SE on a net that is not 0 in function")
        verdicts[name] = matcher.judge(ours.next, theirs.next)
        if verdicts[name] == APART:
            changed.append(name)

    for port in sorted(patched.output_ports | base.output_ports):
        if STITCHED_PORTS.match(port):
            continue
        if port not in base.literals or port not in patched.literals:
            raise EcoError(f"output port {port} is in one netlist only")
        if not same(patched.literals[port], base.literals[port]):
            raise EcoError(f"output port {port} changed; the method rebuilds register inputs only")

    base_gates = {}
    for name in base.gates:
        base_gates.setdefault(CLONE.sub("", name), []).append(name)
    for name, enable in sorted(patched.gates.items()):
        for base_name in base_gates.get(name, []):
            if not same(enable, base.gates[base_name]):
                raise EcoError(f"the enable of clock gate {base_name} changed; the method rebuilds register "
                               f"inputs only")
    return SimpleNamespace(pairs=pairs, changed=changed, new=new, renamed=renamed, verdicts=verdicts)


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

class Cones:
    """PATCHED's logic behind the targets, cut at what BASE already holds."""

    def __init__(self, base, patched, matcher, excluded, registers):
        self.base = base
        self.patched = patched
        self.matcher = matcher
        self.graph = matcher.graph
        self.excluded = excluded
        self.registers = registers
        self.sources = {}
        self.serves = {}
        self.stops = {}
        self.opened = {}
        self.patches = {}

    def base_net(self, literal):
        """The BASE net to reuse: the true polarity first, then one that no buffer drives."""
        best = None
        for net, inverted in self.matcher.nets(literal):
            driver = self.base.drivers.get(net)
            if net in self.excluded or driver is None or SPARE.match(driver[0]):
                continue
            key = (inverted, self.base.types[driver[0]].passes() is not None, len(net), net)
            if best is None or key < best:
                best = key
        return best

    def source(self, net):
        if net in self.sources:
            return self.sources[net]
        literal = self.graph.find(self.patched.literals[net])
        reuse = self.base_net(literal) if literal > 1 else None
        if literal <= 1:
            found = SimpleNamespace(kind="constant", value=literal)
        elif reuse:
            found = SimpleNamespace(kind="cut", net=reuse[3], inverted=reuse[0])
        elif net in self.patched.input_ports:
            raise EcoError(f"input port {net} feeds the new logic, but BASE has no buffered net of it")
        elif net not in self.patched.drivers:
            raise EcoError(f"PATCHED net {net} has no driver")
        else:
            name, pin = self.patched.drivers[net]
            cell = self.patched.types[name]
            if cell.kind == "flop":
                found = self.register_output(name, pin, literal)
            elif cell.kind == "logic":
                found = SimpleNamespace(kind="gate", instance=name)
            else:
                raise EcoError(f"the new logic reads {name}/{pin} ({cell.kind} {cell.name}), which the method "
                               f"cannot reuse")
        self.sources[net] = found
        return found

    def register_output(self, name, pin, literal):
        if name in self.registers.new:
            return SimpleNamespace(kind="register", register=name, pin=pin, inverted=0)
        base_name = self.registers.pairs[name]
        item = self.base.netlist.instances[base_name]
        cell = self.base.types[base_name]
        values = self.base.state(base_name)
        for base_pin, tree in sorted(cell.outputs.items()):
            value = self.graph.find(self.graph.build(tree, values))
            if value >> 1 != literal >> 1:
                continue
            if item.pins.get(base_pin) is not None:
                raise EcoError(f"BASE net {item.pins[base_pin]} of {base_name}/{base_pin} was not taken as a "
                               f"cut point")
            return SimpleNamespace(kind="open", register=base_name, pin=base_pin, inverted=(value ^ literal) & 1)
        raise EcoError(f"register {base_name} of BASE gives no output equal to {name}/{pin}")

    def inputs_of(self, name):
        item = self.patched.netlist.instances[name]
        cell = self.patched.types[name]
        return [net for pin, net in item.pins.items() if cell.direction(pin) == "input" and constant_of(net) is None]

    def gather(self, start):
        """The PATCHED gates behind a net and the nets at which they stop."""
        pending, seen, gates, stops = [start], set(), set(), set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            found = self.source(net)
            if found.kind == "gate":
                gates.add(found.instance)
                pending.extend(self.inputs_of(found.instance))
            else:
                stops.add(net)
        return gates, stops

    def depth(self, start):
        """Gates on the longest path from the cut to a gathered net."""
        depths = {}
        pending = [start]
        while pending:
            net = pending[-1]
            found = self.sources[net]
            if net in depths or found.kind != "gate":
                depths.setdefault(net, 0)
                pending.pop()
                continue
            inputs = self.inputs_of(found.instance)
            waiting = [net_in for net_in in inputs if net_in not in depths]
            if waiting:
                pending.extend(waiting)
                continue
            depths[net] = 1 + max((depths[net_in] for net_in in inputs), default=0)
            pending.pop()
        return depths[start]

    def walk(self, target, start):
        gates, stops = self.gather(start)
        for name in gates:
            self.serves.setdefault(name, set()).add(target)

        # An open output of a BASE register takes a new net
        for net in stops:
            found = self.sources[net]
            if found.kind == "open":
                self.opened[(found.register, found.pin)] = None
        self.stops[target] = stops

    def whole_cone(self, start):
        """Every net of PATCHED's logic behind a net, uncut."""
        nets, pending = set(), [start]
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = self.patched.drivers.get(net)
            if driver and self.patched.types[driver[0]].kind == "logic":
                pending.extend(self.inputs_of(driver[0]))
        return nets

    def patch(self, name):
        """The cheapest net n of the new cone for which new D = released D op n
        holds in simulation and in a local proof, or None."""
        released = self.base.registers[self.registers.pairs[name]].data
        driver = self.base.drivers.get(released)
        if driver is None or released in self.excluded or SPARE.match(driver[0]):
            return None
        data = self.patched.registers[name].data
        graph = self.graph
        old, new = graph.find(self.base.literals[released]), graph.find(self.patched.literals[data])
        old_value, new_value = graph.value(old), graph.value(new)

        # Signatures first, each net and its complement
        candidates = []
        for net in sorted(self.whole_cone(data) - {data}):
            literal = graph.find(self.patched.literals[net])
            if literal <= 1:
                continue
            for inverted in (0, 1):
                value = graph.value(literal ^ inverted)
                for order, (_, _, operation) in enumerate(FORMS):
                    if operation(old_value, value) != new_value:
                        continue
                    try:
                        gates, _ = self.gather(net)
                    except EcoError:
                        continue
                    candidates.append((len(gates), self.depth(net), order, net, inverted))

        # The first that proves, smallest cone first
        for gates, depth, order, net, inverted in sorted(candidates):
            form, kind, _ = FORMS[order]
            literal = graph.find(self.patched.literals[net]) ^ inverted
            combined = graph.build((kind, (("v", "released"), ("v", "net"))), {"released": old, "net": literal})
            if graph.prove(combined, new) == EQUAL:
                return SimpleNamespace(form=form, kind=kind, net=net, inverted=inverted, released=released,
                                       gates=gates, depth=depth, tried=len(candidates))
        return None

    def module(self, targets):
        """All cones as one module of assignments, the cut points its inputs."""
        inputs, names, body = {}, {}, []

        def name_of(net):
            if net not in names:
                names[net] = f"n_{len(names)}"
            return names[net]

        stopped = set().union(*self.stops.values())
        for net in sorted(stopped):
            found = self.sources[net]
            if found.kind == "constant":
                body.append(f"  assign {name_of(net)} = 1'b{found.value};")
                continue
            key = (found.kind, found.net) if found.kind == "cut" else (found.kind, found.register, found.pin)
            inputs.setdefault(key, f"cut_{len(inputs)}")
            body.append(f"  assign {name_of(net)} = {'~' if found.inverted else ''}{inputs[key]};")
        for name in sorted(self.serves):
            item = self.patched.netlist.instances[name]
            cell = self.patched.types[name]
            pins = {pin: "1'b0" for pin in cell.inputs}
            pins.update({pin: net if constant_of(net) is not None else name_of(net)
                         for pin, net in item.pins.items() if cell.direction(pin) == "input"})
            for pin, tree in sorted(cell.outputs.items()):
                found = self.sources.get(item.pins.get(pin))
                if found is not None and found.kind == "gate":
                    body.append(f"  assign {name_of(item.pins[pin])} = {verilog(tree, pins)};")
        outputs = {}
        for index, (target, net) in enumerate(targets):
            outputs[target] = f"target_{index}"
            value = name_of(net)
            patch = self.patches.get(target)
            if patch:
                released = inputs.setdefault(("cut", patch.released), f"cut_{len(inputs)}")
                value = verilog((patch.kind, (("v", "released"), ("v", "net"))),
                                {"released": released, "net": ("~" if patch.inverted else "") + value})
            body.append(f"  assign target_{index} = {value};")
        ports = list(inputs.values()) + list(outputs.values())
        lines = [f"module eco_cone ({', '.join(ports)});"]
        lines += [f"  input {name};" for name in inputs.values()]
        lines += [f"  output {name};" for name in outputs.values()]
        lines += [f"  wire {name};" for name in names.values()]
        lines += body + ["endmodule"]
        return "\n".join(lines) + "\n", {port: key for key, port in inputs.items()}, outputs


def synthesize_cones(work, text, command):
    folder = work / "cone"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / CONE_SOURCE).write_text(text)
    mapped = folder / CONE_NETLIST
    if mapped.exists():
        mapped.unlink()
    start = time.time()
    with (folder / "synthesis.log").open("w") as handle:
        status = subprocess.run(shlex.split(command), cwd=folder, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not mapped.is_file():
        tail = (folder / "synthesis.log").read_text().splitlines()[-10:]
        raise EcoError(f"synthesis of the cones ended with status {status}, log {folder / 'synthesis.log'}:\n"
                       + "\n".join(tail))
    return Netlist(mapped, allow_assign=True), time.time() - start


# ----------------------------------------------------------------------------
# ECO cells
# ----------------------------------------------------------------------------

class Names:
    def __init__(self, base):
        self.taken = set(base.netlist.instances) | set(base.literals) | set(base.netlist.wires)
        self.count = 0
        self.wires = []

    def fresh(self, kind):
        while True:
            self.count += 1
            name = f"{PREFIX}{kind}_{self.count}"
            if name not in self.taken:
                self.taken.add(name)
                return name

    def net(self):
        name = self.fresh("net")
        self.wires.append(name)
        return name


def spares(base):
    """Free spares by master, and the spare kind of each master."""
    free, kinds = {}, {}
    for name, item in base.netlist.instances.items():
        match = SPARE.match(name)
        if not match or match.group(3).startswith("tie"):
            continue
        kinds[item.master] = match.group(3)
        if all(item.pins.get(pin) is None for pin in base.types[name].outputs):
            free[item.master] = free.get(item.master, 0) + 1
    return free, kinds


def map_cells(mapped, input_keys, outputs, library, kinds, names, register_nets, opened):
    """The mapped cells on BASE and new nets, and the net of each target."""
    constants = {}
    for item in mapped.instances.values():
        cell = library.cell(item.master)
        if cell.constant() is not None:
            for net in item.pins.values():
                constants[net] = f"1'b{cell.constant()}"
        elif item.master not in kinds or cell.kind != "logic":
            raise EcoError(f"synthesis used {item.master}, which is no spare function of BASE")

    nets = {}

    def resolve(name):
        seen = set()
        while name in mapped.assigns:
            if name in seen:
                raise EcoError(f"the mapped cones assign {name} in a loop")
            seen.add(name)
            name = mapped.assigns[name]
        if name in constants:
            return constants[name]
        if constant_of(name) is not None:
            return name
        if name in input_keys:
            key = input_keys[name]
            return {"cut": lambda: key[1], "open": lambda: opened[(key[1], key[2])],
                    "register": lambda: register_nets[key[1]]}[key[0]]()
        if name not in nets:
            nets[name] = names.net()
        return nets[name]

    targets = {target: resolve(port) for target, port in outputs.items()}
    cells = []
    for name in sorted(mapped.instances, key=lambda text: (len(text), text)):
        item = mapped.instances[name]
        if library.cell(item.master).constant() is None:
            cells.append((names.fresh(kinds[item.master]), item.master,
                          {pin: resolve(net) for pin, net in item.pins.items()}))
    return cells, targets


def new_register_clock(patched, name):
    """The clock port behind a new register's clock pin, through buffers only."""
    net = patched.registers[name].clock
    inverted = 0
    while net not in patched.input_ports:
        driver = patched.drivers.get(net)
        if driver is None:
            raise EcoError(f"the clock of new register {name} has no driver")
        cell = patched.types[driver[0]]
        if cell.kind == "gate":
            raise EcoError(f"new register {name} is clocked by the gated clock of {driver[0]}; a spare "
                           f"flip-flop takes a free-running clock only")
        if cell.passes() is None:
            raise EcoError(f"the clock of new register {name} passes through {driver[0]} ({cell.name})")
        inverted ^= cell.passes()
        item = patched.netlist.instances[driver[0]]
        net = next(net_in for pin, net_in in item.pins.items() if cell.direction(pin) == "input")
    if inverted:
        raise EcoError(f"new register {name} is clocked on the falling edge of {net}")
    return net


def sweep(base, load_change, clock_cells):
    """BASE gates left driving nothing, removed until none is left."""
    loads = {net: len(pins) for net, pins in base.loads.items()}
    for port in base.output_ports:
        loads[port] = loads.get(port, 0) + 1
    for net, delta in load_change.items():
        loads[net] = loads.get(net, 0) + delta
    removed, gone = [], set()
    pending = [net for net, delta in load_change.items() if delta < 0]
    while pending:
        net = pending.pop()
        if loads.get(net, 0) > 0 or net not in base.drivers:
            continue
        name = base.drivers[net][0]
        cell = base.types[name]
        if name in gone or cell.kind != "logic" or cell.constant() is not None or SPARE.match(name) \
                or name in clock_cells:
            continue
        item = base.netlist.instances[name]
        if any(loads.get(item.pins[pin], 0) > 0 for pin in cell.outputs if pin in item.pins):
            continue
        gone.add(name)
        removed.append(name)
        for pin, net_in in item.pins.items():
            if cell.direction(pin) == "input" and constant_of(net_in) is None:
                loads[net_in] -= 1
                pending.append(net_in)
    dead = {net for name in gone for net in base.netlist.instances[name].pins.values()
            if constant_of(net) is None and loads.get(net, 0) == 0
            and (net not in base.drivers or base.drivers[net][0] in gone)}
    return removed, dead


# ----------------------------------------------------------------------------
# ECO netlist
# ----------------------------------------------------------------------------

def instance_text(master, name, pins):
    return f" {master} {written(name)} (" + ",\n    ".join(f".{pin}({net})" for pin, net in sorted(pins.items())) \
        + ");\n"


def line_span(text, start, end):
    return text.rfind("\n", 0, start) + 1, text.find("\n", end) + 1


def edit_text(text, edits, path):
    """The text with each (start, stop, replacement) made, written to path."""
    pieces, position = [], 0
    for start, stop, replacement in sorted(edits, key=lambda edit: (edit[0], edit[1])):
        if start < position:
            raise EcoError(f"two edits of {path} overlap")
        pieces += [text[position:start], replacement]
        position = stop
    pieces.append(text[position:])
    Path(path).write_text("".join(pieces))


def write_eco(base, eco, path):
    """BASE's text with the changes."""
    netlist = base.netlist
    text = netlist.text
    token = netlist.token
    edits = []
    for (name, pin), net in sorted(eco.connects.items()):
        item = netlist.instances[name]
        if pin in item.spans:
            edits.append((*item.spans[pin], token(net)))
        else:
            edits.append((item.close, item.close, f",\n    .{pin}({token(net)})"))
    for name in eco.removed:
        item = netlist.instances[name]
        edits.append((*line_span(text, item.start, item.end), ""))
    for net in eco.dead & set(netlist.wires):
        edits.append((*line_span(text, *netlist.wires[net]), ""))
    insert = line_span(text, *max(netlist.wires.values(), key=lambda span: span[1]))[1]
    edits.append((insert, insert, "".join(f" wire {name};\n" for name in eco.wires)))
    body = [instance_text(master, name, {pin: token(net) for pin, net in pins.items()})
            for name, master, pins in eco.cells + eco.registers]
    edits.append((netlist.end, netlist.end, "".join(body)))
    edit_text(text, edits, path)


# ----------------------------------------------------------------------------
# Proof copy
# ----------------------------------------------------------------------------

def clone_merges(design):
    """Each cloned clock gate with the original it repeats, once the graph
    shows the same enable, test enable and clock on both."""
    merges = []
    for name, item in design.netlist.instances.items():
        if design.types[name].kind != "gate" or CLONE.sub("", name) == name:
            continue
        original = design.netlist.instances.get(CLONE.sub("", name))
        if original is None or design.types[original.name].kind != "gate":
            raise EcoError(f"{design.label}: clock gate {name} has no original clock gate {CLONE.sub('', name)}")
        for pin in design.types[name].inputs:
            if design.graph.find(design.pin_literal(item, pin)) != \
                    design.graph.find(design.pin_literal(original, pin)):
                raise EcoError(f"{design.label}: clock gate {name} differs from {original.name} at {pin}")
        merges.append((name, original.name, list(design.types[name].outputs)))
    return merges


def write_proof_copy(design, library, path, carried=None):
    """The netlist as the equivalence checker can pair it. The checker finds
    no partner for a register behind a cloned clock gate, so each clone is
    merged into its original. A spare flip-flop in carried takes back the
    name of the register it carries, because the checker pairs it by name
    only. An open scan pin of a flip-flop is written on 1'b0, on which the
    layout ties it. The copy is read back and must keep every register
    input, register clock and output port by structure."""
    netlist = design.netlist
    token = netlist.token
    carried = carried or {}
    edits = []

    # Clock gates
    merges = clone_merges(design)
    for clone, original, outputs in merges:
        item = netlist.instances[clone]
        edits.append((*line_span(netlist.text, item.start, item.end), ""))
        for pin in outputs:
            net = item.pins.get(pin)
            if net in design.output_ports:
                raise EcoError(f"{design.label}: clone {clone} drives output port {net}")
            target = netlist.instances[original].pins.get(pin)
            for load, load_pin in design.loads.get(net, []) if net else []:
                spans = netlist.instances[load].spans
                if target is None:
                    raise EcoError(f"{design.label}: clone {clone} drives {net}, but {original}/{pin} is open")
                if load_pin not in spans:
                    raise EcoError(f"{design.label}: {load}/{load_pin} reads clone {clone} within a bus")
                edits.append((*spans[load_pin], token(target)))

    # Spare flip-flops
    for spare, register in sorted(carried.items()):
        if spare not in design.types or design.types[spare].kind != "flop":
            raise EcoError(f"{design.label}: {spare} is no flip-flop of the netlist")
        if register in netlist.instances or register in netlist.wires or register in design.literals:
            raise EcoError(f"{design.label}: {spare} cannot take the name {register}, which the netlist holds")
        edits.append((*netlist.instances[spare].name_span, written(register)))

    # Open scan pins
    tied = 0
    for name, item in netlist.instances.items():
        cell = design.types[name]
        if cell.kind != "flop":
            continue
        for pin, value in SCAN_PINS.items():
            if pin not in cell.inputs or pin in item.pins:
                continue
            tied += 1
            if pin in item.spans:
                edits.append((*item.spans[pin], value))
            else:
                edits.append((item.close, item.close, f",\n    .{pin}({value})"))

    # Read back
    path.parent.mkdir(parents=True, exist_ok=True)
    unchecked = path.with_name(path.name + ".unchecked")
    edit_text(netlist.text, edits, unchecked)
    copy = Design(Netlist(unchecked), library, design.graph, "proof copy",
                  {register: spare for spare, register in carried.items()})
    find = design.graph.find

    def clock(which, register):
        return find(which.literals[register.clock]) if register.clock else None

    clones = [name for name, cell in copy.types.items() if cell.kind == "gate" and CLONE.sub("", name) != name]
    if clones:
        raise EcoError(f"the proof copy still holds {len(clones)} cloned clock gates, such as {clones[0]}")
    if set(copy.registers) != {carried.get(name, name) for name in design.registers}:
        raise EcoError("the proof copy does not hold the registers of its netlist")
    for name, register in design.registers.items():
        other = copy.registers[carried.get(name, name)]
        if find(other.next) != find(register.next) or \
                {key: find(value) for key, value in other.controls.items()} != \
                {key: find(value) for key, value in register.controls.items()} or \
                clock(copy, other) != clock(design, register):
            raise EcoError(f"register {name} changed in the proof copy")
    for port in design.output_ports:
        if find(copy.literals[port]) != find(design.literals[port]):
            raise EcoError(f"output port {port} changed in the proof copy")
    unchecked.replace(path)
    return len(merges), tied


def check_changes(base_path, eco_path, expected):
    """The change list that the layout stage reads, against the intended one."""
    try:
        found = netlist_changes.changes(netlist_changes.read_netlist(base_path),
                                        netlist_changes.read_netlist(eco_path))
    except netlist_changes.NetlistError as error:
        raise EcoError(f"the ECO netlist cannot be read as a change of BASE: {error}") from None
    keys = {(line[0], line[1], line[2]) if line[0] == "connect" else (line[0], line[1]) for line in found}
    if keys != expected:
        raise EcoError(f"the ECO netlist does not make exactly the intended changes: more "
                       f"{sorted(keys - expected)[:3]}, fewer {sorted(expected - keys)[:3]}")
    return found


def self_check(eco_design, patched, matcher, pairs):
    """Every register input and output port of the ECO netlist against PATCHED."""
    graph = matcher.graph
    counts = {"structure": 0, EQUAL: 0, LARGE: 0}
    failed = []

    def judge(label, ours, theirs):
        if graph.find(ours) == graph.find(theirs):
            counts["structure"] += 1
            return
        verdict = graph.prove(ours, theirs)
        if verdict == APART:
            failed.append(label)
        else:
            counts[verdict] += 1

    for name, register in patched.registers.items():
        base_name = pairs.get(name, name)
        if base_name not in eco_design.registers:
            failed.append(f"register {name} missing")
        else:
            judge(name, eco_design.registers[base_name].next, register.next)
    for port in patched.output_ports:
        if not STITCHED_PORTS.match(port):
            judge(port, eco_design.literals[port], patched.literals[port])
    if failed:
        raise EcoError(f"the ECO netlist differs from PATCHED at {len(failed)} points, such as {failed[:3]}")
    return counts


# ----------------------------------------------------------------------------
# Table and report
# ----------------------------------------------------------------------------

def cell_drivers(eco, library):
    drivers = {}
    for cell in eco.cells:
        for pin in library.cell(cell[1]).outputs:
            drivers[cell[2][pin]] = cell
    return drivers


def trace_cells(eco, library):
    """For each new cell the registers it reaches and the cut points it reads."""
    drivers = cell_drivers(eco, library)
    serves, reads = {}, {}
    for target, net in eco.targets.items():
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen or current not in drivers:
                continue
            seen.add(current)
            name, master, pins = drivers[current]
            serves.setdefault(name, set()).add(target)
            for pin in library.cell(master).inputs:
                if pins[pin] in drivers:
                    pending.append(pins[pin])
                elif constant_of(pins[pin]) is None:
                    reads.setdefault(name, set()).add(pins[pin])
    return serves, reads


def stages(eco, library, start, end):
    """New cells on the longest path from one net to another, None if none joins them."""
    drivers = cell_drivers(eco, library)
    counts = {start: 0}

    def count(net):
        if net not in counts:
            counts[net] = None
            if net in drivers:
                _, master, pins = drivers[net]
                found = [count(pins[pin]) for pin in library.cell(master).inputs]
                found = [value for value in found if value is not None]
                counts[net] = 1 + max(found) if found else None
        return counts[net]

    return count(end)


def write_table(path, eco, library, serves, reads):
    lines = ["cell\tmaster\tfunction\tinputs\toutput\tregisters\tcut_points"]
    for name, master, pins in eco.cells:
        cell = library.cell(master)
        output = next(iter(cell.outputs))
        function = f"{output} = {verilog(cell.outputs[output], {pin: pin for pin in cell.inputs})}"
        lines.append("\t".join([
            name, master, function, " ".join(f"{pin}={pins[pin]}" for pin in sorted(cell.inputs)),
            f"{output}={pins[output]}", " ".join(sorted(serves.get(name, ()))) or "-",
            " ".join(sorted(reads.get(name, ()))) or "-"]))
    for name, master, pins in eco.registers:
        inputs = " ".join(f"{pin}={pins[pin]}" for pin in ("CLK", "D"))
        lines.append("\t".join([name, master, "QN = !D at CLK", inputs, f"QN={pins.get('QN', '-')}", name, "-"]))
    Path(path).write_text("\n".join(lines) + "\n")


def describe(found):
    invert = "~" if getattr(found, "inverted", 0) else ""
    if found.kind == "cut":
        return invert + found.net
    if found.kind == "constant":
        return f"1'b{found.value}"
    return f"{invert}{found.register}/{found.pin}"


def report_text(facts):
    arguments, registers, eco, cones = facts.arguments, facts.registers, facts.eco, facts.cones
    lines = []

    def section(title, sentence):
        lines.extend(["", title, "=" * len(title), "", sentence, ""])

    title = "ECO derivation"
    lines += ["=" * len(title), title, "=" * len(title), "",
              f"BASE is ``{arguments.base}`` ({facts.base_cells} cells) and PATCHED is ``{arguments.patched}`` "
              f"({facts.patched_cells} cells). The ECO netlist ``{arguments.output}`` was derived in "
              f"{facts.elapsed:.0f} s, of which synthesis of the cones took {facts.synthesis_time:.1f} s."]

    section("1 Registers", "Table 1 lists the registers that take a new input and the form of each. A changed "
                           "register is patched where a patch form proves (section 2) and takes its whole cone "
                           "otherwise. The cells are the spare cells behind the register's new D, so a cell that "
                           "several cones share counts in each of them. The cut points of a patched register "
                           "include its released D net.")
    rows = []
    for name in registers.changed + registers.new:
        change = "new" if name in registers.new else "changed"
        if name in registers.renamed:
            change += f", BASE name {registers.renamed[name]}"
        patch = cones.patches.get(name)
        form = f"patch, {patch.form}" if patch else "whole cone"
        cells = sum(1 for served in facts.serves.values() if name in served)
        cut_points = len(cones.stops[name]) + (1 if patch else 0)
        rows.append([name, change, form, str(cells), str(cut_points), eco.targets[name]])
    lines += simple_table(["register", "change", "form", "cells", "cut points", "D net"], rows)

    section("2 Patch forms", "A patched register keeps its released D logic, and its new D is the released D net "
                             "combined by one OR, AND or XOR with a net n of PATCHED's cone of the new D. The "
                             "candidates are the nets of that cone and their complements for which the new D "
                             "equals the released D OR n, AND n or XOR n over the random patterns. Of these, the "
                             "one whose own cone (cut as in section 3) has the fewest gates and then the smallest "
                             "depth is taken once a local proof shows the equality, and a candidate that does not "
                             "prove is passed over.")
    patched = [name for name in registers.changed if name in cones.patches]
    if patched:
        lines += ["Table 2 gives the patch of each patched register. The gates and depth are those of the cone "
                  "of n in PATCHED, and the candidates are the nets that passed the signatures. The stages are "
                  "the spare cells on the longest path from the released D net to the new D.", ""]
        rows = []
        for name in patched:
            patch = cones.patches[name]
            rows.append([name, patch.form, patch.released, ("~" if patch.inverted else "") + patch.net,
                         str(patch.gates), str(patch.depth), str(patch.tried),
                         str(stages(eco, facts.library, patch.released, eco.targets[name]))])
        lines += simple_table(["register", "form", "released D", "n in PATCHED", "gates", "depth", "candidates",
                               "stages"], rows)
    whole = [name for name in registers.changed if name not in cones.patches]
    if whole:
        lines += ["", f"No patch form proved for {', '.join(whole)}, which "
                      f"{'takes its' if len(whole) == 1 else 'take their'} whole cone."]

    section("3 Cut points", "Table 3 gives the PATCHED net at which each cone stops and what the ECO netlist "
                            "uses there: a BASE net (~ for its complement), a constant or a register output.")
    rows = [[net, cones.sources[net].kind, describe(cones.sources[net])]
            for net in sorted(set().union(*cones.stops.values()))]
    lines += simple_table(["PATCHED net", "kind", "ECO netlist"], rows)

    section("4 Cells", "The cones were mapped onto the spare functions alone. Table 4 gives the cells used "
                       "against the free spares of BASE.")
    used = {}
    for _, master, _ in eco.cells + eco.registers:
        used[master] = used.get(master, 0) + 1
    lines += simple_table(["master", "spare kind", "used", "free"],
                          [[master, facts.kinds[master], str(used.get(master, 0)), str(facts.free.get(master, 0))]
                           for master in sorted(facts.kinds)])
    lines += ["", "Table 5 lists every new cell with its output net and the registers it serves.", ""]
    rows = []
    for name, master, pins in eco.cells + eco.registers:
        output = next(pin for pin in facts.library.cell(master).outputs)
        served = sorted(facts.serves.get(name, ())) if (name, master, pins) in eco.cells else [name]
        rows.append([name, master, pins.get(output, "-"), " ".join(served)])
    lines += simple_table(["cell", "master", "output", "registers"], rows)
    if eco.removed:
        lines += ["", f"Table 6 lists the {len(eco.removed)} BASE cells that drove nothing after the change "
                      f"and were swept, with {len(eco.dead)} nets.", ""]
        lines += simple_table(["swept cell", "master"],
                              [[name, facts.masters[name]] for name in eco.removed])
    else:
        lines += ["", "No BASE cell was left driving nothing."]

    counts = {}
    for line in facts.change_lines:
        counts[line[0]] = counts.get(line[0], 0) + 1
    verdicts = facts.verdicts
    simulated = sum(1 for verdict in registers.verdicts.values() if verdict == LARGE)
    checked = facts.checked
    section("5 Checks", "The change list of the ECO netlist against BASE holds exactly the intended changes: "
                        + ", ".join(f"{count} {action}" for action, count in sorted(counts.items())) + ".")
    ports = (f"Every register input and output port of the ECO netlist was compared with PATCHED: "
             f"{checked['structure']} are equal by structure, {checked[EQUAL]} by local proof and "
             f"{checked[LARGE]} by simulation alone.")
    if arguments.proof_output:
        ports += (f" The formal proof against the RTL is a separate step, on the proof copy "
                  f"``{arguments.proof_output}``, in which {facts.merges} cloned clock gates are merged into "
                  f"their originals.")
    lines += [f"PATCHED was compared with BASE on one graph, with {verdicts[EQUAL]} local proofs of equality "
              f"and {verdicts[APART]} of difference. {verdicts[LARGE]} equalities, {simulated} of them register "
              f"inputs, rest on simulation over {WIDTH} random patterns alone, because their cones were too "
              f"large to prove.", "", ports]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO netlist of a patched synthesis on BASE's spares.")
    parser.add_argument("--base", required=True, type=Path, help="flat netlist of the routed database")
    parser.add_argument("--patched", required=True, type=Path, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path, help="Liberty files of every cell used")
    parser.add_argument("--work", required=True, type=Path, help="folder for the cones, table and report")
    parser.add_argument("--output", required=True, type=Path, help="the ECO netlist")
    parser.add_argument("--proof-output", type=Path,
                        help="copy for the equivalence proof, new scan pins on 1'b0 and cloned clock gates merged")
    arguments = parser.parse_args()

    # SYNTHESIS_COMMAND maps eco_cone.sv in the folder where it runs onto the
    # spare functions alone and writes eco_cone_mapped.v there
    command = os.environ.get("SYNTHESIS_COMMAND", "")
    if not command:
        fail("SYNTHESIS_COMMAND is not set")
    try:
        derive(arguments, command)
    except EcoError as error:
        fail(str(error))


def derive(arguments, command):
    started = time.time()
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    for path in (arguments.base, arguments.patched):
        if not path.is_file():
            raise EcoError(f"missing {path}")

    # Simulation
    library = Library(arguments.liberty)
    graph = Graph()
    base = Design(Netlist(arguments.base), library, graph, "BASE")
    patched = Design(Netlist(arguments.patched), library, graph, "PATCHED")
    log(f"BASE {len(base.netlist.instances)} cells, PATCHED {len(patched.netlist.instances)} cells, "
        f"{len(graph.left)} graph nodes, {time.time() - started:.0f} s")

    # Matching
    clock_nets, clock_cells = base.clock_network()
    ties = {net for net, (name, _) in base.drivers.items() if base.types[name].constant() is not None}
    excluded = base.input_ports | base.output_ports | clock_nets | ties
    matcher = Matcher(graph, base, excluded)
    matcher.sweep(patched)
    registers = compare(base, patched, matcher)
    verdicts = dict(matcher.verdicts)
    log(f"PATCHED against BASE: {verdicts[EQUAL]} nets proved equal, {verdicts[LARGE]} equal in simulation "
        f"alone; {len(registers.changed)} changed registers, {len(registers.new)} new")
    if not registers.changed and not registers.new:
        raise EcoError("PATCHED changes no register of BASE")

    # Spare flip-flops
    free, kinds = spares(base)
    flops = [master for master in kinds if library.cell(master).kind == "flop"]
    if len(flops) != 1:
        raise EcoError(f"BASE has {len(flops)} kinds of spare flip-flop, not one")
    flop = library.cell(flops[0])
    for name in registers.new:
        cell = patched.types[name]
        if cell.flop.controls or cell.flop.inverted != flop.flop.inverted or \
                any(flop.outputs.get(pin) != tree for pin, tree in cell.outputs.items()):
            raise EcoError(f"new register {name} is a {cell.name}, for which the spare {flop.name} cannot stand")
    clocks = {name: new_register_clock(patched, name) for name in registers.new}

    # Cones
    cones = Cones(base, patched, matcher, excluded, registers)
    targets = []
    for name in registers.changed + registers.new:
        data = patched.registers[name].data
        if data is None:
            raise EcoError(f"register {name} of PATCHED has no D")
        patch = cones.patch(name) if name in registers.changed else None
        if patch:
            cones.patches[name] = patch
            data = patch.net
            log(f"{name}: {patch.form} of its released D and {'~' if patch.inverted else ''}{data}, "
                f"{patch.gates} gates, depth {patch.depth}")
        elif name in registers.changed:
            log(f"{name}: no patch form proved, whole cone")
        cones.walk(name, data)
        targets.append((name, data))
    text, input_keys, outputs = cones.module(targets)
    mapped, synthesis_time = synthesize_cones(work, text, command)

    # ECO cells and connections
    names = Names(base)
    register_nets = {name: names.net() for name in registers.new}
    opened = {key: names.net() for key in cones.opened}
    cells, eco_targets = map_cells(mapped, input_keys, outputs, library, kinds, names, register_nets, opened)
    eco = SimpleNamespace(cells=cells, targets=eco_targets, registers=[], connects={}, wires=names.wires)
    load_change = {}

    def load(net, delta):
        if constant_of(net) is None:
            load_change[net] = load_change.get(net, 0) + delta

    for name in registers.changed:
        base_name = registers.pairs[name]
        eco.connects[(base_name, "D")] = eco.targets[name]
        load(base.registers[base_name].data, -1)
        load(eco.targets[name], 1)
    eco.connects.update(opened)
    for name, master, pins in eco.cells:
        for pin, net in pins.items():
            if library.cell(master).direction(pin) == "input":
                load(net, 1)
    for name in registers.new:
        load(clocks[name], 1)
        load(eco.targets[name], 1)
    for name in registers.new:
        pins = {"CLK": clocks[name], "D": eco.targets[name]}
        if load_change.get(register_nets[name], 0):
            pins["QN"] = register_nets[name]
        else:
            eco.wires.remove(register_nets[name])
        eco.registers.append((name, flop.name, pins))
    used = {}
    for _, master, _ in eco.cells + eco.registers:
        used[master] = used.get(master, 0) + 1
    for master, count in sorted(used.items()):
        if count > free.get(master, 0):
            raise EcoError(f"the ECO needs {count} {master} cells, BASE has {free.get(master, 0)} free spares")
    eco.removed, eco.dead = sweep(base, load_change, clock_cells)

    # ECO netlist and its checks, under temporary names until they pass
    output = arguments.output.with_name(arguments.output.name + ".unchecked")
    write_eco(base, eco, output)
    instances = base.netlist.instances
    expected = {("add", netlist_changes.database_name(written(name).strip()))
                for name, _, _ in eco.cells + eco.registers}
    expected |= {("connect", netlist_changes.database_name(instances[name].token), pin) for name, pin in eco.connects}
    expected |= {("remove", netlist_changes.database_name(instances[name].token)) for name in eco.removed}
    change_lines = check_changes(arguments.base, output, expected)
    eco_design = Design(Netlist(output), library, graph, "ECO")
    checked = self_check(eco_design, patched, matcher, registers.pairs)
    merges = write_proof_copy(eco_design, library, arguments.proof_output)[0] if arguments.proof_output else 0
    output.replace(arguments.output)

    # Table and report
    serves, reads = trace_cells(eco, library)
    write_table(work / "eco_cells.tsv", eco, library, serves, reads)
    facts = SimpleNamespace(
        arguments=arguments, registers=registers, eco=eco, cones=cones, library=library, serves=serves,
        free=free, kinds=kinds, masters={name: instances[name].master for name in eco.removed},
        change_lines=change_lines, verdicts=verdicts, checked=checked, merges=merges, synthesis_time=synthesis_time,
        base_cells=len(instances), patched_cells=len(patched.netlist.instances), elapsed=time.time() - started)
    (work / "derivation.rst").write_text(report_text(facts))
    log(f"{len(eco.cells)} cells on spares, {len(eco.registers)} new registers, {len(registers.changed)} inputs "
        f"moved, {len(eco.removed)} cells swept; self-check {checked['structure']} points equal by structure, "
        f"{checked[EQUAL]} by proof, {checked[LARGE]} by simulation alone; {time.time() - started:.0f} s")
    log(f"wrote {arguments.output}, {work / 'eco_cells.tsv'} and {work / 'derivation.rst'}")


if __name__ == "__main__":
    main()
