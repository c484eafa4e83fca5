#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# break_copy.py
# Inverts the data input of one register copy
# ------------------------------------------------------------------------------

import argparse
import re
import sys

INVERTER = "INVx1_ASAP7_75t_L"

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True, help="copy map of the placement stage")
parser.add_argument("--copy", help="copy to break, by default the first of the map")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

if args.copy is None:
    with open(args.map) as stream:
        lines = [line.split() for line in stream if line.strip()]
    if not lines:
        sys.exit(f"break_copy: {args.map} lists no copy")
    args.copy = lines[0][0]
name = args.copy.replace("\\", "")

with open(args.netlist) as stream:
    text = stream.read()

# The copy's instance and its data pin
written = re.escape("\\" + name + " ") if not re.fullmatch(r"\w+", name) else re.escape(name)
instance = re.search(r"^ \w+ " + written + r"\s*\([^;]*?\.D\(([^)]+)\)", text, re.M)
if instance is None:
    sys.exit(f"break_copy: no register {name} with a D pin in {args.netlist}")
data = instance.group(1).strip()
data_start, data_end = instance.span(1)

# Only the copy reads the inverted net, so its original keeps the old cone.
inverted = "broken_copy_data"
added = (f" wire {inverted};\n"
         f" {INVERTER} broken_copy_inverter (.A({instance.group(1)}),\n    .Y({inverted}));\n")
text = text[:instance.start()] + added + text[instance.start():data_start] + inverted + text[data_end:]

with open(args.output, "w") as stream:
    stream.write(text)

print(f"break_copy: {name}: D now reads {inverted}, the inverse of {data}")
