#!/usr/bin/env bash
# =============================================================================
# ci.sh : checks run on every landing
# =============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# A --only run ends in PARTIAL, with exit 0, when every check it ran passed
# or is listed in signoff/pending
signoff_only() {
    local config=$1
    local checks=$2
    local log=build/ci/$(basename "$config" .toml).$checks.log
    mkdir -p build/ci
    signoff run "$config" --only "$checks" --out "build/signoff/ci-$(basename "$config" .toml)" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -q "^SIGNOFF PARTIAL" "$log"
}

# -----------------------------------------------------------------------------
# Function of release 1.1: lock, design files, testbench, coverage, mutants
# -----------------------------------------------------------------------------
# The patched RTL and testbench; the released configurations' lock alone,
# since their RTL is frozen and their testbench is the patch's base
step eco-sources      make eco-sources eco-config
step top-function     signoff_only signoff/rtu_top_eco.toml lock,design,bench,coverage,mutants
step port-function    signoff_only signoff/rtu_port_eco.toml lock,design,bench,coverage,mutants
step release-lock     signoff_only signoff/rtu_port.toml lock
step release-lock-top signoff_only signoff/rtu_top.toml lock

# -----------------------------------------------------------------------------
# Layout: partition through global placement, equivalence, early checks
# -----------------------------------------------------------------------------
# The scan, reset and model simulations on the placed release 1.0 netlists;
# the four-state testbench runs on release 1.1 below
step port-flow        make ci-flow
step early-top        make ci-early-top
step floorplan-check  make RELEASE=1.0 ci-floorplan-check
step vt-report        make ci-vt-report
step scan-reset-sim   make RELEASE=1.0 scan-sim scan-sim-case reset-sim reset-sim-case \
                          model-sim model-sim-case bench-sim-case
step handoff-case     make handoff-case

# -----------------------------------------------------------------------------
# Release 1.1: the partition's ECO on its routed release 1.0
# -----------------------------------------------------------------------------
# Early sign-off and floorplan check of the ECO partition, the four-state
# runs on the patched RTL and its synthesized netlists, the hash runs on the
# released RTL, and the mutant proof
step eco-partition    make ci-eco
step eco-bench        make bench-sim-early
step flow-hash-case   make flow-hash-case
step mutant-proof     make mutant-proofs

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
