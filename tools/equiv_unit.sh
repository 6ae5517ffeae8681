#!/bin/bash
# tools/equiv_unit.sh TOP GOLDEN_LIST CANDIDATE_LIST WORK_DIR THREADS
# Proves a unit without registers equal under two file lists, each with its
# own defines. Exit 0 is equal, 1 a difference, 2 no proof.
set -uo pipefail
top=$1
golden_list=$2
candidate_list=$3
work=$4
threads=${5:-4}
root=$(pwd)

no_proof() {
    echo "unit $top: no proof, $1"
    exit 2
}

command -v gatesyn > /dev/null || no_proof "gatesyn is not installed"
command -v eqcheck > /dev/null || no_proof "eqcheck is not installed"
for list in "$golden_list" "$candidate_list"; do
    [ -s "$list" ] || no_proof "no file list at $list"
done

# eqcheck refuses paths through links and inputs in its working folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/libs" "$work"/*.yaml "$work"/*.log "$work"/*.txt
mkdir -p "$work/in" "$work/libs"

# LIBRARIES
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
for group in INVBUF SIMPLE AO OA; do
    for file in "$lib_dir"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz; do
        [ -f "$file" ] || no_proof "no $group library in $lib_dir"
        zcat "$file" > "$work/libs/$(basename "$file" .gz)"
    done
done
lib_flags=$(ls "$work"/libs/*.lib | sed 's/^/--lib /' | tr '\n' ' ')

# $(sources LIST) and $(defines LIST) read a file list as synthesis does.
sources() {
    sed -e 's/#.*//' -e 's://.*::' "$1" | grep -v '^ *+' | grep -v '^ *$' | sed "s#^#$root/#" | tr '\n' ' '
}
defines() {
    sed -n 's/^ *+define+\(.*\)/-D \1/p' "$1" | tr '\n' ' '
}

# REFERENCES
# A reference that holds x, z, a latch or an undriven net would let the
# proof pass on values that the RTL leaves open, so it stops here.
reference() {
    local name=$1 list=$2
    gatesyn ref --top "$top" $(defines "$list") -o "$work/in/$name.v" --findings "$work/in/$name.findings" \
        $(sources "$list") > "$work/$name.log" 2>&1 || no_proof "the $name reference was not written, see $work/$name.log"
    if grep -Eq '^(stop|x|z|undriven|latch|full_case|parallel_case) ' "$work/in/$name.findings"; then
        no_proof "the $name reference holds $(grep -Em 1 '^(stop|x|z|undriven|latch|full_case|parallel_case) ' "$work/in/$name.findings")"
    fi
}
reference golden "$golden_list"
reference candidate "$candidate_list"

# NETLIST
# The candidate's RTL in cells, which both references are proved against.
gatesyn --top "$top" $(defines "$candidate_list") $lib_flags --same-polarity --threads "$threads" \
    -o "$work/in/netlist.v" $(sources "$candidate_list") > "$work/netlist.log" 2>&1 \
    || no_proof "synthesis of the candidate failed, see $work/netlist.log"

# PROOFS
libraries=$(ls "$work"/libs/*.lib | sed "s#^$work/#'#; s#\$#'#" | paste -sd, -)
write_job() {
    local golden=$1
    cat <<JOB
input_paths:
  - ['in/$golden.v', 'in/$golden.v.boxes']
  - ['in/netlist.v', 'in/$golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: strict
coarse_cells: true
budget_wall_s: 900
threads: $threads
JOB
}

# Only exit 0 is a proof: 1 is a difference and anything else no answer.
status=0
cd "$work"
for side in candidate golden; do
    write_job $side > step_$side.yaml
    result=0
    eqcheck --config step_$side.yaml > step_$side.log 2>&1 || result=$?
    case $result in
        0)
            echo "step_$side: equal"
            ;;
        1)
            points=$(sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' step_$side.log | sort -u | paste -sd ' ' -)
            echo "step_$side: not equal at ${points:-an unnamed point}"
            [ $status -eq 2 ] || status=1
            ;;
        *)
            echo "step_$side: no answer (exit $result), see $work/step_$side.log"
            status=2
            ;;
    esac
done

case $status in
    0) echo "unit $top: equal, $golden_list against $candidate_list" ;;
    1) echo "unit $top: not equal, $golden_list against $candidate_list" ;;
    *) echo "unit $top: no proof, $golden_list against $candidate_list" ;;
esac
exit $status
