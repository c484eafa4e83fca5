#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# equiv_netlist.py
# Netlist copy without scan outputs, for eqcheck
# ------------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[], dest="ports")
parser.add_argument("--drop-cells", default="")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as stream:
    text = stream.read()

# Top module
start = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\(", text, re.M)
if start is None:
    sys.exit(f"equiv_netlist: module {args.top} not found in {args.netlist}")
end = text.index("endmodule", start.end())
header_end = text.index(");", start.end())

header = text[start.end():header_end]
body = text[header_end:end]

# A removed output stays as a wire, so that its drivers are kept and unread.
for port in args.ports:
    names = [name.strip() for name in header.split(",")]
    if port not in names:
        sys.exit(f"equiv_netlist: {port} is not a port of {args.top}")
    names.remove(port)
    header = ",\n    ".join(names)
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equiv_netlist: no output declaration of {port} in {args.top}")

# Pinless physical cells
dropped = 0
if args.drop_cells:
    pattern = re.compile(r"^\s*(?:" + args.drop_cells + r")\s+\S+\s*\(\s*\)\s*;\n", re.M)
    body, dropped = pattern.subn("", body)

with open(args.output, "w") as stream:
    stream.write(text[:start.end()] + header + body + text[end:])

print(f"equiv_netlist: {args.top}: removed {', '.join(args.ports) or 'no port'}, "
      f"left out {dropped} pinless cells")
