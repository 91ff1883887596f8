#!/usr/bin/env bash
# Herbarium-DQP landing checks

set -u
cd "$(dirname "$0")/.."

config=signoff/herbarium_dqp.toml
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, log it and count it
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    echo "== $name: $*"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

# Specification lock, design description, testbench, coverage and mutants
step function signoff run "$config" --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out build/ci/signoff_function

# ECO 1: the patches applied to a copy of the released source, and that
# copy's lock, design description and testbench
step eco_source make eco-source
step eco_function signoff run signoff/herbarium_dqp_eco1.toml --only lock,design,bench --out build/ci/signoff_eco

# Flow through placement, which stops on an unconstrained endpoint, an
# unmatched constraint, an illegal macro or an unconnected supply
step place make place

# The placed netlist against the RTL
step equivalence make equivalence-place

# Constraints and taps of the placed design in every mode
step early signoff run "$config" --early build/flow/3_3_place.def

# Floorplan and scan targets, and the check's own bad inputs
step floorplan make check-floorplan
step floorplan_cases make check-floorplan-cases

# Control outputs known after each reset
step xcheck make xcheck

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
