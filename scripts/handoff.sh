#!/usr/bin/env bash
# =============================================================================
# handoff.sh : hand-off views of one level into build/handoff/LEVEL
# =============================================================================
# scripts/handoff.sh LEVEL [FOLDER]
#
# FOLDER is the level's build folder and sign-off name (rtu_port_eco for the
# ECO partition); the views keep the level's name.
# Collects the views that chip integration needs from the routed layout, its
# views and the level's last whole sign-off run (build/signoff/FOLDER), writes
# the Vt report of the final netlist, and fails when any view is missing or
# empty. The views are built by make (make handoff); nothing here changes a
# layout.
set -u
cd "$(dirname "$0")/.."

level=$1
folder=${2:-$level}
build=build/$folder
signoff=build/signoff/$folder
out=build/handoff/$level

rm -rf "$out"
mkdir -p "$out"
missing=0

take() {
    local from=$1 to=$2
    if [ -s "$from" ]; then
        cp "$from" "$out/$to"
    else
        echo "handoff: $level: $from is missing or empty"
        missing=$((missing + 1))
    fi
}

take "$build/final.gds"                      "$level.gds"
take "$build/routed_views/$level.lef"        "$level.lef"
for corner in SS TT FF; do
    take "$build/routed_views/${level}_$corner.lib" "${level}_$corner.lib"
done
take "$build/final.v"                        "$level.v"
for corner in SS FF; do
    take "$signoff/parasitics/$corner.spef"  "${level}_$corner.spef"
done
# A level with constraints of its own (rtu_port_1ghz_func.sdc) hands off
# those, under the level's name. The spare, metal-fix, low-power and 8k
# levels run at 1 GHz.
speed=${folder/_spare/_1ghz}
speed=${speed/_metal/_1ghz}
speed=${speed/_lowpower/_1ghz}
speed=${speed/_8k/_1ghz}
for mode in func shift; do
    sdc=constraints/${folder}_$mode.sdc
    [ -f "$sdc" ] || sdc=constraints/${speed}_$mode.sdc
    [ -f "$sdc" ] || sdc=constraints/${level}_$mode.sdc
    take "$sdc"                              "${level}_$mode.sdc"
done

# Spare cells for the next metal-only fix; after a fix, with the used ones
# marked, and the GDS layers that the fix changed
if [[ "$folder" == *_spare || "$folder" == *_lowpower || "$folder" == *_8k ]]; then
    if ! python3 scripts/spare_list.py "$build/final.def" > "$out/${level}_spares.csv"; then
        missing=$((missing + 1))
    fi
fi
if [[ "$folder" == *_metal ]]; then
    if ! python3 scripts/spare_list.py --used "$build/final.def" > "$out/${level}_spares.csv"; then
        missing=$((missing + 1))
    fi
    if grep -q "^$level " doc/metal_masks.txt; then
        { grep '^#' doc/metal_masks.txt; grep "^level \|^$level " doc/metal_masks.txt; } > "$out/${level}_masks.txt"
    else
        echo "handoff: $level: doc/metal_masks.txt has no row of the level"
        missing=$((missing + 1))
    fi
fi

# Threshold voltages of the final netlist: no SLVT, RVT share
if python3 scripts/vt_report.py "$build/final.v" > "$out/${level}_vt.txt" 2>&1; then
    :
else
    echo "handoff: $level: the Vt report fails"
    cat "$out/${level}_vt.txt"
    missing=$((missing + 1))
fi
[ -s "$out/${level}_vt.txt" ] || { echo "handoff: $level: empty Vt report"; missing=$((missing + 1)); }

# The sign-off run that the views come from, which must have read this very
# layout: its recorded DEF and GDS hashes must match the files handed off
if [ -s "$signoff/report.json" ]; then
    if ! python3 scripts/handoff_run.py "$signoff/report.json" "$build/final.def" "$build/final.gds" \
            > "$out/signoff_verdict.txt"; then
        tail -1 "$out/signoff_verdict.txt"
        missing=$((missing + 1))
    fi
else
    echo "handoff: $level: no sign-off report at $signoff/report.json"
    missing=$((missing + 1))
fi

ls -l "$out" | tail -n +2 | awk -v level="$level" '{printf "handoff: %s %-28s %12d bytes\n", level, $9, $5}'
if [ "$missing" -gt 0 ]; then
    echo "handoff: $level: FAIL, $missing views missing or stale"
    exit 1
fi
echo "handoff: $level: PASS, every view present"
