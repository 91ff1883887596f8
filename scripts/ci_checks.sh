#!/usr/bin/env bash
# Herbarium-DQP landing checks

set -u
cd "$(dirname "$0")/.."

config=signoff/herbarium_dqp_1g1.toml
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

# Specification lock, design description, testbench, coverage and mutants,
# which run beside the flow and are reported at the end
rm -f build/ci/function.result
make grade-design > build/ci/design.log 2>&1 || { echo "grade-design failed"; cat build/ci/design.log; exit 1; }
(
    step function signoff run "$config" --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" \
        --out build/ci/signoff_function
    echo "$passed $failed ${failures[*]:-}" > build/ci/function.result
) > build/ci/function.steps 2>&1 &
function_steps=$!

# Flow through placement with the spare cells, which stops on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# unconnected supply
step place make grade-place

# The placed netlist against the RTL
step equivalence make grade-equivalence-place

# Constraints and taps of the placed design in every mode
step early signoff run "$config" --early build/1g1/3_3_place.def --out build/ci/signoff_early

# Floorplan, scan and spare targets, and the checks' own bad inputs
step floorplan make grade-check-floorplan
step floorplan_cases make grade-check-floorplan-cases
step spare_cases make grade-check-spares-cases

# Control outputs known after each reset, and the synchronizer's gate on a
# short or partial reset with its bad inputs
step xcheck make xcheck
step reset_sync make reset-sync
step reset_sync_cases make reset-sync-cases

# The simulations beside the flow
wait $function_steps
cat build/ci/function.steps
if [ -f build/ci/function.result ]; then
    read -r function_passed function_failed function_failures < build/ci/function.result
    passed=$((passed + function_passed))
    failed=$((failed + function_failed))
    [ -n "${function_failures:-}" ] && failures+=($function_failures)
else
    failed=$((failed + 1))
    failures+=(function)
fi

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
