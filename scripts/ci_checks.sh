#!/usr/bin/env bash
# =============================================================================
# ci_checks.sh   Landing checks, one line and one verdict each
# =============================================================================

set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s)"
        tail -n 30 "$log" | sed 's/^/      /'
    fi
}

# Sign-off of sources and bench. CI has the machine to itself, so the
# mutant runs take twelve cores.
step signoff-lane-function  signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants -j 12 --out build/ci/signoff-lane
step signoff-chip-function  signoff run signoff/chip.toml --only lock,design,bench,coverage,mutants -j 12 --out build/ci/signoff-chip
step idle-bench-faults  make --no-print-directory idle-bench-faults

# Output relation proofs and four-state reset check
step proof-tx    make --no-print-directory proof-tx
step proof-lane  make --no-print-directory proof-lane
step xcheck      make --no-print-directory xcheck

# Reference model self-checks
step model-test  make --no-print-directory model-test

# Lane flow through global placement, with its equivalence proof
step lane-place       make --no-print-directory lane-place
step lane-equiv       make --no-print-directory lane-equiv
step lane-floorplan   make --no-print-directory lane-check-floorplan

# Early sign-off of both levels
step signoff-lane-early  signoff run signoff/lane.toml --early build/lane/place.def --out build/ci/early-lane
step chip-synth  make --no-print-directory chip-synth
step signoff-chip-early  signoff run signoff/chip.toml --early build/chip/synth.v --out build/ci/early-chip

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
