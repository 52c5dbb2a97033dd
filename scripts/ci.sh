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

# Lanes run side by side, each with its own output file, and are reported
# and counted in their listed order once all have ended. They share only the
# sources, which are made before them.
lanes=()

lane() {
    local name=$1
    lanes+=("$name")
    rm -f "build/ci/$name.count"
    (
        passed=0
        failed=0
        failures=()
        "$name"
        echo "$passed $failed ${failures[*]}" > "build/ci/$name.count"
    ) > "build/ci/$name.out" 2>&1 &
}

report_lanes() {
    local name lane_passed lane_failed lane_failures
    wait
    for name in "${lanes[@]}"; do
        cat "build/ci/$name.out"
        if [ ! -s "build/ci/$name.count" ]; then
            echo "=== $name: lane ended without its count"
            failed=$((failed + 1))
            failures+=("$name")
            continue
        fi
        read -r lane_passed lane_failed lane_failures < "build/ci/$name.count"
        passed=$((passed + lane_passed))
        failed=$((failed + lane_failed))
        if [ -n "$lane_failures" ]; then
            failures+=($lane_failures)
        fi
    done
    lanes=()
}

# -----------------------------------------------------------------------------
# Function of release 5.0: lock, design files, testbench, coverage, mutants
# -----------------------------------------------------------------------------
# Releases 1.1 to 3.1 have the flow-hash RTL and testbench, release 3.2 its
# own patches on them, release 4.0 its RTL patch after those, and release 5.0
# its RTL and testbench patches after that. The earlier configurations are
# checked for their lock alone; make signoff-4.0 to make signoff-1.0 sign
# them off.
step sources          make eco-sources eco-config spare-sources metal-sources lowpower-sources 8k-sources
mkdir -p build/ci

top_function() {
    step top-function     signoff_only signoff/rtu_top_8k.toml lock,design,bench,coverage,mutants
}

release_locks() {
    local config
    for config in rtu_port rtu_top rtu_port_eco rtu_top_eco rtu_port_compact rtu_top_compact \
                  rtu_port_1ghz rtu_top_1ghz rtu_port_spare rtu_top_spare rtu_port_metal rtu_top_metal \
                  rtu_port_lowpower rtu_top_lowpower; do
        signoff_only "signoff/$config.toml" lock || return 1
    done
}

port_function() {
    step port-function    signoff_only signoff/rtu_port_8k.toml lock,design,bench,coverage,mutants
    step release-lock     release_locks
}

# -----------------------------------------------------------------------------
# Layout: the 8k partition through its spare stage, early sign-off
# -----------------------------------------------------------------------------
# Equivalence of the placed partition, spares in, with release 5.0's RTL, the
# early sign-off of both placed 8k levels and their floorplan, scan and spare
# targets; the scan, reset and bench runs on the placed netlists
layout() {
    step 8k-flow          make ci-8k-flow
    step 8k-early         make ci-8k-early
    step floorplan-check  make ci-floorplan-check
    step vt-report        make ci-vt-report
    step scan-reset-sim   make SIM_PLACED=1 scan-sim scan-sim-case reset-sim reset-sim-case \
                              model-sim model-sim-case bench-sim-case
    step handoff-case     make handoff-case
}

lane top_function
lane port_function
lane layout
report_lanes

# -----------------------------------------------------------------------------
# Release 5.0's function on its RTL and synthesized netlists
# -----------------------------------------------------------------------------
# The four-state runs on the patched RTL and both levels' synthesized
# netlists, the hash runs on the released RTL, the depth runs on release
# 3.1's RTL and on mutants of the new line, the table runs on release 4.0's
# RTL and on mutants of release 5.0's new lines, the SRAM gate bench with
# its mutants, the mutant proof and the link-array proofs' own case
step bench-early      make bench-sim-early
step flow-hash-case   make flow-hash-case
step depth-case       make depth-case depth-mutants
step lid8k-case       make lid8k-case lid8k-mutants lid8k-bound-case
step sram-gate        make sram-gate sram-gate-mutants
step mutant-proof     make mutant-proofs mutant-links-case

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
