#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# signoff.sh
# Full rebuild, sign-off of every level and the ECO
# ------------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
LOGS=build/release
mkdir -p "$LOGS"

passed=0
failed=0
failures=()
begun=$SECONDS

log_of() {
    echo "$LOGS/${1// /_}.log"
}

count() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name: pass ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($seconds s), log $(log_of "$name")"
    fi
}

run() {
    local name=$1
    shift
    local started=$SECONDS
    "$@" > "$(log_of "$name")" 2>&1
    count "$name" $? $((SECONDS - started))
}

# A step started in the background leaves its status and time in a file,
# which finish reads.
start() {
    local name=$1
    shift
    local status_file="$LOGS/${name// /_}.status"
    rm -f "$status_file"
    (
        started=$SECONDS
        "$@" > "$(log_of "$name")" 2>&1
        echo "$? $((SECONDS - started))" > "$status_file"
    ) &
}

finish() {
    local name=$1
    local status_file="$LOGS/${name// /_}.status"
    wait
    if [ -f "$status_file" ]; then
        count "$name" $(cat "$status_file")
    else
        count "$name" 1 0
    fi
}

sign_off() {
    local config=$1
    run "sign-off $config" bash -c "signoff run signoff/$config.toml -j $SIGNOFF_JOBS --out build/signoff/$config --record \
        | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PASS'"
}

# ------------------------------------------------------------------------------
# Layout of both levels to GDS
# ------------------------------------------------------------------------------

run "layout" make views-tile gds-tile final-top gds-top

# ------------------------------------------------------------------------------
# Sign-off of the released levels, with the ECO's layout beside it
# ------------------------------------------------------------------------------

# The ECO starts from the released top's final database and reads nothing
# that sign-off writes.
start "ECO layout" make eco-rtl eco-bench final-eco gds-eco

sign_off wgrad_tile
sign_off wgrad_top

finish "ECO layout"
sign_off wgrad_top_eco

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

run "floorplan"            make check-floorplan-tile check-floorplan-top
run "own checks"           make check-own
run "ECO own checks"       make check-own-eco
run "equivalence tile"     make equiv-tile
run "equivalence top"      make equiv-top
run "equivalence ECO"      make equiv-eco
run "workload routed"      make workload-routed
run "ECO workload routed"  make workload-routed-eco

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

run "hand-off views"      make handoff
run "hand-off checks"     make handoff-check
run "ECO hand-off views"  make handoff-eco
run "ECO hand-off checks" make handoff-check-eco
run "ECO abstract"        make check-eco-lef

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed in $(( (SECONDS - begun) / 60 )) minutes"
[ "$failed" -eq 0 ]
