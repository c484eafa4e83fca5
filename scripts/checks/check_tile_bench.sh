#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_tile_bench.sh
# Tile testbench runs on the team's simulator
# ------------------------------------------------------------------------------

# Usage: check_tile_bench.sh OUT RTL CELL_MODEL SIMULATOR...
# Writes OUT/files.f, which the simulator command must read, and runs it once
# for each run of the tile's extra bench in the sign-off configuration.

set -uo pipefail

if [ $# -lt 4 ]; then
    echo "MISS inputs: check_tile_bench.sh OUT RTL CELL_MODEL SIMULATOR..."
    exit 1
fi
out=$1
rtl=$2
cell_model=$3
shift 3

config=signoff/wgrad_tile.toml
design=designs/wgrad_tile.json
for file in "$cell_model" "$config" "$design"; do
    if [ ! -f "$file" ]; then
        echo "MISS inputs: $file is missing"
        exit 1
    fi
done
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Runs and file list
# ------------------------------------------------------------------------------

# The bench's files and runs come from the configuration, the design's files
# and clock period from the design description.
python3 - "$config" "$design" "$rtl" "$cell_model" "$out" <<'PYTHON' || exit 1
import json
import sys
import tomllib

config, design, rtl, cell_model, out = sys.argv[1:]
with open(config, "rb") as stream:
    benches = [bench for bench in tomllib.load(stream).get("extra_bench", []) if bench["top"] == "wgrad_tile_tb"]
if len(benches) != 1:
    sys.exit(f"MISS inputs: {config} holds {len(benches)} extra benches of wgrad_tile_tb, not one")
with open(design) as stream:
    description = json.load(stream)
files = [f"+incdir+{rtl}", cell_model]
files += [rtl + name[len("rtl"):] if name.startswith("rtl/") else name for name in description["files"]]
files += benches[0]["files"]
with open(f"{out}/files.f", "w") as stream:
    stream.write("\n".join(files) + "\n")
period = description["clocks"][0]["period_ns"]
with open(f"{out}/runs.txt", "w") as stream:
    for plusargs in benches[0]["plusargs"]:
        stream.write(f"{plusargs} +period_ns={period}\n")
PYTHON

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A run passes when its last line is BENCH PASS, with no BENCH FAIL or error
# before it, and the simulator ends with status 0.
failed=0
count=0
while read -r -a plusargs; do
    name=$(printf '%s\n' "${plusargs[@]}" | grep -v '^+period_ns=' | sed 's/^+//' | paste -sd ,)
    log=$out/$name.log
    "$@" "${plusargs[@]}" > "$log" 2>&1
    status=$?
    count=$((count + 1))
    last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|^ERROR|Error' "$log"; then
        echo "PASS tile bench: $name, $(grep -E '^[a-z_]+: [0-9]+ blocks' "$log" | tail -n 1)"
    else
        first=$(grep -m 1 -E '^ERROR|Error|BENCH FAIL' "$log")
        echo "MISS tile bench: $name: ${first:-no verdict} (status $status, last line '$last', log $log)"
        failed=$((failed + 1))
    fi
done < "$out/runs.txt"

if [ $count -eq 0 ]; then
    echo "MISS tile bench: the configuration lists no run"
    exit 1
fi
echo "     tile bench: $((count - failed)) of $count runs passed"
[ $failed -eq 0 ]
