#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

jobs="${CI_JOBS:-8}"
passed=0
failed=0
failures=()

# Run one step and count its result
step() {
    local name="$1"
    shift
    echo "ci: ${name}: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: ${name}: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "ci: ${name}: FAIL ($((SECONDS - start)) s)"
    fi
}

# Run several steps side by side, each given as a name and a command line,
# and count each result when all have ended
side_by_side() {
    local names=() pids=() logs=()
    local start=$SECONDS
    while [ $# -gt 0 ]; do
        local name="$1" command="$2"
        shift 2
        local log="build/ci/${name// /_}.step.log"
        echo "ci: ${name}: ${command}"
        bash -c "source scripts/ci.sh --functions; ${command}" > "${log}" 2>&1 &
        names+=("${name}")
        pids+=($!)
        logs+=("${log}")
    done
    local index
    for index in "${!pids[@]}"; do
        if wait "${pids[$index]}"; then
            passed=$((passed + 1))
            echo "ci: ${names[$index]}: pass ($((SECONDS - start)) s, side by side)"
        else
            failed=$((failed + 1))
            failures+=("${names[$index]}")
            tail -n 20 "${logs[$index]}"
            echo "ci: ${names[$index]}: FAIL ($((SECONDS - start)) s, side by side)"
        fi
    done
}

# Accept a partial verdict from signoff, never a failure
signoff_partial() {
    local log="$1"
    shift
    signoff run "$@" 2>&1 | tee "${log}"
    local status=${PIPESTATUS[0]}
    [ "${status}" -eq 0 ] || return 1
    tail -n 1 "${log}" | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'
}

# Sourced with --functions by side_by_side, for signoff_partial alone
if [ "${1:-}" = "--functions" ]; then
    return 0
fi

cd "$(dirname "$0")/.."
mkdir -p build/ci

# Make the patched copy of the sources, then check the lock, the design, the
# bench, the mutants and coverage at both levels, side by side on seven
# eighths of the jobs each
step "sources" make lp-sources
side_jobs=$(( jobs * 7 / 8 ))
side_by_side \
    "function rfc_pair_lp" "signoff_partial build/ci/pair_function.log signoff/rfc_pair_lp.toml -j ${side_jobs} \
        --only lock,design,bench,mutants,coverage --out build/ci/signoff_pair_function" \
    "function rfc_top_lp" "signoff_partial build/ci/top_function.log signoff/rfc_top_lp.toml -j ${side_jobs} \
        --only lock,design,bench,mutants,coverage --out build/ci/signoff_top_function"
step "lockstep" make check-lockstep selftest-lockstep
step "read use" make check-read-use selftest-read-use

# The project's own checks that need no layout: reset X on the patched RTL,
# and the self-tests of the reset-X and SLVT checks on their bad inputs
step "own checks" make ci-xprop-lp selftest-xprop selftest-slvt

# Run the partition through global placement and its spare stage, with the
# spare rules and their self-test
step "flow rfc_pair" make ci-lp THREADS="${jobs}"

# Prove the last netlist equal to the RTL
step "equivalence rfc_pair" make equivalence-pair-lp THREADS="${jobs}"

# Hold each level's constraints to the limits early
step "early rfc_pair" signoff_partial build/ci/pair_early.log signoff/rfc_pair_lp.toml -j "${jobs}" \
    --early build/lp/rfc_pair/global_place.def --out build/ci/signoff_pair_early
step "synthesis rfc_top" make synth-top-lp THREADS="${jobs}"
step "early rfc_top" signoff_partial build/ci/top_early.log signoff/rfc_top_lp.toml -j "${jobs}" \
    --early build/lp/synth/rfc_top/rfc_top.v --out build/ci/signoff_top_early

echo "ci: failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
