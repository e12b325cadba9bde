#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py: shift simulation of the stitched or routed netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
SPARE = "spare_"
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1",
                "tri"}


def fail(message):
    print(f"FAIL scan_shift: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.alias = {}
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
        tokens = TOKEN.findall(text)
        modules = [index for index, token in enumerate(tokens) if token == "module"]
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, not one flat module")
        self.parse(tokens)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def parse(self, tokens):
        statement = []
        for token in tokens:
            if token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)

    # A whole net, a bit of a bus or a constant; anything else is no chain net
    def net_name(self, words):
        if len(words) == 1:
            return plain(words[0])
        if len(words) == 4 and words[1] == "[" and words[3] == "]" and words[2].isdigit():
            return f"{plain(words[0])}[{words[2]}]"
        return None

    def statement(self, words):
        if not words or words[0] in DECLARATIONS:
            return
        if words[0] == "assign":
            equal = words.index("=")
            left = self.net_name(words[1:equal])
            right = self.net_name(words[equal + 1:])
            if left is None or right is None:
                fail(f"assign statement not understood: {' '.join(words)}")
            left, right = self.find(left), self.find(right)
            if left != right:
                self.alias[right] = left
            return
        if len(words) < 3 or words[2] != "(":
            fail(f"statement not understood: {' '.join(words[:8])}")
        cell, instance = words[0], plain(words[1])
        self.cells[instance] = cell
        connections = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                fail(f"connection of {instance} not understood")
            pin = words[index + 1]
            depth = 1
            end = index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
            connections[pin] = self.net_name(words[index + 3:end - 1]) if end - 1 > index + 3 else None
            index = end
        self.pins[instance] = connections

    def index_loads(self):
        for instance, connections in self.pins.items():
            for pin, net in connections.items():
                if net is not None:
                    self.loads.setdefault(self.find(net), []).append((instance, pin))


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Scan inputs and outputs behind buffers
def shift_loads(netlist, net, inverted, depth=0):
    if depth > 64:
        fail(f"buffer path from {net} does not end")
    found = []
    net = netlist.find(net)
    for chain in range(CHAINS):
        if netlist.find(f"scan_out[{chain}]") == net:
            found.append(("port", chain, inverted))
    for instance, pin in netlist.loads.get(net, []):
        cell = netlist.cells[instance]
        if pin == "SI" and SCAN_FLOP.match(cell):
            found.append(("flop", instance, inverted))
        elif pin == "A" and BUFFER.match(cell):
            output = netlist.pins[instance].get("Y")
            if output is not None:
                found += shift_loads(netlist, output, inverted ^ bool(INVERTER.match(cell)), depth + 1)
    return found


def trace(netlist, chain):
    net = f"scan_in[{chain}]"
    flops = []
    inverted = False
    seen = set()
    while True:
        loads = shift_loads(netlist, net, False)
        if len(loads) != 1:
            fail(f"chain {chain}: {net} reaches {len(loads)} scan inputs or outputs, "
                 f"{[load[1] for load in loads][:4]}")
        kind, target, path_inverted = loads[0]
        inverted ^= path_inverted
        if kind == "port":
            if target != chain:
                fail(f"chain {chain} ends at scan_out[{target}]")
            return flops, inverted
        if target in seen:
            fail(f"chain {chain} loops at {target}")
        seen.add(target)
        flops.append(target)
        connections = netlist.pins[target]
        if connections.get("QN"):
            net = connections["QN"]
            inverted = not inverted
        elif connections.get("Q"):
            net = connections["Q"]
        else:
            fail(f"chain {chain}: {target} drives nothing")


def read_chain_list(path):
    listed = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 6 or fields[4] != "...":
            fail(f"{path}: line not understood: {line}")
        first, last = (field.replace("\\", "") for field in (fields[3], fields[5]))
        listed[int(fields[0])] = (int(fields[2]), first, last)
    if sorted(listed) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(listed)}, not 0 to {CHAINS - 1}")
    return listed


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's RVT models, renamed to each flavour that the netlist uses
def write_models(netlist, platform, path):
    models = platform / "verilog" / "stdcell"
    sources = []
    for group in CELL_GROUPS:
        matches = sorted(models.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(matches) != 1:
            fail(f"{len(matches)} model files for the {group} cells in {models}")
        sources.append(matches[0])
    sources.append(models / "empty.v")
    for source in sources:
        if not source.is_file():
            fail(f"missing cell models {source}")
    text = "\n".join(source.read_text() for source in sources)

    # Register and latch outputs change 10 ps after the edge, so that a flop on a
    # deeper branch of the clock tree never takes its neighbour's new value
    text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
    if text.count("buf #(0.01)") < 10:
        fail("register outputs not found in the cell models")
    flavours = sorted({match.group(1) for cell in set(netlist.cells.values())
                       for match in [re.search(r"_ASAP7_75t_(L|SL|R)$", cell)] if match})
    with path.open("w") as handle:
        for flavour in flavours:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            handle.write("\n")
    defined = set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))
    missing = sorted(set(netlist.cells.values()) - defined - {"fakeram_256x64"})
    if missing:
        fail(f"no model for {len(missing)} cells, first {missing[:5]}")
    return flavours


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", type=Path, default=ROOT / "build/layout/scan_chains.txt")
    parser.add_argument("--platform", type=Path, default=ROOT / "build/platform")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    # SIMULATOR_COMMAND compiles and runs the given sources four-state, with
    # scan_shift_tb as the top and timing off
    simulator = os.environ.get("SIMULATOR_COMMAND", "")
    if not simulator:
        fail("SIMULATOR_COMMAND is not set")
    for path in (arguments.netlist, arguments.chains):
        if not path.is_file():
            fail(f"missing {path}")
    start = time.time()

    # Trace
    netlist = Netlist(arguments.netlist)
    netlist.index_loads()
    listed = read_chain_list(arguments.chains)
    lengths, inverting = [], []
    stitched = 0
    for chain in range(CHAINS):
        flops, inverted = trace(netlist, chain)
        length, first, last = listed[chain]
        if len(flops) != length or flops[0] != first or flops[-1] != last:
            fail(f"chain {chain}: netlist holds {len(flops)} flops from {flops[0]} to {flops[-1]}, "
                 f"the chain list {length} from {first} to {last}")
        lengths.append(len(flops))
        inverting.append(int(inverted))
        stitched += len(flops)
    # Spare flops stay out of the chains until a metal-only ECO puts their
    # clock pins on the tree, which takes them into a chain
    scan_flops = sum(1 for instance, cell in netlist.cells.items()
                     if SCAN_FLOP.match(cell) and not (instance.startswith(SPARE)
                                                       and netlist.pins[instance].get("CLK", "").startswith(SPARE)))
    if stitched != scan_flops:
        fail(f"{stitched} of {scan_flops} scan flops lie in the chains")
    print(f"scan_shift: {arguments.netlist}, {len(netlist.cells)} cells, {scan_flops} scan flops "
          f"in {CHAINS} chains traced in {time.time() - start:.0f} s")

    # Simulation
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    models = work / "cells.v"
    flavours = write_models(netlist, arguments.platform, models)
    files = work / "files.f"
    files.write_text("\n".join(str(path) for path in [
        models,
        ROOT / "tb/cells/fakeram_256x64.sv",
        arguments.netlist.resolve(),
        ROOT / "tests/scan_shift_tb.sv"]) + "\n")
    plusargs = [f"+seed={arguments.seed}"]
    for chain in range(CHAINS):
        plusargs += [f"+length{chain}={lengths[chain]}", f"+inverting{chain}={inverting[chain]}"]
    command = shlex.split(simulator) + ["-f", str(files)] + plusargs
    log = work / "simulation.log"
    print(f"scan_shift: models of the {', '.join(flavours)} cells, log {arguments.work / log.name}")
    try:
        with log.open("w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout, cwd=work).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation did not end within {arguments.timeout} s")
    lines = log.read_text().splitlines()
    for line in lines:
        if re.match(r"^chain\s+\d+:", line):
            print(line)
    verdicts = [line for line in lines if line.startswith("SCAN SHIFT ")]
    elapsed = time.time() - start
    if status != 0 or verdicts != ["SCAN SHIFT PASS"]:
        print("\n".join(lines[-15:]), file=sys.stderr)
        fail(f"simulation ended with status {status} and {verdicts or 'no verdict'} after {elapsed:.0f} s")
    print(f"PASS scan_shift: {CHAINS} chains shift with lengths {min(lengths)} to {max(lengths)} "
          f"in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
