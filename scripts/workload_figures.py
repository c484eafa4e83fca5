#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# workload_figures.py
# Workload figures against the exit criterion
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# exit criterion: specification section 2, interface section 4.3
LIMITS = [
    ("macs_per_cycle", lambda value: value >= 64.0, ">= 64"),
    ("array_idle_cycles", lambda value: value == 0, "= 0"),
    ("segment_latency_cycles", lambda value: 0 <= value <= 27, "<= 27"),
]


def main():
    parser = argparse.ArgumentParser(description="Judges the figures of a workload run.")
    parser.add_argument("log")
    parser.add_argument("--label", default="workload")
    args = parser.parse_args()

    with open(args.log, errors="replace") as stream:
        lines = [line.rstrip("\n") for line in stream]

    misses = 0
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))

    for line in lines:
        if line.startswith("workload:") or line.startswith("test "):
            print(f"{args.label}: {line}")
    errors = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]
    for line in errors[:10]:
        print(f"{args.label}: {line}")
    last = next((line for line in reversed(lines) if line.strip()), "")
    if last != "BENCH PASS" or errors:
        print(f"MISS {args.label}: the run did not end with BENCH PASS (last line: {last!r})")
        misses += 1

    for name, test, limit in LIMITS:
        if name not in figures:
            print(f"MISS {args.label}: {name} not reported")
            misses += 1
            continue
        value = figures[name]
        verdict = "PASS" if test(value) else "MISS"
        if verdict == "MISS":
            misses += 1
        print(f"{verdict} {args.label}: {name} {value:g} (limit {limit})")

    if misses:
        print(f"{args.label}: {misses} misses, log {args.log}")
        sys.exit(1)
    print(f"{args.label}: exit criterion met, log {args.log}")


if __name__ == "__main__":
    main()
