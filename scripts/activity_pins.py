#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# activity_pins.py
# Net activity renamed to driver pins for the timer
# ------------------------------------------------------------------------------

import argparse
import re
import sys

KEYWORDS = {"input", "output", "inout", "wire", "logic", "reg", "signed"}
NO_PINS = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def strip_comments(text):
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def module_outputs(paths):
    """{module: [(pin, msb, lsb)]}, msb and lsb None for a scalar pin"""
    outputs = {}
    for path in paths:
        with open(path) as stream:
            text = strip_comments(stream.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = []
            for declaration in re.finditer(r"\boutput\b([^;]*)", match.group(2)):
                body = declaration.group(1)
                bus = re.match(r"\s*(?:(?:wire|logic|reg|signed)\s+)*\[\s*(\d+)\s*:\s*(\d+)\s*\]", body)
                msb, lsb = (int(bus.group(1)), int(bus.group(2))) if bus else (None, None)
                body = re.sub(r"\[[^\]]*\]", " ", body)
                for token in re.split(r"[\s,()]+", body):
                    if token in ("input", "inout", "output"):
                        break
                    if token and token not in KEYWORDS and re.fullmatch(r"[A-Za-z_]\w*", token):
                        pins.append((token, msb, lsb))
            outputs[match.group(1)] = pins
    return outputs


def split_concatenation(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def is_constant(net):
    return re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ_]+", net) is not None


INSIDE = object()


def read_netlist(path, top, outputs, cut, blocks=()):
    """Driver pin of every net of the top module, and the module's text.

    Nets driven by an instance of a cut cell map to (None, net): they become
    input ports of the power netlist. Nets driven by a block map to
    (INSIDE, pin), because their driver is a cell inside the block.
    """
    with open(path) as stream:
        text = stream.read()
    module = re.search(r"^module\s+" + re.escape(top) + r"\b.*?^endmodule\s*$", text, re.S | re.M)
    if module is None:
        sys.exit(f"activity_pins: no module {top} in {path}")
    driven = {}
    missing = set()
    cut_pins = []
    block_instances = []
    for match in re.finditer(r"^ (\w+) (\\\S+|\w+)\s*\((.*?)\);", module.group(0), re.S | re.M):
        cell, instance, body = match.group(1), match.group(2), match.group(3)
        if NO_PINS.match(cell):
            continue
        if cell not in outputs:
            missing.add(cell)
            continue
        name = instance[1:] if instance.startswith("\\") else instance
        if cell in blocks:
            block_instances.append(name)
        connections = {}
        for connection in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            connections[connection.group(1)] = connection.group(2)
        for pin, msb, lsb in outputs[cell]:
            if not connections.get(pin, "").strip():
                continue
            parts = split_concatenation(connections[pin])
            if msb is None:
                bits = [(pin, parts[0])]
            else:
                width = abs(msb - lsb) + 1
                if len(parts) != width:
                    sys.exit(f"activity_pins: {name}.{pin} has {len(parts)} nets for {width} bits")
                step = -1 if msb >= lsb else 1
                bits = [(f"{pin}[{msb + step * k}]", parts[k]) for k in range(width)]
            if cell in cut:
                cut_pins.append((instance, pin))
            for pin_name, net in bits:
                if is_constant(net):
                    continue
                if cell in cut:
                    driven[net] = (None, net)
                elif cell in blocks:
                    driven[net] = (INSIDE, pin_name)
                else:
                    driven[net] = (name, pin_name)
    if missing:
        sys.exit("activity_pins: no model of " + ", ".join(sorted(missing)))
    inputs = set()
    for declaration in re.finditer(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", module.group(0), re.M):
        inputs.update(name.strip() for name in declaration.group(1).split(","))
    return driven, module.group(0), cut_pins, inputs, block_instances


def power_netlist(module, top, driven, cut_pins, path, list_path):
    """The module with the cut cells' outputs turned into input ports"""
    ports = sorted(net for net, (instance, _) in driven.items() if instance is None)
    if any(not re.fullmatch(r"[A-Za-z_]\w*", net) for net in ports):
        sys.exit("activity_pins: a cut net has an escaped name, which a port cannot take")
    port_set = set(ports)

    lines = []
    for line in module.splitlines():
        if NO_PINS.match(line.strip()):
            continue
        declaration = re.fullmatch(r"\s*wire\s+(\w+);", line)
        if declaration and declaration.group(1) in port_set:
            continue
        lines.append(line)
    text = "\n".join(lines) + "\n"

    header = re.match(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    text = (text[:header.end(1)] + ",\n    " + ",\n    ".join(ports) + text[header.end(1):header.end()]
            + "\n" + "".join(f" input {net};\n" for net in ports) + text[header.end():])
    for instance, pin in cut_pins:
        start = text.index(" " + instance + " ")
        end = text.index(");", start)
        body = re.sub(r"\." + pin + r"\s*\(((?:[^()]|\([^()]*\))*)\)", f".{pin}()", text[start:end], count=1)
        text = text[:start] + body + text[end:]
    with open(path, "w") as stream:
        stream.write(f"// Written by scripts/activity_pins.py for power analysis; do not edit.\n{text}")
    with open(list_path, "w") as stream:
        stream.write("".join(f"{net}\n" for net in ports))
    return len(ports)


def fresh_identifiers(taken):
    """VCD identifiers that the dump does not use, shortest first"""
    characters = [chr(c) for c in range(33, 127)]
    number = 0
    while True:
        code = ""
        value = number + 1
        while value > 0:
            value -= 1
            code = characters[value % len(characters)] + code
            value //= len(characters)
        number += 1
        if code not in taken:
            yield code


def main():
    parser = argparse.ArgumentParser(description="Names each net of a VCD by its driver pin.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--cut", nargs="*", default=[],
                        help="cells whose outputs become input ports of the power netlist")
    parser.add_argument("--block", help="module whose instances keep their cells, dumped in scopes of their own")
    parser.add_argument("--block-netlist", help="netlist of the block module")
    parser.add_argument("--scope", required=True, help="scope of the top in the VCD, as a.b.c")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--power-netlist", required=True)
    parser.add_argument("--cut-ports", required=True, help="list of the ports made from cut outputs")
    args = parser.parse_args()
    if bool(args.block) != bool(args.block_netlist):
        sys.exit("activity_pins: --block and --block-netlist go together")

    outputs = module_outputs(args.models)
    blocks = {args.block} if args.block else set()
    driven, module, cut_pins, inputs, block_instances = read_netlist(
        args.netlist, args.top, outputs, set(args.cut), blocks)
    cut_nets = power_netlist(module, args.top, driven, cut_pins, args.power_netlist,
                             args.cut_ports)
    scope = args.scope.split(".")

    # Each block instance is read in its own scope, by the block's drivers.
    # Its input ports are driven outside it and take no activity there.
    scopes = {tuple(scope): (None, driven)}
    if args.block:
        if not block_instances:
            sys.exit(f"activity_pins: no instance of {args.block} in {args.top}")
        block_driven = read_netlist(args.block_netlist, args.block, outputs, set())[0]
        for name in block_instances:
            scopes[tuple(scope) + (name,)] = (name, block_driven)
    seen_blocks = set()

    # header
    source = open(args.vcd)
    header = []
    for line in source:
        header.append(line)
        if "$enddefinitions" in line:
            break
    taken = {line.split()[3] for line in header if line.startswith("$var")}
    identifiers = fresh_identifiers(taken)
    timescale = re.search(r"\$timescale\s+(.*?)\s*\$end", "".join(header), re.S)

    path = []
    ports = []
    pin_vars = {}
    split = {}
    keep = set()
    unknown = []
    inside = 0
    for line in header:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and tuple(path) in scopes:
            block, nets = scopes[tuple(path)]
            seen_blocks.add(block)
            width, code, name = int(words[2]), words[3], words[4]
            bit_range = words[5] if words[5] != "$end" else ""
            if width == 1 and not bit_range:
                instance, pin = nets.get(name, (None, name))
                if instance is INSIDE:
                    inside += 1
                elif instance is None:
                    if block is None:
                        ports.append((code, 1, pin, ""))
                        keep.add(code)
                        if name not in nets and name not in inputs:
                            unknown.append(name)
                else:
                    pin_vars.setdefault((block, instance), []).append((code, pin))
                    keep.add(code)
                continue
            bounds = re.fullmatch(r"\[(\d+):(\d+)\]", bit_range)
            if bounds is None:
                sys.exit(f"activity_pins: variable {name} {bit_range} not read")
            msb, lsb = int(bounds.group(1)), int(bounds.group(2))
            indices = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
            bits = [f"{name}[{k}]" for k in indices]
            if not any(bit in nets for bit in bits):
                if block is None:
                    ports.append((code, width, name, bit_range))
                    keep.add(code)
                continue
            # A bit that is not written keeps None in place of its code.
            split[code] = []
            for bit in bits:
                instance, pin = nets.get(bit, (None, bit))
                if instance is INSIDE:
                    inside += 1
                    split[code].append(None)
                elif instance is None:
                    if block is None:
                        split[code].append(next(identifiers))
                        ports.append((split[code][-1], 1, pin, ""))
                    else:
                        split[code].append(None)
                else:
                    split[code].append(next(identifiers))
                    pin_vars.setdefault((block, instance), []).append((split[code][-1], pin))
    missing_blocks = [name for name in block_instances if name not in seen_blocks]
    if missing_blocks:
        sys.exit(f"activity_pins: the VCD has no scope of {', '.join(missing_blocks[:4])}")

    # changes, up to the end of the window
    with open(args.out, "w") as out:
        out.write("$date written by scripts/activity_pins.py $end\n")
        if timescale:
            out.write(f"$timescale {timescale.group(1)} $end\n")
        for name in scope:
            out.write(f"$scope module {name} $end\n")
        for code, width, name, bit_range in ports:
            out.write(f"$var wire {width} {code} {name}{' ' + bit_range if bit_range else ''} $end\n")
        for block in [None] + block_instances:
            if block is not None:
                out.write(f"$scope module {block} $end\n")
            for key in sorted(key for key in pin_vars if key[0] == block):
                out.write(f"$scope module {key[1]} $end\n")
                for code, pin in pin_vars[key]:
                    out.write(f"$var wire 1 {code} {pin} $end\n")
                out.write("$upscope $end\n")
            if block is not None:
                out.write("$upscope $end\n")
        for _ in scope:
            out.write("$upscope $end\n")
        out.write("$enddefinitions $end\n")

        previous = {}
        times = 0
        changes = 0
        for line in source:
            if line.startswith("#"):
                times += 1
                out.write(line)
            elif line.startswith("$dumpoff"):
                break
            elif line.startswith("$") or not line.strip():
                continue
            elif line[0] in "bB":
                value, code = line[1:].split()
                if code in split:
                    codes = split[code]
                    value = value.rjust(len(codes), "0" if value[0] in "01" else value[0])
                    for bit, new_code in zip(value, codes):
                        if new_code is not None and previous.get(new_code) != bit:
                            previous[new_code] = bit
                            out.write(f"{bit}{new_code}\n")
                            changes += 1
                elif code in keep:
                    out.write(line)
                    changes += 1
            elif line.rstrip("\n")[1:] in keep:
                out.write(line)
                changes += 1
    if times < 2:
        sys.exit("activity_pins: the VCD holds no window")

    pins = sum(len(entries) for entries in pin_vars.values())
    print(f"activity_pins: {pins} driver pins of {len(pin_vars)} instances, {len(ports)} ports "
          f"({cut_nets} of them cut from {len(set(i for i, _ in cut_pins))} macros), "
          f"{changes} changes at {times} times")
    if args.block:
        print(f"activity_pins: {len(block_instances)} instances of {args.block} in scopes of their own, "
              f"{inside} nets of the top driven from inside one")
    if unknown:
        print(f"activity_pins: {len(unknown)} nets without a driver kept as ports: "
              + ", ".join(unknown[:8]) + (" ..." if len(unknown) > 8 else ""))


if __name__ == "__main__":
    main()
