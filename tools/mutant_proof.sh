#!/usr/bin/env bash
# run from the project root: tools/mutant_proof.sh MUTANT_DIR EXPECT TOP CLOCKS SDC FILES..
# MUTANT_DIR/rtl holds the mutated copy of FILES. TOP of that copy is synthesized and checked against TOP of
# the unchanged FILES in MUTANT_DIR/TOP. EXPECT is equal (exit 0) or different (exit 1).
set -u
mutant_dir=$(realpath "$1")
expect=$2
top=$3
clocks=($4)
sdc=$5
shift 5
sources=("$@")
libs=($EQUIV_LIBS)
work=$mutant_dir/$top
label="mutant proof $(basename "$mutant_dir") $top"

mutants=()
for source in "${sources[@]}"; do
    mutants+=("$mutant_dir/rtl/$(basename "$source")")
done

# synthesis of the mutant
rm -rf "$work" && mkdir -p "$work/synth"
if ! gatesyn tools/synth.tcl "$top" "$work/synth" "$sdc" "${mutants[@]}" > "$work/synth/log.txt" 2>&1; then
    tail -20 "$work/synth/log.txt"
    echo "$label: FAIL, synthesis of the mutant stopped"
    exit 1
fi
grep -h "\[FLOW-040\]" "$work/synth/log.txt"

# reference from the unchanged RTL
# The checker refuses links and inputs in its working folder, so the inputs go one folder below a real path.
check=$work/equivalence
mkdir -p "$check/ref" "$check/net"
if ! gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") --findings "$check/ref/findings.txt" \
        -o "$check/ref/ref.v" "${sources[@]}" > "$check/ref.log" 2>&1; then
    tail -20 "$check/ref.log"
    echo "$label: FAIL, no reference"
    exit 1
fi
cp "$work/synth/synth.v" "$check/net/net.v"
cp -r "$work/synth/stages" "$check/stages"

quoted() { local list=(); for item in "$@"; do list+=("'$item'"); done; local IFS=,; echo "${list[*]}"; }
cat > "$check/job.yaml" <<EOF
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted "${libs[@]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted "${clocks[@]}")]
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
threads: ${THREADS:-1}
budget_wall_s: 1800
report_json: report.json
EOF

start=$SECONDS
(cd "$check" && eqcheck --config job.yaml > log.txt 2>&1)
status=$?
seconds=$((SECONDS - start))
grep "Verdict:" "$check/log.txt" | cut -c1-400
report() { python3 -c "import json, sys; print(json.load(open(sys.argv[1])).get(sys.argv[2]) or '')" "$check/report.json" "$1" 2>/dev/null; }
verdict=$(report verdict)
why=$(report why)

# Exit 2 (no answer) and every other status fail both ways, so an undecided check is never a result.
case "$expect:$status:$verdict" in
    equal:0:EQUIVALENT)
        echo "$label: PASS, equivalent to the RTL, $seconds s" ;;
    different:1:NOT-EQUIVALENT)
        echo "$why"
        echo "$label: PASS, not equivalent as expected, $seconds s" ;;
    *)
        echo "$label: FAIL, expected $expect, exit $status, verdict ${verdict:-none}, $seconds s"
        exit 1 ;;
esac
