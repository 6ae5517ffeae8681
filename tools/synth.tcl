# gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR THREADS
lassign $argv file_list sdc out_dir threads
file mkdir $out_dir
set_thread_count $threads

# LIBERTY
# Slow corner in every flavour. A standard-cell file comes first because it sets
# the units (ps, fF). The register files' own views are in ns and pF and go last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# CELLS
# DFFHQx4 has no scan twin, and scan flops, latches and the weak xp cells are
# left to later steps or barred as in the layout flow.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# REGISTERS
# Registers keep their names, polarity and count, so that the RTL check of
# sign-off and the equivalence check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources {}
set includes {}
set channel [open $file_list]
foreach word [regsub -all {(#|//)[^\n]*} [read $channel] {}] {
    if {[string match +incdir+* $word]} {
        lappend includes -include [string range $word 8 end]
    } elseif {[string match +define+* $word]} {
        lappend includes -define [string range $word 8 end]
    } else {
        lappend sources $word
    }
}
close $channel
read_rtl -top tfw {*}$includes {*}$sources
link_design tfw

# Every kit clock gate stays, also one whose enable is constant, and the
# register files' x8 gates keep the drive that their wrapper names.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]
set_dont_touch [get_cells -hierarchical -quiet -filter "ref_name == ICGx8DC_ASAP7_75t_R" *]

read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/tfw.v
