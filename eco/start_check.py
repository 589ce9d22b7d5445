#!/usr/bin/env python3
"""Check that the databases which a release's ECOs start from are the released ones.

make builds release 1.0's partition and top and release 1.1's top only as far as
release 1.2's ECOs start from them, and release 1.2's partition and top as far as
release 1.3's ECO starts from them. Each is compared with eco/release_starts.txt by
the lines that its ECO stages printed and by the SHA-256 of its netlist and DEF:
    start_check.py [--for 1.3]           compare the starts of release 1.2 (or 1.3), and
                                         fail on any difference or missing file
    start_check.py [--for 1.3] --record  write those lines to eco/release_starts.txt
"""

import hashlib
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RECORD = os.path.join(ROOT, "eco", "release_starts.txt")
CORR = "build/flow/acq_corr"
TOP = "build/flow/braille_acq"

# Release whose ECOs start from it, start database, its results folder, and the ECO
# logs with the lines that count
STARTS = [
    ("1.2", "acq_corr 1.0", f"{CORR}/results/asap7/acq_corr/eco",
     [(f"{CORR}/logs/asap7/acq_corr/eco/6_0_eco.log", r"^eco: \d+ (cells new or changed|nets to route again).*$")]),
    ("1.2", "braille_acq 1.0", f"{TOP}/results/asap7/braille_acq/eco",
     [(f"{TOP}/logs/asap7/braille_acq/eco1/6_0_eco.log", r"^eco: \d+ (cells new or changed|nets to route again).*$"),
      (f"{TOP}/logs/asap7/braille_acq/eco/6_0_eco.log", r"^eco: \d+ (cells new or changed|nets to route again).*$")]),
    ("1.2", "braille_acq 1.1", f"{TOP}/results/asap7/braille_acq/flush",
     [(f"{TOP}/logs/asap7/braille_acq/flush/6_0_flush_eco.log",
       r"^flush eco: (\d+ cells added|the repair added|\d+ nets changed|\d+ route markers).*$")]),
    ("1.3", "acq_corr 1.2", f"{CORR}/results/asap7/acq_corr/spare",
     [(f"{CORR}/logs/asap7/acq_corr/spare/6_0_spare_{stage}.log", r"^spare: (?!cells placed).*$")
      for stage in ("edit", "route", "fill")]),
    ("1.3", "braille_acq 1.2", f"{TOP}/results/asap7/braille_acq/spare",
     [(f"{TOP}/logs/asap7/braille_acq/spare/6_0_top_spare_{stage}.log",
       r"^top spare eco: (?!spare cells placed|squares of|.* at [0-9.]+ ps, net ).*$") for stage in ("edit", "route", "fill")]),
]
RELEASES = ("1.2", "1.3")


def fail(message):
    print(f"FAIL start_check: {message}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def measure(release):
    lines = []
    for _, name, results, logs in [start for start in STARTS if start[0] <= release]:
        for stem in ("6_final.v", "6_final.def"):
            path = os.path.join(ROOT, results, stem)
            if not os.path.isfile(path):
                fail(f"no {results}/{stem}")
            lines.append(f"{name} {stem} sha256 {digest(path)}")
        for log, pattern in logs:
            path = os.path.join(ROOT, log)
            if not os.path.isfile(path):
                fail(f"no log {log}")
            printed = [match.group(0) for match in re.finditer(pattern, open(path, errors="replace").read(), re.M)]
            if not printed:
                fail(f"no ECO line in {log}")
            lines.extend(f"{name} {os.path.basename(os.path.dirname(log))} | {line}" for line in printed)
    return lines


def main():
    arguments = sys.argv[1:]
    release = "1.2"
    if arguments[:1] == ["--for"]:
        if len(arguments) < 2 or arguments[1] not in RELEASES:
            fail(f"--for takes one of {', '.join(RELEASES)}")
        release = arguments[1]
        arguments = arguments[2:]
    if arguments not in ([], ["--record"]):
        fail("usage: start_check.py [--for RELEASE] [--record]")
    names = [name for start_release, name, _, _ in STARTS if start_release <= release]
    lines = measure(release)
    if arguments == ["--record"]:
        with open(RECORD, "w") as stream:
            stream.write("# Written by eco/start_check.py --record: the ECO lines and the netlist and DEF\n"
                         "# hashes of the databases that releases 1.2's and 1.3's ECOs start from\n")
            stream.write("\n".join(lines) + "\n")
        print(f"start_check: {len(lines)} lines written to eco/release_starts.txt")
        return
    if not os.path.isfile(RECORD):
        fail("no eco/release_starts.txt")
    expected = [line for line in open(RECORD).read().splitlines()
                if line and not line.startswith("#") and any(line.startswith(name + " ") for name in names)]
    missing = [line for line in expected if line not in lines]
    extra = [line for line in lines if line not in expected]
    for line in missing:
        print(f"start_check: recorded, not found: {line}")
    for line in extra:
        print(f"start_check: found, not recorded: {line}")
    if missing or extra:
        fail(f"{len(missing)} recorded lines not found, {len(extra)} lines not recorded")
    print(f"PASS start_check: {len(lines)} lines equal the record "
          f"({', '.join(names)}: ECO lines, netlist and DEF hashes)")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
