#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# break_select.py
# Inverts one register's scan enable and its copies'
# ------------------------------------------------------------------------------

import argparse
import re
import sys

INVERTER = "INVx1_ASAP7_75t_L"

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True, help="copy map of the placement stage")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.map) as stream:
    lines = [line.split() for line in stream if line.strip()]
if not lines:
    sys.exit(f"break_select: {args.map} lists no copy")

# the first original of the map and all of its copies
pairs = [[name.replace("\\", "") for name in line] for line in lines]
original = pairs[0][1]
names = [original] + [copy for copy, source in pairs if source == original]

with open(args.netlist) as stream:
    text = stream.read()


def enable_pin(name):
    written = re.escape("\\" + name + " ") if not re.fullmatch(r"\w+", name) else re.escape(name)
    instance = re.search(r"^ \w+ " + written + r"\s*\([^;]*?\.SE\(([^)]+)\)", text, re.M)
    if instance is None:
        sys.exit(f"break_select: no register {name} with an SE pin in {args.netlist}")
    return instance


# The original and its copies read the inverse of the original's enable, so
# their enables stay equal to each other and are high in function mode.
enable = enable_pin(original).group(1).strip()
inverted = "broken_select_enable"
for name in names:
    instance = enable_pin(name)
    text = text[:instance.start(1)] + inverted + text[instance.end(1):]
first = min(enable_pin(name).start() for name in names)
added = (f" wire {inverted};\n"
         f" {INVERTER} broken_select_inverter (.A({enable}),\n    .Y({inverted}));\n")
text = text[:first] + added + text[first:]

with open(args.output, "w") as stream:
    stream.write(text)

print(f"break_select: {original} and {len(names) - 1} copies: SE now reads {inverted}, the inverse of {enable}")
