#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# shift_arrival.py
# Copies port timing with the clk registers' arrival moved
# ------------------------------------------------------------------------------

import re
import sys

source, target, shift = sys.argv[1], sys.argv[2], float(sys.argv[3])
lines = open(source).read().splitlines()
pattern = re.compile(r"^(arrival clk\s+registers\s+\d+ early\s+)(\S+)( late\s+)(\S+)( from .*)$")

moved = 0
for index, line in enumerate(lines):
    found = pattern.match(line)
    if found:
        early = float(found.group(2)) + shift
        late = float(found.group(4)) + shift
        lines[index] = f"{found.group(1)}{early:8.2f}{found.group(3)}{late:8.2f}{found.group(5)}"
        moved += 1
if moved != 1:
    sys.exit(f"shift_arrival: {moved} clk arrival lines in {source}, expected 1")

open(target, "w").write("\n".join(lines) + "\n")
print(f"shift_arrival: clk arrival moved by {shift} ps into {target}")
