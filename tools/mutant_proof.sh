#!/bin/bash
# -----------------------------------------------------------------------------
# mutant_proof.sh : proves a mutated unit equal to its RTL from reset
# -----------------------------------------------------------------------------
# Usage: mutant_proof.sh NAME TOP EXPECTED PATCH FILE...
# EXPECTED is eqcheck's exit code that passes: 0 for an equivalent mutant,
# 1 for a control mutant that must be found different. MUTANT_HINTS names a
# hint file whose middle netlist mutant.v is the mutant's reference.

set -u
name=$1
top=$2
expected=$3
patch_file=$(realpath "$4")
shift 4
sources=("$@")

# eqcheck refuses a path through a link and inputs in its own folder
root=$(pwd)
mkdir -p build/mutant_proofs
work=$(realpath build/mutant_proofs)/$name
rm -rf "$work"
mkdir -p "$work/golden" "$work/mutant" "$work/out"

# Golden and mutated copies of the sources
golden=()
mutant=()
for file in "${sources[@]}"; do
    cp "$root/$file" "$work/golden/"
    cp "$root/$file" "$work/mutant/"
    golden+=("$work/golden/$(basename "$file")")
    mutant+=("$work/mutant/$(basename "$file")")
done
if ! patch -s -d "$work/mutant" -p2 < "$patch_file"; then
    echo "mutant proof $name: FAIL, $patch_file does not apply"
    exit 1
fi

# Reference of the golden RTL, netlist of the mutant
kit_libs=()
for family in AO INVBUF OA SIMPLE SEQ; do
    kit_libs+=("$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${family}_RVT_SS_nldm_2*.lib* | sort | tail -n 1)")
done
lib_flags=()
for lib in "${kit_libs[@]}"; do lib_flags+=(--lib "$lib"); done

if ! ${SYNTH:-gatesyn} ref --top "$top" "${lib_flags[@]}" --ignore-assertions \
        -o "$work/out/ref.v" --findings "$work/out/ref.findings" "${golden[@]}" > "$work/ref.log" 2>&1; then
    echo "mutant proof $name: FAIL, no reference"; tail -n 5 "$work/ref.log"; exit 1
fi

# Hints, beside the mutant's word-level reference
hint_paths="'out/stages'"
if [ -n "${MUTANT_HINTS:-}" ]; then
    mkdir -p "$work/hints"
    cp "$root/$MUTANT_HINTS" "$work/hints/hints.lec"
    if ! ${SYNTH:-gatesyn} ref --top "$top" "${lib_flags[@]}" --ignore-assertions \
            -o "$work/hints/mutant.v" --findings "$work/hints/mutant.findings" "${mutant[@]}" > "$work/hints.log" 2>&1; then
        echo "mutant proof $name: FAIL, no reference of the mutant"; tail -n 5 "$work/hints.log"; exit 1
    fi
    hint_paths="$hint_paths, 'hints'"
fi
if ! ${SYNTH:-gatesyn} "$root/tools/mutant_synth.tcl" "$top" "$work/out" "${MUTANT_THREADS:-4}" \
        "${mutant[@]}" > "$work/synth.log" 2>&1; then
    echo "mutant proof $name: FAIL, the mutant does not synthesize"; tail -n 5 "$work/synth.log"; exit 1
fi

# Outputs compared from the end of a one-cycle reset, registers free
quoted=$(printf "'%s', " "${kit_libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['out/ref.v', 'out/ref.v.boxes']
  - ['out/net.v', 'out/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: reset
reset: {rst_n: 0}
reset_cycles: 1
golden_x: free
unset_registers: ${MUTANT_UNSET:-fixed}
coarse_cells: true
clock: ['clk']
hints: [$hint_paths]
threads: ${MUTANT_THREADS:-4}
budget_wall_s: ${MUTANT_WALL_S:-1200}
report_json: report.json
JOB

cd "$work"
start=$SECONDS
${EQCHECK:-eqcheck} --config job.yaml > eqcheck.log 2>&1
status=$?
elapsed=$((SECONDS - start))
verdict=$(grep -o 'Verdict: [A-Z-]*' eqcheck.log | tail -n 1)
wanted="Verdict: EQUIVALENT"
[ "$expected" -eq 1 ] && wanted="Verdict: NOT-EQUIVALENT"
if [ "$status" -eq "$expected" ] && [ "$verdict" = "$wanted" ]; then
    echo "mutant proof $name: PASS, ${verdict:-no verdict} (exit $status, $elapsed s)"
    exit 0
fi
echo "mutant proof $name: FAIL, ${verdict:-no verdict} (exit $status, expected $expected, $elapsed s)"
exit 1
