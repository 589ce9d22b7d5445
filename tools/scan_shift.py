#!/usr/bin/env python3
"""Shift test of the scan chains of an acq_corr or braille_acq netlist or database, in Icarus Verilog.

A top that places partitions is given each partition's netlist or database after its own:
    scan_shift.py braille_acq.odb acq_corr.odb
"""

import os
import random
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, os.environ.get("CHECKS_OUT", "build/checks"), "scan")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
BENCHES = {
    "acq_corr": ("tests/own/scan_shift_tb.sv", "scan_shift_tb"),
    "braille_acq": ("tests/own/scan_shift_top_tb.sv", "scan_shift_top_tb"),
}
MACRO_MODELS = ["tb/macros/fakeram7_256x32.sv", "tb/macros/fakeram7_256x256.sv", "tb/macros/fakeram7_128x64.sv"]
CHAIN_LIMIT = 1000
EXTRA_CYCLES = 64
REGISTER = re.compile(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)")
# Reset synchronizers keep their asynchronous reset, which no kit scan flop has,
# so the plan leaves their flops out of the chains
ASYNC_RESET = re.compile(r"DFFASR")
SYNCHRONIZER = re.compile(r"reset")
# Spare cells: named spare_CLUSTER_KIND, inputs held by the cluster's tie cells
SPARE = re.compile(r"spare_\w+$")
TIE = re.compile(r"TIE(LO|HI)x")


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def netlist_of(path, work, label):
    # A database is written out as Verilog first, named after its block
    if path.endswith(".v"):
        return path
    stem = os.path.basename(path)[:-4]
    script = os.path.join(work, f"write_netlist_{label}.tcl")
    with open(script, "w") as stream:
        stream.write("read_db $::env(SCAN_ODB)\n"
                     "set netlist [file join $::env(SCAN_OUT) [[ord::get_db_block] getName]_$::env(SCAN_STEM).v]\n"
                     "write_verilog $netlist\n"
                     "puts \"NETLIST $netlist\"\n")
    run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script], capture_output=True, text=True,
                         env=dict(os.environ, SCAN_ODB=path, SCAN_OUT=work, SCAN_STEM=stem))
    with open(os.path.join(work, f"write_netlist_{label}.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    written = re.findall(r"^NETLIST (\S+)$", run.stdout, re.M)
    if run.returncode or not written or not os.path.exists(written[0]):
        fail(f"openroad could not write a netlist of {path}")
    return written[0]


def cell_models(flavours, work):
    # Kit models in every flavour we meet; primitives once, and a 100 ps clock-to-output
    # delay on the registers so that gated and ungated clocks don't race in zero delay
    seen = set()
    outputs = {}
    text = ["`timescale 1ns/10ps\n"]
    for name in sorted(os.listdir(MODELS)):
        if not name.startswith("asap7sc7p5t_") and name != "empty.v":
            continue
        source = open(os.path.join(MODELS, name)).read()
        source = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\)", r"buf #0.1 (\1, \2)", source)
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive\n", source, re.M | re.S):
            if match.group(1) not in seen:
                seen.add(match.group(1))
                text.append(match.group(0))
        for match in re.finditer(r"^module (\w+)_R\b.*?^endmodule\n", source, re.M | re.S):
            for flavour in flavours:
                module = re.sub(r"^module (\w+)_R\b", rf"module \1_{flavour}", match.group(0))
                text.append(module)
                pins = set()
                for declared in re.findall(r"^\s*output\s+([^;]+);", module, re.M):
                    pins.update(pin.strip() for pin in declared.split(","))
                outputs[f"{match.group(1)}_{flavour}"] = pins
    path = os.path.join(work, "cells.v")
    with open(path, "w") as stream:
        stream.write("// Written by tools/scan_shift.py from the kit's RVT models\n")
        stream.writelines(text)
    return path, outputs


class Module:
    """Ports and instances of one netlist module; a bus pin is kept bit by bit as name[bit]."""

    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.connections = {}
        self.assigned = defaultdict(list)
        for statement in body.split(";"):
            statement = statement.strip()
            declared = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            if declared:
                direction, msb, lsb, names = declared.groups()
                for port in names.split(","):
                    bits = None if msb is None else (int(msb), int(lsb))
                    self.ports[port.strip()] = (direction, bits)
                continue
            assigned = re.match(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)$", statement)
            if assigned:
                self.assigned[assigned.group(2)].append(assigned.group(1))
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not match or match.group(1) in ("wire", "assign"):
                continue
            pins = re.findall(r"\.(\\\S+|\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s(){},]+)?\s*\)", match.group(3))
            self.connections[match.group(2)] = (match.group(1), [(pin.lstrip("\\"), net) for pin, net in pins])
        if not self.connections:
            fail(f"no instances in module {name}")

    def bit_names(self, port):
        direction, bits = self.ports[port]
        if bits is None:
            return [port]
        step = -1 if bits[0] >= bits[1] else 1
        return [f"{port}[{bit}]" for bit in range(bits[0], bits[1] + step, step)]

    def resolve(self, modules):
        # Bus pins of instantiated netlist modules, bit by bit from the MSB of a concatenation
        for name, (cell, pins) in self.connections.items():
            resolved = {}
            for pin, net in pins:
                if cell in modules and pin in modules[cell].ports and net:
                    bits = modules[cell].bit_names(pin)
                    if net.startswith("{"):
                        parts = re.findall(r"\\\S+|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\[\d+\])?", net[1:-1])
                    elif len(bits) > 1 and "[" not in net:
                        parts = [f"{net}[{bit[len(pin) + 1:-1]}]" for bit in bits]
                    else:
                        parts = [net]
                    if len(parts) == len(bits):
                        resolved.update(zip(bits, parts))
                        continue
                resolved[pin] = net
            self.instances[name] = (cell, resolved)


def parse(netlist):
    # Every module of a netlist file
    text = open(netlist).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\b.*?\);(.*?)^endmodule", text, re.M | re.S):
        modules[match.group(1)] = Module(match.group(1), match.group(2))
    if not modules:
        fail(f"no module in {netlist}")
    return modules


def main():
    if len(sys.argv) < 2:
        fail("usage: scan_shift.py NETLIST.v|DATABASE.odb [PARTITION.v|PARTITION.odb ...]")
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    # A top and its partitions work apart from a partition alone, so both can run at once
    work = OUT if len(sys.argv) == 2 else os.path.join(OUT, "top")
    os.makedirs(work, exist_ok=True)
    netlists = [netlist_of(os.path.abspath(path), work, f"{index}_{os.path.basename(path)[:-4]}")
                for index, path in enumerate(sys.argv[1:])]
    modules = {}
    for netlist in netlists[1:]:
        modules.update(parse(netlist))
    design_modules = parse(netlists[0])
    modules.update(design_modules)
    top = list(design_modules)[-1]
    if top not in BENCHES:
        fail(f"no shift bench for module {top}")
    for module in modules.values():
        module.resolve(modules)

    # Scopes: the top and every instance of a netlist module below it, by hierarchical name
    scopes = {"": modules[top]}
    parents = {}
    pending = [""]
    while pending:
        scope = pending.pop()
        for name, (cell, _) in scopes[scope].instances.items():
            if cell in modules:
                child = f"{scope}{name}/"
                scopes[child] = modules[cell]
                parents[child] = (scope, name)
                pending.append(child)
    blocks = sorted({cell for scope in scopes.values() for cell, _ in scope.instances.values()
                     if "_ASAP7_75t_" not in cell and cell not in modules})
    flavours = sorted({cell.rsplit("_", 1)[1] for scope in scopes.values() for cell, _ in scope.instances.values()
                       if "_ASAP7_75t_" in cell})
    models, outputs = cell_models(flavours, work)
    for cell in blocks:
        if not cell.startswith("fakeram7_"):
            fail(f"{top} places {cell}, whose netlist was not given")

    # Loads of every net in each module, and each module's output bits
    loads = {}
    output_bits = {}
    for name, module in modules.items():
        loads[name] = defaultdict(list)
        for instance, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                if cell in outputs and pin not in outputs[cell]:
                    loads[name][net].append((instance, cell, pin))
                elif cell in modules and modules[cell].ports.get(re.sub(r"\[\d+\]$", "", pin), ("",))[0] == "input":
                    loads[name][net].append((instance, cell, pin))
        output_bits[name] = {bit for port, (direction, _) in module.ports.items() if direction == "output"
                             for bit in module.bit_names(port)}

    # Walk each chain from scan_in through SI and QN, across buffers, inverters and partition pins
    def next_stage(scope, net):
        ends = []
        frontier = [(scope, net, 0)]
        while frontier:
            scope, net, inverted = frontier.pop()
            module = scopes[scope]
            if scope == "" and re.fullmatch(r"scan_out\[\d+\]", net):
                ends.append(("port", scope, net, inverted))
            elif scope and net in output_bits[module.name]:
                parent, instance = parents[scope]
                outer = scopes[parent].instances[instance][1].get(net)
                if outer:
                    frontier.append((parent, outer, inverted))
            for alias in module.assigned.get(net, []):
                frontier.append((scope, alias, inverted))
            for name, cell, pin in loads[module.name][net]:
                if cell.startswith("SDF") and pin == "SI":
                    ends.append(("flop", scope, name, inverted))
                elif re.match(r"(BUF|HB)", cell) and pin == "A":
                    frontier.append((scope, module.instances[name][1]["Y"], inverted))
                elif cell.startswith("INV") and pin == "A":
                    frontier.append((scope, module.instances[name][1]["Y"], inverted ^ 1))
                elif cell in modules:
                    frontier.append((f"{scope}{name}/", pin, inverted))
        return ends

    declared = modules[top].ports.get("scan_in")
    if not declared or declared[0] != "input" or declared[1] is None or declared[1][1] != 0:
        fail(f"no scan_in bus in {netlists[0]}")
    chains = declared[1][0] + 1
    lengths = []
    parities = []
    shares = []
    chained = set()
    for chain in range(chains):
        scope = ""
        net = f"scan_in[{chain}]"
        parity = 0
        length = 0
        share = defaultdict(int)
        while True:
            ends = next_stage(scope, net)
            if len(ends) != 1:
                fail(f"chain {chain} splits or stops after {length} flops, at net {scope}{net}: {ends[:4]}")
            kind, scope, name, inverted = ends[0]
            parity ^= inverted
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {name}")
                break
            if scope + name in chained:
                fail(f"chain {chain} meets {scope}{name} twice")
            chained.add(scope + name)
            length += 1
            share[scope.rstrip("/") or top] += 1
            parity ^= 1
            net = scopes[scope].instances[name][1]["QN"]
        lengths.append(length)
        parities.append(parity)
        shares.append(share)

    # Registers outside every chain
    registers = {scope + name: cell for scope, module in scopes.items()
                 for name, (cell, _) in module.instances.items() if REGISTER.match(cell)}
    unchained = {name: cell for name, cell in registers.items() if name not in chained}
    excepted = [name.lstrip("\\") for name, cell in unchained.items()
                if ASYNC_RESET.match(cell) and SYNCHRONIZER.search(name)]
    # Spare flops are on no chain by design: found by name (spare_ with its cluster and
    # kind) with their clock on a net that a tie cell drives. Any other flop outside the
    # chains, a spare whose clock has left its tie included, stays a failure.
    tie_nets = {scope: {net for cell, pins in module.instances.values() if TIE.match(cell)
                        for pin, net in pins.items() if pin in ("H", "L")}
                for scope, module in scopes.items()}
    spares = []
    for scope, module in scopes.items():
        for name, (cell, pins) in module.instances.items():
            if (scope + name in unchained and SPARE.match(name.lstrip("\\"))
                    and pins.get("CLK") in tie_nets[scope]):
                spares.append(scope + name)
    left_out = [name for name in unchained if name.lstrip("\\") not in excepted and name not in spares]

    # Random pattern through all chains at once
    cycles = max(lengths) + EXTRA_CYCLES
    generator = random.Random(705)
    pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    pattern_file = os.path.join(work, "pattern.mem")
    with open(pattern_file, "w") as stream:
        for bits in pattern:
            stream.write("".join(str(bits[chain]) for chain in reversed(range(chains))) + "\n")

    bench, bench_module = BENCHES[top]
    simulation = os.path.join(work, "shift.vvp")
    with open(os.path.join(work, "compile.log"), "w") as log:
        if subprocess.run(["iverilog", "-g2012", "-o", simulation, "-s", bench_module, models,
                           *MACRO_MODELS, *netlists[:0:-1], netlists[0], bench],
                          cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"iverilog failed, see {work}/compile.log")
    run = subprocess.run(["vvp", "-n", simulation, f"+pattern={pattern_file}", f"+cycles={cycles}"],
                         cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(work, "shift.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    samples = re.findall(r"^SHIFT (\d+) ([01xz]+)$", run.stdout, re.M)
    if run.returncode or "SHIFT end" not in run.stdout or len(samples) != cycles:
        fail(f"shift simulation did not finish, see {work}/shift.log")
    observed = [bits[::-1] for _, bits in samples]
    if any(len(bits) != chains for bits in observed):
        fail(f"the bench shows {len(observed[0])} chains, the netlist has {chains}")

    # Each chain shows its input after exactly its length, and at no nearby delay
    shifting = 0
    for chain in range(chains):
        length = lengths[chain]

        def matches(delay):
            return all(observed[k][chain] == str(pattern[k - delay + 1][chain] ^ parities[chain])
                       for k in range(delay - 1, cycles))

        exact = matches(length)
        others = [delay for delay in range(max(1, length - 8), length + 9) if delay != length and matches(delay)]
        shifting += exact and not others
        where = ""
        if len(scopes) > 1:
            where = " (" + ", ".join(f"{scope} {count}" for scope, count in shares[chain].items()) + ")"
        print(f"chain {chain}: {length} flops{where}, {'inverting' if parities[chain] else 'non-inverting'}, "
              f"{'shifts through' if exact else 'does not shift through'} in {length} cycles"
              + (f", also matches at {others}" if others else ""))
    print(f"{len(registers)} registers, {len(chained)} in chains, {len(left_out)} left out"
          + (f": {left_out[:10]}" if left_out else "")
          + (f"; {len(excepted)} reset synchronizer flops, with asynchronous reset, stay out by design: "
             f"{' '.join(sorted(excepted)[:10])}" if excepted else "")
          + (f"; {len(spares)} spare flops, clock on a tie net, stay out by design" if spares else ""))
    partitions = ""
    if len(scopes) > 1:
        placed = sorted(scope.rstrip("/") for scope in scopes if scope)
        partitions = (f"; partitions {', '.join(placed)} simulated whole from their own netlist "
                      f"({', '.join(os.path.basename(netlist) for netlist in netlists[1:])})")
    verdict = shifting == chains and max(lengths) <= CHAIN_LIMIT and not left_out
    print(f"{'PASS' if verdict else 'FAIL'} scan_shift: {shifting} of {chains} chains shift through, "
          f"{min(lengths)} to {max(lengths)} flops a chain (limit {CHAIN_LIMIT}), {len(left_out)} flops outside the chains"
          + partitions)
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    # A tool that can't start or a report that can't be read fails the check too
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
