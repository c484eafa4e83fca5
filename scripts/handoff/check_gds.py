#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_gds.py
# Unresolved cells in a merged GDS
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check that a merged GDS resolves every cell of its DEF.")
    parser.add_argument("--gds", required=True, help="merged GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the same level")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="name patterns of macros that have no layout")
    return parser.parse_args()


# Masters of the DEF's components
def def_masters(path):
    masters = set()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if found:
                    masters.add(found.group(1))
    return masters


def main():
    arguments = parse_arguments()
    misses = []

    layout = db.Layout()
    layout.read(arguments.gds)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        misses.append(f"top cells {' '.join(tops) or 'none'}, expected {arguments.top} alone")

    # A ghost cell is referenced but never defined in the file.
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if ghosts:
        misses.append(f"{len(ghosts)} cells referenced but not defined: {' '.join(ghosts[:10])}")

    allowed = lambda name: any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.allow_empty)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.is_ghost_cell())
    unexpected = [name for name in empty if not allowed(name)]
    if unexpected:
        misses.append(f"{len(unexpected)} empty cells: {' '.join(unexpected[:10])}")

    masters = def_masters(arguments.def_file)
    if not masters:
        misses.append(f"no components in {arguments.def_file}")
    names = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()}
    missing = sorted(masters - names)
    if missing:
        misses.append(f"{len(missing)} masters of the DEF have no cell: {' '.join(missing[:10])}")

    for miss in misses:
        print(f"MISS gds: {miss}")
    if misses:
        sys.exit(1)
    print(f"PASS gds: {arguments.gds}, top cell {arguments.top}, {layout.cells()} cells, "
          f"all {len(masters)} masters of the DEF resolved, "
          f"empty by design: {' '.join(name for name in empty) or 'none'}")


if __name__ == "__main__":
    main()
