#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_copy.py
# Makes one register copy hold its own value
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
    sys.exit(f"hold_copy: {args.map} lists no copy")
name = lines[0][0].replace("\\", "")

with open(args.netlist) as stream:
    text = stream.read()

# The copy's QN is inverted back into its D, so it keeps whatever a scan load
# left in it while its original follows its data.
written = re.escape("\\" + name + " ") if not re.fullmatch(r"\w+", name) else re.escape(name)
instance = re.search(r"^ \w+ " + written + r"\s*\((?P<pins>[^;]*?)\);", text, re.M)
if instance is None:
    sys.exit(f"hold_copy: no register {name} in {args.netlist}")
pins = instance.group("pins")
output = re.search(r"\.QN\(([^)]+)\)", pins)
data = re.search(r"\.D\(([^)]+)\)", pins)
if output is None or data is None:
    sys.exit(f"hold_copy: {name} has no QN and D pins")

start = instance.start("pins") + data.start(1)
end = instance.start("pins") + data.end(1)
added = (f" wire held_copy_data;\n"
         f" {INVERTER} held_copy_inverter (.A({output.group(1)}),\n    .Y(held_copy_data));\n")
text = text[:instance.start()] + added + text[instance.start():start] + "held_copy_data" + text[end:]

with open(args.output, "w") as stream:
    stream.write(text)

print(f"hold_copy: {name}: D now reads the inverse of its own QN ({output.group(1)}) in place of {data.group(1)}")
