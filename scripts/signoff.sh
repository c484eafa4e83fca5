#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# signoff.sh
# Full rebuild and sign-off of every level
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
# Sign-off of both levels
# ------------------------------------------------------------------------------

sign_off wgrad_tile
sign_off wgrad_top

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

run "floorplan"            make check-floorplan-tile check-floorplan-top
run "own checks"           make check-own
run "equivalence tile"     make equiv-tile
run "equivalence top"      make equiv-top
run "workload routed"      make workload-routed

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

run "hand-off views"      make handoff
run "hand-off checks"     make handoff-check

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed in $(( (SECONDS - begun) / 60 )) minutes"
[ "$failed" -eq 0 ]
