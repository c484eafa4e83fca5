#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_lef.py
# Abstract against the final DEF and the outline
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# Distances are compared in um to the kit's database grid.
GRID = 0.001


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check a LEF abstract against the level's final DEF.")
    parser.add_argument("--lef", required=True, help="abstract of the level")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--level", required=True, help="macro and design name")
    parser.add_argument("--outline", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um that the specification gives")
    parser.add_argument("--supply-layer", required=True, help="layer of the supply pins")
    parser.add_argument("--blocked-layers", nargs="+", required=True, help="layers that the abstract must block")
    return parser.parse_args()


def side(box, width, height):
    x0, y0, x1, y1 = box
    sides = []
    if abs(x0) < GRID:
        sides.append("west")
    if abs(x1 - width) < GRID:
        sides.append("east")
    if abs(y0) < GRID:
        sides.append("south")
    if abs(y1 - height) < GRID:
        sides.append("north")
    return "+".join(sides) or "inside"


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(path, level):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+" + re.escape(level) + r"\s*$(.*?)^END\s+" + re.escape(level) + r"\s*$",
                      text, re.S | re.M)
    if not macro:
        sys.exit(f"MISS lef: no MACRO {level} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin)
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else "",
                      "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    blocked = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, blocked


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path):
    units = 1000.0
    die = None
    pins = {}
    inside = False
    statement = ""
    with open(path) as text:
        for line in text:
            if not inside:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
                found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    die = tuple(int(value) / units for value in found.groups())
                if line.startswith("PINS"):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            pin = read_def_pin(statement, units)
            pins[pin["name"]] = pin
            statement = ""
    return die, pins


def read_def_pin(statement, units):
    name = re.match(r"\s*-\s+(\S+)", statement).group(1)
    use = re.search(r"\+ USE (\w+)", statement)
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if not place:
        sys.exit(f"MISS def: pin {name} is not placed")
    if place.group(3) != "N":
        sys.exit(f"MISS def: pin {name} has orientation {place.group(3)}, which this check does not read")
    x, y = int(place.group(1)), int(place.group(2))
    shapes = []
    for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        x0, y0, x1, y1 = (int(value) for value in corners)
        shapes.append((layer, ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)))
    return {"name": name, "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "", "shapes": shapes}


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    misses = []
    miss = misses.append

    size, lef_pins, blocked = read_lef(arguments.lef, arguments.level)
    die, def_pins = read_def(arguments.def_file)
    width, height = arguments.outline

    if size is None:
        miss("lef: no SIZE")
    elif abs(size[0] - width) > GRID or abs(size[1] - height) > GRID:
        miss(f"lef: size {size[0]:.3f} x {size[1]:.3f} um, the outline is {width:.3f} x {height:.3f} um")
    if die is None or abs(die[2] - die[0] - width) > GRID or abs(die[3] - die[1] - height) > GRID:
        miss(f"def: die area {die}, the outline is {width:.3f} x {height:.3f} um")

    # Signal pins: the same names, directions, layers and sides
    signals = lambda pins: {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signals(def_pins) - signals(lef_pins)):
        miss(f"pins: {name} is in the DEF, not in the LEF")
    for name in sorted(signals(lef_pins) - signals(def_pins)):
        miss(f"pins: {name} is in the LEF, not in the DEF")
    compared = 0
    for name in sorted(signals(def_pins) & signals(lef_pins)):
        lef, placed = lef_pins[name], def_pins[name]
        lef_view = sorted((layer, side(box, width, height)) for layer, box in lef["shapes"])
        def_view = sorted((layer, side(box, width, height)) for layer, box in placed["shapes"])
        if lef_view != def_view:
            miss(f"pins: {name} has layer and side {lef_view} in the LEF, {def_view} in the DEF")
        elif lef["direction"] != placed["direction"]:
            miss(f"pins: {name} is {lef['direction']} in the LEF, {placed['direction']} in the DEF")
        compared += 1

    # Supply pins on the level's supply layer
    for use in ("POWER", "GROUND"):
        lef_supply = [name for name, pin in lef_pins.items() if pin["use"] == use]
        def_supply = [name for name, pin in def_pins.items() if pin["use"] == use]
        if not lef_supply or sorted(lef_supply) != sorted(def_supply):
            miss(f"supply: {use} pins {lef_supply} in the LEF, {def_supply} in the DEF")
        for name in lef_supply:
            layers = {layer for layer, _ in lef_pins[name]["shapes"]}
            if layers != {arguments.supply_layer}:
                miss(f"supply: {name} on {' '.join(sorted(layers)) or 'no layer'}, not {arguments.supply_layer} alone")

    unblocked = [layer for layer in arguments.blocked_layers if layer not in blocked]
    if unblocked:
        miss(f"obstructions: no OBS on {' '.join(unblocked)}")

    for text in misses:
        print(f"MISS {text}")
    if misses:
        sys.exit(1)
    sides = {}
    for name in signals(lef_pins):
        for _, box in lef_pins[name]["shapes"]:
            sides[side(box, width, height)] = sides.get(side(box, width, height), 0) + 1
    print(f"PASS lef: {arguments.level} {width:.3f} x {height:.3f} um, {compared} signal pins match the DEF "
          f"({', '.join(f'{count} {where}' for where, count in sorted(sides.items()))}), "
          f"supply pins on {arguments.supply_layer}, blocked {' '.join(sorted(blocked))}")


if __name__ == "__main__":
    main()
