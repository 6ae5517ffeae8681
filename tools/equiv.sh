#!/bin/bash
# tools/equiv.sh FILE_LIST STAGES SYNTH_NETLIST NETLIST_OR_ODB WORK_DIR THREADS
# Proves a netlist of the block equal to the RTL, with scan held off.
set -euo pipefail
file_list=$1
stages=$2
synth_netlist=$3
design=$4
work=$5
threads=${6:-4}
root=$(pwd)

# eqcheck refuses paths through links and inputs in its working folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/libs" "$work"/step_*
mkdir -p "$work/in" "$work/libs"

# LIBRARIES
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
for group in INVBUF SIMPLE AO OA; do
    for vt in LVT RVT SLVT; do
        for file in "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz; do
            zcat "$file" > "$work/libs/$(basename "$file" .gz)"
        done
    done
done
for vt in LVT RVT SLVT; do
    cp "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$work/libs/"
done
cp "$lib_dir/fakeregfile_128x64.lib" "$lib_dir/fakeregfile_64x64.lib" "$work/libs/"

# NETLISTS
# A layout's netlist is written from its database. Both lose scan_out, which
# the reference does not compare.
case $design in
    *.odb)
        printf 'read_db %s\nwrite_verilog %s\n' "$root/$design" "$work/netlist.v" > "$work/write_netlist.tcl"
        laypnr -exit -no_init -threads "$threads" "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
        ;;
    *)
        cp "$design" "$work/netlist.v"
        ;;
esac
python3 "$root/tools/drop_port.py" "$work/netlist.v" "$work/in/net.v" tfw scan_out
python3 "$root/tools/drop_port.py" "$root/$synth_netlist" "$work/in/synth.v" tfw scan_out

# REFERENCE
sources=$(sed -e 's/#.*//' -e 's://.*::' "$file_list" | grep -v '^ *+' | sed "s#^#$root/#" | tr '\n' ' ')
defines=$(sed -n 's/^ *+define+\(.*\)/-D \1/p' "$file_list" | tr '\n' ' ')
gatesyn ref --top tfw $defines -o "$work/in/ref.v" --remove-port scan_out --findings "$work/in/findings.txt" \
    --lib "$work/libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
    --lib "$work/libs/fakeregfile_128x64.lib" --lib "$work/libs/fakeregfile_64x64.lib" \
    $sources > "$work/ref.log" 2>&1
if grep -q '^stop' "$work/in/findings.txt"; then
    echo "equiv: the reference was not written" >&2
    exit 1
fi
cp -r "$root/$stages" "$work/in/stages"

# JOBS
# The RTL is proved equal to the synthesized netlist with the hints of
# synthesis, and that netlist equal to the layout's, since the layout's
# register pairs are not found from the RTL's hints in one step. Equality
# holds across both steps.
libraries=$(ls "$work"/libs/*.lib | sed "s#^$work/#'#; s#\$#'#" | paste -sd, -)
write_job() {
    local golden=$1 candidate=$2 hints=$3
    cat <<JOB
input_paths:
  - ['in/$golden', 'in/ref.v.boxes']
  - ['in/$candidate', 'in/ref.v.boxes']
verilog_design1_top: 'tfw'
verilog_design2_top: 'tfw'
liberty_files: [$libraries]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['gpu_clk']
constants: {scan_en: 0}
${hints}budget_wall_s: 1800
threads: $threads
JOB
}

# Only exit 0 is a proof: 1 is a difference and 2 an undecided search.
prove() {
    local name=$1
    local status=0
    (cd "$work" && eqcheck --config "$name.yaml" > "$name.log" 2>&1) || status=$?
    echo "$name: $(grep -m 1 'Verdict' "$work/$name.log" || echo "no verdict, exit $status")"
    return $status
}

cd "$work"
if cmp -s in/synth.v in/net.v; then
    write_job ref.v net.v "hints: ['in/stages']
" > step_rtl.yaml
    prove step_rtl
else
    write_job ref.v synth.v "hints: ['in/stages']
" > step_rtl.yaml
    write_job synth.v net.v "" > step_layout.yaml
    status=0
    prove step_rtl || status=$?
    [ $status -ne 0 ] || prove step_layout || status=$?
    exit $status
fi
