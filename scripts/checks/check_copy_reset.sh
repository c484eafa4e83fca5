#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_copy_reset.sh
# Register copies after reset, from random starts
# ------------------------------------------------------------------------------

# Usage: check_copy_reset.sh OUT LEVEL "SEEDS" SIMULATOR...
# The simulator command reads OUT/files.f, and @SEED@ in it takes each seed.

set -uo pipefail

if [ $# -lt 4 ]; then
    echo "MISS inputs: check_copy_reset.sh OUT LEVEL SEEDS SIMULATOR..."
    exit 1
fi
out=$1
level=$2
seeds=$3
shift 3

for file in "$out/files.f" "$out/copy_dut.svh"; do
    if [ ! -s "$file" ]; then
        echo "MISS inputs: $file is missing or empty"
        exit 1
    fi
done

# A run passes only with its PASS line and a clean exit.
failed=0
count=0
for seed in $seeds; do
    log=$out/seed_$seed.log
    "${@//@SEED@/$seed}" > "$log" 2>&1
    status=$?
    count=$((count + 1))
    verdict=$(grep -E '^COPIES (PASS|FAIL)' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [[ $verdict == "COPIES PASS"* ]]; then
        echo "PASS copies: $level, seed $seed: ${verdict#COPIES PASS: }"
    else
        grep -E '^MISS copies' "$log" | head -n 5
        echo "MISS copies: $level, seed $seed: ${verdict:-no verdict} (status $status, log $log)"
        failed=$((failed + 1))
    fi
done

if [ $count -eq 0 ]; then
    echo "MISS copies: no seed given"
    exit 1
fi
echo "     copies of $level: $((count - failed)) of $count starts passed"
[ $failed -eq 0 ]
