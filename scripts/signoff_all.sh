#!/usr/bin/env bash
# =============================================================================
# signoff_all.sh : both levels to GDS, sign-off and the project's own checks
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

# Kept build stages stay valid while their inputs are unchanged in content
bash scripts/restamp.sh

# Release 5.0 (the default) is release 4.0 with the 8,192-LID table, laid
# out anew; RELEASE=4.0 (make signoff-4.0) signs off release 3.2 with gated
# SRAM clocks, RELEASE=3.2 (make signoff-3.2) the queue-depth fix in metal
# on release 3.1, RELEASE=3.1 (make signoff-3.1) signs off release 3.0 laid out again with
# spare cells, RELEASE=3.0 (make signoff-3.0) the 1 GHz speed grade of
# release 2.0, RELEASE=2.0 (make signoff-2.0) the compact derivative of
# release 1.1, RELEASE=1.1 (make signoff-1.1) the flow-hash ECO on the routed
# release 1.0, and RELEASE=1.0 (make signoff-1.0) the released levels alone
release=${RELEASE:-5.0}
export RELEASE=$release
case "$release" in
    1.0)
        port_config=signoff/rtu_port.toml
        top_config=signoff/rtu_top.toml
        ;;
    1.1)
        port_config=signoff/rtu_port_eco.toml
        top_config=signoff/rtu_top_eco.toml
        ;;
    2.0)
        port_config=signoff/rtu_port_compact.toml
        top_config=signoff/rtu_top_compact.toml
        ;;
    3.0)
        port_config=signoff/rtu_port_1ghz.toml
        top_config=signoff/rtu_top_1ghz.toml
        ;;
    3.1)
        port_config=signoff/rtu_port_spare.toml
        top_config=signoff/rtu_top_spare.toml
        ;;
    3.2)
        port_config=signoff/rtu_port_metal.toml
        top_config=signoff/rtu_top_metal.toml
        ;;
    4.0)
        port_config=signoff/rtu_port_lowpower.toml
        top_config=signoff/rtu_top_lowpower.toml
        ;;
    *)
        port_config=signoff/rtu_port_8k.toml
        top_config=signoff/rtu_top_8k.toml
        ;;
esac

# -----------------------------------------------------------------------------
# Layout of both levels
# -----------------------------------------------------------------------------
if [ "$release" = "5.0" ]; then
    step sources        make eco-sources metal-sources lowpower-sources 8k-sources
    step 8k-layout      make 8k-layout
elif [ "$release" = "4.0" ]; then
    step sources        make eco-sources metal-sources lowpower-sources
    step lowpower-layout make lowpower-layout
elif [ "$release" = "3.2" ]; then
    step sources        make eco-sources spare-sources metal-sources
    step spare-layout   make spare-layout
    step metal-layout   make metal-layout
    step metal-diff     make metal-diff metal-diff-case metal-masks
elif [ "$release" = "3.1" ]; then
    step sources        make eco-sources spare-sources
    step spare-layout   make spare-layout
elif [ "$release" = "3.0" ]; then
    step sources        make eco-sources speed-sources
    step speed-layout   make speed-layout
elif [ "$release" = "2.0" ]; then
    step sources        make eco-sources
    step compact-layout make compact-layout
else
    step port-layout   make rtu_port-gds rtu_port-routed-views
    step top-layout    make build/rtu_top/final.gds
    if [ "$release" = "1.1" ]; then
        step eco-layout make eco-sources eco-layout
    fi
fi

# -----------------------------------------------------------------------------
# Sign-off command, partition first since the top's level check needs it
# -----------------------------------------------------------------------------
# RECORD=1 (make signoff RECORD=1) writes each run's figures to
# runs/signoff.csv, to be committed, in place of comparing them with it
record=()
if [ "${RECORD:-0}" = "1" ]; then
    record=(--record)
fi
step port-signoff  signoff run "$port_config" "${record[@]}"
step top-signoff   signoff run "$top_config" "${record[@]}"

# -----------------------------------------------------------------------------
# The project's own checks
# -----------------------------------------------------------------------------
step flat-timing   make flat-timing
step clock-report  make clock-report
step floorplan     make floorplan-check
step vt-report     make vt-report-final
step scan-sim      make scan-sim
step reset-sim     make reset-sim
step bench-sim     make bench-sim
step model-sim     make model-sim
step mutant-proof  make mutant-proofs
if [ "$release" != "1.0" ]; then
    step flow-hash  make flow-hash-case
fi
if [ "$release" = "3.2" ] || [ "$release" = "4.0" ]; then
    step depth-case make depth-case
fi
if [ "$release" = "4.0" ]; then
    step pins       make pins-check pins-check-case
fi
if [ "$release" = "4.0" ] || [ "$release" = "5.0" ]; then
    step sram-gate  make sram-gate sram-gate-mutants
    step power-split make power-split power-split-case
fi
if [ "$release" = "5.0" ]; then
    step lid8k      make lid8k-case lid8k-mutants lid8k-bound-case
    step sram-paths make sram-paths
fi

# Layout pictures of both levels, from this run's GDS (doc/images): those of
# releases 5.0, 4.0, 3.2, 3.1, 3.0 and 2.0, and release 1.1's, which releases 1.0 and 1.1
# share
if [ "$release" != "1.0" ]; then
    step pictures  make images
fi

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
