#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci.sh
# Runs the integration steps and counts them
# ------------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - started)) s)"
    fi
}

# An own check whose miss stands in signoff/pending under its target's name
# (a key without a colon) is open, not failed, as long as it still misses.
own_step() {
    local target=$1
    local started=$SECONDS
    local listed=0
    grep -q "^$target[[:space:]]" signoff/pending && listed=1
    echo "=== $target"
    if make "$target"; then
        if [ $listed -eq 1 ]; then
            failed=$((failed + 1))
            failures+=("$target (listed in signoff/pending but passes)")
            echo "=== $target: FAIL, passes but is listed as open ($((SECONDS - started)) s)"
        else
            passed=$((passed + 1))
            echo "=== $target: pass ($((SECONDS - started)) s)"
        fi
    elif [ $listed -eq 1 ]; then
        passed=$((passed + 1))
        echo "=== $target: open, as signoff/pending lists ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$target")
        echo "=== $target: FAIL ($((SECONDS - started)) s)"
    fi
}

# sign-off verdicts: PARTIAL and OPEN exit 0, FAIL and ERROR do not
signoff_step() {
    local config=$1 out=$2
    shift 2
    signoff run "$config" --out "$out" "$@"
}

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# Coverage is judged from the RTL freeze on.
step "tile function" signoff_step signoff/wgrad_tile.toml build/signoff/ci_tile_function --only lock,design,bench,coverage
step "top function"  signoff_step signoff/wgrad_top.toml  build/signoff/ci_top_function  --only lock,design,bench,coverage,mutants

# ------------------------------------------------------------------------------
# Layout at full size, through detailed routing
# ------------------------------------------------------------------------------

step "tile layout" make final-tile gds-tile views-tile
step "top layout"  make final-top gds-top

# ------------------------------------------------------------------------------
# Constraints, taps and floorplan
# ------------------------------------------------------------------------------

step "tile early" signoff run signoff/wgrad_tile.toml --early build/wgrad_tile/3_place.def
step "top early"  signoff run signoff/wgrad_top.toml  --early build/wgrad_top/5_place.def
step "floorplan check" make check-floorplan-tile check-floorplan-top
step "floorplan check bad cases" make check-floorplan-cases

# The sign-off configuration lists the grid's feed points, which the grid
# stage writes again on every build.
step "feed points" python3 scripts/check_feed_points.py signoff/wgrad_top.toml build/wgrad_top/feed_points.toml
step "feed points bad case" bash -c '! python3 scripts/check_feed_points.py tests/cases/feed_points_stale.toml build/wgrad_top/feed_points.toml'

# ------------------------------------------------------------------------------
# Routed layout: router violations, opens, supplies, macros and slack
# ------------------------------------------------------------------------------

routed_checks=placement,macros,grid,routing,slack
step "tile routed" signoff_step signoff/wgrad_tile.toml build/signoff/ci_tile_routed --only $routed_checks
step "top routed"  signoff_step signoff/wgrad_top.toml  build/signoff/ci_top_routed  --only $routed_checks

# ------------------------------------------------------------------------------
# Equivalence of the last netlists with the RTL
# ------------------------------------------------------------------------------

own_step equiv-tile
own_step equiv-top
step "equivalence bad case" make equiv-case

# ------------------------------------------------------------------------------
# Sustained workload on the routed netlists
# ------------------------------------------------------------------------------

step "workload routed" make workload-routed
step "workload routed bad case" make workload-routed-case

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

for target in check-fanout check-stages check-vt check-xprop check-scan-shift; do
    own_step $target
done
step "own checks bad cases" make check-own-cases

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
