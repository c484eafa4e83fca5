#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# break_gate.py
# Inverts the gate that drives one net
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# Each swap keeps the pin names. The drive strength is kept too, but where the
# library lacks it (AND2x1, OR2x1) the x2 cell is taken.
SWAPS = {
    "BUF": "INV",
    "INV": "BUF",
    "AND2": "NAND2",
    "NAND2": "AND2",
    "OR2": "NOR2",
    "NOR2": "OR2",
}
MISSING = {"AND2x1", "OR2x1"}

parser = argparse.ArgumentParser()
parser.add_argument("--driver-of", dest="net", help="net whose driver is inverted")
parser.add_argument("--data-of", dest="register", help="register whose D driver is inverted")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as stream:
    text = stream.read()

# Data pin of a register, by instance name
if args.register:
    escaped = "\\" + args.register + " " if not re.fullmatch(r"\w+", args.register) else args.register
    register = re.search(r"^ \w+ " + re.escape(escaped) + r"\s*\(([^;]*?)\.D\(([^)]+)\)", text, re.M)
    if register is None:
        sys.exit(f"break_gate: register {args.register} not found")
    args.net = register.group(2).strip()
if not args.net:
    sys.exit("break_gate: give --driver-of or --data-of")

# Instances whose output pin Y is on the net
instance = re.compile(r"^ (\w+) (\S+)\s*\(([^;]*?)\.Y\(" + re.escape(args.net) + r"\)", re.M)
found = list(instance.finditer(text))
if len(found) != 1:
    sys.exit(f"break_gate: {len(found)} drivers of {args.net}, expected exactly one")

match = found[0]
cell = match.group(1)
kind = re.match(r"([A-Z]+[0-9]?)(x\w+)", cell)
if kind is None or kind.group(1) not in SWAPS:
    sys.exit(f"break_gate: no swap for cell {cell}")
drive = re.match(r"x\w*?(?=_)", kind.group(2)).group(0)
library = kind.group(2)[len(drive):]
new_kind = SWAPS[kind.group(1)]
if new_kind + drive in MISSING:
    drive = "x2"
new_cell = new_kind + drive + library

with open(args.output, "w") as stream:
    stream.write(text[:match.start(1)] + new_cell + text[match.end(1):])

print(f"break_gate: {match.group(2)} on {args.net}: {cell} -> {new_cell}")
