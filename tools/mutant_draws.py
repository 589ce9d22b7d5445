#!/usr/bin/env python3
"""Tables of mutant draws from signoff's mutants/mutants.csv, one folder per draw.

Usage: mutant_draws.py FOLDER...   (each FOLDER is a --out of 'signoff run --only mutants',
named CONFIG_sSEED). Prints the caught counts per draw and every survivor as RST tables.
"""
import csv
import re
import sys
from pathlib import Path


def draw_name(folder):
    match = re.fullmatch(r"(.+)_s(\d+)", folder.name)
    if not match:
        raise SystemExit(f"mutant_draws: {folder} is not named CONFIG_sSEED")
    return match.group(1), int(match.group(2))


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    counts, survivors = [], []
    for folder in map(Path, sys.argv[1:]):
        config, seed = draw_name(folder)
        path = folder / "mutants" / "mutants.csv"
        if not path.exists():
            raise SystemExit(f"mutant_draws: no {path}")
        tally = {"all": [0, 0], "control": [0, 0]}
        for row in csv.DictReader(open(path)):
            verdict = row["verdict"]
            if verdict not in ("caught", "survived"):
                continue
            tally[row["draw"]][1] += 1
            if verdict == "caught":
                tally[row["draw"]][0] += 1
                continue
            match = re.match(r".*?/rtl/(\S+?):(\d+): (.*)", row["change"])
            if not match:
                raise SystemExit(f"mutant_draws: unparsed change in {path}: {row['change']}")
            change = re.sub(r" \(Yosys's [^)]*\)", "", match.group(3)).replace("|", "/")
            survivors.append([config, seed, row["draw"], row["number"], match.group(1),
                              match.group(2), change])
        counts.append([config, seed, f"{tally['all'][0]} of {tally['all'][1]}",
                       f"{tally['control'][0]} of {tally['control'][1]}"])
    print(table(["configuration", "seed", "all", "control"], counts))
    print()
    print(table(["configuration", "seed", "draw", "mutant", "file", "line", "change"], survivors))


if __name__ == "__main__":
    main()
