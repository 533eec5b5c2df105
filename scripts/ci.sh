#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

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

# Accept a partial verdict from signoff, never a failure
signoff_partial() {
    local log="$1"
    shift
    signoff run "$@" 2>&1 | tee "${log}"
    local status=${PIPESTATUS[0]}
    [ "${status}" -eq 0 ] || return 1
    tail -n 1 "${log}" | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'
}

mkdir -p build/ci

# Check the lock, the design and the bench at both levels
step "function rfc_pair" signoff_partial build/ci/pair_function.log signoff/rfc_pair.toml -j "${jobs}" \
    --only lock,design,bench,mutants,coverage --out build/ci/signoff_pair_function
step "function rfc_top" signoff_partial build/ci/top_function.log signoff/rfc_top.toml -j "${jobs}" \
    --only lock,design,bench,mutants,coverage --out build/ci/signoff_top_function

# Release 1.1: the patched copy of the sources, and the lock, design and
# bench of its two configurations
step "sources eco1" make eco1-sources
step "function rfc_pair_eco1" signoff_partial build/ci/pair_eco1_function.log signoff/rfc_pair_eco1.toml \
    -j "${jobs}" --only lock,design,bench --out build/ci/signoff_pair_eco1_function
step "function rfc_top_eco1" signoff_partial build/ci/top_eco1_function.log signoff/rfc_top_eco1.toml \
    -j "${jobs}" --only lock,design,bench --out build/ci/signoff_top_eco1_function

# The project's own checks that need no layout: reset X on the RTL, and the
# self-tests of the reset-X and SLVT checks on their bad inputs
step "own checks" make check-xprop-rtl selftest-xprop selftest-slvt

# Run the partition through global placement
step "flow rfc_pair" make ci-pair THREADS="${jobs}"

# Prove the last netlist equal to the RTL
step "equivalence rfc_pair" make equivalence-pair THREADS="${jobs}"

# Hold each level's constraints to the limits early
step "early rfc_pair" signoff_partial build/ci/pair_early.log signoff/rfc_pair.toml -j "${jobs}" \
    --early build/rfc_pair/global_place.def --out build/ci/signoff_pair_early
step "synthesis rfc_top" make synth-top THREADS="${jobs}"
step "early rfc_top" signoff_partial build/ci/top_early.log signoff/rfc_top.toml -j "${jobs}" \
    --early build/synth/rfc_top/rfc_top.v --out build/ci/signoff_top_early

echo "ci: failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
