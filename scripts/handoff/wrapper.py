#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# wrapper.py
# Wrapper netlist and constraints around one macro view
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write a netlist that instances a macro, and its constraints.")
    parser.add_argument("--netlist", required=True, help="the level's netlist, whose ports the wrapper copies")
    parser.add_argument("--level", required=True, help="module name of the level")
    parser.add_argument("--sdc", required=True, help="hand-off SDC of the level")
    parser.add_argument("--out", required=True, help="folder for LEVEL_wrapper.v and LEVEL_wrapper.sdc")
    return parser.parse_args()


def port_declarations(netlist, level):
    text = Path(netlist).read_text()
    header = re.search(r"^module\s+" + re.escape(level) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        sys.exit(f"wrapper: no module {level} in {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w\\\[\]]+)\s*;", header.group(2), re.M)
    declared = {name for _, _, name in declarations}
    missing = [name for name in names if name not in declared]
    if missing:
        sys.exit(f"wrapper: ports without a declaration in {netlist}: {' '.join(missing)}")
    return declarations


def wrapper_netlist(level, declarations):
    names = [name for _, _, name in declarations]
    lines = [f"module {level}_wrapper ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {level} u_macro (\n    {connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Clocks made inside the macro have no pin in the wrapper. A clock that is
# its master divided by N, rising with it, is timed on the master with a
# multicycle of N for setup and N - 1 for hold, as the integration notes ask
# of the chip. Its port delays count from its source pin, whose latency the
# SDC's header gives, and are moved onto the master's edge.
#
# In the level's own run, the launch and the capture of such a port path both
# pass the source pin, and the timer takes the early and late spread of its
# latency off as reconvergence pessimism: the port delay then counts from the
# same edge of the source pin as the macro's register inside. A model gives
# the register's side against the master's pin, with the latency early where
# the register captures a setup check and late where it captures a hold
# check, and the reverse where it launches. A delay is moved by that same
# latency, so that it counts from the edge that the register sees.
INSIDE_LATENCY = {("input", "max"): "min", ("input", "min"): "max",
                  ("output", "max"): "max", ("output", "min"): "min"}


def generated_clocks(lines):
    latencies = {}
    for line in lines:
        found = re.match(r"# source latency of (\S+): ([-0-9.]+) ps early, ([-0-9.]+) ps late", line)
        if found:
            latencies[found.group(1)] = {"min": float(found.group(2)), "max": float(found.group(3))}
    clocks = {}
    for line in lines:
        if not line.startswith("create_generated_clock"):
            continue
        name = re.search(r"-name\s+(\S+)", line)
        edges = re.search(r"-edges\s+\{(\d+) (\d+) (\d+)\}", line)
        master = re.search(r"-source\s+\[get_ports \{(\S+)\}\]", line)
        if not (name and edges and master):
            sys.exit(f"wrapper: generated clock that is not a rising divided clock: {line}")
        first, _, third = (int(edge) for edge in edges.groups())
        if (third - first) % 2 or first % 2 == 0:
            sys.exit(f"wrapper: generated clock whose edges are not a whole multiple: {line}")
        if name.group(1) not in latencies:
            sys.exit(f"wrapper: the SDC gives no source latency of {name.group(1)}")
        clocks[name.group(1)] = (master.group(1), (third - first) // 2, latencies[name.group(1)])
    return clocks


def wrapper_constraints(lines, clocks):
    kept = []
    multicycles = []
    for line in lines:
        if not line.strip() or line.startswith("#") or line.startswith("current_design"):
            continue
        if re.search(r"\[get_(pins|cells|lib_cells|nets)\b", line):
            continue
        clock_list = re.search(r"\[get_clocks \{([^}]+)\}\]", line)
        if clock_list:
            names = clock_list.group(1).split()
            if any(name in clocks for name in names):
                delay = re.match(r"set_(input|output)_delay\b", line)
                if delay and len(names) == 1:
                    master, multiple, latency = clocks[names[0]]
                    sides = [side for side in ("min", "max") if f" -{side} " in line]
                    if len(sides) != 1:
                        sys.exit(f"wrapper: a delay on {names[0]} needs -min or -max alone: {line}")
                    side = sides[0]
                    sign = 1 if delay.group(1) == "input" else -1
                    value = re.match(r"set_\w+ ([-0-9.]+) ", line).group(1)
                    moved = float(value) + sign * latency[INSIDE_LATENCY[(delay.group(1), side)]]
                    ports = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line).group(1)
                    line = line.replace(clock_list.group(0), f"[get_clocks {{{master}}}]")
                    line = line.replace(f" {value} ", f" {moved:.4f} ", 1)
                    multicycles.append((delay.group(1), ports, multiple))
                else:
                    names = [name for name in names if name not in clocks]
                    if not names:
                        continue
                    line = line.replace(clock_list.group(0), f"[get_clocks {{{' '.join(names)}}}]")
        elif re.match(r"set_clock_uncertainty .* (\S+)$", line) and line.split()[-1] in clocks:
            continue
        kept.append(line)
    for direction, ports, multiple in sorted(set(multicycles)):
        side = "-from" if direction == "input" else "-to"
        kept.append(f"set_multicycle_path -setup {multiple} {side} [get_ports {{{ports}}}]")
        kept.append(f"set_multicycle_path -hold {multiple - 1} {side} [get_ports {{{ports}}}]")
    return "\n".join(kept) + "\n"


def main():
    arguments = parse_arguments()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    declarations = port_declarations(arguments.netlist, arguments.level)
    (out / f"{arguments.level}_wrapper.v").write_text(wrapper_netlist(arguments.level, declarations))

    # A command that runs over several lines is joined into one.
    lines = Path(arguments.sdc).read_text().replace("\\\n", " ").splitlines()
    clocks = generated_clocks(lines)
    (out / f"{arguments.level}_wrapper.sdc").write_text(wrapper_constraints(lines, clocks))
    timed = " ".join(f"{name} ({master} x {multiple})" for name, (master, multiple, _) in clocks.items())
    print(f"wrapper: {len(declarations)} port groups, generated clocks timed on their master: {timed or 'none'}")


if __name__ == "__main__":
    main()
