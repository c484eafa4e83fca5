#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_frozen.py
# Frozen table exceptions from the ECO's netlist report
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# New registers of the patch, by name
NEW_FLOPS = ["u_block_buffer.column_infinity*", "u_block_buffer.infinity_*", "u_infinity_pipe.stage*",
             "u_cfg_regs.infinity_*"]

EXCEPT = re.compile(r"^except\s*=\s*\[.*?\]\n", re.S | re.M)


# The report gives the count ("cells swept N") and then one line a cell.
def swept_cells(report):
    names = []
    count = None
    with open(report) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["cells", "swept"] and len(fields) == 3 and fields[2].isdigit():
                count = int(fields[2])
            elif len(fields) >= 3 and fields[0] == "swept" and fields[1] != "cells":
                names.append(fields[1])
    if count is None:
        raise SystemExit(f"MISS frozen: no line 'cells swept N' in {report}")
    if count != len(names):
        raise SystemExit(f"MISS frozen: {report} counts {count} swept cells and lists {len(names)}")
    return names


def except_block(names):
    quoted = [f'"{name}"' for name in NEW_FLOPS] + [f'"{name}"' for name in sorted(names)]
    lines, line = [], "except = ["
    for item in quoted:
        piece = item if line.endswith("[") else ", " + item
        if len(line) + len(piece) > 100:
            lines.append(line + ",")
            line = "          " + item
        else:
            line += piece
    lines.append(line + "]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the netlist stage's report")
    parser.add_argument("--config", required=True, help="the ECO's sign-off configuration")
    parser.add_argument("--write", action="store_true", help="rewrite the except list in place")
    args = parser.parse_args()

    with open(args.config) as handle:
        text = handle.read()
    found = EXCEPT.findall(text)
    if len(found) != 1:
        print(f"MISS frozen: {len(found)} except lists in {args.config}, expected 1")
        return 1

    names = swept_cells(args.report)
    wanted = except_block(names)
    if args.write:
        with open(args.config, "w") as handle:
            handle.write(EXCEPT.sub(lambda match: wanted, text, count=1))
        print(f"PASS frozen: {args.config} lists {len(NEW_FLOPS)} flop groups and {len(names)} swept cells")
        return 0

    listed = set(re.findall(r'"([^"]+)"', found[0]))
    built = set(NEW_FLOPS) | set(names)
    if listed == built:
        print(f"PASS frozen: {len(names)} swept cells as the netlist report lists them")
        return 0
    extra, missing = sorted(listed - built), sorted(built - listed)
    print(f"MISS frozen: {args.config} lists {len(extra)} names that the build does not sweep "
          f"(such as {extra[:3]}) and leaves out {len(missing)} (such as {missing[:3]})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
