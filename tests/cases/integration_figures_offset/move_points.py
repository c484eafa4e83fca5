#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# move_points.py
# Feed point list with one rail moved east
# ------------------------------------------------------------------------------

import argparse
import re

parser = argparse.ArgumentParser(description="Moves the feed points of one rail east.")
parser.add_argument("rail")
parser.add_argument("step", type=float, help="um")
parser.add_argument("points")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.points).read()
section = re.search(r"^sources\." + args.rail + r" = \[\n(.*?)^\]", text, re.S | re.M)
if section is None:
    raise SystemExit(f"move_points: no {args.rail} feed points in {args.points}")
moved = re.sub(r'\["(\w+)", ([\d.]+), ([\d.]+)\]',
               lambda match: f'["{match.group(1)}", {float(match.group(2)) + args.step:.3f}, {match.group(3)}]',
               section.group(1))
with open(args.output, "w") as stream:
    stream.write(text[:section.start(1)] + moved + text[section.end(1):])
print(f"move_points: {moved.count('[')} {args.rail} feed points moved {args.step} um east")
