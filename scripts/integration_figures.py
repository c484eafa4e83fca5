#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# integration_figures.py
# Power, supply current and scan_en figures for integration
# ------------------------------------------------------------------------------

import argparse
import collections
import csv
import gzip
import math
import re
import sys
import tomllib


class Missing(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            return stream.read()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")


def find(pattern, text, path, flags=0):
    match = re.search(pattern, text, flags)
    if match is None:
        raise Missing(f"no line '{pattern}' in {path}")
    return match


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

def supply_voltage(library):
    text = read_text(library)
    return float(find(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, library, re.M).group(1))


def corner_power(log, corner):
    text = read_text(log)
    for line in text.splitlines():
        if line.startswith("MISS"):
            raise Missing(f"{log}: {line}")
    total = float(find(r"^POWER total ([\d.]+) mW .* at " + corner + r"$", text, log, re.M).group(1))
    shares = {name: float(value) for name, value in re.findall(r"^POWER share (\S+) ([\d.]+) mW$", text, re.M)}
    for name in ("top", "macros"):
        if name not in shares:
            raise Missing(f"no line 'POWER share {name}' in {log}")
    blocks = {name: value for name, value in shares.items() if name not in ("top", "macros")}
    if not blocks:
        raise Missing(f"no block share in {log}")
    summed = sum(shares.values())
    if abs(summed - total) > 0.001 * total:
        raise Missing(f"{log}: shares add up to {summed:.3f} mW, not the total {total:.3f} mW")
    return total, shares["top"], shares["macros"], blocks


# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

def feed_points(path, rail):
    try:
        with open(path, "rb") as stream:
            points = tomllib.load(stream)["power"]["sources"][rail]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise Missing(f"no {rail} feed points in {path}: {error}")
    if not points:
        raise Missing(f"no {rail} feed points in {path}")
    return [(layer, float(x), float(y)) for layer, x, y in points]


def bump_currents(current_csv, points, pitch, offset, box):
    """Current of each bump: the sum over the resistors that leave the boxes of
    its feed points, so that resistors between two of its boxes do not count."""
    half = box / 2
    cells = collections.defaultdict(list)
    for layer, x, y in points:
        bump = (round((x - offset) / pitch), round((y - offset) / pitch))
        cells[(layer, math.floor(x), math.floor(y))].append((x, y, bump))

    def bump_of(layer, x, y):
        for cell_x in (math.floor(x) - 1, math.floor(x), math.floor(x) + 1):
            for cell_y in (math.floor(y) - 1, math.floor(y), math.floor(y) + 1):
                for point_x, point_y, bump in cells.get((layer, cell_x, cell_y), ()):
                    if abs(x - point_x) <= half + 1e-6 and abs(y - point_y) <= half + 1e-6:
                        return bump, (point_x, point_y)
        return None, None

    currents = collections.Counter()
    touched = set()
    rows = 0
    try:
        stream = open(current_csv, newline="")
    except OSError as error:
        raise Missing(f"cannot read {current_csv}: {error.strerror}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[-1] != "Current":
            raise Missing(f"{current_csv}: unread header {header}")
        for row in reader:
            try:
                first, first_point = bump_of(row[0], float(row[1]), float(row[2]))
                second, second_point = bump_of(row[3], float(row[4]), float(row[5]))
                current = float(row[6])
            except (ValueError, IndexError):
                raise Missing(f"{current_csv}: unread row {row}")
            rows += 1
            touched.update(point for point in (first_point, second_point) if point)
            if first != second:
                for bump in (first, second):
                    if bump is not None:
                        currents[bump] += abs(current)
    if rows == 0:
        raise Missing(f"{current_csv}: no resistor")
    untouched = [(x, y) for _, x, y in points if (x, y) not in touched]
    if untouched:
        raise Missing(f"{current_csv}: {len(untouched)} feed points without a grid node, such as {untouched[0]}")
    return {bump: currents[bump] for bump in {(round((x - offset) / pitch), round((y - offset) / pitch))
                                              for _, x, y in points}}


def analysis_power(log):
    """Power of the analysis in W, and its supply in V"""
    text = read_text(log)
    watts = float(find(r"^Total power\s*:\s*([\d.eE+-]+) W", text, log, re.M).group(1))
    volts = float(find(r"^Supply voltage\s*:\s*([\d.eE+-]+) V", text, log, re.M).group(1))
    return watts, volts


# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

def scan_enable(log, corner):
    text = read_text(log)
    for line in text.splitlines():
        if line.startswith("MISS"):
            raise Missing(f"{log}: {line}")
    groups = {}
    for group in ("top", "block"):
        match = find(r"^ENABLE " + corner + " " + group + r" pins (\d+) earliest ([\d.-]+) ps at (\S+) "
                     r"latest ([\d.-]+) ps at (\S+)$", text, log, re.M)
        groups[group] = (int(match.group(1)), float(match.group(2)), match.group(3),
                         float(match.group(4)), match.group(5))
    slew = find(r"^ENABLE " + corner + r" slew ([\d.]+) ps at (\S+)$", text, log, re.M)
    return groups, (float(slew.group(1)), slew.group(2))


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes the integration figures of the macro.")
    parser.add_argument("--power", nargs="+", required=True, help="CORNER=LOG of the workload power")
    parser.add_argument("--library", nargs="+", required=True, help="CORNER=LIBERTY that gives the supply")
    parser.add_argument("--enable", nargs="+", required=True, help="CORNER=LOG of the scan_en delay")
    parser.add_argument("--feed-points", required=True)
    parser.add_argument("--ir", required=True, help="folder of the drop analysis")
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--offset", nargs=2, type=float, required=True, metavar=("VDD", "VSS"))
    parser.add_argument("--box", type=float, required=True, help="side of a feed point's box, um")
    parser.add_argument("--layout", required=True, help="name of the layout, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        libraries = dict(item.split("=", 1) for item in args.library)
        powers = dict(item.split("=", 1) for item in args.power)
        enables = dict(item.split("=", 1) for item in args.enable)
        lines = [f"Integration figures of wgrad_top, {args.layout}", ""]

        # power at each corner
        lines += ["Power at the workload (SRAMs from their typical-only views)", "",
                  f"{'Corner':8}{'Supply':>8}{'Top':>10}{'SRAMs':>10}{'Tiles':>10}{'Tile max':>10}"
                  f"{'Total':>10}{'Current':>10}",
                  f"{'':8}{'V':>8}{'mW':>10}{'mW':>10}{'mW':>10}{'mW':>10}{'mW':>10}{'mA':>10}"]
        corners = {}
        for corner, log in powers.items():
            if corner not in libraries:
                raise Missing(f"no library for corner {corner}")
            volts = supply_voltage(libraries[corner])
            total, top, macros, blocks = corner_power(log, corner)
            corners[corner] = (volts, total)
            lines.append(f"{corner:8}{volts:>8.2f}{top:>10.2f}{macros:>10.2f}{sum(blocks.values()):>10.2f}"
                         f"{max(blocks.values()):>10.2f}{total:>10.2f}{total / volts:>10.1f}")
        highest = max(corners, key=lambda corner: corners[corner][1])
        volts, total = corners[highest]
        current = total / volts
        lines += ["", f"Highest power: {highest}, {total:.1f} mW at {volts:.2f} V, "
                      f"{current:.1f} mA in VDD and in VSS"]

        # bumps, scaled from the analysis by the ratio of the highest corner's
        # current to TT's, the analysis' corner
        if "TT" not in corners:
            raise Missing("no power run at TT, the corner of the drop analysis")
        ratio = current / (corners["TT"][1] / corners["TT"][0])
        lines += ["", f"Bump currents of the drop analysis, scaled to {highest} by {ratio:.3f}", ""]
        # The ground rail's log gives 0 V as its supply, so both take VDD's.
        supply = analysis_power(f"{args.ir}/VDD.log")[1]
        if supply <= 0:
            raise Missing(f"{args.ir}/VDD.log: supply {supply} V")
        for rail, offset in zip(("VDD", "VSS"), args.offset):
            points = feed_points(args.feed_points, rail)
            bumps = bump_currents(f"{args.ir}/{rail}.current.csv", points, args.pitch, offset, args.box)
            watts = analysis_power(f"{args.ir}/{rail}.log")[0]
            summed = sum(bumps.values())
            analysed = watts / supply
            bump, amperes = max(bumps.items(), key=lambda item: item[1])
            centre = (offset + args.pitch * bump[0], offset + args.pitch * bump[1])
            scaled = amperes * ratio
            lines.append(f"{rail}: {len(bumps)} bumps, {len(points)} feed points, {summed * 1e3:.1f} mA in all "
                         f"(analysis {watts * 1e3:.1f} mW at {supply:.2f} V, {analysed * 1e3:.1f} mA)")
            if abs(summed - analysed) > 0.02 * analysed:
                raise Missing(f"{rail}: the bumps carry {summed * 1e3:.1f} mA, not the analysis' "
                              f"{analysed * 1e3:.1f} mA")
            lines.append(f"{rail}: mean {summed / len(bumps) * 1e3:.1f} mA, highest {amperes * 1e3:.1f} mA "
                         f"at the bump at ({centre[0]:.0f}, {centre[1]:.0f}) um, "
                         f"{scaled * 1e3:.1f} mA scaled to {highest}")
            lines.append(f"{rail}: mean at {highest} {current / len(bumps):.1f} mA per bump")

        # scan enable
        lines += ["", "scan_en insertion delay, flat, shift mode", "",
                  f"{'Corner':8}{'Part':8}{'Pins':>8}{'Earliest':>10}{'Latest':>10}",
                  f"{'':8}{'':8}{'':>8}{'ps':>10}{'ps':>10}"]
        slews = {}
        latest = {}
        for corner, log in enables.items():
            groups, slews[corner] = scan_enable(log, corner)
            for group, (pins, early, _, late, late_pin) in groups.items():
                part = "tiles" if group == "block" else "top"
                lines.append(f"{corner:8}{part:8}{pins:>8}{early:>10.1f}{late:>10.1f}")
                if late > latest.get(corner, (-1e9, ""))[0]:
                    latest[corner] = (late, late_pin)
        lines.append("")
        for corner, (slew, pin) in slews.items():
            lines.append(f"{corner}: slowest transition {slew:.1f} ps at {pin}")
        if "SS" not in latest:
            raise Missing("no scan_en run at SS")
        lines.append(f"Settle time at SS: {latest['SS'][0]:.1f} ps, at {latest['SS'][1]}")
    except Missing as error:
        print(f"MISS integration figures: {error}")
        return 1

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
