#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci.sh
# CI steps, run side by side and counted
# ------------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

# Steps run side by side within CI_THREADS threads. Each step names the
# threads that it takes and the steps whose results it reads, and starts as
# soon as both allow, in the order of the list below.
CI_THREADS=${CI_THREADS:-$(nproc)}
LOGS=build/ci

order=()
declare -A threads needs command

step() {
    local name=$1
    order+=("$name")
    threads[$name]=$2
    needs[$name]=$3
    shift 3
    command[$name]="$*"
}

# sign-off verdicts: PARTIAL and OPEN exit 0, FAIL and ERROR do not
signoff_step() {
    local config=$1 out=$2
    shift 2
    signoff run "$config" --out "$out" -j "$STEP_THREADS" "$@"
}

# An own check whose miss stands in signoff/pending under its target's name
# (a key without a colon) is open, not failed, as long as it still misses.
own_step() {
    local target=$1
    if ! grep -q "^$target[[:space:]]" signoff/pending; then
        make "$target"
    elif make "$target"; then
        echo "FAIL, passes but is listed as open" > "$STEP_NOTE"
        return 1
    else
        echo "open, as signoff/pending lists" > "$STEP_NOTE"
    fi
}

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# The list is in order of priority: the chain of the top's layout and its
# routed checks is the longest, so it comes first.

# Layout at full size, through detailed routing
step "tile layout" 4 ""            make final-tile gds-tile views-tile
step "top layout"  4 "tile layout" make final-top gds-top

# Routed layout: router violations, opens, supplies, macros and slack
routed_checks=placement,macros,grid,routing,slack
step "top routed"  8 "top layout"  signoff_step signoff/wgrad_top.toml build/signoff/ci_top_routed --only $routed_checks
step "tile routed" 3 "tile layout" signoff_step signoff/wgrad_tile.toml build/signoff/ci_tile_routed --only $routed_checks

# Function. Coverage is judged from the RTL freeze on. Flat timing runs only
# in make signoff, to keep CI near 30 min.
step "top function"  5 "" signoff_step signoff/wgrad_top.toml build/signoff/ci_top_function \
    --only lock,design,bench,coverage,mutants
step "tile function" 3 "" signoff_step signoff/wgrad_tile.toml build/signoff/ci_tile_function \
    --only lock,design,bench,coverage,mutants

# Constraints, taps and floorplan
step "tile early" 2 "tile layout" signoff_step signoff/wgrad_tile.toml build/signoff/ci_tile_early \
    --early build/wgrad_tile/3_place.def
step "top early"  2 "top layout"  signoff_step signoff/wgrad_top.toml build/signoff/ci_top_early \
    --early build/wgrad_top/5_place.def
step "floorplan check"           4 "tile layout,top layout" make check-floorplan-tile check-floorplan-top
step "floorplan check bad cases" 4 ""                       make check-floorplan-cases
step "clock port budget bad case"      4 "top layout" \
    make -f Makefile -f tests/cases/clock_budget_tight/case.mk check-clock-case
step "clock hierarchy budget bad case" 4 "top layout" \
    make -f Makefile -f tests/cases/clock_budget_hierarchy/case.mk check-clock-case

# The sign-off configuration lists the grid's feed points, which the grid
# stage writes again on every build.
step "feed points"          1 "top layout" \
    python3 scripts/check_feed_points.py signoff/wgrad_top.common.toml build/wgrad_top/feed_points.toml
step "feed points bad case" 1 "top layout" \
    "! python3 scripts/check_feed_points.py tests/cases/feed_points_stale.toml build/wgrad_top/feed_points.toml"

# Equivalence of the last netlists with the RTL
step "equiv-top"            4 "top layout"  own_step equiv-top
step "equiv-tile"           4 "tile layout" own_step equiv-tile
step "equivalence bad case" 4 "tile layout" make equiv-case
step "equivalence copy bad case" 4 "top layout" make equiv-copy-case
step "equivalence select bad case" 4 "top layout" make equiv-select-case

# Sustained workload on the routed netlists
step "workload routed"          2 "tile layout,top layout" make workload-routed
step "workload routed bad case" 2 "tile layout,top layout" make workload-routed-case

# Hand-off views of both levels, their checks and the checks' bad cases
step "handoff-check"          6 "tile layout,top layout" own_step handoff-check
step "hand-off bad cases"     3 "handoff-check"          make handoff-cases

# Own checks. The scan check and the bad cases share the cell models, which
# the first of them writes.
step "check-scan-shift"     3 "tile layout,top layout" own_step check-scan-shift
step "own checks bad cases" 3 "check-scan-shift"       make check-own-cases
step "check-fanout"         3 "tile layout,top layout" own_step check-fanout
step "check-stages"         3 "tile layout"            own_step check-stages
step "check-vt"             3 "tile layout,top layout" own_step check-vt
step "check-xprop"          3 ""                       own_step check-xprop
step "check-copy-reset"     3 "tile layout,top layout" own_step check-copy-reset

# ------------------------------------------------------------------------------
# Schedule
# ------------------------------------------------------------------------------

rm -rf "$LOGS"
mkdir -p "$LOGS"

declare -A state started step_of
passed=0
failed=0
failures=()
used=0
begun=$SECONDS

log_of() {
    echo "$LOGS/${1// /_}.log"
}

# A step that needs more threads than the whole budget runs alone.
width_of() {
    local width=${threads[$1]}
    echo $(( width < CI_THREADS ? width : CI_THREADS ))
}

ready() {
    local need
    local IFS=,
    for need in ${needs[$1]}; do
        [ "${state[$need]:-}" = done ] || return 1
    done
}

start_ready() {
    local name width pid
    for name in "${order[@]}"; do
        [ -z "${state[$name]:-}" ] || continue
        ready "$name" || continue
        width=$(width_of "$name")
        [ $((used + width)) -le "$CI_THREADS" ] || continue
        (
            export STEP_THREADS=$width STEP_NOTE=$LOGS/${name// /_}.note
            eval "${command[$name]}"
        ) > "$(log_of "$name")" 2>&1 < /dev/null &
        pid=$!
        state[$name]=running
        started[$name]=$SECONDS
        step_of[$pid]=$name
        used=$((used + width))
    done
}

finish() {
    local name=$1 status=$2
    local seconds=$((SECONDS - ${started[$name]}))
    local note=$LOGS/${name// /_}.note
    local verdict
    state[$name]=done
    used=$((used - $(width_of "$name")))

    if [ $status -eq 0 ]; then
        passed=$((passed + 1))
        verdict=pass
        [ -f "$note" ] && verdict=$(cat "$note")
    else
        failed=$((failed + 1))
        failures+=("$name")
        verdict=FAIL
        [ -f "$note" ] && verdict=$(cat "$note")
        echo "--- log of $name ($(log_of "$name"))"
        cat "$(log_of "$name")"
        echo "--- end of the log of $name"
    fi
    echo "=== $name: $verdict ($seconds s, $((SECONDS - begun)) s into the run)"
}

echo "ci: ${#order[@]} steps within $CI_THREADS threads, logs in $LOGS"
while [ $((passed + failed)) -lt ${#order[@]} ]; do
    start_ready
    if [ "$used" -eq 0 ]; then
        echo "ci: no step can start"
        break
    fi
    wait -n -p pid
    status=$?
    finish "${step_of[$pid]}" $status
done

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
for name in "${order[@]}"; do
    if [ -z "${state[$name]:-}" ]; then
        failed=$((failed + 1))
        echo "failed: $name (not started)"
    fi
done
echo "ci: $((SECONDS - begun)) s in all"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
