#!/usr/bin/env bash
# =============================================================================
# mutant_proof.sh : one mutant against the released RTL, by eqcheck
# =============================================================================
# tools/mutant_proof.sh WORK NAME TOP CLOCK RESET GATES PATCH [CONSTANT...]
# Run from the repository root. RTL_DIR names the RTL (rtl, or the patched
# copy of a later release). MODELS names macro models that both designs read
# as RTL in place of the macros' Liberty views, and PATCH none leaves the
# copy unchanged. Prints the verdict and exits with eqcheck's status, of
# which only 0 is a proof.
set -u

work=$(realpath -m "$1")/$2
name=$2 top=$3 clock=$4 reset=$5 gates=$6 patch=$7
shift 7
root=$(pwd)
export PLATFORM_DIR=${PLATFORM_DIR:-$(realpath build/platform)}
synthesis=${SYNTHESIS_TOOL:-gatesyn}
equivalence=${EQUIVALENCE_TOOL:-eqcheck}

rm -rf "$work"
mkdir -p "$work/in" "$work/mutant" "$work/logs"

# Mutated copy of the RTL
rtl_dir=${RTL_DIR:-rtl}
cp -r "$rtl_dir" "$work/mutant/rtl"
if [ "$patch" != none ]; then
    patch -s -p1 -d "$work/mutant" < "$patch" || exit 5
fi

sources=(rtu_pkg.sv $(cd "$rtl_dir" && ls *.sv | grep -v rtu_pkg.sv))
harness=$root/tests/cases/mutant_lookup_reset.sv

# Macro models in place of their Liberty views
models=()
MODEL_MACROS=
for file in ${MODELS:-}; do
    models+=("$(realpath "$file")")
    MODEL_MACROS="$MODEL_MACROS $(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$file")"
done
export MODEL_MACROS

libraries=()
for file in $(tclsh flow/lib/library_list.tcl); do
    view=$(basename "$file" .lib)
    [[ " $MODEL_MACROS " == *" $view "* ]] || libraries+=(--lib "$file")
done

# Released RTL as the reference
"$synthesis" ref --top "$top" "${libraries[@]}" --findings "$work/released.found" \
    -o "$work/in/released.v" $(printf "$(realpath "$rtl_dir")/%s " "${sources[@]}") "$harness" "${models[@]}" \
    > "$work/logs/reference.log" 2>&1 || { tail -20 "$work/logs/reference.log"; exit 5; }

# Mutated RTL, synthesized
"$synthesis" tools/mutant_synth.tcl "$top" "$work/in/mutant.v" "$work/in/stages" \
    $(printf "$work/mutant/rtl/%s " "${sources[@]}") "$harness" "${models[@]}" \
    > "$work/logs/synthesis.log" 2>&1 || { tail -20 "$work/logs/synthesis.log"; exit 5; }

tclsh tools/mutant_job.tcl "$top" "$clock" "$reset" "$gates" "$@" > "$work/job.yaml"

cd "$work" && "$equivalence" --config job.yaml > logs/eqcheck.out 2>&1
status=$?
verdict=$(grep -h 'Verdict' logs/eqcheck.out | sed 's/^.*Verdict: //' | cut -c1-60)
point=$(grep -h -m1 'Found difference for' logs/eqcheck.out | sed 's/^.*Found difference for //')
echo "mutant $name at $top: exit $status, $verdict${point:+, first difference at $point}"
exit $status
