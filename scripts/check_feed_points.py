#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_feed_points.py
# Sign-off feed points against the grid's own list
# ------------------------------------------------------------------------------

import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    found = power.get("sources", {})
    return {net: [tuple(point) for point in points] for net, points in found.items()}


def main():
    if len(sys.argv) != 3:
        print("usage: check_feed_points.py CONFIG GRID_LIST")
        return 2
    config, grid = sources(sys.argv[1]), sources(sys.argv[2])
    misses = 0
    for net in sorted(set(config) | set(grid)):
        listed, built = config.get(net, []), grid.get(net, [])
        if listed == built:
            print(f"PASS feed points: {net}: {len(built)} points as the grid lists them")
            continue
        misses += 1
        extra = sorted(set(listed) - set(built))
        missing = sorted(set(built) - set(listed))
        print(f"MISS feed points: {net}: {len(listed)} points in {sys.argv[1]}, {len(built)} in {sys.argv[2]}"
              f" ({len(extra)} not on the grid's list, such as {extra[:1]}; {len(missing)} left out, such as {missing[:1]})")
    if not config and not grid:
        print("MISS feed points: neither file lists any")
        return 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
