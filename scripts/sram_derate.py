#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# sram_derate.py
# Kit corner ratios behind the SRAM derates
# ------------------------------------------------------------------------------

import argparse
import bisect
import collections
import gzip
import math
import os
import re
import statistics
import sys

ON_CHIP_VARIATION = 0.05
CORNERS = ("TT", "SS", "FF")

LIBRARY_FILES = {
    "INVBUF": "asap7sc7p5t_INVBUF_LVT_{}_nldm_220122.lib.gz",
    "AO":     "asap7sc7p5t_AO_LVT_{}_nldm_211120.lib.gz",
    "OA":     "asap7sc7p5t_OA_LVT_{}_nldm_211120.lib.gz",
    "SIMPLE": "asap7sc7p5t_SIMPLE_LVT_{}_nldm_211120.lib.gz",
    "SEQ":    "asap7sc7p5t_SEQ_LVT_{}_nldm_220123.lib",
}

# A register beside the pins, at a typical clock slew and load. Its setup and
# hold are a few ps, so they are shown as values and carry no ratio.
REGISTER = ("DFFHQNx1_ASAP7_75t_L", 20.0, 2.0)

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------


def family(cell):
    for prefix, name in (("BUF", "INVBUF"), ("INV", "INVBUF"), ("DFF", "SEQ"), ("AO", "AO"), ("OA", "OA")):
        if cell.startswith(prefix):
            return name
    return "SIMPLE"


def group_body(text, start):
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced group")


def subgroups(text, kind):
    """(argument, body) of each group of a kind at the top of text."""
    found = []
    depth = 0
    index = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    while index < len(text):
        if depth == 0:
            match = pattern.match(text, index)
            if match:
                body = group_body(text, match.start())
                found.append((match.group(1).strip().strip('"'), body))
                index = match.end() + len(body) + 1
                continue
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return found


def attribute(text, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]+)\"?\s*;", text)
    return match.group(1).strip() if match else None


def table(body):
    def numbers(text):
        return [float(value) for value in re.split(r"[,\s\\\"]+", text) if value]
    first = numbers(re.search(r"index_1\s*\(([^)]*)\)", body).group(1))
    second_match = re.search(r"index_2\s*\(([^)]*)\)", body)
    second = numbers(second_match.group(1)) if second_match else [0.0]
    values = numbers(re.search(r"values\s*\(([^)]*)\)", body).group(1))
    return first, second, [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]


def interpolate(points, value):
    low = min(max(bisect.bisect_right(points, value) - 1, 0), len(points) - 2)
    return low, (value - points[low]) / (points[low + 1] - points[low])


def lookup(entry, first_value, second_value):
    first, second, rows = entry
    low, weight = interpolate(first, first_value)
    if len(second) == 1:
        return rows[low][0] + weight * (rows[low + 1][0] - rows[low][0])
    column, column_weight = interpolate(second, second_value)

    def edge(row):
        return rows[row][column] + column_weight * (rows[row][column + 1] - rows[row][column])
    return edge(low) + weight * (edge(low + 1) - edge(low))


class Kit:
    def __init__(self, folder):
        self.folder = folder
        self.texts = {}
        self.cells = {}

    def text(self, name, corner):
        key = (name, corner)
        if key not in self.texts:
            path = os.path.join(self.folder, LIBRARY_FILES[name].format(corner))
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.texts[key] = handle.read()
        return self.texts[key]

    def arcs(self, cell, corner):
        """Tables of a cell's arcs, keyed by (input, output, kind, table)."""
        key = (cell, corner)
        if key not in self.cells:
            text = self.text(family(cell), corner)
            match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text)
            if not match:
                sys.exit(f"MISS SRAM derate: no cell {cell} in the {corner} Liberty")
            arcs = {}
            for pin, pin_body in subgroups(group_body(text, match.start()), "pin"):
                for _, timing in subgroups(pin_body, "timing"):
                    kind = attribute(timing, "timing_type") or "combinational"
                    for name in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                        for _, body in subgroups(timing, name):
                            arcs[(attribute(timing, "related_pin"), pin, kind, name)] = table(body)
            self.cells[key] = arcs
        return self.cells[key]

    def delays(self, cell, slew, load, input_pin=None, output_pin=None):
        """Mean delay of the matching arcs at each corner, in ps."""
        means = {}
        for corner in CORNERS:
            values = [lookup(entry, slew, load) for (related, pin, kind, name), entry in self.arcs(cell, corner).items()
                      if kind in ("combinational", "rising_edge")
                      and input_pin in (None, related) and output_pin in (None, pin)]
            if not values:
                sys.exit(f"MISS SRAM derate: no delay arc of {cell}")
            means[corner] = sum(values) / len(values)
        return means

    def checks(self, cell, slew):
        means = {}
        for kind in ("setup_rising", "hold_rising"):
            means[kind] = {corner: statistics.mean(lookup(entry, slew, slew)
                                                   for key, entry in self.arcs(cell, corner).items() if key[2] == kind)
                           for corner in CORNERS}
        return means


# ------------------------------------------------------------------------------
# Ratios
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Kit corner ratios of the cells at the SRAM pins")
    parser.add_argument("--pins", required=True, help="table of scripts/sram_pin_cells.tcl")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/lib/NLDM"))
    arguments = parser.parse_args()
    kit = Kit(arguments.kit)

    with open(arguments.pins) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    if not rows:
        sys.exit(f"MISS SRAM derate: no rows in {arguments.pins}")

    # Each row is looked up at its own slew and load, so that a ratio is the
    # cell's own and not one of the slew that it inherits.
    groups = collections.defaultdict(list)
    for row in rows:
        slew, load = float(row["slew_ps"]), float(row["load_ff"])
        if row["place"] == "drives":
            delays = kit.delays(row["cell"], slew, load, output_pin=row["cell_pin"])
        else:
            delays = kit.delays(row["cell"], slew, load, input_pin=row["cell_pin"])
        groups[(row["place"], row["cell"])].append((slew, load, delays))

    late_ratios, early_ratios = [], []
    print(f"{'Place':8} {'Cell':22} {'Pins':>5} {'Slew':>6} {'Load':>6} {'TT ps':>7} "
          f"{'SS/TT':>13} {'FF/TT':>13}")
    for (place, cell), entries in sorted(groups.items(), key=lambda item: (item[0][0], -len(item[1]))):
        slow = [delays["SS"] / delays["TT"] for _, _, delays in entries]
        fast = [delays["FF"] / delays["TT"] for _, _, delays in entries]
        late_ratios += slow
        early_ratios += fast
        print(f"{place:8} {cell:22} {len(entries):5d} {statistics.median(e[0] for e in entries):6.1f} "
              f"{statistics.median(e[1] for e in entries):6.1f} "
              f"{statistics.median(e[2]['TT'] for e in entries):7.1f} "
              f"{min(slow):6.3f}-{max(slow):.3f} {min(fast):6.3f}-{max(fast):.3f}")

    cell, slew, load = REGISTER
    delays = kit.delays(cell, slew, load)
    print(f"{'register':8} {cell:22} {'':5} {slew:6.1f} {load:6.1f} {delays['TT']:7.1f} "
          f"{delays['SS'] / delays['TT']:13.3f} {delays['FF'] / delays['TT']:13.3f}")
    for kind, values in kit.checks(cell, slew).items():
        print(f"{'':8} {kind:22} TT {values['TT']:.2f} ps, SS {values['SS']:.2f} ps, FF {values['FF']:.2f} ps")

    late = max(late_ratios) * (1 + ON_CHIP_VARIATION)
    early = min(early_ratios) * (1 - ON_CHIP_VARIATION)
    print(f"Rows {len(rows)}: SS/TT {min(late_ratios):.3f} to {max(late_ratios):.3f}, "
          f"FF/TT {min(early_ratios):.3f} to {max(early_ratios):.3f}")
    print(f"Late factor  {late:.4f}, rounded up to {math.ceil(late * 100) / 100:.2f}")
    print(f"Early factor {early:.4f}, rounded down to {math.floor(early * 100) / 100:.2f}")


if __name__ == "__main__":
    main()
