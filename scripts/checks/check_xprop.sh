#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_xprop.sh
# Four-state reset run of the engine top
# ------------------------------------------------------------------------------

# Usage: check_xprop.sh OUT RTL CELL_MODEL SIMULATOR...
# Writes OUT/files.f, which the simulator command must read, and runs it.

set -uo pipefail

if [ $# -lt 4 ]; then
    echo "MISS inputs: check_xprop.sh OUT RTL CELL_MODEL SIMULATOR..."
    exit 1
fi
out=$1
rtl=$2
cell_model=$3
shift 3

for file in "$cell_model" design.json tests/xprop/xprop_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "MISS inputs: $file is missing"
        exit 1
    fi
done

# ------------------------------------------------------------------------------
# File list
# ------------------------------------------------------------------------------

# Memory models and the kit's clock gate model first, then the RTL in the
# order of the design description, with its folder replaced by RTL, which
# also holds the RTL's include files.
mkdir -p "$out"
{
    echo "+incdir+$rtl"
    ls macros/*.sv
    echo "$cell_model"
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' |
        sed "s#^rtl/#$rtl/#"
    echo tests/xprop/xprop_tb.sv
} > "$out/files.f"

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

log=$out/xprop.log
"$@" > "$log" 2>&1
status=$?

grep -E '^(PASS|MISS) xprop' "$log"
verdict=$(grep -E '^XPROP (PASS|FAIL)' "$log" | tail -1)
if [ -z "$verdict" ]; then
    verdict=$(grep -oE 'XPROP (PASS|FAIL).*' "$log" | tail -1)
fi

if [ -z "$verdict" ]; then
    echo "MISS xprop: the bench gave no verdict (status $status, log $log)"
    exit 1
fi
echo "     $verdict"
if [ $status -ne 0 ]; then
    # The bench passes only with a clean run: an error or a failed assertion
    # anywhere in the design fails it too.
    if [[ $verdict == "XPROP PASS"* ]]; then
        echo "MISS xprop: every control output known, but the simulation ended with status $status (errors in $log)"
    fi
    exit 1
fi
exit 0
