#!/usr/bin/env bash
# =============================================================================
# ci.sh: continuous integration steps and their tally
# =============================================================================

set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - started)) s), log in $log_dir/$name.log"
        tail -n 20 "$log_dir/$name.log"
    fi
}

# -----------------------------------------------------------------------------
# Model and function
# -----------------------------------------------------------------------------

step model python3 model/precoder_model.py selftest
step unit env -u THREADS make unit

# From RTL freeze on, coverage and mutants run at both levels.
step function_antenna_partition signoff run signoff/antenna_partition.toml \
    --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_antenna_partition

# -----------------------------------------------------------------------------
# Flow through global placement, equivalence, early sign-off, floorplan
# -----------------------------------------------------------------------------

step flow make THREADS="$threads" ci-flow
step equivalence make THREADS="$threads" ci-equivalence
step early make THREADS="$threads" ci-early

# The top's configuration reads the bump feed points that its floorplan
# writes, so its function checks follow the early step.
step function_precoder signoff run signoff/precoder.toml \
    --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_precoder
step floorplan make THREADS="$threads" ci-floorplan
step floorplan_check_fails make THREADS="$threads" test-floorplan-check
step flow_checks_fail make THREADS="$threads" test-flow-checks

# -----------------------------------------------------------------------------
# Tally
# -----------------------------------------------------------------------------

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
