#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drop_scopes.py
# Copies a VCD without some instances' scopes
# ------------------------------------------------------------------------------

import argparse
import fnmatch

parser = argparse.ArgumentParser(description="Drops instance scopes, and their variables, from a VCD.")
parser.add_argument("pattern", help="instance names to drop, as a glob")
parser.add_argument("vcd")
parser.add_argument("output")
args = parser.parse_args()

dropped = 0
with open(args.vcd) as source, open(args.output, "w") as out:
    skipping = False
    for line in source:
        words = line.split()
        if words[:1] == ["$scope"] and fnmatch.fnmatchcase(words[2], args.pattern):
            skipping = True
            dropped += 1
            continue
        if skipping:
            if words[:1] == ["$upscope"]:
                skipping = False
            continue
        out.write(line)
        if words[:1] == ["$enddefinitions"]:
            break
    for line in source:
        out.write(line)
print(f"drop_scopes: {dropped} scopes matching {args.pattern} dropped")
