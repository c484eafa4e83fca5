#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# signoff.sh
# Full rebuild, sign-off of both levels, checks, views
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

run() {
    local name=$1
    shift
    local log="$LOGS/${name// /_}.log"
    local started=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - started)) s), log $log"
    fi
}

# ------------------------------------------------------------------------------
# Layout of both levels to GDS
# ------------------------------------------------------------------------------

run "layout" make views-tile gds-tile final-top gds-top

# ------------------------------------------------------------------------------
# Sign-off, one level at a time
# ------------------------------------------------------------------------------

for level in wgrad_tile wgrad_top; do
    run "sign-off $level" bash -c "signoff run signoff/$level.toml -j $SIGNOFF_JOBS --out build/signoff/$level --record \
        | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PASS'"
done

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

run "floorplan"        make check-floorplan-tile check-floorplan-top
run "own checks"       make check-own
run "equivalence tile" make equiv-tile
run "equivalence top"  make equiv-top
run "workload routed"  make workload-routed

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

run "hand-off views"  make handoff
run "hand-off checks" make handoff-check

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed in $(( (SECONDS - begun) / 60 )) minutes"
[ "$failed" -eq 0 ]
