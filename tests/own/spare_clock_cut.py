#!/usr/bin/env python3
"""A bad copy of a partition netlist for the flat timing and scan shift checks, which
must fail on it: the clock pin of one spare flop leaves its tie net for a net of its
own that nothing drives.
    spare_clock_cut.py IN.v OUT.v
"""
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"(SDFHx2_ASAP7_75t_R\s+(spare_\w+_sdfh)\s*\((?:[^;]*?))\.CLK\((\w+)\)", text, re.S)
if not match:
    print(f"spare_clock_cut: no spare flop in {sys.argv[1]}")
    sys.exit(1)
name, tie = match.group(2), match.group(3)
text = text[:match.start()] + match.group(1) + ".CLK(spare_cut_clock)" + text[match.end():]
text = re.sub(r"^(\s*wire\s)", r" wire spare_cut_clock;\n\1", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
print(f"spare_clock_cut: {name}/CLK moved from {tie} to spare_cut_clock, which nothing drives")
