#!/usr/bin/env python3
"""Flop toggle rate of the virus run against the sustained run, on the RTL.

usage: toggle_ratio.py [DESIGN.json]   (design.json by default)
"""

import json
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, os.environ.get("CHECKS_OUT", "build/checks"), "toggle")
LIMIT = 1.2
PERIOD_NS = 1.0
THREADS = "3"


def fail(message):
    print(f"FAIL toggle_ratio: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, TMPDIR="/tmp")).returncode
        except OSError as error:
            fail(f"can't run {command[0]}: {error}")
        if status:
            fail(f"{command[0]} failed, see {log}")


def source_file(path):
    # Yosys names a source by its real path and Verilator as given, which differ under a linked build/
    return os.path.realpath(os.path.join(ROOT, path))


def flop_keys(design):
    # Flops and register arrays of the RTL, by source file and name
    netlist = os.path.join(OUT, "rtl.json")
    script = (f"read_verilog tests/own/macro_stubs.v; read_slang {' '.join(design['files'])} "
              f"--top {design['top']}; hierarchy -top {design['top']}; proc; opt_clean; write_json {netlist}")
    run(["yosys", "-q", "-p", script], os.path.join(OUT, "yosys.log"))
    module = json.load(open(netlist))["modules"][design["top"]]
    keys = []
    for name, cell in module["cells"].items():
        if cell["type"] in ("$dff", "$aldff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$dffsr"):
            if not name.startswith("$driver$"):
                fail(f"flop {name} does not name what it drives")
            match = re.fullmatch(r"(.*?)(?:\[(\d+)(?::(\d+))?\])?", name[len("$driver$"):])
            high = match.group(2)
            low = match.group(3) if match.group(3) is not None else high
            keys.append((source_file(cell["attributes"]["src"].split(":")[0]), match.group(1),
                         None if high is None else (int(low), int(high)), len(cell["connections"]["Q"])))
        elif cell["type"] not in ("$memwr_v2", "$memrd_v2", "$meminit_v2", "$meminit") and "ff" in cell["type"]:
            fail(f"unexpected register cell {cell['type']} {name}")

    # Register arrays are written on a clock; case tables are read-only
    clocked = {cell["parameters"]["MEMID"] for cell in module["cells"].values()
               if cell["type"] == "$memwr_v2" and int(cell["parameters"]["CLK_ENABLE"], 2)}
    for name, memory in module.get("memories", {}).items():
        if "\\" + name in clocked or name in clocked:
            keys.append((source_file(memory["attributes"]["src"].split(":")[0]), name, None,
                         memory["width"] * memory["size"]))
    return keys


def read_counts(path):
    # Toggle points by file and signal bit, both directions added
    if not os.path.exists(path):
        fail(f"no counts in {path}")
    counts = defaultdict(dict)
    for line in open(path, encoding="latin-1"):
        if not line.startswith("C '"):
            continue
        match = re.fullmatch(r"C '(.*)' (\d+)\n?", line)
        if not match:
            fail(f"can't parse {path}: {line[:80]}")
        fields = dict(re.findall(r"\x01([^\x02]+)\x02([^\x01]*)", match.group(1)))
        if fields.get("t") != "toggle":
            continue
        bit = fields["o"].rsplit(":", 1)[0]
        path = source_file(fields["f"])
        counts[path][bit] = counts[path].get(bit, 0) + int(match.group(2))
    if not counts:
        fail(f"no toggle points in {path}")
    return counts


def select(points, name, bits):
    # Longest local name that Verilator knows in that file
    parts = name.split(".")
    for first in range(len(parts)):
        local = ".".join(parts[first:])
        if bits is None:
            chosen = [bit for bit in points if bit == local or bit.startswith(local + "[") or bit.startswith(local + ".")]
        else:
            chosen = [bit for bit in points if (m := re.fullmatch(re.escape(local) + r"\[(\d+)\]", bit))
                      and bits[0] <= int(m.group(1)) <= bits[1]]
            if not chosen and bits[0] == bits[1] == 0 and local in points:
                chosen = [local]
            if not chosen:
                # A packed array of vectors: Yosys names a flop by its element, Verilator each
                # bit by element and index
                chosen = [bit for bit in points if (m := re.fullmatch(re.escape(local) + r"\[(\d+)\]\[\d+\]", bit))
                          and bits[0] <= int(m.group(1)) <= bits[1]]
        if chosen:
            return local, chosen
    return None, []


def window_rate(keys, test, start_ns, end_ns):
    # Transitions per flop per cycle between the two saved counts. Verilator adds up the
    # instances of a module, so a module's toggles count once and its flops once per instance.
    prefix = os.path.join(OUT, test)
    before = read_counts(prefix + "_from.dat")
    after = read_counts(prefix + "_to.dat")
    toggles = 0
    flops = 0
    seen = set()
    for source, name, bits, width in keys:
        local, chosen = select(after.get(source, {}), name, bits)
        if len(chosen) < width:
            fail(f"{width} flop bits of {name} ({source}) but {len(chosen)} toggle points")
        flops += width
        if (source, local, bits) in seen:
            continue
        seen.add((source, local, bits))
        toggles += sum(after[source][bit] - before.get(source, {}).get(bit, 0) for bit in chosen)
    cycles = (end_ns - start_ns) / PERIOD_NS
    if cycles <= 0:
        fail(f"{test} window {start_ns} to {end_ns} ns is empty")
    return toggles / (flops * cycles), flops, cycles


def main():
    os.makedirs(OUT, exist_ok=True)
    path = sys.argv[1] if len(sys.argv) > 1 else "design.json"
    if not os.path.isfile(os.path.join(ROOT, path)):
        fail(f"no design file {path}")
    design = json.load(open(os.path.join(ROOT, path)))
    bench = design["bench"]
    keys = flop_keys(design)

    # Bench with toggle counts and our runner
    binary = os.path.join(OUT, "obj", "Vtoggle")
    run(["verilator", "--cc", "--exe", "--build", "--timing", "--coverage-toggle", "--coverage-max-width", "4096",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", THREADS, "--top-module", bench["top"],
         "-Mdir", os.path.join(OUT, "obj"), "-o", "Vtoggle", "tools/toggle_ratio.vlt", *design["files"],
         "tb/macros/fakeram7_256x256.sv", "tb/macros/fakeram7_128x64.sv", "tb/macros/fakeram7_256x32.sv",
         "tests/units/icg_model.sv", *bench["files"], "tools/toggle_ratio_main.cpp"],
        os.path.join(OUT, "build.log"))

    # Both runs once to find their windows, then again to save the counts: the virus run's
    # own window, and the sustained run from the start of its second pass to that of its last
    tests = ("virus", "sustained")
    windows = {}
    for stage in ("probe", "counts"):
        jobs = {}
        for test in tests:
            extra = []
            if stage == "counts":
                for suffix in ("_from.dat", "_to.dat"):
                    if os.path.exists(os.path.join(OUT, test + suffix)):
                        os.remove(os.path.join(OUT, test + suffix))
                extra = [f"+from_ns={windows[test][0]}", f"+to_ns={windows[test][1]}",
                         f"+counts={os.path.join(OUT, test)}"]
            log = open(os.path.join(OUT, f"{test}_{stage}.log"), "w")
            jobs[test] = subprocess.Popen([binary, f"+test={test}", *extra, f"+period_ns={PERIOD_NS}"],
                                          cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        for test, job in jobs.items():
            job.wait()
            lines = open(os.path.join(OUT, f"{test}_{stage}.log")).read().splitlines()
            if "BENCH PASS" not in lines:
                fail(f"{test} run did not pass, see {OUT}/{test}_{stage}.log")
            figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", "\n".join(lines), re.M))
            rises = [float(t) for t in re.findall(r"^PASS_EDGE 1 ([\d.]+)$", "\n".join(lines), re.M)]
            if test == "virus":
                if "virus_from_ns" not in figures or "virus_to_ns" not in figures:
                    fail("the virus run printed no window")
                window = (float(figures["virus_from_ns"]), float(figures["virus_to_ns"]))
            else:
                if len(rises) < 3:
                    fail(f"the sustained run has {len(rises)} passes, too few for a steady window")
                window = (rises[1], rises[-1])
            if stage == "probe":
                windows[test] = window
            elif window != windows[test]:
                fail(f"{test} window moved between runs: {windows[test]} and {window}")

    # Rates and ratio
    virus, flops, virus_cycles = window_rate(keys, "virus", *windows["virus"])
    sustained, _, sustained_cycles = window_rate(keys, "sustained", *windows["sustained"])
    print(f"flops {flops}")
    print(f"virus      {virus:.4f} toggles per flop per cycle over {virus_cycles:.0f} cycles "
          f"({windows['virus'][0]:.0f} to {windows['virus'][1]:.0f} ns)")
    print(f"sustained  {sustained:.4f} toggles per flop per cycle over {sustained_cycles:.0f} cycles "
          f"({windows['sustained'][0]:.0f} to {windows['sustained'][1]:.0f} ns)")
    if sustained <= 0:
        fail("the sustained run toggled no flop")
    ratio = virus / sustained
    verdict = "PASS" if ratio >= LIMIT else "FAIL"
    print(f"{verdict} toggle_ratio: virus/sustained = {ratio:.3f} (limit {LIMIT})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    # A tool that can't start or a report that can't be read fails the check too
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
