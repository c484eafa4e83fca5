#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# copy_pairs.py
# Bench header pairing register copies with originals
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    sys.exit(f"MISS inputs: {message}")


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Ports of the level's module, and the master and output pin of every
# register instance.
def read_netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if start is None:
        fail(f"no module {top} in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]

    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", body, re.M):
        ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))

    registers = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        pins = re.findall(r"\.(\w+)\s*\(", match.group(3))
        outputs = [pin for pin in ("QN", "Q") if pin in pins]
        if "CLK" in pins and outputs:
            registers[plain(match.group(2))] = (match.group(1), outputs[0])
    return ports, registers


# ------------------------------------------------------------------------------
# Copy maps
# ------------------------------------------------------------------------------

# Each line holds a copy and its source. A copy of a copy is paired with the
# first original, as the equivalence merge does.
def read_pairs(paths, registers):
    sources = {}
    for path in paths:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2:
                    fail(f"{path}:{number}: expected a copy and its original")
                copy, original = (plain(field) for field in fields)
                for name in (copy, original):
                    if name not in registers:
                        fail(f"{path}:{number}: {name} is not a register of the netlist")
                if copy in sources:
                    fail(f"{path}:{number}: {copy} is listed twice")
                sources[copy] = original

    pairs = []
    for copy, original in sources.items():
        seen = {copy}
        while original in sources:
            if original in seen:
                fail(f"the maps copy {copy} from itself")
            seen.add(original)
            original = sources[original]
        pairs.append((copy, original))
    return sorted(pairs)


# ------------------------------------------------------------------------------
# Header
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--map", action="append", required=True)
parser.add_argument("--block", help="module of the hardened blocks inside the top")
parser.add_argument("--block-netlist")
parser.add_argument("--block-map", action="append", default=[])
parser.add_argument("--hold", action="append", default=[], help="input=value held through the run")
parser.add_argument("--reset", action="append", default=[], help="active-low reset input")
parser.add_argument("output")
args = parser.parse_args()

ports, registers = read_netlist(args.netlist, args.top)
pairs = [("dut", copy, original, *registers[copy]) for copy, original in read_pairs(args.map, registers)]

# Each instance of a hardened block carries the block's own copies.
if args.block:
    _, block_registers = read_netlist(args.block_netlist, args.block)
    block_pairs = read_pairs(args.block_map, block_registers)
    text = open(args.netlist).read()
    instances = re.findall(rf"^\s*{re.escape(args.block)}\s+(\\\S+|\w+)\s*\(", text, re.M)
    if not instances:
        fail(f"no instance of {args.block} in {args.netlist}")
    for instance in sorted(instances):
        for copy, original in block_pairs:
            pairs.append((f"dut.{escaped(plain(instance))}", copy, original, *block_registers[copy]))

if not pairs:
    fail("the maps list no register copy")

held = dict(item.split("=") for item in args.hold)
names = {name for _, _, name in ports}
for name in list(held) + args.reset + ["clk"]:
    if name not in names:
        fail(f"{name} is not a port of {args.top}")

lines = [f"// written by scripts/checks/copy_pairs.py from {args.netlist}", ""]
for direction, width, name in ports:
    kind = "logic" if direction == "input" else "wire "
    lines.append(f"{kind} {width + ' ' if width else ''}{name};")
lines += ["", f"{args.top} dut (.*);", ""]

lines.append(f"localparam int PAIRS = {len(pairs)};")
lines.append("wire [PAIRS-1:0] copy_bits;")
lines.append("wire [PAIRS-1:0] original_bits;")
lines.append("string pair_names [PAIRS];")
for index, (scope, copy, original, _, pin) in enumerate(pairs):
    lines.append(f"assign copy_bits[{index}] = {scope}.{escaped(copy)}.{pin};")
    lines.append(f"assign original_bits[{index}] = {scope}.{escaped(original)}.{pin};")
lines.append("")

lines.append("initial begin")
for index, (scope, copy, original, _, _) in enumerate(pairs):
    where = "" if scope == "dut" else plain(scope[len("dut."):]).strip() + "/"
    lines.append(f'  pair_names[{index}] = "{where}{copy} of {where}{original}";')
lines.append("end")
lines.append("")

lines.append("task automatic set_resets(logic level);")
for name in args.reset:
    lines.append(f"  {name} = level;")
lines.append("endtask")
lines.append("")

lines.append("task automatic drive_inputs();")
for direction, width, name in ports:
    if direction != "input" or name == "clk" or name in args.reset:
        continue
    if name in held:
        lines.append(f"  {name} = {held[name]};")
    else:
        bits = int(width[1:].split(":")[0]) + 1 if width else 1
        words = ", ".join(["$urandom()"] * ((bits + 31) // 32))
        lines.append(f"  {name} = {{{words}}};" if bits > 32 else f"  {name} = $urandom();")
lines.append("endtask")

with open(args.output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"copy_pairs: {args.top}: {len(pairs)} pairs of a copy and its original, header {args.output}")
